Tap-weight copies, the ECO's clock round and capture moves (runs 26 and 24c)
============================================================================

Run 24's sign-off left three open items: func setup at -0.397 ns in the
interpolator's first multiplier stage (M1) and the weight read, four slew
pins on ``u_regs.weight``, and the stagger at slow, where the means of
groups 0 and 1 lay 1.081 ns apart (1.15 to 1.35 required) and 110 clock
pins of group 0 lay over 0.4 ns from its mean. This record covers an RTL
trial that was reverted (run 26), two trials that were not kept, and the
ECO's new clock round and capture-register moves, applied to run 24's
routed database (run 24c).

Run 26: a tap-weight copy for each part
---------------------------------------

Each weight flop of run 24 drove 85 fF and two buffers (1.6 ns) before the
first partial-product gate, since every bit fed the multipliers of both the
I and the Q part. Commit 022f686 gave each part its own 64-bit copy behind
its own clock gate (group 0 then held 1356 flops, groups within 3.8%). The
bench, coverage, mutants (the same six survivors) and the four-state check
passed. Run 26 was ``make route`` from an
empty build folder at 022f686 on CPUs 0 to 6, and it was stopped during the
tree stage, once placement and the tree's repair had been read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Func setup at slow
     - Run 24
     - Run 26
   * - Placement, ideal clocks, worst core_clk path (ns)
     - -0.691
     - -1.602
   * - Tree stage, first setup repair (ns)
     - -0.119
     - -1.159
   * - Tree stage, after chain removal and sizing (ns)
     - -0.021
     - -1.078

On run 26's placement the copies still drove 93 fF each (fanout 6), and the
M1 logic of bank 0, part 0 lay at x = 104 to 475 um while its capture
register stood at x = 739 um. The last ``xnor2_1`` drove 129 fF over
635 um (1.28 ns, 1.66 ns of slew):

::

   u_interp.g_part[0].tap_weights[5]$_DFF_P_/Q  93 fF      0.693
   place15140 (buf_1) ... _55774_ (nand2_1)               6.611
   _55775_/Y (xnor2_1)  129 fF, slew 1.660                7.893
   u_interp.g_part[0].g_bank[0].partial_low[21]/D         7.998
   slack (VIOLATED)                                      -1.602

The copies halve the pins on each weight bit but not its wire, and the
placer spread the multipliers as before, so the change was reverted
(4edf5f1) and the plan's freeze table lists it as such.

Group means after routing
-------------------------

On run 24 the group means drift apart between the tree stage and
sign-off, at the slow corner in shift (sinks only, ns):

.. list-table::
   :header-rows: 1

   * - Run 24
     - G0
     - G1
     - G2
     - G3
     - Spread
   * - Tree stage, placement parasitics
     - 2.812
     - 2.746
     - 2.755
     - 2.795
     - 0.067
   * - Routed database before the ECO, the flow's extraction
     - 2.680
     - 2.558
     - 2.527
     - 2.617
     - 0.153

The ECO therefore starts with a clock round (``flow/clock_trim.tcl``). It
measures the four means in both modes at both corners on the extraction,
tries one delay step on every root, and gives each root the count of zero
to three steps with the smallest spread over the four cases. On run 24's
routed database it chose G1 +1, G2 +2 and G3 +1 steps:

::

   Routed tree means, shift slow: g1 2.558, g3 2.617, g2 2.527, apb 2.758, g0 2.680, groups within 0.153 ns
   Root trim: g0 +0, g1 +1, g2 +2, g3 +1, apb +0, groups within 0.064 ns
   Trimmed tree means, shift slow: g1 2.651, g3 2.710, g2 2.713, apb 2.721, g0 2.668, groups within 0.062 ns

Trials not kept
---------------

- Two-level gate moves. The tree step moves a clock gate whose flops come
  late one level up its tree, and in run 24 the BIST compare gates of
  anchor banks 0 and 1 could not move, because their parent (the spine
  buffer's net) already had eight loads. Allowing a second level on run
  26's placement moved 86 gates in the first round (43 with one level), but
  the extra load on the upper nets made the latest pin later: offsets up to
  0.640 ns after four rounds, against 0.555 ns. Not committed.
- A hold margin of 0.1 ns in the ECO's shift round, for run 24's scan_in[3]
  miss (-0.023 ns). On run 24's database after the clock and capture rounds
  it inserted 148 hold buffers (56 at 0.05 ns), and the incremental global
  route after them stopped, then the fresh route too:

  ::

     [ERROR GRT-0183] Net _24493_: heap underflow during 3D maze routing.
     [WARNING FLW-0940] Incremental global route stopped (GRT-0183), routing afresh.
     [ERROR GRT-0172] Invalid index for position (110, 115).

  The margin went back to 0.05 ns (c09204e).

Capture registers
-----------------

On run 24's final database every register within 0.3 ns of a setup miss had
at least 2.4 ns of slack behind it: the M1 registers feed the M2 adders
(about 4.3 ns spare), and ``u_regs.weight`` feeds the tap-weight register a
cycle later (about 5.4 ns). The long wires lay in front of them instead, so
the ECO's functional round now ends by moving each register that is still
within its 0.3 ns margin next to the gate that computes its D, with any
single-load buffers in between, if it has 1.5 ns behind it and lies 50 to
600 um from that gate (``flow/capture_moves.tcl``). The register takes the
``_2`` flop of its kind and its clock pin joins the nearest copy of its
clock gate that has room. A dry run on run 24's final database selected 26
registers, among them bank 0's ``partial_low[22]`` (276 um) and
``u_regs.weight[4]`` (586 um).

Run 24c: run 24's routed database through the new ECO
-----------------------------------------------------

Run 24c is run 24's ``5_route.odb`` (``make route`` from an empty build
folder at commit 1eed363, whose RTL and flow up to routing equal those of
commit 9dd100e) taken through the four ECO rounds of commit 9dd100e on
CPUs 0 to 14, then the final database, GDS and reports as ``make final``
builds them, the sign-off command with ``--record`` and the project's
checks. The rounds ran one at a time from the same inputs as the make
recipe, because the route stage was already built.

- Clock round: G1 +1, G2 +2 and G3 +1 delay steps, as above.
- Capture hold: 17 buffers (run 24: 8), and 340 nets rewired after the
  legalizer moved the cells around the new root buffers.
- Shift hold: 29 buffers (run 24: 56).
- Functional round, on its input's extraction: setup -0.598 ns and func
  hold -0.325 ns (the root steps had moved the groups). Design rules took
  23 buffers on 42 nets, setup repair resized 87 cells and swapped pins on
  103 and stopped at -0.090 ns, short of its 0.3 ns margin, and hold took 13
  buffers. Six capture registers then moved, bank 0's ``partial_low[21]``
  and ``[22]`` of part 0 (282 and 276 um) and four of bank 1, part 1 (245
  to 364 um).
- The fresh global route read -0.721 ns. The same round without the moves
  (commit c09204e, run on the same input and stopped in its last antenna
  round) read -0.901 ns there. The detailed route reached no violation after
  seven passes and four antenna rounds (17,728, 5,321, 4,887, 245, 45, 20,
  0, then 4,008 to 0, 536 to 0 and 69 to 0).

The flow's extraction of the final database read -0.412 ns, TNS -2.838 ns,
the same as sign-off. The moved M1 registers are no longer among the worst
(bank 0's ``partial_low`` bits read -0.103 ns at worst), but bank 0's
``partial_high`` bits of part 0, launched from the transport register
``u_anchor.g_transport[0].transport[12]`` in group 1, now lead. The root
trim delayed group 1 by one step and left group 0 alone, so these group 1
to group 0 paths lost about 0.09 ns of the skew that had helped them in
run 24. A second functional round on run 24c's final database repaired to
-0.060 ns, moved one register and read -0.804 ns after its fresh global
route (against -0.721 ns for the first), so it was stopped there and is not
part of the flow.

Sign-off of run 24c
^^^^^^^^^^^^^^^^^^^

::

   SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks;
     open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.41236 ns (at least 0),
        u_anchor.g_transport[0].transport[12]$_DFF_P_/Q to
        u_interp.g_part[0].g_bank[0].partial_high[21]$_DFF_P_/D;
        13 of 14403 endpoints miss, by 2.838 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.041412 ns (at least 0), scan_in[11]
        to u_sym_buf.input_data[77]$_DFF_P_/SCD; 4 of 12110 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst
        u_anchor.u_bank3_copy1.u_macro/A_DIN[7] 0.6951 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 155.87 ps (at most 150),
        u_mbist.fail_macro[1]$_DFFE_PN0P_/CLK; 2 of 5247 pins over

The run was signed off with ``--record``, so ``runs/signoff.csv`` now holds
run 24c's figures. The clock check failed because the clocks row had been
removed after run 24. Two clock pins of ``u_mbist.fail_macro`` hang 215 um
below their leaf buffer with four antenna diodes on the net, and the ECO's
reroute took them from at most 131 ps to 156 ps. The row is back in
``signoff/pending``. DRC, LVS, antennas, IR, power, gate-level simulation,
equivalence, crossings and mutants pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - Run 24
     - Run 24c
   * - Func setup at slow, WNS / TNS (ns)
     - -0.397 / -2.46
     - -0.412 / -2.84
   * - Endpoints that miss
     - 14
     - 13
   * - Shift hold at fast (ns)
     - -0.023, 1 endpoint
     - -0.041, 4 endpoints
   * - Pins over slew / capacitance
     - 4 / 0
     - 6 / 0
   * - Worst clock-pin slew at typical (ps)
     - 131 (run 24b)
     - 156
   * - core_clk port-register skew at slow (ns)
     - 0.238 (run 24b)
     - 0.369
   * - Standard-cell area (um2)
     - -
     - 871,547
   * - Power over the peak window (mW)
     - 104.0 (run 24b)
     - 104.1

The weight register's slew miss is gone, and the six slew pins left are
SRAM write-data inputs of banks 2 and 3 (0.604 to 0.695 ns against
0.595 ns). The shift hold misses are the two scan inputs of run 24 and
``pt_in[6]`` and ``sym_valid``. The flow's report after the shift round
showed them met, and the functional round's reroute of every net took them
back below zero.

Of the project's checks, scan-check, scan-shift, bist-netlist, fourstate,
floorplan-final (52.5%), topmetal2, shift-ir (1.29% VDD, 1.22% VSS at 1.25 x
145.8 mW), scan-enable (setup +1.782 ns at slow, hold +0.113 ns at fast),
capture-hold (both corners) and power-average (74.8 mW over the whole
workload, 72% of the window's 104.1 mW) pass. The stagger passes at fast
and fails at slow on two items:

::

   group   flops  srams  gates     mean   lowest  highest
   G0       1292      0    477    2.723   -0.304   +0.496
   G1       1362      0    393    2.649   -0.393   +0.317
   G2       1316      8    737    2.767   -0.234   +0.307
   G3       1277      4    140    2.718   -0.269   +0.186
   Clock pins more than 0.4 ns from their group's mean: 95
   G0-G1        -0.074     1.176     1.026     1.326  met
   G1-G2        +0.118     1.368     1.218     1.518  missed
   G2-G3        -0.049     1.201     1.051     1.351  met

The pair that run 24 missed (G0 to G1, 1.081 ns) is met, and the worst
pin of group 0 came in from +0.585 to +0.496 ns (110 to 95 pins over).
Group 2 now lies 0.118 ns after group 1. The clock round measured the
flops and SRAMs alone, where group 2 lay 0.062 ns after group 1, and the
stagger check counts the clock gates too. The repairs and the reroute that
follow the clock round move the means again.

Not done
^^^^^^^^

- Run 26 was not routed, so the copies' effect after routing is not known.
- The functional round without capture moves (commit c09204e) was stopped
  before its extraction, so only the global-route figures compare the two.
- The clock round's targets are the flops' and SRAMs' means, not the
  stagger check's means with the clock gates, and its counts are not
  checked again after the later rounds.
- The shift-hold losses in the functional round's reroute and the clock-pin
  slew on ``u_mbist.fail_macro`` have no fix yet.
