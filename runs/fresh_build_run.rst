Fresh build of commit ed4a2ea
=============================

This record gives the run that laid out the RTL, constraints and flow of
commit a33b528 again from an empty build folder, and what was measured on
its routed top. The commits after a33b528 up to ed4a2ea change records and
documents only. The reasons for the slice changes are in
runs/slice_mend_run.rst, sections 1 to 3.

1. The run
----------

`make THREADS=6 signoff` was started at 23:55 UTC on 2026-12-29 in a fresh
clone of commit ed4a2ea, with an empty build folder. No build folder of an
earlier run was on the machine. Stage figures are at SS for setup and at FF
for hold, from the stage reports.

**Slice.** Every stage report matched the run of a33b528
(runs/slice_mend_run.rst, section 4). The route repair made 9 cells one Vt
faster, and the route ECO resized 1 driver, added 1 cell and routed 4 nets
again in three rounds, two of which stopped on DRT-1231. The final stage
read setup +9.3 ps and hold +8.9 ps, with 22,743 cells and 3,380.9 um2
without taps. The slice's GDS was written at 00:48 UTC. check_floorplan,
run by hand on its final database, read "PASS utilization 51.2% of the
core less macros (3459 um2 of 6754 um2), target at most 52%".

**Top, to the detailed route.**

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Clock tree
     - +62.2
     - +1.2
     - 402 delay buffers balance 69 branches to 359.0 ps, 3 more to the
       slices; estimate 400.4 ps from the pin to the slices' registers
       (223.4 ps inside the slice), 396.6 ps to the top's registers
   * - Global route
     - +59.2
     - +12.9
     - no overflow; before its repair +56.5 ps and -0.5 ps
   * - Detailed route
     - -
     - -
     - 31 passes, 2 h 35 min at 12 threads, ended at 03:48 UTC with 4
       violations

The detailed route's counts after each pass were 10141, 2983, 2075, 758,
675, 415, 355, 329, 287, 176, 116, 61, 56, 44, 36, 36, 12, 12, 12, 10,
10, 6, 5, 5, 5, 5, 5, 4, 4, 4 and 4. The four violations are metal
spacings on the low template SRAM's west edge: three on M2 at x 210.587 um
(y 116.28, 116.36 and 121.10 um) and one on M4 at x 210.563 um, y 121.10
um. This is the marker of DR-31, which the route fix's M3 blockage
answers. The record of the run of a33b528 names two M6 shorts and two M2
spacings on the same edge, after the same number of passes. The top's
stages before the detailed route gave the same figures in both runs.

2. Clock insertion of the detail-routed top
-------------------------------------------

`scripts/check_insertion` was run by hand on the top's detailed-route
database, before the route fix. A scratch OpenROAD session wrote its
netlist with the physical-only cells removed and its parasitics with the
kit's extraction rules, in the manner of the flow's final stage. The
slice's final netlist and parasitics of this run were read with it. The
script read 18 judgements passed and 4 failed, the top tree and the whole
insertion at SS in both modes:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Budget
     - Release 1.0
     - d3872fb
     - This run, detailed route
   * - Pin to the slice clock pins
     - 150 ps
     - 237.4 ps
     - 224.5 ps
     - FAIL 185.4 ps (u_slice0)
   * - Slice tree, slice clock pin to a register
     - 250 ps
     - 232.5 ps
     - 250.5 ps
     - PASS 239.6 ps (u_slice2, u_packer.line_q[179])
   * - Whole insertion, pin to any register
     - 400 ps
     - 469.8 ps
     - 476.1 ps
     - FAIL 437.3 ps (a template table stage register)
   * - Port registers about their mean, SS
     - 30 ps
     - 31.7 ps
     - 45.8 ps
     - PASS 12.5 ps (each slice, u_egress.main_keep[29])
   * - Port registers about their mean, FF
     - 30 ps
     - 32.2 ps
     - 36.0 ps
     - PASS 17.8 ps (each slice, u_egress.evt_frame)

The insertion table at SS, func mode::

    core_clk pin to slice clock pins          4    183.4    184.4    185.4
    core_clk pin to top registers          1786    367.2    400.4    437.3
    core_clk pin to slice registers       17856    379.6    400.5    424.5
    slice clock pin to slice registers    17856    195.7    216.1    239.6

The top's part of the path to ``u_slice0``, from the script's report::

    core_clk (in)                                5.6
    clock_port_buffer/Y (BUFx24_ASAP7_75t_SL)   31.1
    clock_slices_buffer/A                       57.1   (26.0 ps of wire)
    clock_slices_buffer/Y (BUFx24_ASAP7_75t_SL) 97.5
    clock_slices_0_buffer/A                    124.8   (27.3 ps of wire)
    clock_slices_0_buffer/Y (BUFx24_ASAP7_75t_SL) 165.1
    u_slice0/clkbuf_0_core_clk/A               185.4   (20.3 ps of wire)

The slices' latest register is 424.5 ps from the pin: the 185.4 ps from
the pin to the slice clock pin and the 239.6 ps of the slice tree. The two
budgets add up to the 400 ps of the whole, so the whole insertion cannot
meet it while the top's part misses its 150 ps. The top's own registers
are balanced to the slices' mean (400.4 ps against 400.5 ps), and their
spread takes the latest to 437.3 ps.

These figures are of the top before its route fix and ECO stages. The
route fix routes 44 nets again, one of them a leaf net of the top's
arbiter clock (``clknet_leaf_2_u_arbiter.launch_clk``), and the later
stages add cells on data paths. The judgement that counts is that of
`scripts/run_signoff` at the end of the run, which had not run when this
was written.

.. image:: fresh_build_top_detail_routed.png
   :width: 600

3. Where the run stood
----------------------

The route fix began at 03:49 UTC. It put its M3 blockages beside both
template SRAMs (x 201.946 to 201.976 um and 210.57 to 210.6 um), read the 4
violations and took the wires off the 44 nets within 1 um of them. Its
first round read 718, 432, 403, 74, 44, 44, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1
and 0 violations, and ended clean after 17 passes at 05:03 UTC (1 h 14 min
at 12 threads)::

    route_fix: round 1 left 0 router violations

The later stages, from their logs:

- Route repair, on the extraction of the fixed route: setup +24.1 ps at
  SS, hold +10.6 ps at FF, and no cell changed. This stage left the layout
  as it stood in this run.
- Vt ECO: 8 drivers of late loads and the 8 reset repeaters and tready
  port buffers put in SLVT.
- Slew split: 1 buffer added on net77 (4 loads).
- Route ECO: 1 driver upsized, no hold buffer, hold +10.6 ps before and
  after its repair, 2 nets to route again. Its route read 446 violations
  after its first pass and was running when this was written.

The final stage, the hand-off views and `scripts/run_signoff` (both
levels' sign-off, flat timing, the run's own check_insertion and the other
own scripts) had not run, so no figure of the final top exists.
