Implementation runs
===================

1. Run table
------------

Every run below used OpenROAD-flow-scripts synthesis (CORNER = WC, LVT, RVT
and SLVT) and the project's own stages on the run-time copy of the ASAP7
platform, with 4 threads. Timing is at SS (0.63 V, 100 C) with placement
parasitics, the scan flops in place, 5% derates (10% on the typical-only
SRAM views) and 30 ps setup and 8 ps hold uncertainty. Hold is read with
ideal clocks, before any tree, so it only shows that no path is short by
construction. Overflow is the global placement overflow at its end.

From the clock tree on, timing is taken at SS and FF in one session with
propagated clocks: the placement estimate after the tree, the global-route
parasitics after global route and the extracted parasitics (one SPEF read
for each corner) after detailed route. WNS and TNS are setup at SS, and hold
is the worse of SS and FF. Overflow is then the global route's, and the DRC
count is the detailed router's violations at its end.

The runs are listed below, one row each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - `Slice outline <slice_outline.rst>`_, 91.152 x 90.720 um
     - ipf_slice
     - global placement
     - -20.0
     - -24.9
     - not read
     - 0.10
     - not run
     - 3,211 (52.4%)
   * - `Placed levels <placed_levels.rst>`_
     - ipf_slice
     - detailed placement
     - +18.7
     - 0.0
     - +12.2
     - 0.10
     - not run
     - 3,148 (47.8%)
   * - `Placed levels <placed_levels.rst>`_
     - ipf_top
     - detailed placement
     - +25.2 (estimate)
     - 0.0
     - +29.2
     - 0.10
     - not run
     - 1,459 (4.0%)
   * - `CI target <ci_slice.rst>`_
     - ipf_slice
     - global placement
     - +33.4
     - 0.0
     - +11.9
     - 0.10
     - not run
     - 3,120 (47.4%)
   * - `Slice clock tree <slice_clock_tree.rst>`_, SRAMs with the registers
     - ipf_slice
     - clock tree
     - +10.0
     - 0.0
     - +9.1
     - not run
     - not run
     - not kept
   * - `Slice clock tree <slice_clock_tree.rst>`_, chains by leaf
     - ipf_slice
     - clock tree
     - +10.8
     - 0.0
     - +5.1
     - not run
     - not run
     - 3,290 (49.7%)
   * - `Routed slice <slice_routed.rst>`_, margins 10 / 5 ps
     - ipf_slice
     - detailed route
     - -12.2
     - -22.4
     - -0.3
     - 0
     - 0
     - 3,314 (50.2%)
   * - `Routed slice <slice_routed.rst>`_, margins 30 / 8 ps
     - ipf_slice
     - detailed route
     - +6.2
     - 0.0
     - -4.5
     - 0
     - 0
     - 3,329 (50.4%)
   * - `Routed slice <slice_routed.rst>`_, margins 30 / 15 ps
     - ipf_slice
     - GDS and abstract
     - +15.2
     - 0.0
     - +0.5
     - 0
     - 0
     - 3,380 (51.2%)
   * - `Slice sign-off trial <slice_signoff_trial.rst>`_
     - ipf_slice
     - detailed route (sign-off timing and layout)
     - -12.4
     - -127
     - -1.7 (FF)
     - 0 at global route
     - 0 router violations
     - 3,467 (51.3% without taps)
   * - `Slice power grid <slice_power_grid.rst>`_, grid at the macro columns
     - ipf_slice
     - GDS and abstract
     - +7.0
     - 0.0
     - +12.7
     - 0
     - 0
     - 3,384 (51.3%)
   * - `Slice power grid <slice_power_grid.rst>`_, slew margin, wide leaves split
     - ipf_slice
     - GDS and abstract
     - +11.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 3,385 (51.3%)
   * - `Top global route <top_route.rst>`_, on the rebuilt slice
     - ipf_top
     - global route
     - -142.5
     - -144
     - -9.4
     - 0
     - not run
     - 1,735
   * - `Top route <top_route.rst>`_, launch register in the channel (trial, earlier slice abstract)
     - ipf_top
     - detailed route
     - +7.5
     - 0.0
     - -7.6
     - 0
     - 0
     - 1,665
   * - `Route ECO <route_eco.rst>`_, slice with leaves split again
     - ipf_slice
     - GDS and abstract
     - +15.7
     - 0.0
     - +11.0
     - 0
     - 0
     - 3,384 (51.3%)
   * - `Top route <top_route.rst>`_, on the ECO'd slice, without the route ECO
     - ipf_top
     - GDS (whole sign-off run)
     - +32.2
     - 0.0
     - +4.4 (-13.2 in the shift mode)
     - 0
     - 0
     - 1,670
   * - `Slice closure <slice_closure.rst>`_, leaf buffer moved, route repair to +5 ps
     - ipf_slice
     - GDS and abstract (SIGNOFF PASS)
     - +3.8
     - 0.0
     - +10.1
     - 0
     - 0
     - 3,383 (51.3%)
   * - `Top route <top_route.rst>`_, on the signed-off slice, without the route ECO
     - ipf_top
     - GDS (whole sign-off run)
     - +23.4
     - 0.0
     - +7.3
     - 0
     - 0
     - 2,052
   * - `Top route ECO <top_route.rst>`_, drivers upsized first (trial)
     - ipf_top
     - final stage
     - +11.8
     - 0.0
     - +4.2
     - 0
     - 0
     - not read
   * - `Top power grid <top_power_grid.rst>`_, grid reinforced on the routed top, by make
     - ipf_top
     - GDS (whole sign-off run)
     - +25.8
     - 0.0
     - +7.2
     - 0
     - 0
     - 2,052
   * - `Top Vt ECO <top_route.rst>`_, launch clock gate and 57 drivers in SLVT, by make signoff
     - ipf_top
     - GDS (whole sign-off run)
     - +25.8
     - 0.0
     - +5.3
     - 0
     - 0
     - 2,052
   * - `Top route <top_route.rst>`_, drivers sized on the saved global route (trial, stopped)
     - ipf_top
     - detailed route, pass 7 of an unfinished route
     - +35.8 (global route)
     - 0.0
     - +15.1 (global route)
     - 0
     - 3,245
     - 2,063
   * - `Top route <top_route.rst>`_, the resizer in rounds at global route (trial)
     - ipf_top
     - global route
     - +32.9
     - 0.0
     - +15.0
     - 0
     - not run
     - 2,112
   * - `Top route <top_route.rst>`_, 45% slew margin in the tree stage's repair (trial)
     - ipf_top
     - global route
     - +10.2
     - 0.0
     - -1.9
     - 0
     - not run
     - 2,209
   * - `Top Vt ECO <top_route.rst>`_, reset repeaters and tready port buffers in SLVT, by make signoff
     - ipf_top
     - GDS (whole sign-off run)
     - +25.8
     - 0.0
     - +5.3
     - 0
     - 0
     - 2,052
   * - `Clean clone <clean_build.rst>`_, make signoff of commit 33cc5f5
     - ipf_slice
     - GDS (whole sign-off run)
     - +8.0
     - 0.0
     - +11.7
     - 0
     - 0
     - 3,395
   * - `Clean clone <clean_build.rst>`_, make signoff of commit 33cc5f5
     - ipf_top
     - GDS (final stage)
     - +46.6
     - 0.0
     - +10.0
     - 0
     - 0
     - 2,028
   * - `Top route <top_route.rst>`_, resistance-aware global route (trial, flow of f28c44c)
     - ipf_top
     - global route
     - +44.2
     - 0.0
     - +13.7
     - 0
     - 100 after 6 passes (stopped)
     - 1,921
   * - `Rebuild <rebuild.rst>`_, make signoff of both levels, flow of ae5f8d0
     - ipf_slice
     - GDS (whole sign-off run)
     - +2.2
     - 0.0
     - +11.4
     - 0
     - 0
     - 3,396
   * - `Rebuild <rebuild.rst>`_, make signoff of both levels, flow of ae5f8d0
     - ipf_top
     - GDS (whole sign-off run)
     - +45.0
     - 0.0
     - +0.9
     - 0
     - 0
     - 1,931
   * - `Top route <top_route.rst>`_, repeater chains and the grid before placement (trial, flow of d85ef2e)
     - ipf_top
     - global route
     - +36.4
     - 0.0
     - +12.7
     - 0
     - not run
     - 1,866
   * - `Clock insertion <clock_insertion.rst>`_, the pin's net without the tree builder's levels (trial, stopped)
     - ipf_top
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `Final run <final_run.rst>`_, fresh clone, commits 8310372 to 92e56a0
     - ipf_slice
     - GDS (release run)
     - +2.2
     - 0.0
     - +11.4
     - 0
     - 0
     - 3,396
   * - `Final run <final_run.rst>`_, fresh clone, commits 8310372 to 92e56a0
     - ipf_top
     - detailed route (stopped)
     - +36.4 (global route)
     - 0.0
     - +12.7 (global route)
     - 0
     - 220 after 16 passes
     - 1,866
   * - `Top route <top_route.rst>`_, trunk repeaters between their chains (trial, flow of 6b18988)
     - ipf_top
     - detailed route (stopped)
     - +38.9 (global route)
     - 0.0
     - +7.6 (global route)
     - 0
     - 99 after 10 passes
     - not read
   * - `Final run <final_run.rst>`_, fresh clone, commit d628f33
     - ipf_top
     - detailed route (ended with violations)
     - +38.9 (global route)
     - 0.0
     - +7.6 (global route)
     - 0
     - 2 after 53 passes
     - not read
   * - `Final run <final_run.rst>`_, route ECO on the top for hold, commit f438175
     - ipf_top
     - GDS (sign-off run)
     - +34.3
     - 0.0
     - +4.7
     - 0
     - 0
     - 1,900.5 (sign-off cell area)
   * - `Final run <final_run.rst>`_, slew split before the route ECO, commit 66b140e
     - ipf_top
     - GDS (sign-off run)
     - +34.3
     - 0.0
     - +5.0
     - 0
     - 0
     - 1,900.3 (sign-off cell area)
   * - `Clock trials <clock_insertion.rst>`_, BUFx24 at the pin, slice branch one level shorter (scratch flow)
     - ipf_top
     - global route
     - +56.0
     - 0.0
     - +13.5
     - 0
     - not run
     - not read
   * - `Clock trials <clock_insertion.rst>`_, south port lead 12 ps (scratch flow)
     - ipf_slice
     - GDS (sign-off run)
     - +9.5
     - 0.0
     - +5.4
     - 0
     - 0
     - 3,390 (sign-off cell area)
   * - `Closure run <closure_run.rst>`_, fresh clone of d59c211
     - ipf_slice
     - GDS (sign-off run)
     - +7.3
     - 0.0
     - +5.4
     - 0
     - 0
     - 3,390.1 (sign-off cell area)
   * - `Closure run <closure_run.rst>`_, fresh clone of d59c211
     - ipf_top
     - route fix (not ended)
     - +33.1 (global route)
     - 0.0
     - +14.2 (global route)
     - 0
     - 3 after detailed route
     - 1,884.2 (global route)
   * - `Trunk trial <trunk_trial.rst>`_, 6283cc9 on the closure run's build
     - ipf_top
     - detailed route (stopped in pass 15)
     - +30.1 (global route)
     - 0.0
     - +13.9 (global route)
     - 0
     - 68 after 14 passes (18 in the closure run)
     - not read
   * - `Route fix blockage <route_fix_blockage.rst>`_, ab75fac on the closure run's build
     - ipf_top
     - final (sign-off running when recorded)
     - +16.0 (final)
     - 0.0
     - +3.2 (final, FF)
     - 0
     - 0 after the route fix's second round and the route ECO
     - not read
   * - `Changed RTL <rtl_change_run.rst>`_, d3872fb in a fresh build
     - ipf_slice
     - sign-off (SIGNOFF PASS)
     - +4.7 (sign-off)
     - 0.0
     - +2.9 (sign-off, FF)
     - 0
     - 0
     - 3,490.4 (52.8%)
   * - `Changed RTL <rtl_change_run.rst>`_, d3872fb in a fresh build, top finished at 5e09c25
     - ipf_top
     - sign-off (SIGNOFF PASS)
     - +8.1 (sign-off)
     - 0.0
     - +5.2 (sign-off, FF)
     - 0
     - 2 after 30 passes, 0 after the route fix's first round and the route ECO
     - 2,006.1
   * - `Slice mends <slice_mend_run.rst>`_, 7685644 rebuilt in a scratch clone
     - ipf_slice
     - route ECO
     - as d3872fb (stage reports equal)
     - as d3872fb
     - as d3872fb
     - 0
     - 0
     - 3,490.4 (52.8%)
   * - `Slice mends <slice_mend_run.rst>`_, fd46ad1 in a fresh build
     - ipf_slice
     - final; check_floorplan FAIL
     - +6.3 (final)
     - 0.0
     - +3.6 (final, FF)
     - 0
     - 0
     - 3,434.0 (52.0%)
   * - `Slice mends <slice_mend_run.rst>`_, a33b528 in a fresh build
     - ipf_slice
     - sign-off (SIGNOFF PASS); the top still running when recorded
     - +9.3 (sign-off)
     - 0.0
     - +8.9 (sign-off, FF)
     - 0
     - 0
     - 3,380.9 (51.2%)
   * - `Slice mends <slice_mend_run.rst>`_, a33b528 in a fresh build
     - ipf_top
     - route fix (stopped in its first round)
     - +59.2 (global route)
     - 0.0
     - +12.9 (global route, FF)
     - 0
     - 4 after 31 passes
     - 1,891.8 (global route)
   * - `Fresh build <fresh_build_run.rst>`_ of ed4a2ea (flow of a33b528)
     - ipf_slice
     - final, same figures as the run above
     - +9.3 (final)
     - 0.0
     - +8.9 (final, FF)
     - 0
     - 0
     - 3,380.9 (51.2%)
   * - `Fresh build <fresh_build_run.rst>`_ of ed4a2ea (flow of a33b528)
     - ipf_top
     - route ECO (running when recorded)
     - +24.1 (route repair)
     - 0.0
     - +10.6 (route repair, FF)
     - 0
     - 4 after 31 passes, 0 after the route fix
     - 1,891.8 (global route)

Area is the standard-cell area without taps, and the figure in parentheses
is the utilization of the floorplan section of the specification (cells and
taps over the core less its macros). The top's figures rest on the abstract
of the placed slice and on typical-only SRAM views, so they are estimates.
The RTL changed between the runs, so each row names its own synthesis in
its record.
