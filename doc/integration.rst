=================================
Ciampino-IPF Integration Notes
=================================

1. Design and hand-off views
============================

1.1 Design
----------

Ciampino-IPF is the tunnel IP fragmentation engine of a 4x200G DPU egress
path, with four 256-bit AXI4-Stream ports in from the packet buffer, four
out to the MACs and an APB4 register port. It is built on ASAP7 at 1.06 GHz
(943 ps) as the top ``ipf_top``, which holds the template SRAMs, the arbiter
and the registers, and the hardened slice ``ipf_slice`` placed four times
(``u_slice0`` to ``u_slice3``, all R0) along its south edge.

1.2 Views
---------

``make handoff`` builds both levels to GDS if needed and writes the views
into ``build/handoff``. The views of the top are listed below, and
``ipf_slice/`` holds the same set under the slice's name.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``ipf_top/``
     - Written by
   * - Layout
     - ``ipf_top.gds``, which holds the routed slice in its four places
     - Copy of the final GDS
   * - Netlist
     - ``ipf_top.v``, the top module followed by the ``ipf_slice`` module
     - The final netlists of both levels, joined
   * - Parasitics
     - ``ipf_top.spef``, the nets of the top alone
     - Copy of the final extraction
   * - Abstract
     - ``ipf_top.lef``
     - ``flow/common/handoff_lef.tcl`` (the slice's is the abstract on which
       the top was built and signed off)
   * - Timing model
     - ``ipf_top_ss.lib``, ``ipf_top_tt.lib``, ``ipf_top_ff.lib``
     - ``flow/common/handoff_liberty.tcl`` (the slice's come with its
       abstract)
   * - Constraints as read
     - ``func.sdc``, ``shift.sdc``
     - Copies of the files that the flow and sign-off read
   * - Constraints as written
     - ``MODE_CORNER.sdc`` for both modes at SS, TT and FF
     - ``flow/common/handoff_sdc.tcl`` on the routed level

``manifest.txt`` lists every view with its size, its SHA-256 and the run
that wrote it (date, commit and whether the work tree differed from it),
and then the SHA-256 of each level's final database, SPEF, netlist and GDS.

1.3 Reading the views
---------------------

The kit has one set of extraction rules, so each level has one SPEF, and it
is read at SS, TT and FF alike. A flat analysis reads ``ipf_slice.spef``
once for each slice instance, with the instance name as its path.
``ipf_top.lef`` gives the outline (412.560 x 207.360 um), the pins as
routed, obstructions that cover M1 to M7 over the whole core, and M8 and M9
as the power grid leaves them.

The timing models of the top are written one corner a session on the routed
database and SPEF with the functional constraints, in which ``test_mode``
and ``scan_en`` are held at 0. They leave ``core_clk`` and ``apb_clk``
without a driving cell, because ``write_timing_model`` would count that
cell into every arc, and they list VDD and VSS as plain input pins. The
``shift`` mode has no model.

``func.sdc`` and ``shift.sdc`` source the SDC procedures of the sign-off
tool (``/opt/signoff/sdc.tcl``), which take each port budget from the
register nearest the mean clock arrival. The written files hold each mode as
the timer gives it at one corner, with that register named, and are read
without those procedures.

1.4 Read-back check
-------------------

``scripts/check_handoff [HANDOFF_DIR [BUILD_DIR [SIGNOFF_REPORT]]]`` reads the
views back and ends on ``CHECK HANDOFF PASS`` or ``CHECK HANDOFF FAIL``. It
holds all 30 views to their manifest lines and to the inputs of the top's
sign-off report, links the top netlist flat with its four slices and 35
memory macros, compares the ports of each timing model with the netlist and
the LEF with the routed database, and times the top at SS with each mode's
SDC as read and as written. That setup and hold must lie within 2 ps of
sign-off, except the ``shift`` hold, which is not compared because sign-off
and the views read the clock gates' CLK to GCLK arcs differently (34.855 ps
at sign-off and 39.142 ps on the views in runs/rtl_change_run.rst). A missing
tool, file or figure fails the check, and so does an OpenROAD session that
crashes, times out after 30 minutes or ends without its verdict line.

2. Clocks
=========

2.1 Clock ports
---------------

``core_clk`` runs at 943 ps in the ``func`` mode and drives the slices, the
arbiter, the SRAMs and every register. ``apb_clk`` runs at 10 ns and drives
only the APB side of the register handshake and the ``irq`` synchronizer.
The two are asynchronous, and the crossings between them are bounded at one
``core_clk`` period without a hold check. In the ``shift`` mode both run at
10 ns. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty.

2.2 Insertion delay and balancing
---------------------------------

Port budgets count from the mean clock arrival at the block's port
registers, 610 in each slice and none at the top. The clocks of the packet
buffer's read side and of the MAC must be balanced to that arrival.
``scripts/check_insertion`` on the routed build of runs/rtl_change_run.rst
measured it in the ``func`` mode together with the figures that the
specification, section 7, budgets, all listed below. Arrivals count from
the ``core_clk`` pin and include the delay of the BUFx4 that
``func.sdc`` drives that pin with. The top tree is timed to the input of
each slice's root buffer and so includes the slice's short wire from its
pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - FF
     - Worst pin
   * - Mean arrival at the port registers
     - Reference for the neighbours
     - 449.1 to 456.2 ps
     - 319.3 to 325.7 ps
     - ``u_slice3`` earliest, ``u_slice0`` latest
   * - Top tree, ``core_clk`` pin to a slice clock pin
     - 150 ps at SS
     - 224.5 ps
     - 171.3 ps
     - ``u_slice0/clkbuf_0_core_clk/A``
   * - Slice tree, slice clock pin to a register
     - 250 ps at SS
     - 250.5 ps
     - 167.4 ps
     - ``u_slice0/u_ingress.store_wr_data[253]`` clock pin at SS
   * - Whole insertion, to any ``core_clk`` clock pin
     - 400 ps at SS
     - 476.1 ps
     - 338.7 ps
     - ``u_template_table.g_stage[49].stage_byte[5]`` clock pin at SS, a
       slice register at FF
   * - Port window, largest offset from the slice's mean
     - 30 ps at SS and FF
     - 45.8 ps
     - 36.0 ps
     - ``u_sliceN/u_egress.evt_fragment`` clock pin, early

The top tree, the slice tree, the whole insertion and the port window exceed
their budgets. These misses are open and listed in ``signoff/pending``
(section 8). The earliest port registers are those that ``tx_tready``
reaches through logic (``u_egress.evt_fragment``, ``evt_frame``,
``evt_abort``, ``skid_valid`` and ``main_valid``, 30.1 to 45.8 ps before
the mean at SS), which are clocked from the slice's free branches. The
latest port register of each slice is 10.8 ps after its mean
at SS, and the eight clock gates on port paths, which are not judged, are
clocked 123.4 to 123.5 ps before it. The sign-off clock check measures each
level's port registers from the mean arrival at all of that level's
registers and allows 47.15 ps. It passes with 27.8 ps in the slice and
6.9 ps at the top at SS.

The ``apb_clk`` tree reaches its 95 registers at a mean of 76.4 ps after
the pin at SS, 57.6 ps at TT and 48.7 ps at FF, and none of the 86 APB port
registers is more than 4.6 ps from that mean (sign-off clock check of
runs/rtl_change_run.rst).

3. Resets
=========

``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts
asynchronously and releases through a two-stage synchronizer in its own
domain, and each slice has a ``core_clk`` synchronizer of its own on the raw
``core_rst_n``. The resets need no order, and either may be released
first or both together. Their requirements and the behaviour after release
are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_rst_n`` and ``apb_rst_n`` low
     - At least 100 ns each, with both clocks running
   * - ``rxN_tready`` after ``core_rst_n`` rises
     - Low for at least 7 ``core_clk`` cycles
   * - First APB access served after ``core_rst_n`` rises
     - Setup phase at the fourth ``apb_clk`` edge or later (interface
       specification, section 3.4)

The packet buffer's read side and the MAC's transmit side must be reset
with ``core_rst_n``. After a core reset the packet buffer must restart at
the first beat of a frame, and the MAC must discard a packet that it was
receiving without ``tlast``.

A core reset alone stops all traffic. Frames in flight are lost,
``txN_tvalid`` and ``rxN_tready`` fall, the registers of the ``core_clk``
domain return to its reset value, and APB accesses that complete from the
fifth ``apb_clk`` edge after ``core_rst_n`` falls complete with PSLVERR
(interface specification, section 3.4). The template table, the
identification counters and the staging buffer keep their contents. No
reset clears them, and software must write every template and counter that
traffic will use before frames are sent on a tunnel.

An APB reset alone does not disturb traffic. ``apb_pready`` is low while
``apb_rst_n`` is low, and an access that the reset interrupts may or may not
take effect. With ``test_mode`` at 1 the synchronizers are bypassed and the
tester drives both resets directly.

4. Port timing
==============

The port budgets of the ``func`` mode are listed below, as ``func.sdc`` and
the sign-off configuration of the top set them. All minimum delays are 0,
and the design is held to 320 ps of transition at all pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Input driver
     - Output load
   * - ``rxN_*``
     - ``core_clk``
     - 380 ps
     - BUFx2_ASAP7_75t_R
     - 2 fF
   * - ``txN_*``
     - ``core_clk``
     - 470 ps
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``apb_p*``
     - ``apb_clk``
     - 4.5 ns
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[16:0]``,
       ``scan_out[16:0]``
     - ``core_clk``
     - 378 ps
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``apb_rst_n``, ``irq``, ``scan_in[17]``, ``scan_out[17]``
     - ``apb_clk``
     - 4.0 ns
     - BUFx4_ASAP7_75t_R
     - 5 fF

The packet buffer is taken to abut the ingress pins and the MAC to sit
across a channel. In the flow and sign-off both clock ports are driven by
BUFx4_ASAP7_75t_R, and the timing models leave them undriven. The raw resets
are bounded from the pin, port delay included, at 1,886 ps for
``core_rst_n`` and 20 ns for ``apb_rst_n``, with no hold check. The bounds
also hold the paths on which the reset synchronizers force ``rxN_tready`` and
``apb_pready`` low through their asynchronous set, with the output's port
delay taken off, and flat timing checks those paths with the set arcs
enabled. ``core_rst_n`` reaches ``apb_prdata`` and ``apb_pslverr``
only through ``apb_clk`` registers.

In the ``shift`` mode all ports have 4.5 ns in and out, with the BUFx4
driver and 5 fF, and ``core_rst_n`` is bounded at 10 ns from the pin.

5. Pins and layers
==================

Every signal pin of the top is a 0.024 x 0.240 um rectangle on M5 at the
die edge, as ``flow/ipf_top/settings.tcl`` sets and the committed list
``flow/ipf_top/pin_order.txt`` records. That list is generated by
``scripts/gen_top_pin_order`` from the routed top, and
``scripts/check_floorplan`` holds the routed top to it. The pin groups are
listed below, west to east, with slice N repeating slice 0 at a pitch of
102.816 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - x for slice 0 (um)
   * - South
     - ``rxN_*``
     - 313 a slice
     - 15.792 to 53.256
   * - South
     - ``txN_*``
     - 292 a slice
     - 53.328 to 88.296
   * - North
     - ``scan_in`` and ``scan_out`` of chains 4N to 4N+3, above slice N
     - 8 a slice
     - 50.352 to 53.712
   * - North
     - ``scan_in[17:16]``, ``scan_en``, ``test_mode``, resets, clocks, APB,
       ``irq``, ``scan_out[17:16]``
     - 99
     - 182.736 to 229.800, the middle of the edge

The 2,420 south pins follow the neighbours' order. Each stands directly
below its slice pin, and within a slice the ingress pins come before the
egress pins, most significant byte first, with each byte's ``tkeep`` bit
after it and ``tuser``, ``tlast``, ``tvalid`` and ``tready`` at the east
end of each group.

The top routes signals on M1 to M7 in its own area and only on M7 over the
slices, whose routing stops at M6. M8 and M9 carry power alone.

6. Supply and power
===================

6.1 Supply pins and bumps
-------------------------

The supply pins are the M9 straps of the top, 2 um wide with one of each
rail every 6 um, running from y = 1.071 to 206.289 um.
``flow/common/handoff_lef.tcl`` run on the routed top of
runs/rtl_change_run.rst writes 68 VDD and 69 VSS straps. The
slices' supply pins are on M6, under the top's grid.

The supplies are assumed to enter through a flip-chip bump array on M9,
which chip integration must confirm. Each rail has bumps on a 35 um grid
with 16 um pads, the VSS grid offset from the VDD grid by half a pitch in
x and in y, and 72 VDD and 60 VSS pads fall over the die.
Sign-off feeds each rail at five points 4 um apart on the strap under each
pad (360 VDD and 300 VSS), as ``scripts/gen_bump_sources.tcl`` writes them
into ``signoff/ipf_top.power.toml``. Another bump map needs that file
generated again and the top's IR analysis run again.

6.2 Static IR drop
------------------

The static drop limit of 2% of the supply a rail is shared as 0.5% inside
a slice and 1.5% at the top, because the drops of the two levels add. The
figures of runs/rtl_change_run.rst are listed below, the
levels from the sign-off IR check, the sum from ``scripts/check_ir_sum``
and the spread load from ``scripts/check_top_ir``, both run by
``make signoff`` after the sign-off command.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``ipf_slice``, fed at its M6 supply pins
     - 0.5%
     - 0.408%
     - 0.404%
   * - ``ipf_top``, fed at the bump points
     - 1.5%
     - 1.229%
     - 0.991%
   * - Sum
     - 2%
     - 1.636%
     - 1.394%
   * - ``ipf_top``, each slice's load spread over its supply straps
     - 1.5%
     - 0.701%
     - 0.732%

The worst top drops lie over the slices, 8.60 mV of VDD in ``u_slice0``
and 6.94 mV of VSS in ``u_slice2``.

6.3 Power
---------

The sign-off power check of runs/rtl_change_run.rst read 63.5 mW for each
slice and 280.7 mW for the top, which counts its four slices at that figure.
The
figures are taken at TT in the ``func`` mode on the bench's workload run
(``+test=workload``), in which a slice sends 999 egress beats per 1,000
cycles. The activity comes from a simulation without cell delays and
leaves out glitch power, and the macros' power is an estimate from their
Liberty views and the figures of the specification, section 9.

7. Scan
=======

Scan is full. Flip-flops are swapped for SDFH cells after synthesis and
stitched in placement into 18 chains, none of which crosses a clock, and
the synchronizer stages are not scanned. Chain n enters at ``scan_in[n]``
and leaves at ``scan_out[n]``. SDFH has only QN, so every stage inverts and
a chain of odd length delivers the complement of what was shifted in. The
chains of the build of runs/rtl_change_run.rst are listed below from the
flow's chain reports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 4N, 4N+1 and 4N+2, in ``u_sliceN``
     - ``core_clk``
     - 1,140 each
     - True
   * - 4N+3, in ``u_sliceN``
     - ``core_clk``
     - 1,141
     - Inverted
   * - 16, top
     - ``core_clk``
     - 1,782
     - True
   * - 17, top
     - ``apb_clk``
     - 85
     - Inverted

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns. ``scan_en`` also drives the SE pin of every clock gate.
In runs/rtl_change_run.rst, ``scripts/check_scan_shift`` shifted a pattern
through all 18 chains of the routed netlists and passed, and
``scripts/flat_timing`` read +501.6 ps of shift setup at SS and +2.9 ps of
shift hold at FF.

8. Estimates and open items
===========================

The views and figures of this document are those of the build of
runs/rtl_change_run.rst (commit d3872fb), on the RTL after the admission
and APB error-response changes. Two of the project's own checks fail on
that build: ``scripts/check_insertion`` on the clock insertion and port
window of section 2.2, and ``scripts/check_floorplan`` on the slice's
utilization, which reads 52.8% of the core less macros (3,569 um2 of
6,754 um2) against at most 52%. The slice of the current commit a33b528,
with the same behaviour at its ports, reads 51.2% and passes
(runs/slice_mend_run.rst); its top has been routed only to its detailed
route (runs/fresh_build_run.rst), so no views of it exist. The insertion and port window are open and listed in
``signoff/pending`` (``clock_insertion`` and ``port_window``), and the bump
map of section 6.1 is open as well. The other items that are estimated,
unchecked or open on the build of d3872fb are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Memory macros
     - Typical timing views only, used at all corners with a 10%
       cell-delay derate. No layout, and estimated power
   * - LVS
     - The LVS step of OpenROAD-flow-scripts (``make lvs``) is not used.
       Sign-off traces the GDS metal and vias to the cells' pins and
       extracts no device, because the kit has no LVS deck. At the top it
       traces each slice to its pins, and the sign-off of the slice traces
       its inside
   * - Top timing on the slice abstract
     - Sign-off and the top's timing models see each slice through its
       timing model. Flat timing of both netlists with both SPEFs passes at
       SS and FF in both modes (functional setup +4.4 ps at SS, hold
       +2.9 ps at FF, ``scripts/flat_timing``). TT is not timed flat
   * - Top electrical
     - No pin over the 320 ps transition limit at SS, TT or FF in either
       mode, the worst 299.7 ps at SS and 317.2 ps at FF
       (``split_buffer5081/A``)
   * - Sign-off verdicts
     - ``ipf_slice`` reads SIGNOFF PASS with 28 checks passed and
       ``ipf_top`` SIGNOFF PASS with 30 checks passed, the goals check with
       its locked aspect ratio (1.9896) included. Both ran with
       ``--record``, not as release runs
   * - Margins
     - Slice setup +4.7 ps at SS and hold +2.9 ps at FF, top setup +8.1 ps
       at SS and hold +5.2 ps at FF, at sign-off
   * - Insertion in the ``shift`` mode
     - Complete. ``scripts/check_insertion`` reads the clock gates' CLK to
       GCLK arcs without their conditions, so no clock pin is left out, and
       the shift mode reads the same judged figures as the ``func`` mode
   * - Capture
     - Only the ``func`` and ``shift`` modes are constrained, and capture
       with ``test_mode`` at 1 is not timed

The build was made at commit d3872fb and finished at commit 5e09c25, whose
changes from it are records and documents only. The top was built with its
route fix, route repair, Vt ECO, slew split and route ECO, and the slice
with its route repair and route ECO (runs/rtl_change_run.rst). Its views
were written by ``make handoff`` at commit 5e09c25, and ``manifest.txt``
marks two files of the work tree as differing from that commit.
``scripts/check_handoff`` passed on the views, with the top's functional
setup (8.128 ps) and hold (34.855 ps) at SS equal to sign-off's.
