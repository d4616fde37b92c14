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

![vpc_slice routed, run 10](runs/10_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Run 10 (`runs/10_clean_build.rst`) is the
first run in which `make signoff` rebuilt everything from an empty build
folder, through the ECO on the routed database to GDS, and then ran the
sign-off command in both modes at every corner and the project's checks. Its
figures below come from commit 0b29b85. Sign-off gives SIGNOFF FAIL only
because of pending rows that run 10 made stale (now removed); with them gone,
20 checks pass (LVS, DRC, routing, antennas, equivalence, rtl, gate-level
bench, IR and power among them) and slack, electrical, clocks and the shift
mode of crossings stay open. Every miss stands in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -1.074 ns, TNS -84.9 ns (399 endpoints) at the slow corner, through a chain of 30 rebuffer cells into the interpolator and on the weight-table clock-gate enables; after the tree it was -0.053 ns (placement parasitics) | sign-off, run 10 |
| Hold | met at both corners | not met: func -0.014 ns at fast (one macro address pin); shift -0.129 ns at fast (`pt_in` into the pass-through's first stage), `pt_out` output hold -0.039 ns in shift | sign-off, run 10 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 34,905 logic cells at synthesis, 43,207 with buffers; 54,282 placed and routed without fill | sign-off, run 10 |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um, 52.0% at the start of placement | fixed at RTL freeze, `make floorplan-final`, run 10 |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 10 |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1228, 1250, 1218, 1261 flops (1.8% from their mean), chains 309 to 310, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 10 |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 10 |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met: group means 1.189 to 1.349 ns apart at slow and 1.236 to 1.277 ns at fast, within the window, but 186 clock pins at slow lie more than 0.4 ns from their group's mean, worst +0.632 ns (the pass-through registers at the west and east edges, and anchor channel 0); fast passes; APB 0.13 to 0.15 ns after group 3 | `make stagger`, run 10 |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners, worst setup +0.382 ns (group 0 flops at slow) | `make scan-enable`, run 10 |
| Capture hold | no miss with aligned scan clocks | met at both corners | `make capture-hold`, run 10 |
| Routing | no overflow, no DRC | global route 0 GCells over, detailed route clean, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 10 |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.615% VDD, 0.653% VSS at 101.8 mW over the workload's peak window (limit 1.6%); shift 1.23% VDD, 1.17% VSS at 1.25 x 143.4 mW from the ten taps | sign-off, `make shift-ir`, run 10 |
| Power without the peak window | compared with the window's | 101.8 mW over the peak window, 73.5 mW over the whole workload (72%) | `make power-average`, run 10 |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | slew met; `core_clk` port registers up to 0.653 ns from their mean (limit 0.5), `scan_clk3` ones 0.632 ns (limit 0.6), the pass-through's first stage | sign-off, run 10 |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 44 pins over slew (bank 0 `A_DIN`), 22 over capacitance, 25 ports without a buffer | sign-off, run 10 |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 15 runs pass on RTL and on the final netlist, 100% lines and branches, mutants pass | sign-off, run 10 |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: slack, electrical and clocks open, crossings in shift a pending row of the command | sign-off, run 10 |

The flow now also buffers the bare ports in its functional ECO. A trial of
that on run 10's routed database, together with removing the rebuffer
chains, gave ports with buffers and functional hold met, but setup worse on
the weight table's clock-gate enables, so the chain removal was taken out
again (run 11 in `runs/10_clean_build.rst`). No full run has the port
buffers yet.

The RTL is frozen at commit bb7d0ea and changed once since, at commit
c43473b, for reasons from run 09's sign-off (see "RTL freeze" in the plan). The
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
| `make final` | the ECO on the routed database (capture hold, then functional setup and hold), final database and GDS |
| `make signoff` | the final database, the sign-off command and every check above |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, SPEF, stand-alone mode SDCs, chain and group files and the reports in `build/handoff`, checked against each other (`HANDOFF_BUILD=folder` takes another run folder, `-j3` runs three sessions at once) |

Build outputs go to `build/`, which is not committed.
