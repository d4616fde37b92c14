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

![vpc_slice routed, run 24d](runs/24d_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Release 1.0 still hands off run 17's
database (`runs/release_1_0.rst`, `SIGNOFF FAIL`: slack, electrical). The
table below comes from run 24d: run 24's routed database (`make route` from
an empty build folder at commit 1eed363, whose RTL and flow up to routing
equal this commit's) taken through the ECO of commit ab59a69 as `make final`
runs it, then the sign-off command with `--record` and the project's checks,
as `make signoff` runs them (`runs/24d_trim_round.rst`).

The ECO now has six rounds. After the clock, capture hold, shift hold and
functional rounds of run 24c, a trim round works on the functional round's
rerouted extraction: it gives far clock pins a buffer of their own, trims
the roots again, repairs setup by sizing and then sizes up or buffers every
slow driver on a near-critical path, which the resizer cannot buffer on
extracted parasitics. A last round repairs shift hold on the extraction and
routes the block again. Against run 24c, func setup went from -0.412 ns
(13 endpoints) to -0.028 ns (3 endpoints), shift hold is met, the three
stagger pairs are met at both corners, and two SRAM write-data pins stay
over their slew limit (six before).

Slack, electrical and clocks stay open in `signoff/pending`, with the 95
late clock pins of group 0 in the stagger of the project's own checks.
Every other check of the command and of the project passes on run 24d.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -0.028 ns, TNS -0.071 ns (3 endpoints) at the slow corner, from `u_anchor.g_transport[0].transport[9]` and `[20]` (group 1) into bank 0's `partial_high` and `partial_low` bits of the interpolator's first multiplier stage (group 0), with the launch clock 0.40 ns after the capture clock; typical +2.040 ns, fast +2.679 ns, shift met at every corner | sign-off, run 24d |
| Hold | met at both corners | met in both modes at every corner: worst +0.001 ns in shift at fast (`sym_valid` into `u_sym_buf.frame_error`), +0.050 ns in func at fast | sign-off, run 24d |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 43,429 at synthesis with buffers, 34,915 logic cells after routing; standard-cell area 874,370 um2 after routing | sign-off, run 24d |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.5% at the start of placement | `make floorplan-final`, run 24d |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 24d |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1292, 1362, 1316, 1277 flops (3.8% from their mean), chains of 327 to 329 flops, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 24d |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 24d |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met at slow: 95 clock pins of group 0 lie more than 0.4 ns from its mean, worst +0.503 ns (`u_mbist.anchor_compare[0..1]`, the BIST compare registers of anchor banks 0 and 1); the means are met at both corners (slow 1.234, 1.326 and 1.221 ns apart at nominal offsets, fast 1.248 to 1.290 ns); APB within 0.06 ns of group 3 | `make stagger`, run 24d |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners: worst setup +1.398 ns at slow (group 0's flops); hold +0.125 ns at fast (group 3) | `make scan-enable`, run 24d |
| Capture hold | no miss with aligned scan clocks | met at both corners (worst +0.068 ns at fast) | `make capture-hold`, run 24d |
| Routing | no overflow, no DRC | global route 0 GCells over in the route stage, detailed route 0 violations after the ECO, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 24d |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.58% VDD, 0.70% VSS at 104.2 mW over the workload's peak window (limit 1.6%); shift 1.30% VDD, 1.22% VSS at 1.25 x 146.0 mW from the ten taps | sign-off and `make shift-ir`, run 24d |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | not met: clock-pin slew 162.2 ps at typical on 2 of 5247 pins (`u_mbist.fail_macro[0..1]`, 290 and 370 um from the buffer that drives them); port-register skew within each clock's limit in both modes at every corner (core_clk 0.353 ns at slow, limit 0.5) | sign-off, run 24d |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 2 SRAM write-data pins over the macro's slew limit at slow (bank 0 `A_DIN[54]` of both copies, 0.6125 ns against 0.5952); capacitance and fanout met; every switching port buffered | sign-off, run 24d |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 24d |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 11 runs pass on RTL (100% lines and branches), the gate-level bench passes on the synthesized and final netlists (22 of 22 items), mutants 90% and 85% of control mutants; four survivors proved equivalent by `make formal` | sign-off, run 24d; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 104.2 mW over the peak window, 74.9 mW over the whole workload (72%) | `make power-average`, run 24d |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: run 24d `SIGNOFF OPEN vpc_slice (not signed off): 26 passed; open: slack, clocks, electrical`; release 1.0 on run 17 | sign-off, run 24d |

The RTL is frozen at commit bb7d0ea and changed four times since, at
commits c43473b, e364de8, 188308b and 7cf9788, for reasons from the sign-off
of runs 09, 10, 13c and 22b (see "RTL freeze" in the plan). A fifth change
(022f686) was reverted after run 26's placement. The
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
| `make final` | the ECO on the routed database (root delays, capture hold, shift hold, functional setup, hold and capture-register moves, then far clock pins, root trim, setup and drive repairs, and shift hold again on the new routes), final database and GDS |
| `make signoff` | the final database, the sign-off command and every check above |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, SPEF, stand-alone mode SDCs, chain and group files and the reports in `build/handoff`, checked against each other (`HANDOFF_BUILD=folder` takes another run folder, `-j3` runs three sessions at once) |
| `signoff run signoff/vpc_slice.toml --release --out build/signoff/release` | release run on the results of `make signoff`, against the figures in `runs/signoff.csv` (a run with `--record` of the checks that give them writes that file) |

Build outputs go to `build/`, which is not committed.
