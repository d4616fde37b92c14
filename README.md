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

![vpc_slice routed, run 27 (the same layout as run 24i)](runs/24i_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The block is signed off. Run 27, one `make signoff` from a clean checkout
of commit 7e4a4ee with an empty build folder, gives `SIGNOFF PASS` and every
project check passes (`runs/27_clean_signoff.rst`). Its databases equal run
24i's byte for byte, from placement through every ECO round, so the figures
below hold for both runs. Release 2.0 hands off run 27's database
(`runs/release_2_0.rst`).

The ECO has seven rounds. After the clock, capture hold, shift hold and
functional rounds, a trim round works on the functional round's rerouted
extraction. It hangs late channel clock branches higher in the tree, gives
far clock pins a buffer at their registers, trims the roots again, repairs
setup by sizing and then sizes up or buffers every slow driver on a
near-critical path and every slow driver of an SRAM input. A capture hold
round follows, and a last round repairs shift hold and routes the block
again. Against run 24d, func setup went from -0.028 ns to +0.088 ns, the 95
late clock pins of group 0 came within the stagger's 0.4 ns, and the clock
slew and SRAM write-data slew misses are gone. No item is pending, so `signoff/pending` has been removed.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | met: func setup WNS +0.088 ns at the slow corner (`u_interp.tap_weights[8]` into bank 0's `partial_low[16]`), +1.789 ns at typical, +2.649 ns at fast; shift +1.103 ns at slow | sign-off, run 27 |
| Hold | met at both corners | met in both modes at every corner: worst +0.033 ns in shift at fast, +0.057 ns in func at fast | sign-off, run 27 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 43,429 at synthesis with buffers, 34,915 logic cells after routing; standard-cell area 874,766 um2 after routing | sign-off, run 27 |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.5% at the start of placement | `make floorplan-final`, run 27 |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 27 |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1292, 1362, 1316, 1277 flops (3.8% from their mean), chains of 327 to 329 flops, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 27 |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 27 |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | met at both corners: pairs 1.256, 1.237 and 1.320 ns apart at slow and 1.252 to 1.264 ns at fast (nominal offsets); every pin within 0.4 ns of its group's mean, nearest group 1 at -0.374 ns (slow); APB within 0.06 ns of group 3 | `make stagger`, run 27 |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners: worst setup +1.586 ns at slow (group 0's clock gates); hold +0.122 ns at fast (group 3) | `make scan-enable`, run 27 |
| Capture hold | no miss with aligned scan clocks | met at both corners (worst +0.007 ns at fast, group 0 into `u_mbist.fail_macro[1]`) | `make capture-hold`, run 27 |
| Routing | no overflow, no DRC | global route 0 GCells over in the route stage, detailed route 0 violations after the ECO, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 27 |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.60% VDD, 0.73% VSS at 104.3 mW over the workload's peak window (limit 1.6%); shift 1.31% VDD, 1.23% VSS at 1.25 x 146.1 mW from the ten taps | sign-off and `make shift-ir`, run 27 |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | met: clock-pin slew at most 134.0 ps at typical; port-register skew within each clock's limit in both modes at every corner (core_clk 0.309 ns at slow, limit 0.5) | sign-off, run 27 |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | met: no slew, capacitance or fanout miss, the SRAM pins within their own limits, every switching port buffered | sign-off, run 27 |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 27 |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 11 runs pass on RTL (100% lines and branches), the gate-level bench passes on the synthesized and final netlists (22 of 22 items), mutants 90% and 85% of control mutants; four survivors proved equivalent by `make formal` | sign-off, run 24i; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 104.3 mW over the peak window, 75.0 mW over the whole workload (72%) | `make power-average`, run 27 |
| Sign-off | SIGNOFF PASS in both modes at both corners | run 27 `SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults` from one `make signoff` on a clean checkout, with every project check passing; release 2.0 on run 27 | sign-off, run 27 |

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
| `make final` | the ECO on the routed database (root delays, capture hold, shift hold, functional setup, hold and capture-register moves, then late channel branches, far clock pins, root trim, setup and drive repairs, capture hold and shift hold again on the new routes), final database and GDS |
| `make signoff` | the final database, the sign-off command and every check above |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, SPEF, stand-alone mode SDCs, chain and group files and the reports in `build/handoff`, checked against each other (`HANDOFF_BUILD=folder` takes another run folder, `-j3` runs three sessions at once) |
| `signoff run signoff/vpc_slice.toml --release --out build/signoff/release` | release run on the results of `make signoff`, against the figures in `runs/signoff.csv` (a run with `--record` of the checks that give them writes that file) |

Build outputs go to `build/`, which is not committed.
