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
construction. Overflow is the global placement overflow at its end. No run
has reached routing, so no DRC count exists yet.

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
   * - `Slice sign-off trial <slice_signoff_trial.rst>`_
     - ipf_slice
     - detailed route (sign-off timing and layout)
     - -12.4
     - -127
     - -1.7 (FF)
     - 0 at global route
     - 0 router violations
     - 3,467 (51.3% without taps)

Area is the standard-cell area without taps, and the figure in parentheses
is the utilization of the floorplan section of the specification (cells and
taps over the core less its macros). The top's figures rest on the abstract
of the placed slice and on typical-only SRAM views, so they are estimates.
The RTL changed between the runs, so each row names its own synthesis in
its record.
