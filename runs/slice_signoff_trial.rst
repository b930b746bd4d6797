Slice sign-off trial on the first routed database
==================================================

1. Run
------

The first detailed route of the slice (0 router violations) was copied and
given to ``signoff run signoff/ipf_slice.toml --only timing,layout`` with
``-D database=`` pointing at the copy. No GDS existed yet, so drc and lvs
were not run. The logic checks (size, equiv, rtl, gatesim) had been run
before on the placed slice and passed once the registers that synthesis
removes were listed under ``[[retimed]]``.

2. Results
----------

The results are listed below, as the command printed them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Tool line
   * - placement, grid, macros, routing, corners, clocks, sdc, constrained,
       exceptions
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - slack
     - fail
     - setup/func/SS: -0.01236 ns, skid_valid to main_data[227]; 21 of
       9,654 endpoints miss. hold/func/FF: -0.001667 ns on a scan input;
       3 endpoints miss
   * - electrical
     - fail
     - u_reset_sync.u_stage2/RESETN 5.884 ns (at most 0.32); 31 pins over
       at SS, the rest within 30 ps of the limit
   * - parasitics
     - fail
     - 15 of 24,613 loaded nets have no or partial parasitics:
       clock_delay2903 and 14 more
   * - power, ir
     - error
     - Cannot add cell \\clock_delay2903 because a signal with the same name
       was already created

3. Diagnosis
------------

One ``TIEHIx1`` cell drives every write-mask pin of the eight macros and the
RESETN pins of the reset synchronizer, 513 loads, so its output slew is
5.9 ns. Tie cells must be split by load before placement
(``repair_tie_fanout``).

The useful-skew delay cells of the clock stage were inserted with instance
names equal to existing net names (``clock_delay2903``). The written netlist
then declares a cell and a wire of one name, which stops Yosys in the power
and IR checks, and the same nets read as unextracted. The stage must give
its new instances and nets distinct prefixes.

The setup miss of 12 ps lies on the egress skid path at SS, and the hold
misses of 1.7 ps on scan inputs at FF. Both are for the ECO stage on the
routed database.

4. Figures
----------

The main figures of this run are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - -12.4 ps (21 endpoints, TNS -127 ps)
   * - Hold WNS at FF
     - -1.7 ps (3 endpoints)
   * - Cell area
     - 3,466.8 um2
   * - Core area
     - 8,626.7 um2
   * - Wire length
     - 195,520 um

5. Whole run on the routed slice and its GDS
--------------------------------------------

The final database and GDS of the next slice route (0 router violations,
global route overflow 0) were given to a whole ``signoff run
signoff/ipf_slice.toml``. Its results are listed below.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, size, placement, grid,
       macros, routing, drc, lvs, corners, sdc, constrained, exceptions
   * - open (pending)
     - slack (setup -12.2 ps at SS on 2 endpoints, hold -0.1 ps on one scan
       input), electrical (the tie cell), parasitics, power and ir (the name
       clash)
   * - fail
     - gatesim, equiv, rtl, structure and crossings (the final netlist does
       not read, for the name clash), clocks (63.2 ps clock-pin slew at TT
       on 6 of 4,512 pins), record (no runs/signoff.csv)
   * - not applicable
     - frozen, antenna, rebuilt, levels, goals, faults

The verdict was SIGNOFF FAIL. The cell area was 3,313.6 um2 and the wire
length 200,130 um.
