Slice closure
=============

1. Starting point
-----------------

The slice's previous whole ``signoff`` run (route_eco.rst) failed on two
items, both in signoff/pending at the time:

* electrical: 1 pin at 325.9 ps against the 320 ps slew limit at SS,
  ``_19511_/A2``;
* clocks: 67.8 ps of clock-pin slew at TT on 3 of 4,512 pins, against
  60 ps, on the registers of a split clock leaf.

2. Diagnosis
------------

Clock-pin slew. ``split_wide_leaves`` (flow/common/clock_util.tcl) cuts a
leaf that is wider than the span in two and gives the far half a new buffer
at that half's centre. The original buffer stayed at the old leaf's centre
and drove the near half from there, 15 to 25 um from its registers.

Slew pin. The route ECO's ``repair_design``, with the detailed route's
parasitics, found 17 nets over 288 ps (10% inside the limit) and buffered
them, but not the net of ``_19509_/Y``. Read in a session of its own, that
AO21x1 drove 19.1 fF with 310.5 ps at its output and 328.6 ps at the load
behind its wire, and ``repair_design`` printed ``EST-0027 no estimated
parasitics. Using wire load models.`` before it passed over the net. No
further cause was looked for.

3. Fixes
--------

* ``split_wide_leaves`` moves the original buffer to the centre of the
  registers that it keeps.
* The route ECO (flow/common/route_eco.tcl), after ``repair_design``, reads
  every load pin on the extracted routes. Each driver that the repair left
  unchanged and that has a load over 288 ps takes the next stronger cell of
  its family and flavour (``AO21x1`` to ``AO21x2``; the half-strength cells
  stay barred, as in the flow). Registers, latches and clock gates keep their
  cells. In a trial on the previous slice's routed database this upsized
  ``_19509_`` (load at 328.6 ps) and ``place1206`` (BUFx10 to BUFx12, load
  at 304.5 ps).
* The route ECO's detailed route, on a DRT-1231 stop, now removes the wires
  of every net on the named pin's cell as well and routes again, up to four
  rounds, before it falls back to routing every signal net. The router's
  messages of each round go to reports/9_route_eco_route_N.log, which the
  stage reads for the pin names. A stop that names no pin fails the stage.

4. Rebuild
----------

``make slice-final`` ran from the clock tree on (6 threads). The tree split
one leaf in each of two rounds. Stage reports (SS setup, FF hold):

::

   report_stage: 7_clock_tree SS setup 12.388312647478601 hold 13.512857553614882, FF setup 178.04283119015474 hold 5.057648764464884
   report_stage: 8_global_route SS setup 6.069922366787331 hold 33.046038260193775, FF setup 188.68631732516047 hold 12.47130181890094
   report_stage: 9_detail_route SS setup 0.5350164777046833 hold 31.459446284937872, FF setup 189.37751442747836 hold 11.154660573161312

The detailed route took 21.5 minutes. The route ECO found 5 slew violations
and added 5 buffers; no driver was left to upsize; 10 nets were routed again
and the router did not stop this time (154, 83, 82, 1, 1 and 0 violations
after its passes; the stage took 15 minutes). The DRT-1231 rounds did not
run in this build.

The whole ``signoff`` run on this build passed everything but one setup
path and the two pending rows, under which nothing failed any more:

::

   fail setup/func/SS: -0.001429 ns (at least 0), tpl_rsp_data[30] to u_header_ctx.rsp_data_q[30]$_DFF_P_/D; 1 of 9654 endpoints miss, by 0.001429 ns in all

The path runs from the ``tpl_rsp_data`` port through two hold buffers
(HB4xp67, 123 and 138 ps at SS) to its register. The route repair had read
+0.5 ps with SS and FF loaded in one session; the final database read alone
at SS (``read_spef`` of final.spef) gives -1.43 ps, as sign-off does.

5. Route repair target
----------------------

The route repair's Vt swaps (flow/common/route_repair.tcl) now work until
setup reads 5 ps rather than 0, and a setup swap may not take hold below
2 ps (or its slack before the swaps, if less). Its hold swaps keep setup at
that target. The hold loop passed its 2 ps target to ``find_timing_paths``
converted to seconds, so it had looked only at paths under 0 ps;
``find_timing_paths`` takes ps here (probe: 2 paths under 5, 12 under 20,
1 under 5e-12). With the target, the route repair made 3 cells faster
(setup +0.5 to +5.7 ps), the route ECO ran as before (5 buffers, same
router passes), and the final stage read:

::

   report_stage: 10_final SS setup 5.940914450810398 hold 31.442182316835968, FF setup 189.39508370691325 hold 11.371070797101103

6. Sign-off
-----------

With the two pending rows removed (nothing failed under them), the whole
``signoff run signoff/ipf_slice.toml --record`` on this build read:

::

   SIGNOFF PASS ipf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures, written to runs/signoff.csv: setup +3.8 ps at SS, hold +10.1 ps
at FF, power 63.2 mW at TT, 3,383.4 um2 of cells and 207,297 um of wire.

7. Later changes to the stage scripts
-------------------------------------

Two changes to the route stages came after this build, from the top:

* The route repair collects the cells of every path before its first swap.
  On the top, its hold loop swapped a cell and then read the next path end
  that ``find_timing_paths`` had returned before the swap, and crashed with
  signal 11.
* The route ECO repairs hold with delay cells where it is still under 3 ps
  on the extracted routes, before the cells are legalized. The slice reads
  +11.2 ps there, so nothing is added.

Run by hand on the slice's databases with the same 6 threads, the new route
repair and the new route ECO each wrote a database identical byte for byte
to the one of this build (``cmp``), so the build stands for the committed
scripts.
