Late channel branches and the last misses (runs 24e to 24g)
===========================================================

Run 24d left four misses, each with one cause that its reports show.

- Stagger at slow: 95 clock pins of group 0 up to +0.503 ns from the
  group's mean. They are the BIST compare registers of anchor banks 0 and
  1, whose clock enters bank 0's channel by a mouth buffer and runs along
  it from a spine buffer, two ``sg13g2_buf_8`` stages more than a leaf
  beside the tree (0.24 and 0.22 ns at slow).
- Clock-pin slew at typical: the trim round's buffer for
  ``u_mbist.fail_macro[0]`` and ``[1]`` stood beside their leaf, 300 and
  370 um away, so it drove the same long wire as the leaf had.
- Electrical: bank 0's ``A_DIN[54]`` of both copies at 0.6125 ns (limit
  0.5952 ns). The trim round's design repair gave eight of the write-data
  pins a ``sg13g2_buf_2`` (``fanout23372``). Its new net had no extracted
  wire, so it looked light until the last round routed it.
- Func setup -0.028 ns: ``transport[9]`` drives 58 fF at 0.38 ns of slew
  and the ``buf_2`` after it 137 fF at 0.44 ns, both under the trim round's
  0.5 ns threshold for slow drivers.

Changes
-------

Commit e806b6d changes the trim round only (``flow/clock_branches.tcl``,
``flow/clock_pins.tcl``, ``flow/drive_buffers.tcl``, ``flow/eco.tcl``):

- A channel branch whose registers lie more than 0.3 ns after their group's
  mean at slow in shift is hung one level higher in the tree for each
  0.12 ns over 0.2 ns, at most two, and its mouth and spine buffers become
  ``sg13g2_buf_16``. A level is skipped only where the buffer skipped drives
  other loads too and the net above drives fewer than eight pins.
- A far-clock buffer stands at the centre of the far registers that it
  drives, one buffer for each cluster within 100 um.
- The drive threshold on paths within 0.3 ns is 0.35 ns, and the driver of
  every SRAM input that slews over 0.4 ns is treated the same way, whatever
  its slack.
- The design repair of the trim round uses no ``sg13g2_buf_2`` and no delay
  cell. With only ``buf_2`` barred, it took ``sg13g2_dlygate4sd3_1`` cells
  for its 15 fan-out buffers (a first try of the round, not routed).

On run 24c's functional database (the same input as run 24d's trim round)
the round read these branches, among ten:

::

   Channel branch channel_mouth_121133: 75 registers, mean +0.514 ns, latest +0.557 ns,
     skips clkbuf_5_0_0_clk_g0, clkbuf_4_0_0_clk_g0
   Channel branch channel_mouth_221135: 53 registers, mean +0.458 ns, latest +0.505 ns,
     skips clkbuf_5_1_0_clk_g0, clkbuf_4_0_0_clk_g0
   Channel branch channel_mouth_621142: 51 registers, mean +0.268 ns, latest +0.370 ns,
     skips clkbuf_5_21_0_clk_g1, clkbuf_4_10_0_clk_g1
   Channel branch channel_mouth_821146: 14 registers, mean +0.303 ns, latest +0.306 ns,
     skips clkbuf_4_0_0_clk_g2_regs
   Far clock pins: 6, moved 0, buffered behind 5 new buffers
   Root trim: g0 +1, g1 +2, g2 +0, g3 +1, apb +1, groups within 0.058 ns
   Drive repairs: 50 resized, 33 buffered, 87 slow drivers

The buffer of ``fail_macro[0]`` and ``[1]`` now stands 50 um from each of
them, at the end of 324 um of wire from the leaf. The design repair's 27
buffers are ``sg13g2_buf_4`` and up.

Run 24e
-------

Run 24e is run 24c's functional database (the input of run 24d's trim
round) taken through the trim round of e806b6d and the last round on CPUs
0 to 6, then ``make final``'s steps, the sign-off command with ``--record``
and the project's checks. The last round inserted 37 shift hold buffers,
and its detailed route reached no violation after three antenna rounds.

::

   SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks,
     electrical; open: slack
   fail pending/*: nothing fails under the pending row vpc_slice:clocks: remove the row
   fail pending/*: nothing fails under the pending row vpc_slice:electrical: remove the row
   fail hold/shift/fast_1p32V_m40C: -0.002833 ns (at least 0), sym_valid to
        u_sym_buf.frame_error$_DFF_PN0_/D; 1 of 12110 endpoints miss

Clocks and electrical failed only on their stale pending rows. The project's
checks passed except capture hold at fast:

::

   scan_clk0  scan_clk3     -0.013        2  u_mbist.fail_macro[0]$_DFFE_PN0P_/D
   CAPTURE HOLD FAIL (fast): 2 endpoints miss hold, counted once for each clock pair

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off and project checks
     - Run 24d
     - Run 24e
   * - Func setup at slow (ns), endpoints
     - -0.028, 3
     - +0.022, 0
   * - Shift hold at fast (ns), endpoints
     - +0.001, 0
     - -0.003, 1
   * - SRAM data inputs over their slew limit
     - 2 (0.6125 ns)
     - 0
   * - Clock-pin slew at typical (ps)
     - 162.2
     - 137.0
   * - Port-register skew, core clock at slow (ns)
     - 0.353
     - 0.303
   * - Group 0 pins over 0.4 ns at slow, worst
     - 95, +0.503 ns
     - 0, +0.199 ns
   * - Stagger pairs at slow (ns)
     - 1.234, 1.326, 1.221
     - 1.271, 1.227, 1.316
   * - Capture hold at fast (ns)
     - +0.068
     - -0.013 (2 endpoints)
   * - Standard-cell area (um2)
     - 874,370
     - 874,530

The setup path of run 24d now has +0.022 ns. Group 1's lowest pin lies
0.379 ns before its mean at slow, the nearest to the stagger's 0.4 ns.

Two misses were new, and both came from this round's own changes:

- ``sym_valid`` to ``u_sym_buf.frame_error`` in shift at fast. Every shift
  hold repair leaves the paths from ``sym_valid`` and ``sym_first`` out,
  because padding them at the port spent 0.28 ns of the 2.9 ns functional
  budget at the input clock gate. Run 24d passed this path by 0.001 ns. The
  last round now leaves out only the paths into clock gate enables
  (68fb67c), so the repair pads this branch alone.
- Capture hold from group 0 into ``u_mbist.fail_macro[0]`` and ``[1]``
  (group 3): the compare registers now launch earlier and the fail flags
  capture later behind their own buffer. A capture hold round now follows
  the trim round (83f5424). On run 24e's trim database it found 10 endpoints
  under the 0.05 ns margin and inserted 3 buffers.

Runs 24f and 24g
----------------

Both start from run 24e's trim database. Run 24f takes it through the last
round of 68fb67c, run 24g through the capture round and the last round of
83f5424, side by side on CPUs 0 to 6 and 8 to 14. Both last rounds inserted
38 shift hold buffers, one more than run 24e's, and routed to no violation.
Sign-off was not run on either. The flow's extraction of run 24e's final
database had read the same func setup as sign-off (+0.022 ns), and on these
two it read:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flow report of the final database
     - Run 24e
     - Run 24f
     - Run 24g
   * - Func setup at slow (ns), endpoints
     - +0.022, 0
     - -0.024, 1
     - -0.030, 2
   * - Shift hold at fast (ns)
     - -0.003
     - +0.035
     - not reported

Shift hold is met once the last round pads ``frame_error``, but each new
detailed route moves the worst setup path by a few tens of picoseconds, and
the same family of paths decides it every time: the anchor transport
registers of bank 0's channel (group 1) into the first multiplier stage of
bank 0 (group 0). In run 24g (OpenSTA on the flow's extraction, columns
fanout, cap, slew, delay, time):

::

     2    0.109    0.061    0.130    2.373 ^ clkbuf_5_11_0_clk_g1/X (sg13g2_buf_16)
     1    0.122    0.115    0.193    2.567 ^ channel_mouth_521140/X (sg13g2_buf_8)
     3    0.058    0.066    0.221    2.787 ^ clock_spine_421141/X (sg13g2_buf_8)
                   0.103    0.000    3.116 ^ u_anchor.g_transport[0].transport[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     2    0.080    0.277    0.598    3.713 ^ u_anchor.g_transport[0].transport[12]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     5    0.101    0.327    0.443    4.157 ^ rebuffer22153/X (sg13g2_buf_2)
   ...
                   0.175    0.001    9.913 ^ u_interp.g_part[0].g_bank[0].partial_high[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                    -0.030   slack (VIOLATED)

The launch clock arrives 0.48 ns after the capture clock, through the
channel's mouth and spine buffers and group 1's two extra root steps from
the trim round. Run 24e's trim database read these registers 0.135 ns
after group 1's mean on average (at most 0.191 ns), under the 0.3 ns that
lifts a branch.

Runs 24h and 24i
----------------

Commit 646fc14 lifts a channel branch one level as well where its
registers lie late on average (over 0.1 ns), launch a path within 0.1 ns of
a setup miss, and capture with 0.5 ns to spare. On run 24c's functional
database it lifted the two transport branches of bank 0 and bank 1's
channels:

::

   Channel branch channel_mouth_421138: 11 registers, mean +0.138 ns, latest +0.154 ns,
     setup launched -0.092, captured +0.570 ns, skips clkbuf_5_10_0_clk_g1
   Channel branch channel_mouth_521140: 11 registers, mean +0.135 ns, latest +0.191 ns,
     setup launched -0.412, captured +0.816 ns, skips clkbuf_5_11_0_clk_g1

Run 24h is run 24c's functional database through the trim, capture and last
rounds of 646fc14. Run 24i is the same at 772e856, which also lowers the
drive threshold to 0.3 ns for the ``buf_2`` behind ``transport[12]``. They
ran side by side on CPUs 0 to 6 and 8 to 14. The trim round of run 24i
treated 89 slow drivers (51 resized, 33 buffered), against 81 in run 24h.
The capture rounds inserted 6 and 4 hold buffers and the last rounds 38
each. Both detailed routes reached no violation, after four and three
antenna rounds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flow report of the final database
     - Run 24h
     - Run 24i
   * - Func setup at slow (ns)
     - +0.069
     - +0.088
   * - Worst setup path
     - ``u_interp.tap_weights[8]`` into bank 0's ``partial_low[16]``
     - the same
   * - Shift hold at fast (ns)
     - +0.038
     - +0.032

The worst path no longer starts at the transport registers but at the
weight taps. Run 24i had the larger margin and was signed off.

Sign-off of run 24i
-------------------

Run 24i's final database went through the sign-off command with
``--record`` and every project check, as ``make signoff`` runs them. The
three rows of ``signoff/pending`` for the command's checks (slack,
electrical, clocks) were taken out before the run, because the flow's
report showed nothing under them and the command fails a row under which
nothing fails.

::

   PASS  electrical   19 of 19 items passed, 678 s
   PASS  slack        42 of 42 items passed, 679 s
   PASS  clocks       19 of 19 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 2584 s
   SIGNOFF PASS vpc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off and project checks
     - Run 24d
     - Run 24i
   * - Func setup at slow (ns)
     - -0.028
     - +0.088
   * - Hold, worst (ns)
     - +0.001 (shift, fast)
     - +0.033 (shift, fast)
   * - Clock-pin slew at typical (ps)
     - 162.2
     - 134.0
   * - SRAM data inputs over their slew limit
     - 2
     - 0
   * - Stagger pairs at slow (ns)
     - 1.234, 1.326, 1.221
     - 1.256, 1.237, 1.320
   * - Pins over 0.4 ns from their group's mean at slow
     - 95
     - 0 (nearest -0.374 ns, group 1)
   * - Capture hold at fast (ns)
     - +0.068
     - +0.007
   * - IR drop, functional (VDD, VSS)
     - 0.58%, 0.70%
     - 0.60%, 0.73%
   * - Standard-cell area (um2)
     - 874,370
     - 874,766

Every project check passed: scan-check, scan-shift, bist-netlist,
fourstate, floorplan-final (52.5%), topmetal2, shift-ir (1.31% and 1.23%
at 1.25 x 146.1 mW), stagger at both corners, scan-enable (+1.586 ns at
slow) and capture-hold, and power-average (75.0 mW over the workload
against 104.3 mW over the peak window). Capture hold at fast keeps only
0.007 ns, on the fail flag behind its own clock buffer.

Not done
^^^^^^^^

- The rounds ran one at a time from run 24c's functional database, not as
  one ``make final`` from the route stage. The rounds up to the functional
  one ran at commit 9dd100e, whose rounds equal 772e856's. Runs 24h and 24i
  ran the trim, capture and last rounds at their own commits.
- Runs 24f, 24g and 24h were not signed off. Their figures are the flow's
  own extraction of the final database, which read the same func setup as
  sign-off on runs 24d and 24e.
- Every reroute moved the worst setup path by a few tens of picoseconds
  (runs 24e to 24g from one trim database: +0.022, -0.024 and -0.030 ns),
  and nothing after the last round measures it again.
