Layout of the changed RTL
=========================

1. Run
------

The RTL changed for three faults found by directed tests at the ports: the
admission of a frame behind a dropped frame (commit 0c654d6) and behind a
frame cut short (commit 95750c4), and the APB error response at a core
reset (commit 367d51c). The bench's errors and resets runs check them
(commit e841210) and failed on the RTL before the change, for example::

    slice 0: frame 350 not taken by cycle 74141 (53 from the first beat of frame 348), 26 cycles after the first beat of dropped frame 349 at cycle 74115, egress held since cycle 74110 with 14 beats of frame 348 left
    slice 0: frame 373 not taken by cycle 77865 (38 from the first beat of frame 372), 12 cycles after the edge that took beat 26 of frame 372, where its good bytes end, at cycle 77853, ...
    apb_prdata or apb_pslverr changed 9800 ps after the apb_clk edge at 51176.383 ns, PRDATA 00000000, PSLVERR 1, core_rst_n 0

`make THREADS=6 signoff` started at 19:30 UTC on 2026-12-28 in a clone of
main whose working tree held the content of commit 95750c4, with an empty
build folder. The slice's route ECO stopped on a DRT-1231 pin and its retry
failed (section 2), so the clone was brought to commit d3872fb, which mends
the retry, and make was started again at 20:04 UTC. The content stamps took
every earlier stage as it stood.

2. Slice
--------

The slice's figures by stage are listed below, at SS for setup and FF for
hold, from the flow's stage reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Global route
     - -24.0 (TNS -160.9)
     - -1.3
     - 23,192 cells, 330 hold buffers added
   * - Detailed route, extracted
     - -22.7
     - -2.4
     - 0 router violations
   * - Route repair
     - -1.9
     - -2.4
     - 28 cells one Vt faster
   * - Route ECO
     -
     - +3.0 (estimate)
     - 8 cells new or resized, 16 nets routed again
   * - Final
     - +3.8
     - +2.9
     - 23,200 cells, 3,490.4 um2

The route repair printed setup +8.4 ps after its 28 swaps and -1.9 ps after
its hold step, which swapped no cell; the cause of that difference was not
read. The final stage's extraction read +3.8 ps.

The route ECO's detailed route stopped on a pin without an access point,
the case for which its retry was written and which had never run::

    [ERROR DRT-1231] Pin u_egress.skid_data\[233\]$_DFF_P_/SI does not have access point
    Error: route_eco.tcl, 387 route_eco: the router names u_egress.skid_data[233]$_DFF_P_/SI, whose cell is not in the block

The retry had removed the escapes from the router's pin name, while the
block keeps them in its instance names. With the name kept as the router
writes it (commit d3872fb), the retry took three rounds::

    route_eco: round 1 stopped on u_egress.skid_data\[233\]$_DFF_P_/SI (DRT-1231); the wires of 5 nets on those cells are removed and the route runs again
    route_eco: round 2 stopped on u_packer.residue_q\[215\]$_DFF_P_/SI (DRT-1231); the wires of 5 nets on those cells are removed and the route runs again
    route_eco: 0 router violations

Sign-off of the final slice, `signoff run signoff/ipf_slice.toml --record`
in the clone, read SIGNOFF PASS with 28 checks passed. Without `--record`
it had failed its record check alone, because the figures had moved from
release 1.0's (cell area 3,490.4 against 3,395.9 um2, synthesized cells
20,369 against 19,702), so the slice rows of runs/signoff.csv were renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Changed RTL
   * - Setup at SS
     - +2.2 ps
     - +4.7 ps
   * - Hold at FF
     - +11.4 ps
     - +2.9 ps
   * - Synthesized cells
     - 19,702
     - 20,369
   * - Standard-cell area
     - 3,395.9 um2
     - 3,490.4 um2
   * - Utilization (check_floorplan)
     - 51.4%
     - 52.8%, over the target of 52%
   * - Static IR drop
     - 0.408%
     - 0.408%
   * - Power, workload
     - 63.3 mW
     - 63.5 mW
   * - Mutants caught
     - 29 of 30 (control mutants not in this record)
     - 29 of 30, control 18 of 20

The project's own scripts on the final slice: check_slvt passed (9.8% SLVT),
report_store_read passed (read data +471.3 ps, read address +27.3 ps, where
release 1.0 read +500.5 ps and +161.0 ps), check_no_128x64 passed, and
check_floorplan failed on utilization alone::

    FAIL utilization                  52.8% of the core less macros (3569 um2 of 6754 um2), target at most 52%

The admission mend added 667 cells to the synthesized slice. Reaching 52%
would need 109 um2 more core, and the slice's die goal leaves 91 um2, so the
miss stands in signoff/pending as slice_utilization.

.. image:: rtl_change_slice_routed.png
   :width: 400

3. Top
------

The top's figures by stage are listed below, from the flow's stage reports
and logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Clock tree
     - +46.2
     - +2.2
     - 12,902 cells, core_clk mean insertion 401.4 ps at SS
   * - Global route
     - +39.2
     - +13.9
     - 13,758 cells, no overflow (8.72% usage)
   * - Detailed route, extracted
     - +8.1
     - -4.9
     - 30 passes, 8,773 to 2 violations, ended 23:32 UTC
   * - Route fix
     - -
     - -
     - round 1, 52 nets within 1 um, 0 violations, 56 min at 12 threads
   * - Route repair
     - +8.1
     - -2.9
     - 359 cells one Vt slower for hold
   * - Route ECO
     - -
     - +3.0 (estimate)
     - 611 cells new or resized, 1,222 nets to route again

The detailed route's counts after each pass were 8773, 3059, 2701, 993,
729, 514, 409, 373, 332, 309, 127, 62, 51, 49, 49, 37, 37, 167, 34, 22, 22,
3, 3, 3, 3, 3, 2, 2, 2, 2. The route fix placed its M3 blockage beside both
template SRAMs and ended clean in its first round, where the closure run's
top needed two rounds (runs/route_fix_blockage.rst). The Vt ECO put the 10
reset repeaters and tready port buffers in SLVT, and the slew split added
one buffer (net37, 4 loads). The route ECO was routing when this was
recorded.

4. Not run
----------

The top's final stage, its hand-off views, the top's sign-off, flat timing
(with the forcing-path checks of scripts/flat_timing, which passed on the
synthesized netlists of the changed RTL and failed on those of the RTL
before it), check_insertion, check_top_ir and the other own scripts on the
top have not run on the changed RTL. The top's rows of runs/signoff.csv are
still release 1.0's. The one-context slice was simulated only by a scratch
bench, since the project bench does not override parameters.
