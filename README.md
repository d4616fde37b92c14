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

![vpc_slice routed, run 13c](runs/13c_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Run 13c (`runs/13_closure.rst`) is the
latest full run: `make signoff` from commit f828dbc took it through the ECO on
the routed database to GDS, the sign-off command in both modes at every
corner and the project's checks. Its synthesis and floorplan were taken over
from an earlier run of the same RTL and scripts rather than rebuilt. Sign-off
leaves slack and electrical open, both in `signoff/pending`. Its only other
failure was the pending row of clocks, which nothing failed under and which
is now removed, so every other check of the command passes (crossings, with
`shift` taken as a mode that only shifts the chains, clocks, LVS, DRC, IR
and the gate-level bench among them). Of the project's checks only
`make stagger` fails. `signoff run --release` on the same results gave
SIGNOFF FAIL (slack, electrical, that pending row, and figures still
recorded from run 10 at the time).

The RTL has changed since run 13c. Commit 188308b splits the complex
product into three stages and copies the weights into the interpolator, for
run 13c's worst setup paths, and the flow now repairs shift hold in its ECO,
estimates the ECO's changes from the global routes and buffers the
pass-through's middle leg. Run 15b (`runs/14_pipeline.rst`) carries these
changes. It was stopped in detailed routing, after the router had reached 0
violations and during its last antenna round, so its ECO and sign-off have
not been run. On global-route parasitics it reads func setup
-1.219 ns, TNS -30.66 ns (run 13c's routed database: -1.437 ns, TNS
-80.42 ns), with 55 global-route overflows in the band over the west anchor
column. The table below is therefore still run 13c's, from before the RTL
change.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -1.897 ns, TNS -47.05 ns (143 endpoints) at the slow corner, in the first stage of the complex product (7.3 ns of logic from `u_interp` into `u_cmac`) and from the weight registers into the interpolator; typical +1.575 ns, fast +2.457 ns | sign-off, run 13c |
| Hold | met at both corners | func met (+0.013 ns at fast); shift not met: -0.079 ns at fast (21 chain-head scan inputs, `scan_in[12]` worst), `out_valid` output hold -0.052 ns | sign-off, run 13c |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 43,550 at synthesis with buffers; standard-cell area 871,140 um2 after routing | sign-off, run 13c |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.0% at the start of placement | `make floorplan-final`, run 13c |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 13c |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1228, 1250, 1218, 1277 flops (2.7% from their mean), chains 310 to 311, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 13c |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 13c |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met: group means 1.186 to 1.319 ns apart at slow and 1.228 to 1.263 ns at fast, within the window; fast passes, but 117 clock pins at slow lie more than 0.4 ns from their group's mean, worst +0.486 ns (the BIST compare registers of anchor channel 0), against 186 and +0.632 ns in run 10; APB 0.07 to 0.13 ns after group 3 | `make stagger`, run 13c |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners, worst setup +0.505 ns (group 0 flops at slow) | `make scan-enable`, run 13c |
| Capture hold | no miss with aligned scan clocks | met at both corners | `make capture-hold`, run 13c |
| Routing | no overflow, no DRC | global route 0 GCells over, detailed route and ECO route clean, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 13c |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.614% VDD, 0.676% VSS at 107.8 mW over the workload's peak window (limit 1.6%); shift 1.26% VDD, 1.24% VSS at 1.25 x 147.9 mW from the ten taps | sign-off, `make shift-ir`, run 13c |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | met: clock slew 142 ps, port registers within 0.318 ns of their mean on `core_clk` (limit 0.5) and 0.414 ns on the scan clocks (limit 0.6) | sign-off, run 13c |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 8 pins over slew (bank 3 `A_DIN[43]`, 0.780 ns against 0.595), 17 over capacitance (the pass-through's middle leg, 358.5 fF against 300); every port has its buffer | sign-off, run 13c |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 13c |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 15 runs pass on RTL and on the final netlist, 100% lines and branches, mutants pass; four survivors proved equivalent by `make formal` | sign-off, run 13c; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 107.8 mW over the peak window, 78.9 mW over the whole workload (73%) | `make power-average`, run 13c |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: slack and electrical open | sign-off, run 13c |

The RTL is frozen at commit bb7d0ea and changed three times since, at
commits c43473b, e364de8 and 188308b, for reasons from the sign-off of runs
09, 10 and 13c (see "RTL freeze" in the plan). The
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

Build outputs go to `build/`, which is not committed.
