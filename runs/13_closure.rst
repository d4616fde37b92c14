Closure runs 12 and 13
======================

Runs 12 and 13 take the misses of run 10 by class: the pass-through clock
branches, the rebuffer chains, the weight-table gate enables, the electrical
misses and the shift mode of crossings. Run 12 and the first start of run 13
were stopped after the tree, run 13b was a trial without the pass-through
change, and run 13c is the full run whose figures fill the README's table.
Every run used eight threads on CPUs 0 to 7, except 13b (seven threads on
CPUs 8 to 14).

What changed since run 10
-------------------------

- RTL (commit e364de8): each weight-table row's clock gates take their
  enable from a register of that row, one cycle after the request. The bench
  passes unchanged (15 of 15 runs, 100% lines and branches).
- Outline: the flow is given the frozen die and core as numbers
  (``DIE_AREA``, ``CORE_AREA``), and ``make floorplan-final`` reports the
  utilization and compares the outline with the frozen one. That check was
  seen failing on run 10's placed database with a core 3.78 um taller.
- Shift constraints: ``scan_en`` is held at 1 in ``shift``, and ``make
  scan-enable`` frees it with its own 8 ns budget on ``scan_clk3``.
- After the setup repair that follows the tree, every rebuffer cell driven by
  another one is removed and setup is repaired again by sizing, or with
  buffers where the removal lost slack.
- ``repair_design`` works with 20% slew and capacitance margins, mouth
  buffers that drive macro pins are sg13g2_buf_4, and the ECO's repairs keep
  sg13g2_buf_1 out.
- Clock loads in another channel of a column get a buffer at their own
  channel's mouth.
- The pass-through stages are moved after global placement to 100 um short
  of the centre column, in the band (run 13c).
- The ECO's functional round routes globally afresh (run 13c, second start).

Shift mode and crossings
------------------------

With ``scan_en`` held at 1 the command takes ``shift`` as a mode that only
shifts the chains and searches ``func`` alone. On run 10's database
``signoff run --only crossings`` then gave::

   PASS  crossings    5 of 5 items passed, 296 s
           note: mode shift only shifts scan chains, and was not searched

The first try failed 5 of 7 items, because two ``[[crossing]]`` entries then
matched nothing: the shift-mode entry for the resets and handshake, and the
synchronizer entry for ``core_rst_n`` into the APB side, which the reset
entry already takes. Both were removed, and the 'tool:' row came out of
``signoff/pending``. The shift STA on run 10's database moved as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift, run 10's database
     - ``scan_en`` free
     - ``scan_en`` held at 1
   * - Setup WNS, slow / typical / fast (ns)
     - +0.382 / +3.345 / +5.040
     - +1.711 / +4.037 / +5.356
   * - Hold WNS, slow / typical / fast (ns)
     - -0.042 / -0.094 / -0.129
     - unchanged

The setup figures moved because the enable's paths to the group 0 flops left
the mode. They are timed by ``make scan-enable`` instead.

Rebuffer chains
---------------

The repair after the tree strings rebuffer cells one behind another on the
fan-out of high-fanout registers, each shielding the loads that are left.
Measured on run 10's tree database with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run 10's tree database
     - Setup WNS (ns)
   * - As built, 104 chained links
     - -0.607
   * - Links removed, first cell of each chain kept
     - -0.056
   * - Then ``repair_timing -skip_buffering`` (8 s)
     - +0.001

Where the chains carry the critical paths themselves this does not hold. In
run 12, with the datapath displaced (below), removing 235 links took setup
from -1.558 to -3.465 ns, and sizing alone could not recover it. The flow now
repairs with buffers again when the removal loses slack.

Pass-through stages
-------------------

Three placements of the two stages were tried.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Stages
     - Result
   * - 12 (d8e4497)
     - fenced in 200 um strips inside the centre column
     - Placed WNS -3.954 ns against run 10's -1.652 (ideal clocks): the
       fences displaced the multiply-accumulate logic, whose line registers
       then drove 114 fF at 0.72 ns of slew. Stopped after the tree.
   * - 13 (6e6e1d8)
     - fenced in the band beside the centre column
     - The global placer never brought the fences' overflow below 0.73, and
       the legalized wire length came out at 30.95 m against 2.87 m. Stopped
       after the tree.
   * - 13c (8d04fd1)
     - moved after global placement to x = 694.6 and 1,858.1 um
     - Placement normal. After the tree the farthest group 3 pin is no longer
       a pass-through register (+0.470 ns, a symbol capture register,
       against +0.632 ns for ``u_pass.stage1`` in 13b).

A first fence 100 um wide stopped global placement with GPL-0301, because
the placer counts every fixed cell of the core against each region.

Clock groups after the tree (flow's report, slow corner, func, placement
parasitics, offsets from each tree's mean):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Tree
     - Run 10
     - Run 13b (no move)
     - Run 13c (moved)
   * - g0
     - -0.161 to +0.467
     - -0.169 to +0.485
     - -0.174 to +0.463
   * - g2
     - -0.293 to +0.358
     - -0.298 to +0.554
     - -0.303 to +0.520
   * - g3
     - -0.282 to +0.729
     - -0.284 to +0.632
     - -0.213 to +0.470

Setup after the tree
--------------------

Run 13c's tree database reads -0.975 ns with placement parasitics, from
``u_interp.interpolated[19]`` into ``u_cmac.imag_imag[26]``: 7.3 ns of logic
in 44 levels of small NAND gates (the first stage of the complex product),
with the launch clock 0.30 ns after the capture clock. Run 13b reads
-0.573 ns on the same kind of path. In run 10 the chains hid it.

Run 13c
-------

Run 13c was started from commit 8d04fd1 with the synthesis and floorplan
of run 13b (same RTL and scripts, results copied and re-stamped rather than
rebuilt). Its first ECO stopped after the antenna repair:

::

   [INFO GRT-0015] Inserted 89 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The incremental global route of every net in the functional round had ended
with congestion (GRT-0115), allowed there, and the antenna repair's own
reroute marked its guides congested. The round now routes globally afresh
(commit f828dbc), and the ECO was run again from the routed database. It
then routed clean in five passes (16,630 to 0) and three antenna rounds
(297, 13 and 2 diodes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10
     - Run 13c
   * - Setup after the tree (placement parasitics)
     - -0.053 ns (chains in place; -0.607 once legalized)
     - -0.901 ns
   * - Global-route overflow
     - 0
     - 0
   * - ECO, functional round (its own extraction)
     - -0.868 to -0.596 ns
     - -1.369 to -0.952 ns, 28 port buffers
   * - Func setup at slow (sign-off)
     - -1.074 ns, 399 endpoints, TNS -84.9 ns
     - -1.897 ns, 143 endpoints, TNS -47.05 ns
   * - Weight-table gate enables, setup at slow
     - -0.81 ns from ``u_regs.run``
     - +1.998 ns from ``u_regs.row_write``
   * - Func hold at fast
     - -0.014 ns
     - +0.013 ns
   * - Shift hold at fast
     - -0.129 ns (``pt_in`` into stage 1)
     - -0.079 ns (``scan_in[12]`` into a chain head), 21 endpoints
   * - Output hold in shift
     - -0.039 ns (``pt_out``)
     - -0.052 ns (``out_valid``)
   * - Port register skew, ``core_clk`` / scan clocks (limit 0.5 / 0.6)
     - 0.653 / 0.632 ns
     - 0.318 / 0.414 ns
   * - Slew / capacitance pins over, ports without buffer
     - 44 / 22 / 25
     - 8 / 17 / 0
   * - IR drop VDD / VSS at the peak window
     - 0.615% / 0.653% at 101.8 mW
     - 0.614% / 0.676% at 107.8 mW
   * - Standard-cell area
     - 851,358 um2
     - 871,140 um2
   * - Sign-off
     - slack, electrical, clocks, crossings (shift) open
     - slack and electrical open; clocks and crossings pass

The sign-off run with ``--record`` reported, besides the open rows::

   FAIL  clocks       22 of 23 items passed, 1202 s
           fail pending/*: nothing fails under the pending row vpc_slice:clocks: remove the row

so the clocks row is removed from ``signoff/pending``.

What limits it
--------------

- Setup: the first stage of the complex product in ``u_cmac`` holds 7.3 ns
  of logic, and the weight registers in ``u_regs`` fan out across the
  interpolator's partial products. Three attempts (run 10's chains left in,
  run 11's chains removed in the ECO, run 13c's chains removed after the
  tree with margins on the repairs) have not closed it. The next step is in
  the RTL: a further pipeline stage in the complex product and a local copy
  of the weights in the interpolator, each with its reason recorded at the
  RTL freeze. ``sym_first`` also misses its 2.9 ns budget into the symbol
  input gate's enables by 0.217 ns.
- Shift hold: the chain-head scan inputs and ``out_valid`` miss by less than
  0.08 ns at fast; the ECO repairs hold in func and capture only.
- Electrical: the pass-through's middle leg (stage 1 to stage 2, about
  1,160 um) carries 358 fF on unbuffered stage 1 outputs, and bank 3's write
  data still slews 0.78 ns at the macro pins.

Release run
-----------

``signoff run signoff/vpc_slice.toml --release`` on run 13c's results (own
output folder, CPUs 8 to 14) ended::

   SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Under ``--release`` the pending rows count as failures. Clocks failed only on
the stale pending row above, and record because the figures in
``runs/signoff.csv`` were still run 10's when it ran.

Project checks
--------------

The project's checks were run on run 13c's database beside the sign-off
command, on CPUs 8 to 14 (``make -k -j3`` of the targets below), and
``make signoff`` ran them again after the command. In the first run
``make scan-enable`` wrote no fast-corner report under ``-j3``, so it was
run again alone and passed at both corners.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Result
     - Figures
   * - ``make scan-check``
     - pass
     - groups 1228, 1250, 1218, 1277 flops (2.7% from their mean), 16
       chains of 310 to 311, no link from an earlier group into a later one
   * - ``make scan-shift``
     - pass
     - two patterns through all sixteen chains on the final netlist
   * - ``make bist-netlist``
     - pass
     - clean, and a stuck bit in macro 5 and in macro 10 flagged
   * - ``make stagger``
     - fails at slow
     - group means met at both corners; at slow 117 clock pins lie more
       than 0.4 ns from their group's mean (run 10: 186), worst +0.486 ns
       (run 10: +0.632 ns), the BIST compare registers of anchor channel 0;
       the pass-through registers are no longer among them
   * - ``make scan-enable``
     - pass
     - worst setup +0.505 ns (group 0 flops at slow)
   * - ``make capture-hold``
     - pass
     - both corners
   * - ``make shift-ir``
     - pass
     - 1.26% VDD, 1.24% VSS at 1.25 x 147.9 mW
   * - ``make fourstate``
     - pass
     - no unknown control output after reset
   * - ``make floorplan-final``
     - pass
     - 52.0% at the start of placement, the frozen outline
   * - ``make topmetal2``
     - pass
     - no TopMetal2 shape
   * - ``make power-average``
     - pass
     - 107.8 mW over the peak window, 78.9 mW over the whole workload (73%)

The stagger's remaining late pins sit behind a tree buffer that the tree
builder placed in the band over the west anchor column, whose net runs east
to channel 0's mouth and back west along the channel. Moving such buffers
to the mouth, or balancing those branches up, is the next step.

Hand-off views
--------------

``make -j3 handoff HANDOFF_BUILD=<run 13c's folder> HANDOFF_COMMIT=f828dbc``
built every view from run 13c's database and sign-off's parasitics in about
20 minutes on CPUs 8 to 14, and its own checks passed::

   17 views present, 632 signal ports alike in the netlist, LEF, 6 Liberty views and 3 SPEFs, 16 chains of 4973 flops
   vpc_slice_func.sdc: read alone, clocks apb_clk, core_clk, 1182 delays on a reference pin
   vpc_slice_shift.sdc: read alone, clocks apb_clk, core_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3, 1244 delays on a reference pin

Not run or not checked
----------------------

- Run 13b's sign-off was stopped after its flow, once run 13c was chosen,
  so its figures are the flow's own.
- The synthesis and floorplan of run 13c were copied from run 13b's folder,
  not rebuilt from an empty build folder.
