Weight selects and runs 24 and 25
=================================

Run 22b's sign-off left 29 func setup misses at the slow corner, in two
families. Sixteen ran into the interpolator's first multiplier stage (M1),
worst -1.552 ns. Thirteen ran from ``u_seq.weight_row`` into
``u_regs.weight``, worst -0.816 ns. Two flops of ``u_anchor.macro_addr``
failed sign-off's clock-pin slew. This record covers the RTL change and the
tree step that followed, run 24 (``make`` from an empty build folder) and
its route stage signed off as run 24b, and run 25, a placement trial that
was stopped at global route.

Causes read from run 22b
------------------------

The weight path of run 22b spends 2.6 ns in five buffers that fan the row
select out to the 16:1 row mux (each bit of ``weight_row`` reached 512 mux
inputs), then 3.3 ns in the row and tap muxes, and ends on an ``a21oi_2``
that drives 178 fF to ``u_regs.weight[7]``:

::

   u_seq.weight_row[2]$_DFF_P_/Q  (1258.6, 1084.9)          2.904
   place17487 ... place17475 (five buffers)                  5.493
   _71674_ nand2_1 ... _71711_ a21oi_2                       9.746
   u_regs.weight[7]$_SDFF_PN0_/D  (539.5, 805.1)            9.823
   slack (VIOLATED)                                         -0.816

The M1 path is a 16x9 product of 4.5 ns without wires (synthesis of the
interpolator alone, the flow's adder map, slow corner), but in run 22 it
took 8.0 ns from clock to D. The launching weight register drove 119 fF and
two buffers (0.9 ns), the multiplier's cells spread over 370 um of one row
band, and its last ``xnor2_1`` drove 92 fF to the capture register 380 um
away (1.4 ns with the buffer there). A split of M1 into three 16x6
partial products gave no gain in the same synthesis (4.67 against 4.47 ns),
since the carry chain of each partial product keeps its width, so the
stage was left as it is.

The two slow clock pins hung straight on a level-4 trunk net of group 2's
register tree, 570 um from its buffer, next to the leaf buffers that the
net drives.

Changes
-------

- RTL (commit 7cf9788): the sequencer registers the table row as a one-hot
  select and each bank's tap as a one-hot select with the linear-mode enable
  folded in, so each select bit drives one AND-OR level of the table read.
  Group 2 gains 28 flops (groups 1292, 1362, 1316, 1277). The bench,
  coverage and mutants pass as before (the same six survivors).
- Tree (commit 1eed363): after the tree is built, a clock pin on a net that
  also drives tree buffers moves to the nearest leaf net of its own tree
  with fewer than eight loads. Run 24's tree moved 106 pins.

Run 24
------

Run 24 is ``make route`` from an empty build folder at commit 1eed363 on
CPUs 0 to 6 with seven threads. The global route ended with no overflow
and the detailed route with no violation after nine passes and two antenna
rounds (55 minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Func setup at slow, WNS / TNS (ns)
     - Run 22
     - Run 24
   * - After the tree's repair (placement parasitics)
     - -0.705 / -34.3
     - -0.021 / -21.7
   * - Global routes, before their repair
     - -1.721
     - -0.871
   * - Global routes, after the repair and the fresh route (flow log)
     - -1.526
     - -0.724
   * - Routed database, the flow's extraction
     - -1.552 / -8.94 (sign-off, run 22b)
     - -0.717 / -4.93

No path from ``u_seq.weight_row_select`` is among the worst global-route
endpoints of run 24, and on the extraction the worst of them reads
-0.356 ns (``weight_row_select[6]`` into ``u_regs.weight[7]``). The rest
are M1 paths, led by ``u_interp.tap_weights[10]`` into bank 0's
``partial_low[22]`` (-0.717 ns), which again ends on a last gate 270 um from
its capture register.

Run 24b: the route stage signed off
-----------------------------------

Run 24b is run 24's ``5_route.odb`` taken as the final database (commit
1eed363, ``6_1_fill.odb`` copied from it), through ``make final``, the
sign-off command and the project's checks, as run 22b was:

::

   SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks,
     record; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.71662 ns (at least 0),
        u_interp.tap_weights[10]$_DFF_P_/Q to
        u_interp.g_part[0].g_bank[0].partial_low[22]$_DFF_P_/D;
        27 of 14403 endpoints miss, by 4.925 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.02223 ns (at least 0), scan_in[3]
        to u_regs.g_table[2].entry[2]$_DFFE_PN0P_/SCD; 3 of 12110 endpoints
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_regs.weight[0]$_DFF_P_/D 2.63 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_sym_buf.u_pair1_low.u_macro/A_DOUT[43] 70.48 fF (at most 64)
   fail pending/*: nothing fails under the pending row vpc_slice:clocks

The clock check failed only because its pending row had nothing left to
hold: the worst clock pin now reads 131 ps at the typical corner (run 22b:
229 ps), so the row is removed. The flow's own extraction of the routed
database read the same -0.717 ns and TNS -4.93 ns as sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - Run 22b
     - Run 24b
   * - Func setup at slow, WNS / TNS (ns)
     - -1.552 / -8.94
     - -0.717 / -4.93
   * - Endpoints that miss
     - 29
     - 27
   * - Shift hold at fast (ns)
     - -0.025 (``pt_in``)
     - -0.022 (``scan_in[3]``)
   * - Pins over slew / capacitance
     - 4 / 2
     - 2 / 2
   * - Worst clock-pin slew at typical (ps)
     - 229
     - 131
   * - Standard-cell area (um2)
     - 877,903
     - 868,276
   * - Power over the peak window (mW)
     - 105.2
     - 104.0

Of the project's checks, scan-check, scan-shift, bist-netlist, fourstate,
floorplan-final (52.5%), topmetal2 and shift-ir (1.29% VDD, 1.22% VSS)
pass. The stagger fails at slow, worse than in run 22b: the means of group 0
and group 1 lie 1.128 ns apart and those of group 2 and group 3 1.350 ns
apart at nominal offsets (1.15 to 1.35 required), and 103 clock pins of
group 0 lie over 0.4 ns from its mean (worst +0.511 ns, the BIST compare
registers of anchor banks 0 and 1). After the tree the four means had lain
within 0.07 ns of each other on placement parasitics. Whether the 106 pins
moved off trunk nets shifted the means after routing has not been measured.
Fast passes.

Run 25: stronger timing weights in placement
---------------------------------------------

The placer reweights critical nets at two overflow points, up to 1.9 times.
A trial on run 24's placement (CPU 7, one thread) with six points
(79, 64, 49, 29, 21 and 15% overflow) and up to 3 times took placed setup
from WNS -1.027 ns, TNS -43.68 ns to -0.902 ns, -12.72 ns (ideal clocks,
slow corner). Run 25 was ``make route`` from an empty build folder with that
setting (commit 7392158) on CPUs 8 to 14. Its tree's repair ended at
-0.661 ns (run 24: -0.021 ns), now led by ``u_cmac.product``, and its first
global route read -1.205 ns against run 24's -0.871 ns. The repair on the
global routes then stopped with:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
   (253, 100) usage=65535 limit=2800

The setting was taken out again (commit 291fed5), since it lost at the
global route what it had gained at placement.

Run 24's ECO
------------

Once run 25 had stopped, ``make final`` took run 24's routed database
through the three ECO rounds on CPUs 8 to 14, which is what ``make signoff``
at this commit does:

- Capture hold: 8 cells, and shift hold: 56 cells, at 0.05 ns of margin.
- Functional round, on the flow's extraction of its input: setup -0.705 ns.
  Design rules took 23 buffers on 42 nets, setup repair resized 30 cells
  and reached its margin on that extraction, and hold took 10 buffers.
- The round rerouted the block (54,066 nets). Its fresh global route read
  -0.732 ns, and the detailed route reached no violation after five passes
  and three antenna rounds (17,341, 5,198, 4,568, 233, 0; then 609, 81,
  64, 0 after the last antenna repair).

On the flow's extraction of the final database func setup reads -0.397 ns,
TNS -2.459 ns (run 24b: -0.717 ns, -4.93 ns), still led by
``u_interp.tap_weights`` into bank 0's and bank 1's ``partial_low`` bits
and by ``u_seq.weight_row_select`` into ``u_regs.weight`` (-0.274 ns). As
in runs 17 and 22, the reroute gives back part of what the repair gained on
the old routes (-0.705 ns repaired to its margin, -0.397 ns after).

Sign-off of the final database agreed with the flow's extraction:

::

   fail setup/func/slow_1p08V_125C: -0.39704 ns (at least 0),
        u_interp.tap_weights[8]$_DFF_P_/Q to
        u_interp.g_part[0].g_bank[0].partial_low[22]$_DFF_P_/D;
        14 of 14403 endpoints miss, by 2.459 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.022748 ns (at least 0), scan_in[3]
        to u_regs.g_table[2].entry[2]$_DFFE_PN0P_/SCD; 1 of 12110 endpoints
   fail slew/func/slow_1p08V_125C: 4 pins over; worst
        u_regs.weight[4]$_DFF_P_/D 2.757 ns (at most 2.507)

Capacitance and fanout pass. The shift round repaired hold with 0.05 ns of
margin on its own estimate, yet the ``scan_in[3]`` path still misses by
0.023 ns at sign-off. The weight register's D pin lies at the end of a long
net from the table read, which the ECO's design-rule repair did not reach
after the reroute. LVS, DRC, gate-level simulation, IR, power and the mutants pass on run 24,
and the command ended with
``SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks,
record; open: slack, electrical``. Its clock check fails only on the
pending row that run 24b had already shown to be empty.

Of the project's checks on run 24, scan-check, scan-shift, bist-netlist,
fourstate, floorplan-final, topmetal2, shift-ir, scan-enable (+1.882 ns at
slow, hold +0.075 ns at fast) and capture-hold pass. The stagger fails at slow: the means of group 0
and group 1 lie 1.081 ns apart at nominal offsets, and 110 pins of group 0
lie over 0.4 ns from its mean (worst +0.585 ns). The ECO reroutes the clock
nets with the rest, which moved group 1's mean 0.056 ns earlier against run
24b. ``make power-average`` failed on run 24: it ran before the sign-off
command had written its report, so the comparison had no window figure to
read. Its own run over the whole workload gave 74.8 mW (run 24b: 74.7 mW
against 104.0 mW over the peak window).

Not done
--------

- The ECO of run 22 on its routed database was started again at the
  beginning of this work, gave the same repair as before (36 resized, 90
  buffers, -0.806 ns on the extraction, -1.537 ns on its fresh global
  route) and was stopped in its detailed route to free the cores for run
  25. It has no final database.
- The stagger's spread in group 0 comes from the BIST compare registers of
  anchor banks 0 and 1, whose clock passes a channel mouth buffer and a
  spine buffer before the leaf buffers. Their gates cannot move up, since
  the spine net already drives eight pins. Not changed here.
