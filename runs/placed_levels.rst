Placed levels
=============

1. Run
------

``make all`` built the slice through detailed placement, wrote its abstract
(LEF and one timing model each for SS, TT and FF, each in its own session),
and then built the top through detailed placement on that abstract. The
stage times on 4 threads are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - ipf_slice (s)
     - ipf_top (s)
   * - Synthesis
     - 43
     - 26
   * - Floorplan, macros, taps, pins
     - 6
     - 6
   * - Power grid
     - 17
     - 110
   * - Scan swap
     - 6
     - 6
   * - Global placement, stitching, repair
     - 108
     - 106
   * - Detailed placement and setup repair
     - 11
     - 10
   * - Abstract, three corners
     - 26
     - not applicable

2. Cells
--------

The synthesis cell counts are given below, without macros and slice
instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Planned
     - Flops swapped to SDFH
     - SLVT share
     - Placed cells
   * - ipf_slice
     - 19,828
     - 22,000
     - 4,509
     - 13.0%
     - 20,613
   * - ipf_top
     - 7,374
     - 12,000
     - 1,868 (8 synchronizer stages kept)
     - 15.7%
     - 10,424

Both levels are below their plan, and the top is well below it.

3. Timing
---------

The placed timing at SS is summarized below. The top's figures rest on the
slice abstract and the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS, ideal clocks (ps)
   * - ipf_slice
     - +18.7
     - 0.0
     - +12.2
   * - ipf_top
     - +25.2
     - 0.0
     - +29.2

Before the setup repair of the detailed placement stage the slice read
+18.8 ps and the top -113.7 ps. The worst slice paths start at the planner's
context pointer and end in the header contexts, at a logic depth of 20:

::

   slack_ps  depth startpoint                            endpoint
   18.7      20    u_planner.ahead_ctx$_SDFFE_PP0P_/QN   u_header_ctx.gen_ctx[0].ctx_first_out[6]$_DFF_P_/D
   29.7      21    u_planner.ahead_ctx$_SDFFE_PP0P_/QN   u_header_ctx.gen_ctx[0].ctx_first_hc[14]$_DFF_P_/D

The top's worst paths run from ``scan_en`` to the SE pins of the APB slave's
flops. The flow leaves ``scan_en`` free, and these paths enter the
``apb_clk`` domain, where the crossing bound of 943 ps applies. Sign-off holds
``scan_en`` at 0 in the functional mode, where they do not exist. The worst
functional paths of the top have 216 ps of slack (``txN_tready`` into the
slices, and the arbiter to the template SRAM address).

4. Floorplan and scan
---------------------

Both levels pass ``scripts/check_floorplan`` and ``scripts/check_placed`` in
both modes. The slice's four chains hold 1,127 or 1,128 flops each, and the
top's chain 16 holds 1,783 ``core_clk`` flops and chain 17 holds 85
``apb_clk`` flops. No placement guidance was used. The pins pull the
registers into the planned regions, as the mean register positions show:
ingress at (25, 7) um, egress at (72, 7), packer at (66, 30), header
contexts at (48, 78) and rewriter at (74, 56).

5. Not run
----------

Clock tree, hold repair, routing, extraction, IR drop and sign-off were not
run, and the scan chains were not simulated.
