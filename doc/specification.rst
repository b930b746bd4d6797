=====================================
Ciampino-IPF Tunnel IP Fragmentation
=====================================

1. Design
=========

Ciampino-IPF sits in the egress path of a 4x200G DPU. It takes inner frames from
the egress packet buffer on four 256-bit AXI4-Stream ports, prepends the outer
header of each frame's tunnel and cuts the result into IP fragments that fit
the tunnel's outer MTU. The fragments leave on four 256-bit AXI4-Stream ports
to the MACs. The block is implemented on ASAP7 at 1.06 GHz (943 ps).

The block is built in two levels. The slice ``ipf_slice`` serves one 200G port
and is hardened once and placed four times (``u_slice0`` to ``u_slice3``, all
R0). The top ``ipf_top`` holds the template table, the identification
counters, the arbiter that serves the slices' template requests, the
statistics and the APB4 registers. The ports and registers are specified in
the interface specification.

The planned size is about 22,000 cells a slice and 12,000 cells of top logic,
about 100,000 placed cells in all, with 35 SRAMs (eight a slice and three at
the top).

2. Frame processing
===================

2.1 Input frames
----------------

Each input frame is one inner IP packet (the bytes to be carried behind the
outer header). Byte 0 of a frame is on ``tdata[7:0]`` of its first beat, and
every beat but the last carries 32 bytes. The first beat's ``tuser`` gives the
tunnel index (``tuser[7:0]``) and the inner length L in bytes
(``tuser[21:8]``). ``tuser`` is ignored on later beats.

A frame is well formed when L is at least 1, every beat but the last has
``tkeep`` all ones, the last beat's ``tkeep`` is a contiguous run of ones from
bit 0, and the bytes received up to and including the ``tlast`` beat number
exactly L.

2.2 Templates
-------------

Each of the 256 tunnels has a 64-byte template, written by software as the
outer header is sent, with two exceptions listed below. Template byte i is
table bit range ``[8i+7:8i]``. Multi-byte fields are in network order.

The template is parsed as follows.

1. An Ethernet header of 14 bytes. Its EtherType at bytes 12 and 13 is 0x0800
   (IPv4), 0x86DD (IPv6), or 0x8100 or 0x88A8 (a VLAN tag of 4 bytes follows,
   whose last two bytes are the next EtherType). At most two VLAN tags are
   parsed, so the Ethernet part E is 14, 18 or 22 bytes.
2. An IPv4 header at byte E with version 4 and IHL of at least 5, so the IP
   header length I is 4 x IHL; or an IPv6 header at byte E with version 6, so
   I is 40. IPv6 extension headers are not parsed.
3. The template length E + I must be at most 64 bytes.

The IP length field (IPv4 total length at byte E+2, IPv6 payload length at
byte E+4) holds the tunnel's outer MTU: the largest outer IP packet, IP header
included. The IPv6 Next Header (byte E+6) holds the inner protocol. The IPv4
header checksum (byte E+10) is the checksum of the template's IPv4 header as
stored. Template bytes from E + I on are not used.

2.3 Drop rules
--------------

A frame is dropped (no byte of it leaves, and ``evt_drop`` pulses once) when
any of these holds for its tunnel's template at the time of its grant:

* the template does not parse (an EtherType other than those listed, more
  than two VLAN tags, a wrong IP version, an IHL below 5);
* E + I is over 64;
* the MTU is below the protocol minimum (68 for IPv4, 1280 for IPv6);
* the frame needs fragmenting (section 2.4) and the template is IPv4 with DF
  (bit 14 of the flags and offset word at byte E+6) set;
* L is 0.

Every beat of a dropped frame up to its ``tlast`` is accepted and discarded.
A dropped frame still takes one identification from its tunnel's counter.

A dropped frame does not hold up the frame behind it, even when its
``tlast`` comes before L bytes. Once its template is parsed, the admission
test of section 4.3 takes it as a frame that has planned its last packet and
has no egress beats left. It gives its context back at the edge that writes
its parse, and the frame behind takes that context, so that frame never waits
for the dropped frame to reach the egress. For example,
when a dropped frame that ends within two beats is accepted while the frame
ahead of it has at most two egress beats left, the frame after it is
accepted within 26 cycles of the dropped frame's first beat, even while
``tx_tready`` is low. The 26 cycles are the 16 that section 4.3 sets aside
for the template fetch and the worst arbiter wait, and the 10 of the
admission.

2.4 Fit test and fragment sizes
-------------------------------

A frame fits when I + L is at most the MTU. A frame that fits leaves as one
packet with MF clear and offset 0, and for IPv6 without a fragment header.

A frame that does not fit is cut into N fragments. The fragment header length
F is 8 for IPv6 and 0 for IPv4. Each fragment carries a payload of

  P = floor((MTU - I - F) / 8) x 8

bytes, except the last, which carries the rest, so N = ceil(L / P). Fragment k
(counted from 0) carries the inner bytes k x P to k x P + P_k - 1, where P_k
is its payload length, and its offset field is k x P / 8.

2.5 Output header
-----------------

Every output packet starts with the output header of H = E + I + F' bytes,
where F' is 8 for a fragmented IPv6 frame and 0 otherwise. H is 34 to 64 for
IPv4, 54 to 62 for IPv6 that fits, and 62 to 70 for fragmented IPv6. The
header is the template's first E + I bytes with these changes.

For IPv4:

* total length = I + P_k;
* identification = the low 16 bits of the frame's identification;
* flags and offset word = (template word AND 0xC000) OR (MF << 13) OR offset,
  where MF is 1 on every fragment but the last and 0 on a frame that fits;
* header checksum HC' updated from the template's HC by RFC 1624 equation 3
  over the three changed words:
  HC' = ~(~HC + ~TL + TL' + ~ID + ID' + ~FO + FO'), where + is 16-bit
  ones' complement addition (end-around carry) and the unprimed words are the
  template's.

For IPv6 that fits: payload length = L; all else as in the template.

For fragmented IPv6:

* payload length = 8 + P_k;
* Next Header = 44;
* the 8-byte fragment header at byte E + 40: Next Header = the template's
  Next Header (the inner protocol), reserved byte 0, then the 16-bit word
  (offset << 3) OR MF, then the 32-bit identification.

All packets of one frame carry the same identification, the value of the
tunnel's counter at the frame's grant (section 3.2).

2.6 Output packets
------------------

Each output packet is header followed by its payload bytes in order, with
byte 0 on ``tdata[7:0]`` of its first beat. Its beats are full but the last,
whose ``tkeep`` is a contiguous run of ones from bit 0, with ``tlast`` set.
``tuser`` is 0 except on the last beat of an aborted packet. The packets of a
frame leave in order of k, and frames leave a slice in the order in which they
were accepted.

2.7 Length errors and aborts
----------------------------

Headers are written from L before ``tlast`` is seen. Let B be the number of
good bytes that the frame delivered.

* A beat with a ``tkeep`` that breaks section 2.1 delivers no bytes and ends
  the frame's good bytes (B counts the bytes of earlier beats).
* A ``tlast`` that comes early delivers the bytes of its beat, and B < L.

When B < L, every packet whose payload lies wholly below B leaves whole. The
first packet that lacks a payload byte leaves with its header and the payload
bytes below B, and its last beat has ``tuser`` set. No later packet of the
frame leaves. When B is a multiple of P, that packet is its header alone.

When the frame reaches L bytes without a ``tlast`` beat ending exactly there
(a late ``tlast``, or a last beat whose ``tkeep`` reaches past L), all packets
leave whole, the last one with ``tuser`` set, and the bytes past L are
discarded.

Either case pulses ``evt_abort`` once, and the remaining beats up to ``tlast``
are accepted and discarded. An aborted frame is not a dropped frame, and a
dropped frame with a length error counts as dropped only. A ``tlast`` beat
with ``tkeep`` all zero breaks section 2.1 and delivers no bytes.

The outcome depends only on the frame, its template and its identification,
never on the timing of ``tready`` on either side.

3. Top
======

3.1 Template table
------------------

The table is two ``fakeram7_256x256`` side by side: bytes 0 to 31 of a
tunnel's template in the low macro and bytes 32 to 63 in the high one, at the
address of the tunnel index. Software writes a template into a 64-byte staging
buffer and commits it to a tunnel, or loads a tunnel's line into the staging
buffer to read it back (interface specification, section 3).

3.2 Identification counters
---------------------------

The counters are one ``fakeram7_256x32``, a 32-bit counter at the address of
each tunnel. Each grant reads the tunnel's counter, returns the value read as
the frame's identification and writes back the value plus 1 (modulo 2^32) in
the next cycle. IPv4 uses the low 16 bits.

3.3 Arbiter
-----------

Each slice sends a one-cycle request with its tunnel index when it accepts the
first beat of a frame, and holds at most one request outstanding. The arbiter
keeps one pending request a slice and grants them round robin, at most one
grant every second cycle, because the single-port counter SRAM takes a read in
the grant cycle and the write-back in the next. A grant enables both template
macros and the counter macro with the tunnel's address. The next cycle the
read data is registered beside the SRAMs, and the cycle after that the return
bus delivers it to every slice: 512 bits of template, the 32-bit
identification, the 2-bit slice tag and a valid (547 wires). A slice takes the
return whose tag equals its ``cfg_slice_id``.

A pending APB template commit, template load or counter access takes the next
grant slot, so the arbiter skips one grant for it.

3.4 Statistics
--------------

A slice pulses ``evt_frame``, ``evt_fragment`` and ``evt_abort`` in the cycle
after the transfer of the last beat concerned, and ``evt_drop`` in the cycle
after the template is parsed.

Each slice pulses ``evt_frame`` once for every frame that it sends (aborted
frames included), ``evt_fragment`` once for every output packet, ``evt_drop``
for every dropped frame and ``evt_abort`` for every aborted frame. The top
counts them in 32-bit wrapping counters, one set a slice.

4. Slice pipeline
=================

The units of a slice are listed below in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ipf_ingress``
     - Registers the beat at the pins, checks ``tkeep`` and length, writes
       lines into the store and issues the template request
   * - ``ipf_header_ctx``
     - Holds ``NUM_CONTEXTS`` header contexts (template bytes 0 to 61,
       identification, parsed descriptor), since an accepted header ends by
       byte 62
   * - ``ipf_planner``
     - Plans one packet a cycle: payload length, offset, MF, first store
       line and rotate amount; admits the next frame
   * - ``ipf_payload_store``
     - 4 KB ring of 128 lines of 32 bytes in eight ``fakeregfile_64x64``
   * - ``ipf_rewriter``
     - Writes the per-packet header fields and the IPv6 fragment header
   * - ``ipf_packer``
     - Byte rotator with residue register that joins header and payload
   * - ``ipf_egress``
     - Output register and skid buffer at the ``tx_`` pins

4.1 Payload store
-----------------

Each accepted beat is written as one line of the store, so each frame starts
on a new line and byte b of a frame sits at byte b mod 32 of the frame's line
floor(b / 32). The ring has 128 lines. The line address is 7 bits: bit 6
selects the bank (lines 0 to 63 in bank 0, 64 to 127 in bank 1) and bits 5:0
the word. Macro m (0 to 3) of a bank holds bytes 8m to 8m+7 of the line.

.. list-table::
   :header-rows: 1

   * - Line address
     - Bank
     - Macro holding bytes 0-7, 8-15, 16-23, 24-31
   * - 0 to 63
     - 0
     - ``u_bank0_mem0`` to ``u_bank0_mem3``
   * - 64 to 127
     - 1
     - ``u_bank1_mem0`` to ``u_bank1_mem3``

A read enables only the addressed bank. The read address and a copy of bit 6
are registered at one edge, and the bank multiplexer sits between the macros
and the packer's input register, so read data is in that register one cycle
after the address, as on the withdrawn 128x64 macro. Whole lines are written.

A line is released only after its last read. The line that holds the
boundary between two packets is read twice, once for each. Ingress stalls
(``rx_tready`` low) while more than 125 of the 128 lines are in use, which
leaves room for the beats in flight. The beats of a dropped frame and those
past a length error take no line.

4.2 Packer
----------

Packet k of a frame takes its payload from store byte k x P on, which starts
at byte s = (k x P) mod 32 of its first line (s is 0, 8, 16 or 24). Output lane
i of a payload beat takes store lane (i - R) mod 32, where the rotate amount
R = (H - s) mod 32 is loaded at the start of every packet. Lanes below R come
from the line before the current one, held in the residue register, and lanes
from R up come from the current line, so each payload beat reads one new line.
The first line of a packet is read during its first header beat, which carries
no payload because H is at least 34. E is 2 modulo 4 and I and F' are
multiples of 4, so H and R are always 2 modulo 4 and the rotator needs only
three variable stages.

4.3 Admission and contexts
--------------------------

The planner admits a frame (its first beat is accepted) only when the frame
ahead has planned its last packet and has at most 16 egress beats left,
counting every beat not yet transferred at the ``tx_`` pins. Once that holds
and a context is free, a waiting first beat is accepted within 10 cycles,
even while ``tx_tready`` is low. That
covers the template fetch (section 5) and the worst arbiter wait, so the next
header is ready when the frame ahead ends, and no frame waits more than 16
cycles behind the one ahead. With two contexts the next frame's template is
fetched while the current frame leaves. With one context each frame's fetch
starts only when the frame ahead has released its context.

A frame releases its context at the first edge after its last beat is issued
at which the pipeline advances, when that beat moves on to the rewriter. At
most three of its beats are then not yet transferred at the ``tx_`` pins (the
rewriter register, the egress skid buffer and the egress output register).
A dropped frame releases its context at the edge that writes its parse
(section 2.3).

A frame cut short (section 2.7, an early ``tlast`` or a ``tkeep`` that breaks a
beat) counts only the beats that still leave from the second edge after the
beat that cuts it is accepted, or from the edge that plans its first packet
when that comes later. The planner finds the cut packet by following the
written bytes one packet a cycle from the second edge after the parse, so
with payloads P of 48 bytes or fewer an early cut is counted up to one cycle
later for each packet that the planner has not yet reached. Admission behind
such a frame then waits longer, and the frame's output is unchanged.

5. Latency and throughput
=========================

The path from first input beat to first output beat is budgeted below,
without contention. Edge 0 accepts the first ingress beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - 1
     - Ingress register holds beat 0; request in the slice's ``tpl_`` output
       register
   * - 2
     - Arbiter grant; SRAM address and enable captured by the template and
       counter SRAMs (a request that misses the grant phase waits one cycle)
   * - 3
     - Template and counter read data in the return-bus launch register
   * - 4
     - Return bus in the slice's ``tpl_`` input register
   * - 5
     - Descriptor parsed, first packet planned
   * - 6
     - First header beat rewritten
   * - 7
     - Packer output in the egress register, ``tx_tvalid`` high
   * - 8
     - First egress beat transferred

The budget is 8 cycles, or 9 when the request misses the grant phase, against
the limit of 10. An APB access that takes the grant slot (section 3.3) delays
the grant by one cycle, two for a ``CNT_VALUE`` write, so the limit also holds
under register traffic.

With two or more contexts a slice sustains 32 bytes per cycle, which means
one 256-bit egress transfer every cycle while ``tx_tready`` is high and input
is offered back to back. The bytes in a beat fall short of 32 only at the end
of a packet. The next header follows the last payload beat of a packet
directly, and the next frame follows the last packet of the frame ahead
directly. With one context each frame waits for its template fetch, so frames
leave seven idle cycles apart.

A 9,000-byte frame at a 1,500-byte MTU needs at most 300 egress beats (IPv6,
or IPv4 with a 62-byte template), so an idle slice sends it within 308 cycles
of its first beat. Behind another such frame it waits at most 16 cycles, so it
leaves within 316 cycles against the limit of 320.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``core_clk`` (943 ps) drives the slices, the arbiter, the SRAMs and every
register. ``apb_clk`` (10 ns, asynchronous to ``core_clk``) drives only the
APB side of the register handshake and the ``irq`` synchronizer.

6.2 Resets
----------

Each reset asserts asynchronously and releases through a two-stage
synchronizer in its own domain. Each slice has its own ``core_clk`` reset
synchronizer. The synchronizer output is registered once more before it
reaches any synchronous reset or clock-gate enable, so the assertion reaches
that logic on a timed path and every register sees it at the same edge. The
synchronizer outputs themselves are used only at ports, to force
``rx_tready`` and ``apb_pready`` low at once. A plain two-stage
synchronizer also takes ``core_rst_n`` into ``apb_clk``, where it ends an
APB access with PSLVERR without waiting for the handshake. It acts on
``apb_pslverr`` and ``apb_prdata`` only through ``apb_clk`` registers, so the
two change only at ``apb_clk`` edges (interface specification, section 3.4).
Every other flip-flop has a synchronous reset or none.

Each reset must be held low for at least 100 ns, with both clocks running.
That covers the synchronizers, the pipeline clear and the four-phase handshake
across the clocks in either direction.

After ``core_rst_n`` rises, ``rx_tready`` stays low for at least seven
``core_clk`` cycles, so the arbiter is out of reset before the first request.

A core reset alone stops all traffic. Frames in flight are lost, ``tx_tvalid``
and ``rx_tready`` fall, and the arbiter, the statistics and every register in
the ``core_clk`` domain return to their reset values. The template table, the
counters and the staging buffer keep their contents. The packet buffer's read
side and the MAC's transmit side must be reset with ``core_rst_n``, so that
the packet buffer restarts at the first beat of a frame and the MAC discards
the packet it was receiving. APB accesses that complete from the fifth
``apb_clk`` edge after ``core_rst_n`` falls, while it is low, complete with
PSLVERR (interface specification, section 3.4).

An APB reset alone does not disturb traffic. An access that it interrupts may
or may not take effect, and the first access after it is served normally.

6.3 Scan and clock gating
-------------------------

Scan is full. Flip-flops are swapped for SDFH cells after synthesis and
stitched by placement: four chains a slice (chains 0 to 15) and one for each
top clock (chain 16 over ``core_clk`` registers, chain 17 over ``apb_clk``
registers), so no chain crosses a clock. SDFH has only QN, so every chain
inverts at each stage. The synchronizer stages are not scanned.
``test_mode`` bypasses the reset synchronizers so that the tester controls
both resets. In the ``shift`` mode both clocks run at 10 ns with ``scan_en``
and ``test_mode`` at 1.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``ipf_clock_gate``) sit on the
header contexts, the packer and egress registers and the store write
register in a slice, and on the staging buffer and the return-bus launch
register at the top. Their SE pin is on ``scan_en``. A gate in front of
registers with a reset includes that reset in its enable, so they clear
while their own enable is low. Gates in front of data registers alone have
no reset input.

7. Clock distribution and port timing
=====================================

Port budgets count from the mean clock arrival at the block's own port
registers. Chip integration must balance the clocks of the packet buffer's
read side and of the MAC to that arrival. Within a level, every register on
a port path must be clocked within 30 ps of that mean at every corner.

The insertion delay is budgeted below at the SS corner. The top's tree takes
``core_clk`` from its pin to the four slice clock pins and to the top's own
registers, and each slice's tree takes it from the slice pin to its
registers. The slice figure allows for the eight macros' clock pins on the
register tree and the clock gates of the wide registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - Top tree, ``core_clk`` pin to a slice clock pin
     - 150
   * - Slice tree, slice clock pin to a register
     - 250
   * - Whole insertion to any ``core_clk`` register
     - 400

The egress path from a register to a ``tx`` pin has 943 - 470 - 30 = 443 ps
from the mean clock arrival. Clock-to-output (about 60 ps), the slice's output
wire and the top's port buffer take about 120 ps of it, so it holds at any
insertion delay once the neighbours' clocks are balanced as above. The
ingress inputs have a minimum input delay of 0 from the same arrival, so
their hold repair covers only the flip-flop's own hold time and the skew
between port registers, about five buffers an input at most.

The slice's port budgets follow from the top's. Its ``rx_`` inputs get the
top's 380 ps plus 60 ps for the port buffer and the wire from the die edge
(440 ps), and its ``tx_`` outputs the top's 470 ps plus 60 ps (530 ps). The
``tpl_req`` outputs and ``tpl_rsp`` inputs cross the top in a cycle of their
own, so each is given 60% of the period outside the slice.

8. Floorplan
============

8.1 Sizes
---------

The top outline is about 2:1. The slices sit in a row along the south edge
with channels of at most 10 um between them, above a strip of standard-cell
rows that holds the top's port buffers. The template SRAMs, the top logic and
the APB pins sit in a north band above a channel of at most 10 um.

The first sizes follow from the pins and the utilization. The 605 streaming
pins of a slice at 0.12 um each need 72.6 um of edge. With a slice of width w
and height h, four slices, three 10 um channels and 5 um at each end give a
top width of 4w + 40 um. The height is h plus the 5 um buffer strip, the
10 um channel and a north band of about 95 um (the 84 um template SRAM and its
margin). A 2:1 outline then needs w = 0.5h + 45 um.

Slice utilization is the standard-cell area of the routed slice (taps,
buffers, clock tree and hold buffers included, fill and decap not) over the
core area less the macros, and the target is 52%. The first outline takes
the first synthesis area times 1.10 for scan and 1.16 for the growth through
placement, clock tree and repair, plus the macros' hold buffers. That gives
about 91 x 91 um for a slice and 402 x 201 um for the top, and the figure is
corrected from the first routed slice.

8.2 Slice
---------

The slice routes on M1 to M6. The ingress logic and the planner sit at the
south-west beside the ``rx_`` pins, the packer and egress at the south-east
beside the ``tx_`` pins, and the header contexts and the rewriter at the north
beside the ``tpl_`` pins. The eight store macros form two rows of four in the
middle of the slice, bank 1 above bank 0, each with a channel of about 4 um on
its west side for its pins and their hold buffers, with row halos of at most
0.5 um.

The south edge carries the streaming pins in the neighbours' order: ingress
then egress, most significant byte first. The north edge carries the ``tpl_``
pins, the event and configuration pins, the clock, the reset and the test
pins. The pin order is generated into a committed file, and the floorplan
check holds the layout to it.

8.3 Top
-------

The top routes on M1 to M7 in its own area and only on M7 over the slices,
so the 547-wire return bus runs east and west in the north band and enters
each slice on its north edge. The two template SRAMs sit at the middle of the
north band, facing each other across a channel of at most 10 um with the
return-bus launch register, so the farthest slice is about 250 um away. The
write-data hold delay is placed at the staging buffer. Each top ``rx`` and
``tx`` pin stands directly below its slice pin, and the south strip has its
taps placed by script, because rows that short get none from the stock tap
step.

9. Power
========

The slice grid has M1 and M2 rails, M5 straps and M6 straps, with the supply
pins on M6. The top adds M7 straps at 10.8 um in its own area, where they
leave the return bus its tracks, and M7 straps at 1.62 um over the slices,
where it runs no signal. M8 and M9 straps of 2 um, one of each rail every
6 um, carry power alone. The supplies enter through a flip-chip bump array
on M9, assumed at a 35 um pitch a rail with 16 um pads, and sign-off feeds
each rail at points on the M9 straps under each pad. The bump map is an
assumption that chip integration must confirm.

The static drop limit of 2% of the supply a rail is shared out as 0.5% inside
a slice and 1.5% at the top, because the drops of the two levels add. The IR
analysis takes 1.5 mW for each ``fakeregfile_64x64``, 6 mW for each
``fakeram7_256x256`` and 2 mW for the ``fakeram7_256x32``. The slice row runs
near 3 W/mm2, of which the payload macros alone give 1.7 W/mm2.

10. Memories
============

The memories are listed below, and section 11 maps each of them onto its
macros. No ``fakeregfile_128x64`` appears in any netlist, because the build
uses a run-time copy of the ASAP7 platform without it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - IR power
   * - Payload store
     - ``fakeregfile_64x64`` (1R1W)
     - 8 a slice, 32 in all
     - 8.36 x 28.0
     - 1.5 mW each
   * - Template table
     - ``fakeram7_256x256`` (1RW)
     - 2
     - 33.25 x 84.0
     - 6 mW each
   * - Identification counters
     - ``fakeram7_256x32`` (1RW)
     - 1
     - 8.36 x 42.0
     - 2 mW

Every macro sits behind a wrapper (``ipf_sram_64x64``, ``ipf_sram_256x256``,
``ipf_sram_256x32``). The project's own model of each macro is used in every
RTL and netlist simulation: a write replaces the word and the read data holds
while the macro is idle. The shipped models are not used, because the
``fakeregfile_64x64`` one has other ports and the ``fakeram7`` ones OR each
write into the old word and drive X on idle cycles. The macros have only a
typical timing view, so their timing carries a 10% derate.

11. Memory map
==============

The instance names and the placed locations in this section were generated
by ``scripts/report_memory_map.tcl`` from the routed databases of the slice
and the top. A location is the lower-left corner of the macro's placed
outline in um, in the coordinates of its own level.

11.1 Payload store
------------------

The store of a slice holds 128 lines of 32 bytes (4 KB). Bit 6 of the 7-bit
line address selects the bank and gates the read and write enables of its
four macros, and bits 5:0 drive the read and write addresses of all eight.
Macro m of a bank holds bytes 8m to 8m+7 of each of its lines, which are line
bits 64m+63:64m, and line byte 8m+k sits on bits 8k+7:8k of the macro word.

The eight macros of a slice are listed below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bank
     - Lines
     - Bytes
     - Line bits
     - Location (um)
     - Orientation
   * - ``u_store.u_bank0_mem0.u_macro``
     - 0
     - 0 to 63
     - 0 to 7
     - 63:0
     - 63.234, 19.440
     - R0
   * - ``u_store.u_bank0_mem1.u_macro``
     - 0
     - 0 to 63
     - 8 to 15
     - 127:64
     - 50.868, 19.440
     - R0
   * - ``u_store.u_bank0_mem2.u_macro``
     - 0
     - 0 to 63
     - 16 to 23
     - 191:128
     - 38.502, 19.440
     - R0
   * - ``u_store.u_bank0_mem3.u_macro``
     - 0
     - 0 to 63
     - 24 to 31
     - 255:192
     - 26.136, 19.440
     - R0
   * - ``u_store.u_bank1_mem0.u_macro``
     - 1
     - 64 to 127
     - 0 to 7
     - 63:0
     - 63.234, 47.520
     - R0
   * - ``u_store.u_bank1_mem1.u_macro``
     - 1
     - 64 to 127
     - 8 to 15
     - 127:64
     - 50.868, 47.520
     - R0
   * - ``u_store.u_bank1_mem2.u_macro``
     - 1
     - 64 to 127
     - 16 to 23
     - 191:128
     - 38.502, 47.520
     - R0
   * - ``u_store.u_bank1_mem3.u_macro``
     - 1
     - 64 to 127
     - 24 to 31
     - 255:192
     - 26.136, 47.520
     - R0

In a flat view the instance name takes the slice as a prefix, for example
``u_slice2/u_store.u_bank1_mem3.u_macro``. The slices are placed at R0, so a
store macro's location on the top is its location in the slice plus the
location of its slice, listed below.

.. list-table::
   :header-rows: 1

   * - Slice
     - Location (um)
     - Orientation
   * - ``u_slice0``
     - 5.184, 6.480
     - R0
   * - ``u_slice1``
     - 108.000, 6.480
     - R0
   * - ``u_slice2``
     - 210.816, 6.480
     - R0
   * - ``u_slice3``
     - 313.632, 6.480
     - R0

A store byte is named here by its 12-bit store address, which is 32 times
its line address plus its byte in the line. The fields of a store address
select the macro and the bits within it as listed below.

.. list-table::
   :header-rows: 1

   * - Store address bits
     - Selects
   * - 11
     - Bank (line address bit 6)
   * - 10:5
     - Macro word, on ``raddr_in`` and ``waddr_in``
   * - 4:3
     - Macro m within the bank
   * - 2:0
     - Byte k within the macro word, on bits 8k+7:8k

A frame takes consecutive lines around the ring, so byte b of a frame whose
first line is f has the store address (32f + b) mod 4096, and a frame can
continue from bank 0 into bank 1 or from line 127 to line 0. For example,
byte 37 of a frame that starts on line 63 has the store address 0x805, which
is byte 5 of word 0 of ``u_store.u_bank1_mem0.u_macro``.

A write drives the whole line into the four macros of the addressed bank in
one cycle, since the write mask is tied high. A read presents the line
address and the read enable in one cycle. At the edge that ends it, the four
macros of the addressed bank capture bits 5:0 and the bank-select register
takes bit 6. In the next cycle the bank multiplexer passes the read data of
that bank to the packer, whose line register takes it at the following edge.
The read latency is one cycle, and the bank select adds one 2:1 multiplexer
to the read-data path within that cycle. The select register loads only on
a read and an idle macro holds its read data, so the store output stays on
the last line read while no read is issued. The store has no register
access.

The store is compared below with the withdrawn arrangement of four
``fakeregfile_128x64`` that it replaces, in which each macro held one 8-byte
lane of all 128 lines.

.. list-table::
   :header-rows: 1

   * - Property
     - Four ``fakeregfile_128x64`` (withdrawn)
     - Eight ``fakeregfile_64x64``
   * - Macro address
     - Line address bits 6:0
     - Line address bits 5:0
   * - Macros enabled by a read or a write
     - All four
     - The four of the addressed bank
   * - Read data into the packer's line register
     - Straight from the macros
     - Through the 2:1 bank multiplexer
   * - Read latency
     - One cycle
     - One cycle
   * - Macro area of a slice
     - 1,124 um2 (8.36 x 33.6 um each)
     - 1,873 um2 (8.36 x 28.0 um each)

11.2 Template table
-------------------

The table holds one 64-byte template for each of the 256 tunnels, across two
``fakeram7_256x256``. Both macros take the tunnel index on ``addr_in[7:0]``
and share one chip enable and one write enable, so a template is always read
and written whole. Template byte i sits on bits 8i+7:8i of the 512-bit table
word, and the return bus carries that word unchanged on ``tpl_rsp_data``.

The two macros and the template half of each are listed below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Template bytes
     - Byte i on macro bits
     - Staging words
     - Return-bus bits
     - Location (um)
     - Orientation
   * - ``u_template_table.u_low.u_macro``
     - 0 to 31
     - 8i+7:8i
     - ``TPL_STAGE0`` to ``TPL_STAGE7``
     - 255:0
     - 210.600, 110.160
     - R0
   * - ``u_template_table.u_high.u_macro``
     - 32 to 63
     - 8(i-32)+7:8(i-32)
     - ``TPL_STAGE8`` to ``TPL_STAGE15``
     - 511:256
     - 168.696, 110.160
     - MY

The high half is the west macro, because the floorplan stage takes the pair
in order of instance name. It is mirrored so that its pins face the low half
across the channel.

11.3 Identification counters
----------------------------

The counters are one ``fakeram7_256x32``. Word t holds the 32-bit counter of
tunnel t, which is the identification that the next grant of that tunnel
returns, and IPv4 uses bits 15:0 of it. The macro is listed below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Word
     - Location (um)
     - Orientation
   * - ``u_id_counters.u_counters.u_macro``
     - Tunnel index on ``addr_in[7:0]``, counter on bits 31:0
     - 248.184, 110.160
     - R0

11.4 Access cycles
------------------

Every access to the template or counter SRAMs takes a slot of the arbiter
(section 3.3). The SRAMs capture the address and the enables at the edge
that ends the slot cycle, and their read data is valid in the next cycle.
The work done in the slot cycle and in the cycle after it is listed below
for each operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - Slot cycle
     - Next cycle
   * - Grant
     - Both template macros and the counter macro read the word of the
       granted tunnel
     - The return-bus launch register takes the template and the counter
       value at the end of the cycle. The counter macro writes back the
       value plus 1 at the same address, so no slot is offered
   * - Template commit (``TPL_CMD`` bit 8 at 0)
     - Both template macros write the 64 bytes of the staging buffer at the
       tunnel in ``TPL_CMD`` bits 7:0
     - Free for a slot
   * - Template load (``TPL_CMD`` bit 8 at 1)
     - Both template macros read the template of that tunnel
     - The staging buffer takes all 64 bytes at the end of the cycle. Free
       for a slot
   * - Counter read (``CNT_VALUE`` read)
     - The counter macro reads the word of the tunnel in ``CNT_SEL``
     - The value read goes to the APB response. Free for a slot
   * - Counter write (``CNT_VALUE`` write)
     - The counter macro reads the word of the tunnel in ``CNT_SEL``
     - The counter macro writes back the word with the bytes whose
       ``apb_pstrb`` bit is set taken from ``apb_pwdata``, so no slot is
       offered

The return bus reaches the slices' ``tpl_`` input registers one edge after
the launch register (section 5). A counter read leaves the counter as it
was.

11.5 Software access
--------------------

The registers that reach the template table and the counters are listed
below. The whole register map and its access rules are given in the
interface specification, section 3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Use
   * - 0x010
     - ``TPL_CMD``
     - Tunnel in bits 7:0, operation in bit 8 (0 commit, 1 load)
   * - 0x014
     - ``CNT_SEL``
     - Tunnel in bits 7:0
   * - 0x018
     - ``CNT_VALUE``
     - Counter of the tunnel in ``CNT_SEL``
   * - 0x040 + 4w
     - ``TPL_STAGE0`` to ``TPL_STAGE15``
     - Template bytes 4w to 4w+3 in word w, byte 4w+k on bits 8k+7:8k

A template is written to tunnel t in two steps.

1. Write ``TPL_STAGE0`` to ``TPL_STAGE15`` with the template. The strobes
   select the bytes written, and the other bytes keep their contents.
2. Write ``TPL_CMD`` with t in bits 7:0 and 0 in bit 8, with ``apb_pstrb``
   bits 0 and 1 set. PREADY follows the commit, and every grant after the
   commit's slot reads the new template.

A commit writes all 64 bytes of the staging buffer, which has no reset, so
bytes that step 1 leaves alone are written as they stand. A template is read
back by writing ``TPL_CMD`` with t and 1 in bit 8 and then reading
``TPL_STAGE0`` to ``TPL_STAGE15``. A load replaces the whole staging buffer,
so it must not come between the staging writes and the commit of another
template.

``TPL_CMD`` bit 8 is written only when ``apb_pstrb`` bit 1 is set, and a
write with any strobe set starts the operation that ``TPL_CMD`` holds after
the write. A write with ``apb_pstrb`` at 0x1 therefore repeats the operation
last written, on the new tunnel.

A counter is read by writing ``CNT_SEL`` with the tunnel (``apb_pstrb`` bit
0 set) and then reading ``CNT_VALUE``. It is set by writing ``CNT_VALUE``,
and ``apb_pstrb`` selects the bytes that change. ``CNT_SEL`` keeps its value,
so accesses to one tunnel need one ``CNT_SEL`` write before them.
