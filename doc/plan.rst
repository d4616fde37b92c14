vpc_slice design plan
=====================

``vpc_slice`` is the vectoring precoder for one 128-tone band of a four-line
G.fast distribution-point chip. Sixteen slices cover the 106 MHz profile. For
every tone the slice multiplies the four lines' transmit symbols by a 4x4
complex precoder matrix and sends the precoded tone vector to the IFFTs.

Full matrices are stored only at anchor tones, spaced every S = 4, 8 or 16
tones. The matrix of every other tone is interpolated element by element from
two anchors (linear) or four (cubic), with weights from a programmable table.
The block runs at 137.5 MHz in IHP SG13G2 and is hardened flat as one level
with 12 SRAM macros and about 31,000 standard cells (estimate).

The slice has one lane. It produces one tone every 16 cycles, so a 128-tone
symbol takes 2,048 cycles (14.9 us of the 20.8 us symbol period, or 2,860
cycles). We first planned two lanes and 256-tone slices, but the first
synthesis of two lanes gave about 57,300 cells without buffers, and one lane
is much nearer the planned 31,000.

What is seen at the ports and registers is specified in Interface of
vpc_slice, and is not repeated here.

Data formats
------------

Every value is two's complement. Complex values keep I in the low half of their
field and Q in the high half.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Format
   * - Symbol
     - 12-bit I and Q, integer. A tone vector is 96 bits with line l in bits
       [24l+23:24l]
   * - Coefficient
     - 16-bit I and Q, Q1.14
   * - Element order
     - Element e = 4r + c, where r is the output line and c the input line
   * - Anchor word
     - 64 bits holding elements 2w in bits [31:0] and 2w+1 in bits [63:32], so
       word w (0 to 7) holds row w div 2, columns 2(w mod 2) and 2(w mod 2)+1
   * - Weight
     - 16-bit signed, Q1.14. The table has 16 rows of 4 taps, and row p(16/S)
       serves phase p = t mod S
   * - Interpolated coefficient
     - For I and Q separately, the sum of the tap products w_i a_i, rounded
       half up to Q1.14 and saturated to 16 bits. Linear mode sums taps 1 and 2
       only
   * - Output sample
     - y_r = sum over c of C[r][c] x_c, with C the interpolated coefficients
       and full complex products, rounded half up after a right shift of 14
       and saturated to 16-bit I and Q. The 128-bit vector holds line r in
       bits [32r+31:32r]

Rounding half up means adding 2^13 and then shifting right arithmetically by
14. Saturation clamps the result to -32768 and 32767. Both are applied once, at
the end of each sum, and no intermediate result may wrap. The interpolation sum
needs 34 bits and the output sum 31 bits.

The reference model in ``model/`` implements these rules bit for bit, and the
testbench compares against it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Contents
   * - Top
     - ``vpc_slice``
     - Instances, five clock muxes, test-mode gating of the scan ports
   * - APB front end
     - ``vpc_apb``
     - APB3 slave on ``apb_clk``, four-phase request and acknowledge into the
       core domain
   * - Register file
     - ``vpc_regs``
     - Control, status, mode, swap, BIST and the 16 x 4 weight table
   * - Symbol buffer
     - ``vpc_sym_buf``
     - Four 256x48 SRAMs as two pairs, written from ``sym_*``, read once per
       tone
   * - Anchor store
     - ``vpc_anchor``
     - Eight 256x64 SRAMs as four banks of two copies, read capture, copy
       select, APB access to the shadow copy
   * - Sequencer
     - ``vpc_seq``
     - Tone and word counters, anchor index and phase, bank addresses, symbol
       boundary and swap
   * - Interpolator
     - ``vpc_interp``
     - Four-tap complex interpolation, two-stage multipliers
   * - Multiply-accumulate
     - ``vpc_cmac``
     - Coefficient times symbol, accumulated over the four columns of a row
   * - Output
     - ``vpc_out``
     - Rounding, saturation, the four row registers and ``out_*``
   * - Pass-through
     - ``vpc_pass``
     - Two register stages on the 136-bit neighbour bus
   * - Memory BIST
     - ``vpc_mbist``
     - March C- controller on the macros' BIST ports
   * - Wrappers
     - ``vpc_sram_256x64``, ``vpc_sram_256x48``, ``vpc_clock_gate``,
       ``vpc_clock_mux``, ``vpc_sync``, ``vpc_reset_sync``
     - One module for each kit macro or special cell

The pipeline is listed below. Each element of the matrix takes one cycle, in
the order e = 0 to 15, so a row takes four cycles and a tone sixteen. The
number after a stage is the cycle, counted from the issue of the element, in
which its result is registered.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Stage
     - Work
     - Placed
   * - A (1)
     - Bank address and control registers, one set per macro
     - In each bank's channel
   * - R (2, 3)
     - SRAM read at even elements only. DOUT goes straight into the capture
       register of its own macro, which loads only when a read returns and
       holds the word for both of its elements
     - Bank channel, under the DOUT pins
   * - T (4)
     - Copy select, then the low coefficient at an even element or the high
       one at an odd element, into the transport register
     - Select in the bank channel, register beside the interpolator
   * - M1, M2 (5, 6)
     - 16x16 products as two 16x8 partial products and their sum. Weights are
       read from the table by phase in stage 2, once per tone, and copied
       into the interpolator in stage 3
     - Interpolator
   * - S1, S2, S3 (7 to 9)
     - Pair sums with the rounding constant, the 34-bit total, saturation
     - Interpolator
   * - C1, C2, C3 (10 to 12)
     - 16x12 complex product in three stages: two 16x6 partial products of
       each real product, their sum, then the real and imaginary sums. The
       symbol column is selected and registered one cycle ahead of C1
     - Multiply-accumulate
   * - Q1, Q2 (13, 14)
     - Accumulation over the four columns of a row, the low 15 bits in Q1 and
       the high 16 bits with the carry in Q2
     - Multiply-accumulate
   * - O (15)
     - Rounding, saturation, the row registers, ``out_tone`` and ``out_valid``
     - Output, south edge

The sums were split because the generic synthesis of the two-lane design gave
6.0 to 6.2 ns for a 34-bit sum with saturation in one stage and for a 31-bit
accumulate. The weight row and tap rotation are
decoded from the tone one cycle ahead of the weight fetch. Rounding in stage O is an increment of bits [30:14] of the row
sum by bit 13, so the low 13 bits never leave the multiply-accumulate unit.

Element 15 of a tone is issued 15 cycles after element 0, so ``out_valid``
follows the issue of the tone's element 0 by 30 cycles. With a full pair, the
sequencer issues element 0 one cycle after ``CTRL.RUN`` is set.

The symbol vector is read from its pair once per tone, at element 4, captured
in the pair's channel, transported to the centre and held for the sixteen
cycles of the tone. When the next symbol is complete the sequencer runs across
the boundary without a gap, so a sustained stream takes exactly 2,048 cycles a
symbol.

Memories and anchor addressing
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Instances
     - Macro
     - Use
   * - ``u_sym_buf``, 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Pairs A and B, each with one macro for lines 0 and 1 and one for lines
       2 and 3, tones 0 to 127 at addresses 0 to 127. One pair is filled while the other is
       read
   * - ``u_anchor``, 8
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Banks 0 to 3 in copies 0 and 1. The active copy is read by the datapath
       and the shadow copy by APB and BIST only

Anchor j is stored in bank j mod 4 at word (j div 4) x 8 + w. Anchor j = 0 is
the band's anchor at tone -S, so segment k = t div S uses anchors k to k+3 as
taps 0 to 3, and these always lie in four different banks. Bank b therefore
holds tap (b - k) mod 4, and the weight taps rotate with k mod 4. A band needs
128/S + 3 anchors (35 at S = 4, 19 at S = 8 and 11 at S = 16), and a copy holds
128.

At every even element e the sequencer reads word w = e div 2 of the
segment's four anchors, one word from each bank (256 bits). The lane takes the
low coefficient of every bank at the even element and the high one at the odd
element, so each word is read once and the anchor macros are idle every second
cycle. In linear mode the multipliers of taps 0 and 3 are held idle.

An APB anchor write carries one element (32 bits) and uses the macro's bit mask
to write half of the word. After a core reset copy 0 is active. Swap, BIST and
refusal rules are given in Interface of vpc_slice.

The BIST controller drives the macros' BIST ports with ``A_DLY`` tied to 1. It
holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle before and after every
change of ``A_BIST_EN``, because the macro requires no operation around that
change. Pattern data is two bits broadcast to all 12 macros, and read data is
compared in each bank channel, so only address, control and pattern wires run
along the channels. In test mode the wrappers force ``A_MEN`` and
``A_BIST_MEN`` low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``core_clk``
     - 7.2727 ns
     - Uncertainty 0.22 ns setup, 0.05 ns hold
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns
     - Asynchronous to ``core_clk``. Uncertainty 0.6 ns and 0.05 ns
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk[3:0]``
     - 20 ns
     - Shift mode only. Uncertainty 0.6 ns and 0.05 ns

Each of the four flop groups has its own clock mux (``vpc_clock_mux``), which
selects ``core_clk`` or ``scan_clk[g]`` by ``test_mode``. A fifth mux selects
``apb_clk`` or ``scan_clk[3]`` for the APB flops. The SRAMs take the clock of
their unit's group, so every sink is on a scan clock while shifting. In
functional mode the four group trees are balanced as one ``core_clk`` tree, and
the APB tree is built to the insertion delay of G3.

The stagger cannot be made inside the block. The kit's delay cells are 2.2
times slower at the slow corner than at the fast one, so a line that gives
1.0 ns at the fast corner gives 2.2 ns at the slow one, far outside the 1.0 to
1.5 ns window. The chip's test controller
therefore drives ``scan_clk[g]`` 1.25 ns after ``scan_clk[g-1]`` from PLL
phases. The shift SDC gives ``scan_clkg`` the waveform {1.25g, 1.25g+10} and
models the chip's 0.15 ns tolerance as source latency (0 ns early, 0.15 ns
late). Clock, reset and scan ports sit together at the north edge beside the
muxes, with matched routes from ``scan_clk[g]`` to mux g.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in ``vpc_reset_sync``. In test mode a mux in the same
module takes the reset straight from its port, because a scanned synchronizer
flop would otherwise reset the chains while shifting. The pass-through
registers have no reset. The effect and minimum length of each reset are given
in the "Clocks and resets" section of Interface of vpc_slice.

There are two sign-off modes.

- ``func`` sets ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis.
- ``shift`` sets ``test_mode`` = 1 and ``scan_en`` = 1 by case analysis, so
  every flop takes its scan input and every clock gate is open. The enable's
  own tree to the flops and clock gates is timed by ``make scan-enable``, which
  frees ``scan_en`` and gives it an 8 ns budget on ``scan_clk3``.

Capture uses four aligned clock pulses and is not a sign-off mode. Its hold
risk is covered by a separate run (see Checks).

The crossings between ``core_clk`` and ``apb_clk`` are bounded by maximum
delays and carry no hold check. The held APB request is first used three core
edges after the request synchronizer's first stage, so the bound from
``apb_clk`` to ``core_clk`` is two core periods (14.55 ns), which leaves one
period for the synchronizer to resolve. The response side is bounded by one
core period.

In ``shift`` the timer's default relation from an earlier group g to a later
group h is a setup check 1.25(h-g) ns after launch. That edge is wrong, because
group h must sample the value of the previous shift cycle. The shift SDC
therefore carries these exceptions, each with its reason in the file:

- ``set_multicycle_path 2 -setup`` from ``scan_clkg`` to ``scan_clkh`` for
  every g < h. This moves setup to the next period and leaves the hold check
  at the capture edge 1.25(h-g) ns after launch, which is the real exposure.
  The hold multiplier is 0. A hold multicycle of 1 would move the check a whole
  period back (to -18.75 ns for adjacent groups) and hide exactly the
  exposure it should show.
- A hold-only false path at the functional D pins of flops in group h from
  ``scan_clkg``, g < h. The kit's scan flop times D with no scan-enable
  condition, so case analysis alone keeps these checks, and they miss hold by
  about 2 ns at the fast corner. D is not selected while shifting, and the
  capture hold run covers these pins with aligned clocks.
- The same hold-only cut at the functional pins of the SRAMs and at the
  ``GATE`` pins of the clock gates, which are forced off or overridden in test
  mode.
- Scan-data pins (``SCD``) and scan-enable pins stay checked in every
  direction.

Scan groups and chains
----------------------

The flops are split into four groups by unit, and the first synthesis balances
them to within 5% of their mean by moving whole register arrays.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Group
     - Contents
   * - G0
     - Interpolator
   * - G1
     - Multiply-accumulate, with the anchor capture and transport registers
   * - G2
     - Weight table, sequencer, output, the anchor macros and their address
       registers
   * - G3
     - Symbol buffer, APB core side, register file, BIST, pass-through and the
       anchor write registers. The APB flops join G3 for shift through their
       own mux

- Sixteen chains, whose lengths are within 5% of each other.
- Every chain starts at ``scan_in`` in G3 and runs through G2 and G1 to
  ``scan_out`` in G0. A link never runs from an earlier group to a later one,
  so no lockup latch is needed.
- No chain ends on the first stage of a synchronizer.
- ``scan_in`` and ``scan_out`` are gated by ``test_mode``, so in functional
  mode they have no timing path and the outputs are constant.
- Clock gates are ``sg13g2_slgcp_1`` behind ``vpc_clock_gate``, with the test
  enable (``SCE``) driven by ``scan_en``.

Floorplan
---------

The core is a 2:1 rectangle at 52% starting utilization, about 2,465 x
1,233 um until the first synthesis fixes the cell area. The macros have all
their pins on one long edge on Metal2 and block Metal1 to Metal4, so every
macro faces a channel of logic and no vertical route crosses a macro.

- Anchor banks 0 and 2 are placed at the west edge and banks 1 and 3 at the
  east edge. Each bank is a sandwich with copy 0 in R0 above a 110 um channel
  and copy 1 in MX below it. Both copies' pins face the channel, which holds
  the address, capture and BIST compare logic.
- The interpolator and the multiply-accumulate unit fill the centre column
  between the two anchor columns. Each bank's 64 bits run straight along its
  channel into the centre.
- Symbol pair A is a sandwich in the NW corner and pair B one in the NE
  corner, with the pins facing their own channels.
- The pass-through runs in a logic band between the anchor store and the
  symbol buffer, from the west edge to the east edge. The bus is routed in
  this band, not over the SRAMs, so Metal5 over the macros stays with the
  grid and the bus has repeater rows along its whole length. Stage 1 sits
  near a third of the width and stage 2 near two thirds, each fenced for
  global placement in a 200 um strip of the band at the side of the centre
  column. Left free, the placer put them at the core's edges (run 10), where
  their clock came 0.63 ns after the group's mean through two channel mouths.
- Narrow gaps between macro backs get placement blockages.
- Rows stop 2.5 um short of every macro. The SRAMs' NWell reaches past their
  edge, and a flipped row beside it left less PWell between the two than the
  kit's NW.b1 allows.
- Each channel is fenced during global placement and holds only its own
  bank's or symbol pair's logic. The seeds are the registers that drive or
  read that pair's macros alone, found by connection because synthesis
  renames register arrays, and every gate whose fan-in and fan-out cones
  reach no other channel joins them. The fences are removed before the
  placement is repaired.
- Once the cells are legal, every net that joins a channel to anywhere else
  passes through a buffer at the channel's open end. A net between two
  channels of one column, or between a channel and the band above its
  column, would otherwise have its Steiner tree across a macro, where no
  vertical route exists. A buffer tree that enters a channel and leaves it
  again, as the anchor write data did, has its outside loads taken from
  above the entry, so each channel's mouth is crossed once. Clock nets get
  the same treatment after the tree is built, ahead of its balancing.
- Placement is timing-driven at a target density of 0.68. At 0.50 the placer
  spread the cells evenly over the free core and pulled the interpolator's
  multipliers into the band over the west anchor column (run 15b). At 0.68
  the datapath stays in the centre column, and global-route TNS fell from
  -30.66 to -15.20 ns with no overflow left (run 17).
- Every stage estimates wires with capacitances fitted to sign-off's
  extraction (``flow/layer_rc.tcl``). The platform's values put Metal5 at
  0.086 fF/um against 0.179 fF/um extracted, so long nets on Metal5 were
  estimated at half their load, and run 19's route stage read -0.552 ns on
  its global routes where sign-off read -2.324 ns. With the fitted values
  and sign-off's corner factors (1.12 at slow, 0.88 at fast) the same global
  routes read -2.034 ns, and the flow's own extraction of the routed block
  equals sign-off's (-2.324 ns, TNS -144.21 ns, hold -0.035 ns at fast).
- Hold in shift and in capture is repaired after the tree, each in a session
  with its own constraints, and the ports that still meet logic directly get
  a buffer there. Design rules, functional hold and setup (by sizing alone)
  are repaired on the global routes, and the block is then routed globally
  afresh. Buffers inserted there went in around the weight table, where the
  routes are full, and the incremental route that followed laid a two-pin
  net of 250 um along 3.9 mm of guides (run 20, -7.635 ns).
- The last fixes are an ECO on the routed database, in seven rounds on
  extracted parasitics: the trees' root delays, hold in capture, hold in
  shift, setup and hold in func, then a trim round, capture hold and shift
  hold again after the functional round's reroute. The clock round measures the group
  means in both modes at both corners on the routed wires and gives each
  root up to three more delay steps, because the means drift apart between
  the tree stage and routing (run 24: group 0 0.07 ns after group 1 at the
  tree stage, 0.12 ns on the routed extraction, both at slow in shift). The
  functional round repairs setup to a 0.3 ns margin, and then moves each
  register that is still within that margin next to the gate that computes
  its D, where the stage behind it has 1.5 ns to spare, so that the long
  wire moves behind the register. Its clock pin joins the nearest copy of
  its clock gate with room. The hold rounds' resizer estimates the nets that it changes
  from the global routes, because with the extracted parasitics alone it
  gave them no wire (EST-0027). Where a round changed a net, every net is
  routed again, globally afresh with the route stage's layer adjustments and
  then in detail. Routing only the changed nets around the kept wires failed
  in run 18: the router reads a kept wire at a macro pin as a non-orthogonal
  step (DRT-1010, as in run 09), and with those nets routed again too its
  first pass still reached 154,036 violations by 30% of the die. Keeping the
  route stage's guides for the unchanged nets left 745 violations after 13
  passes. The fresh route clears its overflow at the weight table by
  detours, which took run 17's worst path from -0.152 ns after the repair to
  -5.469 ns at sign-off, so the repairs ahead of detailed routing are meant
  to leave this ECO little or nothing to change.
- The functional round's reroute moves the group means and the worst paths
  again (run 24c: group spread 0.062 ns after the clock round, 0.118 ns at
  sign-off, setup -0.090 ns after the repair, -0.412 ns at sign-off). So a
  trim round follows on the new extraction. A channel's clock enters by a
  mouth buffer and a spine buffer, two stages more than a leaf beside the
  tree, so a channel branch whose registers lie more than 0.3 ns after their
  group's mean (shift, slow) is hung up to two levels higher in the tree,
  with sg13g2_buf_16 at its mouth and spine (run 24d: bank 0's BIST compare
  registers at +0.50 ns against the stagger's 0.4 ns). A branch whose
  registers lie late on average and launch a path within 0.1 ns of a setup
  miss goes up one level too, where the paths that it captures keep 0.5 ns
  (runs 24f and 24g: bank 0's transport registers, 0.14 ns after group 1's
  mean, launched the only misses into group 0's first multiplier stage).
  Each register more than 200 um from the cell that drives its clock gets a
  nearer net of its family, or, where every such net has eight loads, a
  buffer of its own at the centre of the far registers within 100 um of
  each other. The round
  then trims the roots again and repairs design rules and setup by sizing
  to a 0.1 ns margin, with no buffer below sg13g2_buf_4, because the
  repair's new nets have no extracted wire and a sg13g2_buf_2 that it gave
  eight SRAM write-data pins slewed over the macro's limit once routed (run
  24d). Last it treats every driver on a path within 0.3 ns whose output
  slews over 0.3 ns, and every driver of an SRAM input that slews over
  0.4 ns: a stronger size of its own kind where the library has one,
  otherwise a buffer beside it when its net spans more than 60 um. The
  resizer cannot do that part itself on extracted parasitics, where every
  buffering move fails (RSZ-0075). Because the trim round moves clocks, a
  capture hold round follows it (run 24e: two fail flags of the BIST 0.013 ns
  short at fast). The last round repairs shift hold on the extraction and
  routes every net afresh. Its repair leaves out only the paths from
  ``sym_valid`` and ``sym_first`` into clock gate enables, where the earlier
  shift rounds leave out every path from them.
- After the tree, setup is repaired with 0.4 ns of margin, because run 13c's
  routed database read its worst path 0.46 ns worse on global routes than on
  placement parasitics. The repair's chained rebuffer cells are then removed
  and setup is repaired again by sizing (run 10's chains read -0.607 ns,
  -0.056 without them). A second repair with buffers strung a new chain of 32
  cells into the worst path (run 15), so it runs only where the removal lost
  slack.
- The 136 nets between the pass-through stages get a buffer half way, since
  sign-off's extraction of their 1,160 um read 358 fF against the flops'
  300 fF (run 13c).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - North
     - Clocks, resets, APB, symbol input and test, in the span between the two
       symbol sandwiches
   * - South
     - Output, under the centre column
   * - West
     - ``pt_in``, in the pass-through band
   * - East
     - ``pt_out``, in the pass-through band

Power grid
----------

- Metal1 followpins on every row.
- Metal5 straps across every SRAM, to reach its Metal4 ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` pins, and sparser straps across the logic.
- TopMetal1 strap pairs over the whole core, tying the Metal5 straps into one
  mesh.
- No TopMetal2, which belongs to the chip.

The supply enters at five taps per rail from the chip's TopMetal2 grid. We
choose the positions from the first IR map and fix them at RTL freeze, and the
sign-off IR analysis feeds the grid only there. The limit is 2% per rail at
1.25 times the peak of each mode. The functional peak is the back-to-back
window of ``test=workload``, which marks it with ``FIGURE peak_from_ns`` and
``FIGURE peak_to_ns`` once its tables are loaded. Sign-off takes power over that
window alone and holds the drop to 1.6%. The shift peak (half the flops
toggling at 50 MHz) is our own analysis.

Sizes and margins
-----------------

SRAM read path
~~~~~~~~~~~~~~

The kit's slow-corner Liberty gives 5.15 to 5.30 ns from clock to ``A_DOUT``
for clock slews up to 0.2 ns and loads up to about 30 fF. With 5% OCV the
worst case is 5.30 x 1.05 = 5.57 ns. Against 7.2727 - 0.22 = 7.05 ns this
leaves 1.49 ns, and the scan flop's setup takes about 0.3 ns of it at the slow
corner. About 1.2 ns remain
for wire, clock skew and any logic. We therefore place each capture register
within 100 um of its DOUT pin and capture each copy in its own register, so
that the copy select moves into the path to stage T.

Pass-through
~~~~~~~~~~~~

With a 3.3 ns budget at each port, the west pin has 7.2727 - 3.3 = 3.97 ns to
stage 1, or 3.75 ns after uncertainty. Stages at a third and two thirds of the
width put about 820 um of wire in each of the three legs. The middle leg has a
full cycle, and stage 2 again has 3.97 ns to the east pin. The two outer legs
set the repeater spacing.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The macro area is 8 x 784.48 x 118.78 + 4 x 596.48 x 118.78 um2 = 1.029 mm2.
With about 0.55 mm2 of cells (estimate, scan and repair included) the core
needs (1.029 + 0.55) / 0.52 = 3.04 mm2, which at 2:1 is 2,465 x 1,233 um.
The anchor columns take 2 x 784.48 = 1,569 um of the width, which leaves
896 um between them, and about 820 um of it is placeable after the macro
keep-outs. Six macro rows of 118.78 um and three 110 um channels stack to
1,043 um at each side edge, which leaves about 210 um of height for the
pass-through band and the edge margins. A 110 um channel holds 262 tracks on
each of Metal3 and Metal5 (0.42 um pitch). The global router keeps three
quarters of the Metal3 tracks and nine tenths of the Metal5 tracks, less the
straps, which gives about 420 against 160 to 225 nets at a channel's mouth
(estimate). With 80 um channels and half the Metal3 tracks a trial global
route overflowed at every mouth (run 05).

The first synthesis of two lanes gave about 57,300 cells without buffers,
of which each interpolator took about 16,300. The flow's synthesis of one lane
gives 35,389 cells without buffers and 43,917 with them, 4,891 of them flops
(run 02), and the placed core is 2,532 x 1,266 um at 51.9%. Scan adds 11 to 13% of area, and the clock tree and repair 15 to
20%.

Shift stagger
~~~~~~~~~~~~~

The chip delivers adjacent scan clocks 1.25 +/- 0.15 ns apart at the pins. We
keep the mean insertion delay of every group within 0.1 ns of the others at
both corners, which gives 1.25 +/- 0.25 ns, exactly the 1.0 to 1.5 ns window.
At the nominal port offsets the stagger script therefore requires 1.15 to
1.35 ns between the means of adjacent groups. Every clock pin of a group
(flops, clock gates and SRAMs, the APB flops counted in G3) must lie within
0.4 ns of its group's mean.

The trees are built so that the same balance holds in both modes:

- Each mux output is a root of its own, so the tree builder balances nothing
  above the muxes, where the scan clocks do not pass.
- Clock gates and SRAMs are clustered within 50 um, and every clock gate is
  split into copies that drive at most five flops within a 40 um box, so
  that the sg13g2_slgcp_1 copies keep clock-pin slew within 0.15 ns at the
  typical corner. A clock mouth buffer whose loads reach over 100 um along
  its channel gets a second buffer at their centre.
- A clock pin that the tree builder hangs on a trunk net, one that also
  drives tree buffers of the next level, moves to the nearest leaf net of its
  tree with room, because such a net can run for hundreds of microns.
- After the tree, every clock pin is measured in shift from its own scan
  port. Late gates move one level up their tree, early pins get a delay
  buffer of their own, and a buffer chain at each mux brings the group means
  together in shift and func at both corners. The APB tree is matched to
  group 3 in shift.

IR drop
~~~~~~~

The functional peak is estimated at 65 mW at the typical corner. That figure
counted 27 mW of anchor reads at one read of four macros every cycle. One lane
reads every second cycle (13.6 mW), so the estimate is pessimistic by about
13 mW. At 1.2 V and 1.25 times the 65 mW peak this is 65 x 1.25 / 1.2 = 68 mA
per rail, or about 14 mA per tap. The limit at that
load is 2% of 1.2 V = 24 mV. Static drop scales with current, so the same limit
is 1.6% (19.2 mV) at the peak itself, which is what sign-off measures over the
marked window. The grid's drop at 14 mA a tap is estimated at under 10 mV.
Both power figures are estimates until the first IR map.

Figures from runs
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Now
     - Taken from
   * - Cell count
     - 35,389 without buffers, 43,917 with them
     - Run 02
   * - Cell area and outline
     - 0.636 mm2 after scan swap, 2,532.48 x 1,266.30 um at 51.9%
     - Run 02
   * - Register bits per group
     - 1228, 1250, 1276, 1195 (G3 with the APB flops)
     - RTL count at commit a5eb82c
   * - Tap positions
     - To be filled at RTL freeze
     - First IR map
   * - Shift-mode peak current
     - To be filled from the first shift IR analysis
     - Shift IR analysis

Checks
------

Bench runs compare with the reference model on RTL and on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Shows
   * - ``test=workload``
     - Back-to-back symbols, four lines at full scale, cubic, random data.
       Prints ``FIGURE cycles_per_symbol`` (at most 2,048) and the peak window
   * - ``test=spacing``
     - Spacings 4, 8 and 16 with both band-edge anchors, linear and cubic
   * - ``test=golden``
     - The committed golden vectors in ``tests/cases/``
   * - ``test=regs``
     - Every register, reset values and every refused access
   * - ``test=swap``
     - A swap while idle from random SRAM contents, and two successive partial
       updates
   * - ``test=runstop``
     - RUN cleared at tone 100, weight write refused, the symbol finished with
       the old table
   * - ``test=bist``
     - BIST start with a full pair and a pair filling, RUN refused during
       BIST, a core reset in mid-BIST, a stuck bit on the final netlist
   * - ``test=resets``
     - Each reset alone and together, in mid-traffic, at its minimum length,
       from a random state, in each cycle of a crossing, and an access in the
       first cycle after release
   * - ``test=framing``
     - Every row of the fill-state table, and a core reset in mid-symbol
   * - ``test=passthrough``
     - Two cycles of latency, and flow through a core reset

The bench's models of the two SRAM macros wrap the kit's behavioural core
with a check of the datasheet's rule around a change of ``A_BIST_EN`` (no
access, ``A_MEN`` and ``A_BIST_MEN`` low, at the edge before and after it) at
every instance. A change that a core reset makes is not judged, because the
macros are undefined after such a reset.

Sign-off's mutants check leaves survivors that no run can catch, because
they change no output. ``make formal`` proves this with SBY for four of them
(the ``u_anchor.read_return`` load after a write, ``bist_hold`` held for one
cycle only, the ``u_apb`` request reloaded in wait states under APB3's rule
of a stable address and data, and ``held_error`` loaded in every cycle under
the minimum reset lengths and the clock ratio). The other survivors are listed with
their reasons in the run records.

Flow checks are shift-mode STA at both corners, the stagger script (both
corners, both ends of the chip's tolerance, APB flops counted) and the chain
script (link order, lengths, chain ends and a shift simulation of an
alternating pattern through all sixteen chains). The clock-tree stage adds a
capture hold run with the four scan clocks aligned, 0.15 ns of skew between
them and the D-pin hold checks on, at the slow and fast corners. Its misses
are repaired after the tree and again in the ECO on the routed database,
with the scan clocks given the core clock's period so that the hold buffers
keep functional setup.

RTL freeze
----------

The RTL is frozen at commit bb7d0ea, the last change under ``rtl/``. The
placement, clock-tree and routing runs of runs 04 and 05 called for no RTL
change, because the routing problem lay in placement. From now on an RTL
change needs a reason from a report, a review finding or a failing test, and
coverage of at least 90% of lines and branches is part of CI.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - c43473b
     - APB anchor reads stop in a read-back register in each anchor column,
       and the response comes one ``core_clk`` cycle later. The
       interpolator's and the macro address registers are plain vectors in
       generate blocks.
     - Run 09 sign-off: func setup -6.384 ns from the shadow access select
       through one mux of all eight capture registers into
       ``u_regs.response_rdata``. Sign-off's rtl check could not pair the
       netlist's names of those two-dimensional register arrays with the
       RTL (137 registers differ, 68 without a partner).
   * - e364de8
     - Each weight-table row's clock gates take their enable from a
       register of that row, set one ``core_clk`` cycle after the request.
       The row is written one cycle later, while the request is still held.
     - Run 10 sign-off: func setup -0.81 ns from ``u_regs.run`` through the
       request decode to the enables of the row gates' copies, whose clock
       pins sit early in the tree and whose five-flop copies doubled each
       enable's load.
   * - 188308b
     - The complex product takes three stages (C1 to C3) in place of two,
       with the 16x12 products split into 16x6 partial products, so a
       symbol's rows leave one cycle later. The weights are read from the
       table one stage earlier and copied into the interpolator, and
       weight-table row 3 moves to the table's own group to keep the groups
       within 5%.
     - Run 13c sign-off: func setup -1.897 ns (37 endpoints) from
       ``u_interp.interpolated`` through a whole 16x12 product (7.3 ns of
       logic) into ``u_cmac``, and -1.425 ns (flow's final report) from
       ``u_regs.weight`` over the wires from the table into the
       interpolator's partial products.
   * - 7cf9788
     - The sequencer registers the weight-table row as a one-hot select
       (16 bits) and each bank's tap as a one-hot select with the linear-mode
       enable folded in (16 bits), in place of the row number, rotation and
       enables. The table read becomes one AND-OR level for each select. The
       weights reach ``u_regs.weight`` in the same cycle as before. Group 2
       gains 28 flops.
     - Run 22b sign-off: 13 of the 29 func setup misses (worst -0.816 ns)
       from ``u_seq.weight_row`` through five levels of buffers on the row
       select, the 16:1 row mux and the 4:1 tap mux into ``u_regs.weight``.
   * - 022f686, reverted at 4edf5f1
     - Each part of the interpolator (I and Q) kept its own copy of the
       tap weights behind its own clock gate, so that a weight bit drove
       the partial products of one part only. Group 0 gained 64 flops.
     - Run 24 sign-off: func setup -0.397 ns (14 endpoints) from
       ``u_interp.tap_weights`` into the M1 partial products, each weight
       flop driving 85 fF and two buffers. Reverted because on run 26's
       placement the copies still drove 93 fF, and the worst path there
       read -1.602 ns against run 24's -0.691 ns.

The outline and the supply taps are fixed with the RTL:

- Die 2,552.64 x 1,288.98 um (3.290 mm2), core 2,532.48 x 1,266.30 um with
  margins of 10.08 um (21 sites) and 11.34 um (3 rows), 51.9% utilization at
  the start of placement. The flow takes these as numbers (``DIE_AREA`` and
  ``CORE_AREA``), and ``make floorplan-final`` reports the utilization that
  results.
- Taps on the block's TopMetal1 straps, 10 x 10 um each, centres in um:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres (x, y)
   * - VDD
     - (741.88, 615.02), (1044.28, 619.92), (1346.68, 619.92),
       (1573.48, 619.92), (1875.88, 615.02)
   * - VSS
     - (704.08, 665.02), (1082.08, 661.50), (1308.88, 661.50),
       (1611.28, 661.50), (1913.68, 665.02)

The TopMetal1 straps carry current north to south with little loss, and only
the Metal5 straps carry it east to west, so the taps are spread across the
width in one row a rail, where one TopMetal2 strap of the chip can reach all
five. A first IR map of the run 04 tree database gave 0.53% on VDD and 0.65%
on VSS at the typical corner with vectorless activity (estimate).
