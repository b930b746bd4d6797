==========================
Ciampino-IPF Design Review
==========================

1. Findings
===========

The plan was reviewed by reading it against the requirements and working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix and the test or run that covers it. Runs of the testbench
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The shipped fakeram models OR each write into the old word and drive
       X when idle, so a re-committed MTU of 1,500 over 9,000 reads 10,236
       and a counter returns 0, 1, 3, 7, 15
     - Serious
     - Own models of all three macros: a write replaces the word, read
       data holds while idle
     - ``apb`` (re-commit under traffic, consecutive identifications)
   * - DR-2
     - Fragment 2 of a 1,500-byte frame at MTU 1,500 with a 34-byte IPv4
       template needs a rotation of 26, where the carried residue gives 2
     - Serious
     - Rotate amount (H - s) mod 32 reloaded at each packet start; the
       boundary line read twice; a line released after its last use
     - ``boundaries`` (P mod 32 of 0, 8, 16, 24; store full)
   * - DR-3
     - The IPv6 fragment header's Next Header has no source
     - Serious
     - The template's Next Header holds the inner protocol; the rewriter
       copies it and writes 44
     - Scoreboard on every IPv6 packet
   * - DR-4
     - A frame whose IP packet exactly fits is cut, or dropped with DF
     - Serious
     - Fit test I + L at most MTU ahead of P and the DF drop
     - ``boundaries`` (MTU and MTU + 1, both versions)
   * - DR-5
     - An APB counter access waits for ever under 64-byte frames on all
       slices
     - Serious
     - A pending APB access takes the next grant slot
     - ``apb`` (bounded PREADY wait under 64-byte frames)
   * - DR-6
     - The second of two back-to-back jumbo frames leaves 326 cycles after
       its first beat
     - Serious
     - A frame is admitted when the frame ahead has at most 16 egress beats
       left
     - ``jumbo`` (``FIGURE jumbo_cycles``)
   * - DR-7
     - ``rx_tready`` stays high for two beats after the core reset asserts
     - Serious
     - Own reset synchronizer a slice; ``rx_tready`` forced low by the
       asserted reset
     - ``resets`` (assertion on ingress handshakes in reset)
   * - DR-8
     - A gated egress register misses the synchronous reset while
       ``tx_tready`` is low
     - Serious
     - The clock gate's enable includes the reset
     - ``stalls`` (reset with egress stalled); four-state simulation
   * - DR-9
     - Top IR drop reads about 5.3% with one feed point a bump at 50 um
     - Serious
     - Bumps at 35 um a rail, feed points under each 16 um pad, the
       slice's drop measured first; M7 straps at 1.62 um over the slices
       and M8 and M9 straps of 2 um at 6 um
     - ``signoff`` ir at both levels
   * - DR-10
     - A slice outline sized from the synthesis area at 52% ends at 65 to
       75% after scan, hold buffers and repair
     - Serious
     - Utilization defined on the routed slice; outline from the synthesis
       area times 1.10 and 1.16 plus hold buffers
     - Utilization script at placement and on the routed slice
   * - DR-11
     - The return bus is 547 wires, not 512
     - Minor
     - ``tpl_`` ports and the north trunk sized for 547
     - Slice port list; floorplan check
   * - DR-12
     - A core reset in mid-frame leaves the MAC with a packet without
       ``tlast``
     - Minor
     - The MAC's transmit side is reset with ``core_rst_n``
     - Interface specification, section 4; ``resets``
   * - DR-13
     - The throughput workload left out the hardest settings
     - Minor
     - MTUs from 68 (1,280 for IPv6), frames up to 16,383 bytes
     - ``workload``
   * - DR-14
     - The throughput figure counts beats, not bytes
     - Minor
     - 32 bytes per cycle defined as one egress transfer a cycle; bytes
       per cycle printed beside it
     - ``workload``
   * - DR-15
     - The memory table gave 32 macros a slice and a 64-byte template
       maximum
     - Minor
     - Eight a slice; the largest template that parses is 62 bytes
     - Specification, sections 2.2 and 4.1
   * - DR-16
     - The 4 um macro pin channels hold the hold buffers only with small
       halos and the write mask tied
     - Minor
     - Row halos of at most 0.5 um; write mask tied high in the wrapper
     - Floorplan check
   * - DR-17
     - The channel between the two template SRAMs is crowded at 10 um
     - Minor
     - Write-data hold delay placed at the staging buffer
     - Top floorplan

2. Second review
================

A second reading of the plan gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - After a core reset in mid-frame the packet buffer still holds the
       rest of the frame, which the slice takes as a new frame with its
       old length, so fragments with valid headers carry the wrong payload
     - Serious
     - The packet buffer's read side is reset with ``core_rst_n`` and
       restarts at the first beat of a frame (interface specification,
       section 4)
     - ``resets`` (the packet buffer model follows that rule)
   * - DR-19
     - No clock insertion delay is budgeted, although egress leaves
       443 ps from the clock pin to a ``tx`` pin, and the ingress hold
       delay at a minimum input delay of 0 is not in the area estimate
     - Serious
     - Insertion delay budgets for both trees and the port registers on an
       early branch (specification, section 7)
     - Flat timing and ``signoff`` timing at the top
   * - DR-20
     - The asynchronous assertion of a synchronizer output reaches
       synchronous-reset logic untimed, so a pending commit can write the
       staged line to tunnel 0
     - Serious
     - The synchronizer output is registered once more before every
       synchronous reset and clock-gate enable; only ``rx_tready`` and
       ``apb_pready`` use it directly
     - RTL structure; ``resets``
   * - DR-21
     - The packet cut when ``tlast`` disagrees with the length is not
       defined, so the output could depend on ``tready`` timing
     - Serious
     - Every complete packet leaves whole; the first packet that lacks a
       byte leaves with its header and the bytes received, with ``tuser``
       set; a late ``tlast`` sets ``tuser`` on the last packet
       (specification, section 2.7)
     - ``errors`` and ``stalls``

3. Implementation findings
==========================

The placed, routed and signed-off builds of both levels gave the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The slices' timing views carry no transition limit on their inputs,
       so no repair sees them (1,508 pins over 320 ps, worst 696.4 ps), and
       the first routed top read 91 return-bus pins over 320 ps at SS
     - Serious
     - A 320 ps limit on every pin in the top's SDC, the resistance-aware
       global route, and repeater chains to the slices built before
       placement, with each launch register's output inverter beside it
     - ``signoff`` electrical at the top, and the load pins over 256 ps
       counted at global route (runs/top_route.rst, section 11)
   * - DR-23
     - The reinforced top grid was added by an ECO stage on the routed top,
       so placement, routing, the repairs and the Vt ECO never saw its
       straps, and its M8 straps added one slew pin on the return bus
     - Minor
     - The top's grid stage builds that grid (M7 straps at 1.62 um over the
       slices, M8 and M9 straps of 2 um at 6 um) before placement, and the
       grid ECO stage is removed
     - ``signoff`` ir and grid at the top (runs/top_power_grid.rst)
   * - DR-24
     - Yosys names one net after the source file's full path, so a clone in
       another folder places three cells in the other orientation and
       builds a slice that misses the clock-pin slew limit at TT (65.2 ps
       against 60 ps)
     - Serious
     - The checkout's path is taken out of the synthesized netlist, and
       synthesis stops if any trace of it is left
     - Clean-clone build (runs/clean_build.rst, section 6), and a slice
       built in a fresh clone, byte-identical to the project's build
       through ``final.odb``
   * - DR-25
     - The shift-mode bound on ``core_rst_n`` counted its input budget from
       the registers' mean clock arrival, so flat timing charged the whole
       insertion delay to the reset's path to ``rx0_tready`` and read
       -113.5 ps at SS
     - Serious
     - The input budget of ``core_rst_n`` counts from the clock edge at the
       port, with its bound from the pin kept, and the reset's repeaters
       and the ``rx*_tready`` port buffers are in SLVT
     - ``scripts/flat_timing``, shift mode (runs/top_route.rst, section
       10), and ``signoff`` sdc and exceptions
   * - DR-26
     - With ``scan_en`` at 1 OpenSTA passes no rising edge through a clock
       gate, so the own flat scripts leave the registers behind the gates
       untimed in the shift mode (12,886 clock pins on the routed top)
     - Serious
     - The own flat scripts read a run-time copy of the sequential views
       with the conditions of the clock gates' CLK to GCLK arcs removed,
       and check the edit
     - ``scripts/flat_timing`` and ``scripts/check_insertion``, which fail
       a session in which any register clock pin has no rising edge (0 of
       20,168 on the routed top of runs/rtl_change_run.rst)
   * - DR-27
     - On the routed build of runs/rebuild.rst the top tree reads 222.4 ps
       against 150 ps, the whole insertion 460.8 ps against 400 ps and each
       slice's port window 31.7 ps at SS (32.2 ps at FF) against 30 ps
     - Serious
     - Open, and listed in ``signoff/pending``. Of three tree trials the
       best, a BUFx24 at the pin and a slice branch one level shorter, takes
       the slice clock pins from 208.5 ps to 162.1 ps at the tree stage. A
       trial slice whose south port registers lead by 12 ps rather than
       20 ps read a window of 19.8 ps (runs/clock_insertion.rst, section
       7). Both are in the flow since commit 382115e. The routed build of
       the changed RTL still reads 224.5 ps on the top tree, 250.5 ps on
       the slice tree against 250 ps and 476.1 ps in all at SS. Its port
       window reads 45.8 ps at SS and 36.0 ps at FF, with the registers
       that ``tx_tready`` reaches through logic now clocked early
       (``u_egress.evt_fragment`` 45.8 ps before the mean). Any mend needs
       the slice tree built again and both levels laid out again
     - ``scripts/check_insertion``, with the budgets of the specification,
       section 7 (runs/rtl_change_run.rst, section 4)
   * - DR-28
     - On the chained top the Vt ECO's faster launch clock gate moves the
       top's mean clock arrival and with it the register that the port
       budgets count from (222.2 ps at FF against 227.8 ps), so the slices'
       ``tx_tready`` and ``rx`` inputs read down to -14.4 ps of hold at FF
       behind input buffers that are RVT already
     - Serious
     - The route ECO runs on the top after the Vt ECO. Its hold cells
       (HB4xp67) would break setup on ``tx_tready``, so an endpoint that
       the resizer leaves under the margin gets a BUFx2 on its pin
     - ``signoff`` slack, final run (runs/final_run.rst, section 5)
   * - DR-29
     - The route ECO's mend finds the loads that it moves with
       ``get_pins`` on names with escaped brackets, which match no pin. On
       the top it moved 1 of the 25 loads that it named on a scan-enable
       branch, which then read 374.4 ps at sign-off, and on the slice 1 of
       15
     - Serious
     - On the top a slew split before the route ECO moves the loads over
       288 ps, found by exact name, to a buffer of their own. The mend and
       both paddings now find pins and cells by their exact names and stop
       on a name not found (commit 6f1ef0f); on the slice of the closure
       run the mend moved all 23 loads that it named on ``net1206``
     - ``signoff`` electrical, final run (runs/final_run.rst, section 6)
       and closure run (runs/closure_run.rst, section 2)
   * - DR-30
     - The chained top's detailed route does not end clean: its last
       markers stand on the template SRAMs' channel edges, where each edge
       carries at least 547 chain wires besides the SRAMs' own pin nets
       and the launch nets, over a band 8.64 um tall under the SRAMs
     - Serious
     - Partly closed. Three trunk placements were routed: at each launch
       register's x (220 violations after 16 passes), halfway between the
       first slice pins (2 and 3 violations after 30 passes, on the low
       SRAM's west edge) and all west of that edge (68 after 14 passes,
       stopped). The route fix's rounds stop after 25 passes and take the
       nets within 1, 3 and 6 um of the markers. With the M3 blockage of
       DR-31, the route fix ended clean in its second round, on the
       detailed route of the second placement. On the top of the changed
       RTL the detailed route still ended with 2 violations after 30
       passes, and the route fix ended clean in its first round. More room
       at the edges
       (the band raised from 8.64 um toward the specification's 10 um
       channel limit, or M8 opened to signals between its power straps)
       was not tried
     - Router counts, runs/final_run.rst (section 9), runs/closure_run.rst
       (section 4), runs/trunk_trial.rst, runs/route_fix_blockage.rst and
       runs/rtl_change_run.rst (section 3)
   * - DR-31
     - On the low template SRAM's pin edge (x = 210.600 um) the last M3
       track stands exactly the M3 spacing from the SRAM, and a V2 there
       ends its M2 13 nm from the SRAM's M2 obstruction; the router's
       passes move that marker from net to net and never end it. The last
       M5 track (210.588 um) gives a VIA45 whose M4 enclosure reaches
       11 nm into the SRAM. The high SRAM's edge has neither track
     - Serious
     - The route fix puts a 0.03 um M3 blockage along both template SRAMs'
       pin edges before its first round (commit ab75fac). Its rounds then
       left no M2 marker, and its second round ended with no violation.
       An M2 blockage tried first moved the fault one track in (stopped).
       The VIA45 case ended in the second round without a change; a V4
       blockage for it was started and stopped without a result, and is
       not in the flow. The detailed route stage itself runs without the
       blockage
     - Router reports, runs/route_fix_blockage.rst
