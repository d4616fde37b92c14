# sastamala-vpc: vectoring precoder slice

`vpc_slice` is the tone-interpolated vectoring precoder slice of a G.fast
distribution-point chip. For each tone of a 128-tone band it multiplies the
four lines' transmit symbols by a 4x4 complex precoder matrix, interpolated
linearly or cubically from anchor matrices held every 4, 8 or 16 tones, and
sends one precoded 128-bit tone vector every sixteen cycles (2,048 cycles a
symbol). It is built flat in IHP SG13G2 at 137.5 MHz with 12 SRAM macros
(eight 256x64 for the anchor store, four 256x48 for the symbol buffer), an
APB3 register port on its own clock, and full scan in four staggered shift
groups.

![vpc_slice routed, run 24 before its ECO (run 24b)](runs/24_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Release 1.0 still hands off run 17's
database (`runs/release_1_0.rst`, `SIGNOFF FAIL`: slack, electrical). The
table below comes from run 24, which is `make route` from an empty build
folder at commit 1eed363 (the flow and RTL of this commit) followed by
`make final`, the sign-off command and the project's checks, as `make
signoff` runs them, and from run 24b,
the same run's routed database signed off before its ECO
(`runs/24_weight_select.rst`). Rows that name run 24b give figures that
were read from that sign-off only.

Against run 22 the run carries two changes. The sequencer now registers the
weight-table row and each bank's tap as one-hot selects, so the table read
is one AND-OR level for each select bit (run 22b had 13 setup misses
through five buffers on the row select and the 16:1 row mux). Clock pins
that the tree builder hangs on trunk nets move to the nearest leaf net of
their tree. Run 24 routed clean, and its ECO on the routed database (hold
in capture and shift, design rules, setup by sizing, then one detailed
route of the block) left func setup at -0.397 ns over 14 endpoints, all in
the interpolator's first multiplier stage and the weight read (run 22b:
-1.552 ns over 29). Clock-pin slew is within 150 ps everywhere (run 24b).

Slack and electrical stay open in `signoff/pending`, with the stagger of
the project's own checks, which fails at slow on the means of groups 0 and
1 and on the spread of group 0's pins. On run 24b every other check of the
command passes except the record (which still holds run 17's figures), and
so does every other check of run 24's sign-off, apart from the clock
check's failure on its empty pending row (removed here).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -0.397 ns, TNS -2.46 ns (14 endpoints) at the slow corner, in the interpolator's first multiplier stage (`u_interp.tap_weights[8]` into bank 0's `partial_low[22]`) and from `u_seq.weight_row_select` into `u_regs.weight` (-0.274 ns, flow's extraction); typical +1.960 ns, fast +2.789 ns and shift met at every corner on run 24b | sign-off, run 24 (typical, fast and shift: run 24b) |
| Hold | met at both corners | not met in shift only: -0.023 ns at fast on one path from `scan_in[3]` into `u_regs.g_table[2].entry[2]`; func met at every corner | sign-off, run 24 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 43,429 at synthesis with buffers, 34,915 logic cells after routing; standard-cell area 868,276 um2 after routing | sign-off, run 24b |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.5% at the start of placement | `make floorplan-final`, runs 24 and 24b |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, runs 24 and 24b |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1292, 1362, 1316, 1277 flops (3.8% from their mean), chains of 327 to 329 flops, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, runs 24 and 24b |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, runs 24 and 24b |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met at slow: G0 to G1 1.081 ns apart at nominal offsets (1.15 to 1.35 required; G1 to G2 1.304 ns and G2 to G3 1.320 ns met), and 110 clock pins of group 0 lie more than 0.4 ns from its mean, worst +0.585 ns (`u_mbist.anchor_compare[0..1]`, the BIST compare registers of anchor banks 0 and 1); fast passes (1.181 to 1.279 ns apart, every pin within 0.27 ns); APB 0.13 to 0.17 ns after group 3 at slow | `make stagger`, run 24 |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners: worst setup +1.882 ns at slow (group 0's clock gates), flops +2.052 ns; hold +0.075 ns at fast (group 3) | `make scan-enable`, run 24 |
| Capture hold | no miss with aligned scan clocks | met at both corners after the ECO; run 24b, before the ECO's capture round, missed by 0.017 ns at fast on five paths from `u_regs.weight` (group 2) into `u_interp.tap_weights` (group 0) | `make capture-hold`, runs 24 and 24b |
| Routing | no overflow, no DRC | global route 0 GCells over, detailed route 0 violations after the ECO, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 24 |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.59% VDD, 0.69% VSS at 104.0 mW over the workload's peak window (limit 1.6%); shift 1.29% VDD, 1.22% VSS at 1.25 x 145.5 mW from the ten taps | sign-off and `make shift-ir`, run 24b (run 24's IR check passes) |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | met: clock-pin slew 131 ps at most at typical on run 24b (run 22b: 229 ps on two flops on a trunk net); port-register skew within each clock's limit in both modes at every corner (core_clk 0.238 ns at slow on run 24b); run 24's clock check fails only on the pending row that this commit removes | sign-off, runs 24 and 24b |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 4 pins over slew at slow (worst `u_regs.weight[4]` D, 2.757 ns against 2.507); capacitance and fanout met; every switching port buffered | sign-off, run 24 |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 24b |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 11 runs pass on RTL (100% lines and branches), the gate-level bench passes on the synthesized and final netlists (22 of 22 items), mutants 90% and 85% of control mutants; four survivors proved equivalent by `make formal` | sign-off, run 24b; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 104.0 mW over the peak window, 74.7 mW over the whole workload (72%) on run 24b; on run 24 the check failed because it ran before the sign-off report that holds the window's figure existed (74.8 mW over the whole workload) | `make power-average`, runs 24b and 24 |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: run 24 `SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks, record; open: slack, electrical` (clocks failed only on its pending row, which is now removed; record against run 17's figures); release 1.0 on run 17 | sign-off, run 24 |

The RTL is frozen at commit bb7d0ea and changed four times since, at
commits c43473b, e364de8, 188308b and 7cf9788, for reasons from the sign-off
of runs 09, 10, 13c and 22b (see "RTL freeze" in the plan). The
project's own checks cover what `signoff` does not measure. `make signoff`
runs them after the command:

| Command | Check |
|---|---|
| `make place-check`, `make floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, routing layers, scan flops |
| `make scan-check` | group sizes, chain lengths, link order and chain ends on the database |
| `make scan-shift` | shift simulation of two patterns through all sixteen chains on the netlist |
| `make bist-netlist` | March C- BIST on the netlist, clean and with a stuck bit |
| `make stagger` | shift stagger at both corners and both ends of the chip's range |
| `make scan-enable` | `scan_en` to every scan-enable pin in shift |
| `make capture-hold` | hold with the scan clocks aligned |
| `make shift-ir` | shift-mode static IR from the ten taps |
| `make fourstate` | no unknown control output after reset (Icarus) |
| `make topmetal2` | no TopMetal2 drawn, TM2.bR measured |
| `make power-average` | sign-off's power check over the whole workload, against its figure over the peak window |

No SDC limits clock-path slew, so no clock-slew check of our own is needed.

## Building

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, bench and mutants through `signoff`, the flow through placement, the floorplan check and `signoff run --early` |
| `make check-model` | reference model self-test and golden vectors |
| `make bench` | `signoff run --only lock,design,bench,coverage` |
| `make formal` | SBY proofs that four surviving mutants change no output, each with a bad input that must fail |
| `make place` | synthesis, floorplan, scan swap, grid and placement, with placed timing per mode |
| `make place-check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | scan stitching, clock-gate split, clock trees and repair, with timing in both modes |
| `make fourstate` | four-state reset check in Icarus |
| `make route` | global and detailed routing, antenna repair and fill |
| `make final` | the ECO on the routed database (capture hold, shift hold, then functional setup and hold), final database and GDS |
| `make signoff` | the final database, the sign-off command and every check above |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, SPEF, stand-alone mode SDCs, chain and group files and the reports in `build/handoff`, checked against each other (`HANDOFF_BUILD=folder` takes another run folder, `-j3` runs three sessions at once) |
| `signoff run signoff/vpc_slice.toml --release --out build/signoff/release` | release run on the results of `make signoff`, against the figures in `runs/signoff.csv` (a run with `--record` of the checks that give them writes that file) |

Build outputs go to `build/`, which is not committed.
