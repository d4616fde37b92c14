Interface of vpc_slice
======================

``vpc_slice`` precodes one 128-tone band for four lines. Symbols arrive over a
valid/ready port, one 96-bit tone vector per transfer, and precoded 128-bit tone
vectors leave on the output port, one every sixteen ``core_clk`` cycles. Anchor
matrices, the weight table and control are written over a 32-bit APB3 port on
its own asynchronous clock. A 136-bit neighbour bus passes through the block
with exactly two register stages.

The arithmetic (formats, rounding and saturation) is given once, in the
specification's "Data formats" section of the plan. The reference model in
``model/`` computes it bit for bit.

Ports
-----

All ports are single-bit or packed vectors. Directions are seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 137.5 MHz (7.2727 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``apb_clk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - ``apb_clk``
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr[13:0]``
     - in
     - ``apb_clk``
     - Byte address. Bits [1:0] are ignored
   * - ``apb_wdata[31:0]``
     - in
     - ``apb_clk``
     - Write data
   * - ``apb_rdata[31:0]``
     - out
     - ``apb_clk``
     - Read data, valid while ``apb_ready`` is high in the access phase of a read
   * - ``apb_ready``
     - out
     - ``apb_clk``
     - PREADY. Low in every cycle except the last of an access phase
   * - ``apb_slverr``
     - out
     - ``apb_clk``
     - PSLVERR, valid while ``apb_ready`` is high, low otherwise
   * - ``sym_valid``
     - in
     - ``core_clk``
     - A tone vector is offered
   * - ``sym_ready``
     - out
     - ``core_clk``
     - The block takes the offered vector at this edge
   * - ``sym_first``
     - in
     - ``core_clk``
     - The offered vector is tone 0 of a symbol
   * - ``sym_data[95:0]``
     - in
     - ``core_clk``
     - Tone vector, line l in bits [24l+23:24l], I in the low 12 bits
   * - ``out_valid``
     - out
     - ``core_clk``
     - One-cycle pulse per precoded tone
   * - ``out_tone[6:0]``
     - out
     - ``core_clk``
     - Tone index of ``out_data``, valid with ``out_valid``
   * - ``out_data[127:0]``
     - out
     - ``core_clk``
     - Precoded vector, line r in bits [32r+31:32r], I in the low 16 bits
   * - ``pt_in[135:0]``
     - in
     - ``core_clk``
     - Neighbour receive-tone bus, west edge
   * - ``pt_out[135:0]``
     - out
     - ``core_clk``
     - ``pt_in`` delayed by exactly two ``core_clk`` cycles, east edge
   * - ``test_mode``
     - in
     - static
     - Selects the scan clocks and bypasses the reset synchronizers. Low in functional use
   * - ``scan_en``
     - in
     - ``scan_clk3``
     - Scan shift enable. Low in functional use
   * - ``scan_clk[3:0]``
     - in
     -
     - Shift clocks of flop groups 0 to 3, 50 MHz, each 1.25 ns after the one before
   * - ``scan_in[15:0]``
     - in
     - ``scan_clk3``
     - Chain inputs, gated by ``test_mode``
   * - ``scan_out[15:0]``
     - out
     - ``scan_clk0``
     - Chain outputs, held low while ``test_mode`` is low

Symbol input
------------

A transfer takes place at a rising edge of ``core_clk`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_valid`` and the data must stay stable until
then. ``sym_ready`` may rise and fall without regard to ``sym_valid``.

The symbol buffer has two pairs of SRAMs, A and B, each holding one symbol of 128
tone vectors. They are filled alternately, starting with A after reset, and read
by the sequencer in the same order. A pair that is full or still being read
cannot be filled, so ``sym_ready`` is low while the pair in turn for filling is
full. A pair is emptied when the sequencer reads its tone 127 vector, 26 cycles
before that tone's ``out_valid``. ``sym_ready`` is also low while the core is in
reset and while memory BIST runs. It is high whenever none of these conditions
holds.

Each pair is filled by counting transfers. ``sym_first`` marks tone 0.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Fill state
     - ``sym_first``
     - Outcome of the transfer
   * - waiting for tone 0
     - 1
     - Written as tone 0, count 1
   * - waiting for tone 0
     - 0
     - Discarded, ``ERROR.FRAME`` set
   * - count n, 1 to 127
     - 0
     - Written as tone n. At count 128 the pair is full and the other pair is next
   * - count n, 1 to 127
     - 1
     - The partial symbol is dropped, the transfer is written as tone 0 of the same pair, count 1, ``ERROR.FRAME`` set

The fill state is "waiting for tone 0" after a core reset and after a BIST
start, so transfers are discarded until the next ``sym_first``. A transfer taken
in the cycle in which a BIST start takes effect is discarded too, and sets
``ERROR.FRAME`` as the table gives for the fill state before the start.

Output
------

While ``CTRL.RUN`` is set and the pair next in turn is full, the sequencer
precodes that symbol, tone 0 to tone 127, one tone every sixteen cycles. Each tone
leaves as a single-cycle ``out_valid`` pulse with ``out_tone`` and ``out_data``.
Consecutive pulses within a symbol are exactly 16 cycles apart. If the next
symbol is full when the sequencer issues the last element of tone 127, 15 cycles
before that tone's ``out_valid``, its tone 0 follows tone 127 after exactly 16
cycles, so a sustained stream takes 2,048 cycles a symbol. Otherwise the
sequencer waits, ``ERROR.UNDERRUN`` is set, and the gap shows as missing
``out_valid`` pulses. A next symbol whose last transfer comes 16 or more cycles
before tone 127's ``out_valid`` therefore follows without a gap, and any later
one follows with a gap. UNDERRUN is set only at the end of a symbol with RUN
still set, never while the sequencer waits for its first symbol.

The first pulse of a symbol follows the sequencer's start by a fixed pipeline
latency of at most 32 cycles. A waiting sequencer starts one cycle after the
transfer that completes the next symbol, whose tone 0 leaves 32 cycles after
that transfer, with no fixed spacing to the pulses before the gap.

There is no backpressure. The receiver must take every ``out_valid``.
``out_valid`` is low while the core is in reset. ``out_tone`` and ``out_data``
are undefined while ``out_valid`` is low.

Clearing ``CTRL.RUN`` stops the sequencer at the next symbol boundary. The
symbol in progress is finished and every one of its tones is sent. The sequencer
samples RUN only at symbol boundaries, so RUN cleared and set again within a
symbol does not stop it.

Pass-through
------------

``pt_out`` equals ``pt_in`` two ``core_clk`` edges earlier. The two stages have
no reset and no enable, so the bus keeps flowing while the core is held in
reset. Their contents are undefined for two cycles after power-up.

APB register map
----------------

APB3, 32-bit data. Every access ends with ``apb_ready`` high after at least one
wait state, because each request crosses into the ``core_clk`` domain and back.
An access takes at most 12 ``apb_clk`` cycles from its setup phase. Requests are
served one at a time, in order.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5650_4301
     - Block identification
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 RUN
   * - 0x0008
     - MODE
     - RW, IDLE
     - 0
     - bits [1:0] SPACING (0: 4 tones, 1: 8, 2: 16, 3: refused), bit 4 CUBIC (1 cubic, 0 linear)
   * - 0x000C
     - STATUS
     - RO
     - 0x1
     - bit 0 IDLE, bit 1 SWAP_PENDING, bit 2 ACTIVE (number of the active copy), bit 3 BIST_BUSY
   * - 0x0010
     - SWAP
     - WO
     -
     - Writing bit 0 = 1 requests a swap of the active and shadow copies. Reads return 0
   * - 0x0014
     - BIST
     - RW
     - 0
     - Write bit 0 = 1 to start. Read: bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits [27:16] FAIL_MACRO
   * - 0x0018
     - ERROR
     - W1C
     - 0
     - bit 0 FRAME, bit 1 UNDERRUN. Writing 1 clears a bit. A bit set by hardware in the cycle of the clear stays set
   * - 0x1000 + 4(4 row + tap)
     - WEIGHT
     - RW, IDLE
     - 0
     - bits [15:0] weight of row 0 to 15 and tap 0 to 3, Q1.14. Bits [31:16] read 0
   * - 0x2000 + 64 j + 4 e
     - ANCHOR
     - RW
     - undefined
     - Element e (0 to 15) of anchor j (0 to 127) in the shadow copy, I in bits [15:0], Q in [31:16]

"RW, IDLE" registers take a write only while ``STATUS.IDLE`` is set. Unused bits
read 0 and ignore writes. ``FAIL_MACRO`` bit 16 + 2b + c is anchor bank b, copy
c, and bit 24 + 2p + h is symbol pair p (0 for A, 1 for B), half h (0 for lines 0
and 1, 1 for lines 2 and 3).

The accesses below complete with ``apb_slverr`` high and have no effect. A read
among them returns 0.

- Any access that begins while ``core_rst_n`` is low, except that one beginning
  within 4 ``apb_clk`` periods after ``apb_rst_n`` rises can be served if
  ``core_rst_n`` rises before it completes. An access that begins within 4
  ``apb_clk`` periods after ``core_rst_n`` rises can be refused too, because the
  APB side sees the release through its synchronizer.
- Any access to an address outside the map, and a write to ID or STATUS.
- A MODE write with SPACING = 3.
- A MODE, WEIGHT or BIST-start write while ``STATUS.IDLE`` is clear.
- A BIST-start write while ``BIST.BUSY`` is set.
- A CTRL write with RUN = 1 while ``BIST.BUSY`` is set.
- An ANCHOR access while ``STATUS.SWAP_PENDING`` or ``BIST.BUSY`` is set.

Writing SWAP, BIST or CTRL with bit 0 = 0 is accepted and has no effect beyond
the written bits.

Sequencer and swap
------------------

``STATUS.IDLE`` is set when ``CTRL.RUN`` is clear, the sequencer is between
symbols and every pipeline stage is empty. It is set after reset.

A SWAP write sets ``STATUS.SWAP_PENDING``. The swap takes effect in the first
cycle in which the sequencer is between symbols: at once if it is idle or
waiting for a symbol, otherwise between the last anchor read of the symbol in
progress and the first anchor read of the next. A SWAP write that reaches the
core in such a cycle takes effect in that cycle. ``STATUS.ACTIVE`` toggles when
the swap takes effect, and ``SWAP_PENDING`` clears four cycles later, once the
old copy's last word has left the capture registers. Every tone of a symbol
therefore uses one copy. A SWAP write that reaches the core before the pending
swap takes effect has no further effect. One that reaches it later requests a
new swap, even while ``SWAP_PENDING`` still reads 1.

An anchor write that meets a swap cannot take place, because anchor accesses
are refused while a swap is pending and the copies change only then. APB anchor
accesses go to the shadow copy, which the datapath never reads, so they never
meet a datapath read.

After a swap the new shadow holds the table of two swaps before. Before each
swap, software must write every anchor element whose shadow value differs from
the wanted table, including those changed in the previous update. Writing only
the elements changed since the last swap brings back older values.

The weight table and MODE are read by the datapath while a symbol is in
progress, so they can be written only while ``STATUS.IDLE`` is set. A symbol
therefore always uses one weight table and one MODE.

Interpolation
-------------

For tone t at spacing S (4, 8 or 16), segment k = t div S uses anchors j = k to
k+3 as taps 0 to 3 and weight row p(16/S), where p = t mod S. Anchor j = 0 is the
band's anchor at tone -S. A band uses anchors 0 to 128/S + 2 (34 at S = 4).
Linear mode takes taps 1 and 2 only, whatever the table holds for taps 0 and 3.

Memory BIST
-----------

Writing BIST with bit 0 = 1 while ``STATUS.IDLE`` is set and ``BIST.BUSY`` is
clear starts a March C- test of all 12 macros in parallel. The start empties
both symbol pairs and sets the fill state to "waiting for tone 0". While BIST
runs, ``BIST.BUSY`` is set, ``sym_ready`` is low, and ANCHOR accesses and
setting RUN are refused. The test takes about 2,600 ``core_clk`` cycles. At the
end BUSY clears, DONE is set, and FAIL and FAIL_MACRO show which macros
miscompared. DONE, FAIL and FAIL_MACRO stay until the next start or core reset.

BIST leaves every macro's contents undefined, so software reloads the anchor
tables and refills the symbol buffer afterwards.

Clocks and resets
-----------------

``core_clk`` and ``apb_clk`` are asynchronous. Each reset port is asserted
asynchronously and released through a two-flop synchronizer of its own domain.
In test mode the synchronizers are bypassed and each domain takes its reset
straight from its port.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 100 ns (5 ``apb_clk`` periods)
     - Every core register returns to its reset value, ``STATUS.ACTIVE`` selects copy 0, both symbol pairs are emptied, ``sym_ready`` and ``out_valid`` are low. The contents of all 12 macros become undefined, because a reset can cut an access in progress, so software reloads the tables and swaps before setting RUN. The APB port stays live and refuses accesses as the APB register map section gives. The pass-through keeps flowing.
   * - ``apb_rst_n``
     - 60 ns (3 ``apb_clk`` periods)
     - The APB front end returns to idle with ``apb_ready`` low. The core finishes any access it has started, so a write that reached the core takes effect, and it drops its acknowledge once the request falls. Core registers, the datapath and the symbol port keep running.

The core minimum length comes from the APB side. It learns of a core reset through
a two-flop synchronizer on ``apb_clk`` and drops any outstanding request within
four ``apb_clk`` edges, which must happen before the core leaves reset, so that the
core never serves a stale request. The APB minimum covers its own two-flop
synchronizers. Both resets may be asserted together, in either order. A reset
may be asserted again at any time after its release.

An APB access that overlaps the start of a core reset can complete with
``apb_slverr`` high or low. Either way its effect is lost, since the reset clears
every register and leaves the macros undefined.
