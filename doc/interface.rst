===============================
Ciampino-IPF Interface
===============================

1. Top ports
============

The top ports are listed below by interface. N is the slice number, 0 to 3.
Every streaming port is in the ``core_clk`` domain, the APB port and ``irq``
are in the ``apb_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rxN_tdata``
     - in
     - 256
     - Ingress data, byte 0 of the frame on bits 7:0 of its first beat
   * - ``rxN_tkeep``
     - in
     - 32
     - Byte enables, bit j for byte j
   * - ``rxN_tuser``
     - in
     - 22
     - First beat only: [7:0] tunnel index, [21:8] inner length L in bytes
   * - ``rxN_tlast``, ``rxN_tvalid``
     - in
     - 1, 1
     - Last beat of a frame; beat valid
   * - ``rxN_tready``
     - out
     - 1
     - Slice accepts the beat; low while the slice is in reset
   * - ``txN_tdata``, ``txN_tkeep``
     - out
     - 256, 32
     - Egress data and byte enables, byte 0 of the packet on bits 7:0
   * - ``txN_tuser``
     - out
     - 1
     - Abort, set only on the last beat of an aborted packet
   * - ``txN_tlast``, ``txN_tvalid``
     - out
     - 1, 1
     - Last beat of a packet; beat valid
   * - ``txN_tready``
     - in
     - 1
     - MAC accepts the beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - Write data and byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - Read data, zero on writes and on errors
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - Transfer complete; error
   * - ``irq``
     - out
     - 1
     - Interrupt, level, active high, ``apb_clk`` domain
   * - ``core_clk``, ``apb_clk``
     - in
     - 1, 1
     - 943 ps and 10 ns clocks, asynchronous to each other
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1, 1
     - Active-low resets, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test mode (reset synchronizer bypass); scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - Scan chains 0 to 15 in the slices (four each), 16 top ``core_clk``,
       17 top ``apb_clk``

Both AXI4-Stream ports follow AMBA AXI4-Stream: a beat transfers at a rising
``core_clk`` edge where ``tvalid`` and ``tready`` are both high, and a source
holds its beat until it transfers. ``tready`` may depend on nothing but the
slice's own state.

2. Slice ports
==============

The slice ports are listed below. The streaming ports are those of one top
slice without the number. The ``tpl_`` and ``evt_`` ports connect to the top
logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_*``, ``tx_*``
     - in/out
     - 313, 292
     - Ingress and egress, as at the top
   * - ``tpl_req_valid``
     - out
     - 1
     - One-cycle template request, registered
   * - ``tpl_req_tunnel``
     - out
     - 8
     - Tunnel index of the request, registered
   * - ``tpl_rsp_valid``
     - in
     - 1
     - Return bus valid
   * - ``tpl_rsp_tag``
     - in
     - 2
     - Slice that the return is for
   * - ``tpl_rsp_id``
     - in
     - 32
     - Identification of the frame
   * - ``tpl_rsp_data``
     - in
     - 512
     - Template, byte i on bits 8i+7:8i
   * - ``cfg_slice_id``
     - in
     - 2
     - Slice number, tied at the top
   * - ``evt_frame``, ``evt_fragment``, ``evt_drop``, ``evt_abort``
     - out
     - 1 each
     - One-cycle event pulses, registered
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock and raw active-low reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The slice's four scan chains

A slice raises ``tpl_req_valid`` for exactly one cycle when it accepts the
first beat of a frame, and raises no new request until the return for the
last one has arrived. The return arrives at the earliest three cycles after
the request. A return with another slice's tag, or with no request
outstanding, is ignored. A dropped frame, including one with L = 0, still
takes its request and its identification.

3. Registers
============

3.1 Access rules
----------------

Every register is 32 bits wide at a word-aligned byte address. Registers
live in the ``core_clk`` domain, so every access passes through a four-phase
request and acknowledge handshake between the clocks and completes with
PREADY after it has been carried out. An access to an address that is not
listed, or a write to a read-only register, completes with PSLVERR set and
has no effect. ``apb_pstrb`` applies to writes of the staging buffer and the
read-write registers, and the write-1-to-clear bits of ``IRQ_STATUS``; a
command register acts on any write whose strobes are not all zero. Read data
is zero on writes and on errors. Bits that a register does not list read as
zero.

3.2 Register map
----------------

The registers are listed below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x49504601
     - Block identification and version
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit N: a frame was dropped on slice N; bit 4+N: a frame was aborted
       on slice N. Set by the event, cleared by writing 1
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 7:0 enable the bits of ``IRQ_STATUS`` onto ``irq``
   * - 0x010
     - ``TPL_CMD``
     - RW
     - 0
     - Bits 7:0 tunnel, bit 8 operation (0 commit the staging buffer to the
       tunnel, 1 load the tunnel's line into the staging buffer). A write
       carries out the operation before PREADY; a read returns bits 8:0 as
       they stand
   * - 0x014
     - ``CNT_SEL``
     - RW
     - 0
     - Bits 7:0 tunnel whose identification counter ``CNT_VALUE`` reaches
   * - 0x018
     - ``CNT_VALUE``
     - RW
     - none
     - Read: the selected tunnel's counter. Write: sets it. Each access
       uses one grant slot
   * - 0x040 to 0x07C
     - ``TPL_STAGE0`` to ``TPL_STAGE15``
     - RW
     - none
     - Staging buffer, word w holds template bytes 4w to 4w+3 with byte 4w
       on bits 7:0
   * - 0x100 + 0x10 N
     - ``FRAMES_N``
     - RO
     - 0
     - Frames sent by slice N, aborted frames included
   * - 0x104 + 0x10 N
     - ``FRAGMENTS_N``
     - RO
     - 0
     - Packets sent by slice N
   * - 0x108 + 0x10 N
     - ``DROPS_N``
     - RO
     - 0
     - Frames dropped by slice N
   * - 0x10C + 0x10 N
     - ``ABORTS_N``
     - RO
     - 0
     - Frames aborted by slice N

``irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set, and
follows it through a two-stage synchronizer in ``apb_clk``, also while
``apb_rst_n`` is low. The counters wrap
at 2^32 and are cleared only by a core reset.

3.3 Where requests meet
-----------------------

The outcome is fixed wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slices request the same tunnel
     - Each frame gets its own identification, consecutive in grant order
   * - Requests from several slices in one cycle
     - Granted round robin, one every second cycle
   * - ``TPL_CMD`` commit against a grant of the same tunnel
     - The commit takes the next grant slot. Grants after the commit's own
       cycle read the new line; a grant already made keeps the old line
   * - ``CNT_VALUE`` write against a grant of the same tunnel
     - The write takes the next grant slot. A grant made earlier returns the
       old value and its write-back is done before the APB write, so the
       next grant returns the written value
   * - ``CNT_VALUE`` read under traffic
     - Returns the counter between two grants. The access waits at most
       three ``core_clk`` cycles for its grant slot, however busy the slices
       are
   * - Counter wrap
     - 0xFFFFFFFF is followed by 0; IPv4 uses the low 16 bits, so 0xFFFF is
       followed by 0
   * - Event pulse and ``IRQ_STATUS`` write-1-to-clear in one cycle
     - The bit stays set
   * - Two events of one slice counter in one cycle
     - Not possible: each event pulse is one cycle and counts 1

3.4 Accesses around resets
--------------------------

An access whose setup phase is at one of the first two ``apb_clk`` edges
after ``core_rst_n`` rises alone, or earlier while ``core_rst_n`` is low,
completes with PSLVERR set and read data zero, and has no effect. An access
whose setup phase is at the fourth edge after the rise or later is served,
and one at the third edge may be either. The ready flag behind this rule rises at most nine ``core_clk`` cycles after the rise reaches
the core reset synchronizer, and its crossing is bounded at 943 ps, so the
rule holds while nine cycles, that bound and the reset's path from the pin fit
within the 10 ns before the second ``apb_clk`` edge. At the specified period
they leave 570 ps for the reset's path, and the rule holds at any period up
to 0.98 ns, which leaves 237 ps.

An access in progress when ``core_rst_n`` falls may still be served
normally if it completes at one of the first four ``apb_clk`` edges after the
fall. One that completes at the fifth edge or later, while ``core_rst_n`` is
low, completes with PSLVERR set and read data zero. A write that such an
access carried may or may not have taken effect. ``apb_prdata`` and
``apb_pslverr`` change only at ``apb_clk`` edges, so either outcome is stable
where PREADY is sampled.

While ``apb_rst_n`` is low ``apb_pready`` is low. An access that begins in the
first cycle after ``apb_rst_n`` rises is served, with PREADY held low until a
handshake that the reset interrupted has cleared. When both resets rise
together, the APB side first acts at the fourth ``apb_clk`` edge, so an early
access completes then, with PSLVERR or served depending on the phase of the
two clocks.

4. Integration
==============

* The packet buffer's read side and the MAC's transmit side must be reset
  with ``core_rst_n``. After a core reset the packet buffer must restart at
  the first beat of a frame, and the MAC must discard a packet that it was
  receiving without ``tlast``.
* The template table and the identification counters are not cleared by
  reset. Software writes every template and counter that traffic will use
  before sending frames on a tunnel.
* ``cfg_slice_id`` of slice N is tied to N at the top.
