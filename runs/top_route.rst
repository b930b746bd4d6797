Top route
=========

The top is placed and routed on the abstract of the hardened slice, with the
four slices along the south edge and the two template SRAMs in the north band.
Its hardest nets are the 547 return-bus nets (``rsp_data``), which run from the
launch register between the template SRAMs to all four slices. Setup is read at
SS and hold at FF unless stated otherwise.

1. Congestion at global route
-----------------------------

With the platform's capacity adjustment of 0.25 on M2 to M7, the first global
route was still in its extra iterations (GRT-0102) after 30 minutes. The placer
had filled the channel between the middle slices with top logic, whose wires
reached the slices' north pins only across the slices, where the top has M7
alone. ``flow/ipf_top/floorplan.tcl`` therefore removes the rows beside the
slices, which alone left an overflow of 4,507 after three extra iterations.
``flow/ipf_top/settings.tcl`` sets the adjustment to 0.10 on every layer,
because the top uses about 9% of its tracks and the crowding is local, and the
global route then ended without overflow in 4 minutes 51 seconds. A placement
region for the launch register (GPL-0305, global placement diverged) and a
placement blockage over the channels (DPL-0004 on 3,520 cells, the taps of
those rows outside any row) were dropped.

2. Launch register in the template channel
------------------------------------------

On the abstract of the rebuilt slice the top's detailed route went from 9,756
violations to 1 after the fifteenth pass and had not ended, all of them M3 and
M4 spacing at the south mouth of the template channel. The 512 flops of the APB
staging buffer had filled the channel and the 512 launch flops were spread
along the band above the slices, so all 512 read-data nets left the channel
through its mouth beside the staging buffer's byte clocks.

``flow/ipf_top/pre_place.tcl`` now places each launch flop in the channel, in
one of two columns against its SRAM and in the row nearest its read pin, held
FIRM through global placement only, and a soft placement blockage over the band
between the slices and the SRAM pair keeps placer cells away from the mouth. In
a trial of this form on the earlier build's slice abstract (databases not
kept), setup and hold at global route went from -142.5 ps and -9.4 ps to
+18.9 ps and +14.3 ps, and the detailed route ended with 0 violations after the
fifth pass, reading +7.5 ps and -7.6 ps extracted (the top with the flops along
the band was not routed).

A soft blockage over the channel and the band under the pair moved the staging
buffer to the north band, and the global route was stopped after 18 extra
iterations. The likely cause, not measured, is that its 512 write-data and 512
read-data nets must then all enter the channel from outside.

3. Constant nets and repair margins
-----------------------------------

The routed trial of section 2 read 162 pins over the 320 ps slew limit at SS.
Besides the return bus, one TIEHI drove 11 pins over 206 um (1,034 ps at the
synchronizers' D inputs) and ``test_mode`` drove nine pins over 308 um
(438 ps), and electrical repair skips both, because they are constant.
``flow/ipf_top/pre_place.tcl`` now gives each tie load a tie cell of its own
before placement. ``flow/ipf_top/func.sdc`` leaves ``test_mode`` free, with a
false path from it, and from the raw resets to the outputs, which the
synchronizers' test bypass would otherwise join. The next build, on the
abstract of the slice that went through the route ECO, read 91 pins over 320 ps
at sign-off, all on the return bus, and none on a constant net. The margins at
global route stay at 20% for slew and 15 ps for hold
(``flow/ipf_top/settings.tcl``). With 45% and 30 ps the incremental global
route after hold repair ran for over 35 minutes and was stopped.

4. Transition limit at the slices' inputs
-----------------------------------------

The first whole sign-off run of the top failed on the return bus's slew::

   fail slew/func/SS: 91 pins over; worst _07908_/Y 0.4097 ns (at most 0.32), _07925_/Y 0.4019 ns (at most 0.32)

On ``rsp_data[182]`` the INVx4 driver read 409.7 ps and the slice pins 466.4 to
597.9 ps. The slices' timing views carry no transition limit on their inputs,
so 1,508 slice input pins read over 320 ps (worst 696.4 ps) and no repair saw
them. The top's constraints (``flow/ipf_top/func.sdc`` and ``shift.sdc``) now
set the 320 ps limit on every pin of the design. Two probes of
``repair_design`` on the global-route database are listed below, counting slice
input pins and reading hold before hold repair.

==========================  =================  ===========  ==================
Probe                       Buffers            Over 320 ps  Setup, hold
==========================  =================  ===========  ==================
``-max_wire_length 150``    1,261 in 565 nets  1,485        +40.0 ps, +13.2 ps
``set_max_transition 320``  1,430 in 547 nets  0            +42.1 ps, -13.6 ps
==========================  =================  ===========  ==================

On the earlier slice abstract the route repair left hold at -3.5 ps on
``rx2_tdata[243]``, whose buffers were of the slowest flavour, so
``flow/common/route_eco.tcl`` adds delay cells where hold reads under 3 ps.

5. Chain 17 on apb_clk
----------------------

The same sign-off run failed the shift-mode hold and the crossings::

   fail hold/shift/FF: -0.013206 ns (at least 0), scan_in[17] to u_apb_regs.u_slave.read_data[10]$_DFF_P_/SI; 1 of 7834 endpoints miss, by 0.01321 ns in all
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.u_slave.done (apb_clk) to scan_out[17] (core_clk)

The functional constraints budgeted ``scan_in[17]`` on core_clk, but chain 17
shifts on apb_clk, and the false hold paths between the two clocks left its
first flop without a hold check. ``flow/ipf_top/func.sdc`` and ``shift.sdc``
now budget chain 17's ports on apb_clk, and the crossing entry for its last
flop is removed. On the top of section 6 shift-mode hold then passed at +7.3 ps
in both modes, and the crossings check passed 8 of 8.

6. Route ECO left out at the top
--------------------------------

``make top-final`` (flow of commit dd3990b) built the top on the abstract of
the signed-off slice. Its route repair found setup and hold positive (+23.4 ps,
+5.6 ps). The route ECO then added 59 buffers, resized 3 cells, upsized 16
drivers and routed 135 nets again to 0 violations, and the final stage read::

   report_stage: 10_final SS setup -857.1989818907879 hold 18.493318061984272, FF setup -385.17889032340884 hold 3.619243808012948

The worst path ran through ``wire11105``, a BUFx2 that the ECO's
``repair_design`` had sized on a wire-load estimate (``EST-0027``, the nets
that it creates have no parasitics) to drive 110.8 fF of the return bus, and
read 2,476 ps of slew at ``u_slice2/tpl_rsp_data[284]``.

The presented top is therefore finished from the route repair's database, and
the Makefile runs the route ECO stage on the slice only. Its sign-off read
SIGNOFF OPEN with 28 checks passed, setup +23.4 ps and hold +7.3 ps, leaving 67
slew pins (worst 0.4796 ns) and the IR drop open. With the drivers upsized
first (48 drivers, 9 buffers) the top read setup +11.8 ps and hold +4.2 ps, but
the upsized inverters moved and their nets went on detours through the north
band (``rsp_data[389]`` from 208.8 um to 476.9 um, and 869.6 ps at a slice
pin). On the rebuilt top of runs/rebuild.rst the ECO routed only 18 nets again,
but its router stood at 331 violations after three passes and was stopped, and
its slew was not read. Two other ECO runs, on the routed trial of section 2
and on the earlier slice abstract, were stopped in their detailed routes and
not finished.

7. SLVT swaps on the routed top
-------------------------------

Flat timing of the top (scripts/flat_timing, extracted) missed in the
functional mode on one return-bus endpoint::

   FAIL func   setup SS     -13.9 ps  u_arbiter.rsp_data[107]$_DFF_P_/QN -> u_slice0/u_header_ctx.rsp_data_q[107]$_DFF_P_/D

The launch register is clocked at 417.5 ps behind the launch clock gate
(123.9 ps of slew at its output), and the slice register at 381.4 ps.
``flow/ipf_top/vt_eco.tcl`` gives the SLVT flavour, which keeps the layout and
the route, to the launch clock gate, to each driver whose net reads a load over
the route ECO's 288 ps (57 drivers, 47 of them return-bus INVx3), and to the
reset's repeaters and the four ``rx*_tready`` port buffers.

========================  ===========================  =========  =========
Swap                      Figure                       Before     After
========================  ===========================  =========  =========
Launch clock gate         Flat functional setup at SS  -13.9 ps   +19.1 ps
Launch clock gate         core_clk skew at SS          67.7 ps    51.7 ps
Launch clock gate         Final-stage hold at FF       6.3 ps     3.9 ps
57 drivers                Sign-off slew pins at SS     68         8
Reset and tready buffers  Flat shift-mode setup at SS  -192.8 ps  -113.5 ps
========================  ===========================  =========  =========

The hold loss is on a port path whose budget follows the mean clock arrival,
which the earlier launch branch lowered. With the first two swaps the top's
sign-off read setup +25.8 ps and hold +5.3 ps. Every return-bus cell in SLVT
(2,846 cells) gave +23.2 ps but would take the top's SLVT share to about 30%.

8. Return-bus slew repair at global route (trials)
--------------------------------------------------

Four ways of mending the nets that the global-route stage's hold repair and
incremental route leave over the slew target were tried, and none is in the
flow. Two stages on the saved guides (commit e4580ac) strengthened 52 drivers,
but the incremental route moved every touched return-bus net to M2 to M5, and
the detailed route was stopped at 3,245 violations after its seventh pass (the
unchanged top read 90 after its fifth). A second repair in the global-route
session, not taken further, left ``rsp_data[208]`` at 731.1 ps, the resizer
alone in three rounds went from 71 nets over 256 ps (worst 439.2 ps) to 8
(worst 715.8 ps), and a 45% slew margin in the clock-tree stage's repair took
setup from +34.2 ps to +10.2 ps and hold from +13.6 ps to -1.9 ps. The trials
agree that any incremental route of return-bus nets through the north band
detours.

9. Resistance-aware global route
--------------------------------

Each repair after the first global route detours return-bus nets, so
``global_route -resistance_aware``, which moves long nets to the upper layers,
was run on the presented top's clock-tree database (flow of commit f28c44c).
Both global routes are compared below, counting load pins at SS.

==================  ==========================  =========================
Figure              Presented top               ``-resistance_aware``
==================  ==========================  =========================
Pins over 256 ps    188                         12
Pins over 320 ps    36, all on the return bus   0
Worst load          439.2 ps                    302.4 ps
Setup SS            +34.2 ps                    +44.2 ps
==================  ==========================  =========================

The route had no overflow, the stage ended with hold +13.7 ps at FF, and the
flag is now in ``global_route_flags`` of ``flow/ipf_top/settings.tcl``. The
trial's detailed route was stopped at 100 violations after six passes, because
the build's own detailed route judges it (runs/rebuild.rst).

10. Shift-mode reset bound in flat timing
-----------------------------------------

After the Vt ECO, flat timing still missed in the shift mode only, from
``core_rst_n`` through a slice to ``rx0_tready`` (-113.5 ps at SS), under
``set_max_delay 10000 -ignore_clock_latency`` from the port and an input budget
of 4.5 ns from the mean clock arrival. OpenSTA kept the budget's reference
arrival (424.5 ps) on the launch side and added none on the output side, so the
path was charged the whole insertion delay.

``flow/ipf_top/shift.sdc`` keeps the bound from the pin, and the input budget
of ``core_rst_n`` alone now counts from the clock edge at the port
(``set_input_delay -clock core_clk``, 4.5 ns, no reference pin). Flat shift
setup then read +315.6 ps at SS and +574.8 ps at FF, the functional mode was
unchanged (+19.1 ps SS, +10.1 ps FF hold), and sign-off's constrained, sdc,
exceptions and slack checks passed on the presented top. Two other constraints
were withdrawn. Without ``-ignore_clock_latency`` OpenSTA also applied the
30 ps clock uncertainty (-222.8 ps in place of -192.8 ps), and timing
``core_rst_n`` as a plain core_clk input passed flat timing (shift SS
+110.0 ps) but failed the ``port_hold`` check of the early sign-off run of CI.

11. Repeater chains and the grid before placement
-------------------------------------------------

The top rebuilt with the changes of sections 9 and 10 still read two slew pins
at sign-off (runs/rebuild.rst)::

   fail slew/func/SS: 2 pins over; worst _08012_/A 0.325 ns (at most 0.32), _08048_/A 0.3234 ns (at most 0.32)

Both are inputs of return-bus INVx3 drivers placed 72 to 92 um from their
launch registers, which section 6 rules out mending on the routed top. Since
commit d85ef2e ``flow/ipf_top/pre_place.tcl`` builds repeater chains for the
547 return-bus nets and for ``core_rst_n``, ``scan_en`` and ``test_mode``. Each
launch register's output inverter stands beside it in the template channel, and
a trunk repeater in the channel above the slices drives one chain to the west
and one to the east (1,641 repeaters on the return bus).
``flow/ipf_top/pdn.tcl`` builds the reinforced grid of runs/top_power_grid.rst
before placement, in place of the grid ECO stage on the routed top, so that
placement, routing and the repairs see its straps.

With the trunks at the free places nearest the source's x, the 547 trunks of
the return bus filled the channel under the template channel's mouth (536 cells
at 56.5% of a 16 x 8 um window, against 88 cells at 12.0% in the rebuild), and
the detailed route was stopped at 220 violations after 16 passes
(runs/final_run.rst, section 4). Each trunk now stands halfway between its
first chain repeaters to the west and east (164 cells, 15.3%). The global
routes of the rebuild and of both trunk placements, none with overflow, are
compared below, counting load pins at SS.

======================  ==========  ==================  =======================
Figure                  Rebuild     Trunks at source    Trunks between chains
======================  ==========  ==================  =======================
Pins over 256 ps        20          0                   0
Worst load pin          304.4 ps    255.0 ps            255.8 ps
Setup at SS             +50.7 ps    +36.4 ps            +38.9 ps
Hold at FF              +13.0 ps    +12.7 ps            +7.6 ps
======================  ==========  ==================  =======================

With the trunks between their chains the detailed route ended after 3 h with 2
violations (runs/final_run.rst, section 3), and a route fix stage
(``flow/common/route_fix.tcl``) now routes the nets at such markers again.
