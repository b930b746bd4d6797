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
its hold step, which swapped no cell. A scratch session ran the stage's
script on the same database and parasitics (2 threads, stopped after the
setup swaps) and printed::

    route_repair: 28 cells faster, setup 8.4 ps
    DIAG after setup loop 8.355260960958747
    DIAG arrivals_invalid () -1.877886742505886

So the +8.4 ps is OpenSTA's incremental update after replace_cell, and once
every arrival is computed again the same cells read -1.9 ps, on the path
from u_header_ctx.rsp_data_q[83] to scan_out[2]. The hold step's first trial
swaps the clock root buffer, which brings the full update. The setup swaps
and their hold checks are therefore judged on arrivals that may be stale;
the stage is left as it is in this run, and the final stage's own
extraction, which read +3.8 ps, and sign-off are the figures that count.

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
     - 611 cells new or resized, 1,222 nets routed again, 0 violations
   * - Final
     - +8.1
     - +2.9
     - 14,368 cells, 2,006.1 um2

The detailed route's counts after each pass were 8773, 3059, 2701, 993,
729, 514, 409, 373, 332, 309, 127, 62, 51, 49, 49, 37, 37, 167, 34, 22, 22,
3, 3, 3, 3, 3, 2, 2, 2, 2. The route fix placed its M3 blockage beside both
template SRAMs and ended clean in its first round, where the closure run's
top needed two rounds (runs/route_fix_blockage.rst). The Vt ECO put the 10
reset repeaters and tready port buffers in SLVT, and the slew split added
one buffer (net37, 4 loads). The route repair's figures are read by the
same incremental update as the slice's (section 2).

The route ECO was running when the run stopped at 00:45 UTC on 2026-12-29,
with 9_slew_split.odb written. The clone was brought to commit 5e09c25,
whose changes from d3872fb are records and documents only, and
`make THREADS=6 signoff` was started again at 00:51 UTC on the same build.
The content stamps took every stage up to the slew split as it stood, and
the route ECO ran again from its start. It read hold -7.2 ps before its
repair and +3.0 ps after it, with two buffers for hold beyond the
resizer's (on u_slice0/rx_tlast and u_slice1/rx_tlast), and its detailed
route ended clean in one round, with no DRT-1231 stop, in 35 min at 12
threads::

    route_eco: hold -7.2 ps before, 3.0 ps after its repair
    route_eco: 611 cells new or resized
    route_eco: 1222 nets to route again
    route_eco: 0 router violations

Its passes read 486, 216, 216, 16, 5, 5 and 0 violations. The final stage's
extraction read setup +8.1 ps at SS and hold +2.9 ps at FF. The run ended at
02:12 UTC.

.. image:: rtl_change_top_routed.png
   :width: 600

4. Sign-off and the project's scripts
-------------------------------------

`scripts/run_signoff`, the last step of `make signoff`, ran both levels'
sign-off with `--record` and the project's own scripts on the final views.
It read 13 steps passed and 2 failed (check_insertion and the slice's
check_floorplan, both listed in signoff/pending), so make ended with status
2. The sign-off verdicts::

    SIGNOFF PASS ipf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's sign-off figures, written by `--record` to runs/signoff.csv in
place of release 1.0's: setup +8.1 ps, hold +5.2 ps, 7,365 synthesized
cells, 2,006.1 um2 of cells, 405,788 um of wire, 280.7 mW on the workload,
aspect_ratio 1.9896. The slice's rows came out as the earlier record of
this run (section 2) wrote them.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - flat_timing
     - pass
     - func setup +4.4 ps at SS (u_slice0/u_ingress.tpl_req_valid to the
       identification counter SRAM's addr_in[7]); hold +2.9 ps at FF in
       both modes; forcing paths at SS core_rst_n to rx0..3_tready
       +138.4 to +179.0 ps (arrival 1,327.0 to 1,367.6 ps against the
       1,506 ps bound), apb_rst_n to apb_pready +11,120.0 ps; no path from
       core_rst_n to apb_prdata or apb_pslverr, in both modes at both
       corners
   * - check_insertion
     - fail (pending clock_insertion, port_window)
     - at SS, core_clk pin to the slice clock pins 224.5 ps against 150 ps,
       slice tree 250.5 ps against 250 ps, whole insertion 476.1 ps
       against 400 ps; port registers up to 45.8 ps (SS) and 36.0 ps (FF)
       from their mean against 30 ps, at u_egress.evt_fragment
   * - check_ir_sum
     - pass
     - slice 0.408% and top 1.229% VDD, sum 1.636%; VSS 0.404%, 0.991%,
       1.394%
   * - check_top_ir
     - pass
     - with each slice's load spread: VDD 0.701%, VSS 0.732%
   * - check_slvt
     - pass
     - slice 9.8%, top 10.6% of 14,368 cells, all 9.9% of 107,168 cells
   * - check_channels
     - pass
     - 9.072 um between slices, 8.640 um to the north band
   * - check_floorplan
     - top pass, slice fail (pending slice_utilization)
     - slice 52.8% against 52%
   * - report_store_read
     - pass
     - read data +471.3 ps, read address +27.3 ps
   * - check_scan_shift, check_no_128x64, check_fourstate
     - pass
     -
   * - check_handoff
     - pass
     - the views' setup +8.128 ps and hold +34.855 ps at SS equal
       sign-off's; shift hold is a note only

The forcing paths to rxN_tready are held to 1,506 ps: the 1,886 ps bound
of core_rst_n from the pin (integration notes, section 4) less the 380 ps
output delay of rxN_tready in the top's functional constraints.

The port window's earliest registers are the egress registers that
tx_tready reaches through logic, on the slice's free clock branches::

    -45.8  u_slice0/u_egress.evt_fragment$_SDFF_PP0_/CLK
    -45.8  u_slice0/u_egress.evt_frame$_SDFF_PP0_/CLK
    -43.2  u_slice0/u_egress.evt_abort$_SDFF_PP0_/CLK
    -30.2  u_slice0/u_egress.skid_valid$_SDFFE_PP0P_/CLK
    -30.1  u_slice0/u_egress.main_valid$_SDFFE_PP0P_/CLK
    +10.8  u_slice0/u_egress.main_data[255]$_DFF_P_/CLK

evt_fragment and evt_frame are the only sinks of
clkbuf_3_3_0_clock_free_3_far2, a leaf copy that the flow's wide-leaf split
(clock_tree.tcl) hung on the root net of clock_free_3. In the final slice
timed alone (a scratch session) evt_fragment is clocked 177 ps after the
slice clock pin at SS and skid_valid, on a leaf of clock_free_1, 192 ps.
In release 1.0 the same kind of registers stood after the mean (-9.8 to
+31.7 ps on the build of runs/rebuild.rst).

The branch report of the tree stage, on the placement estimate, is set
below beside the same report run in a scratch session on the final slice
with its extraction (report_branches of flow/common/clock_util.tcl), as
mean clock arrival at SS from the slice clock pin. At the tree stage every
branch lay within 223.4 to 240.1 ps. Once routed, five branches (three
clock gates, the south port group and clock_free_0) came 19 to 26 ps later,
while clock_free_1 to clock_free_3, which hold the early egress registers,
came 5 to 14 ps earlier. The port registers' mean follows the late
branches, which hold most of them (the main_data registers and the
registers of the rx pins), so the free branches end before it. The balancing step works
on the tree stage's estimate and cannot see this. The global route's
estimate, taken in the same way from the slice's global-route database
with the stage's own layer adjustments, does not predict it either: it
puts every branch 4 to 39 ps later than the tree stage, in another order
(clock_free_2 at 262.7 ps, 36 ps after its final figure). So only the
extracted routes show the window, and a balancing step would have to work
on them. Why the routes of those five branches are slower than estimated
was not read.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Tree stage (ps)
     - Global route (ps)
     - Final (ps)
     - Final less tree stage (ps)
   * - u_header_ctx.gen_ctx[0].u_gate.u_icg
     - 680
     - 228.5
     - 243.3
     - 225.1
     - -3.4
   * - u_header_ctx.gen_ctx[1].u_gate.u_icg
     - 680
     - 230.7
     - 247.4
     - 228.5
     - -2.2
   * - u_rewriter.u_header_gate.u_icg
     - 256
     - 237.2
     - 253.6
     - 249.4
     - +12.2
   * - u_packer.u_residue_gate.u_icg
     - 240
     - 226.9
     - 253.3
     - 233.9
     - +7.0
   * - u_packer.u_line_gate.u_icg
     - 256
     - 233.2
     - 272.3
     - 237.1
     - +3.9
   * - u_egress.u_skid_gate.u_icg
     - 291
     - 226.9
     - 251.9
     - 251.6
     - +24.7
   * - u_egress.u_main_gate.u_icg
     - 291
     - 234.8
     - 259.8
     - 254.1
     - +19.3
   * - u_ingress.u_write_gate.u_icg
     - 263
     - 239.4
     - 260.1
     - 265.6
     - +26.2
   * - clock_port_north_buffer
     - 548
     - 223.4
     - 242.6
     - 223.7
     - +0.3
   * - clock_free_3_buffer
     - 82
     - 229.8
     - 233.4
     - 221.6
     - -8.2
   * - clock_free_2_buffer
     - 235
     - 240.1
     - 262.7
     - 226.2
     - -13.9
   * - clock_free_0_buffer
     - 333
     - 229.6
     - 249.0
     - 254.6
     - +25.0
   * - clock_port_south_buffer
     - 311
     - 226.2
     - 244.9
     - 251.2
     - +25.0
   * - clock_free_1_buffer
     - 97
     - 230.6
     - 241.6
     - 225.3
     - -5.3

5. Not run
----------

The one-context slice was simulated only by a scratch bench, since the
project bench does not override parameters. The port-window and insertion
misses were not mended in this run: each needs the slice's tree built again
and both levels laid out again.
