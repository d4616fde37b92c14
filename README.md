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

![vpc_slice routed, run 17 (release 1.0)](runs/17_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Release 1.0 hands off run 17's database
(`runs/release_1_0.rst`): `signoff run --release` on its results at commit
2bd0a07 gave `SIGNOFF FAIL vpc_slice (not signed off): 28 passed; failed:
slack, electrical`, and `make handoff` built every view and passed its
consistency check. The table below comes from that run and release.

Run 17 (`runs/17_density.rst`) is `make signoff` from an empty build folder
at commit cf7887f, with the RTL of commit 188308b and a placement density of
0.68, through the ECO on the routed database (its functional round run again
by hand at commit e5d495c) to GDS and the sign-off command in both modes at
every corner. Its global route ended with no overflow and its detailed route
with no violation. Run 18 (`runs/18_eco_route.rst`) found why its setup fell
from -0.828 ns on the extraction of the ECO's input to -5.469 ns at
sign-off: the ECO's functional round routed the block globally afresh, and
that route laid single-load nets with detours of over four times their
length. Three ways of keeping the routed nets' wires or guides failed to
route clean (DRT-1010 at the macro pins, then 154,036 violations in the
first pass, then 745 after thirteen passes). The functional round now
routes every net globally afresh with more of each layer (commit 38d33b7),
which on a scratch route of run 17's ECO database kept those nets short and
read -0.507 ns on the global routes against -8.631 ns. Run 19 (commit
ebd2010, with a tighter `scan_en` budget in the flow) routed clean with
-0.588 ns on its global routes. The ECO of commit 38d33b7 was running on
run 17's database (run 18's fifth try) and on run 19's when the work
stopped, its detailed routes at 1,102 and 1,319 violations after nine and
seven passes, so no run after run 17 has a final database yet.

Slack and electrical stay open in `signoff/pending`, with the stagger and
the scan-enable timing of the project's own checks, which fail at the slow
corner. Every other check of the command passes, clocks, crossings, DRC,
LVS, IR and the gate-level bench among them, and every other project check
passes on run 17.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -5.469 ns, TNS -219.8 ns (290 endpoints) at the slow corner, on single-load nets of 328 to 456 fF after the ECO's reroute (an APB request register into `u_regs.response_rdata` under its 7.27 ns max delay, and the transport registers into the interpolator's bank 0 partial products, -4.352 ns); typical +0.002 ns, fast +1.990 ns; before the ECO -1.334 ns, TNS -15.20 ns on global routes | sign-off, run 17 |
| Hold | met at both corners | not met: -0.079 ns at fast in func (8 endpoints) and shift (10), -0.019 ns at typical, all on scan-data pins inside the weight table; slow met | sign-off, run 17 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 44,080 at synthesis with buffers; standard-cell area 851,487 um2 after routing | sign-off, run 17 |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.6% at the start of placement | `make floorplan-final`, run 17 |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 17 |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1292, 1362, 1296, 1277 flops (4.2% from their mean), chains 326 to 327, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 17 |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 17 |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met at slow: group 0 to group 1 1.132 ns apart (1.15 to 1.35 required), 40 clock pins more than 0.4 ns from their group's mean, worst +0.577 ns (weight-table rows 0 and 1 in group 0); fast passes (1.203 to 1.292 ns apart, every pin within 0.25 ns); APB 0.15 to 0.18 ns after group 3 at slow | `make stagger`, run 17 |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | not met at slow: the clock gates of group 0 miss setup by 0.093 ns (the weight table's gate copies); every flop meets (worst +0.437 ns); fast passes | `make scan-enable`, run 17 |
| Capture hold | no miss with aligned scan clocks | met at both corners | `make capture-hold`, run 17 |
| Routing | no overflow, no DRC | global route 0 GCells over, detailed route and ECO route 0 violations, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 17 |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.55% VDD, 0.72% VSS at 98.2 mW over the workload's peak window (limit 1.6%); shift 1.36% VDD, 1.28% VSS at 1.25 x 141.4 mW from the ten taps | sign-off, `make shift-ir`, run 17 |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | met: clock slew 139 ps, port-register skew within each clock's limit in both modes at every corner | sign-off, run 17 |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 64 pins over slew at slow (worst `_76237_/B`, 5.879 ns against 2.507), 15 over capacitance (worst the ECO's hold buffer `hold22438`, 502.5 fF against 300); fanout met; the ECO buffered 24 ports | sign-off, run 17 |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 17 |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 15 runs pass on RTL, the gate-level bench passes on the final netlist (22 of 22 items), coverage and mutants pass; four survivors proved equivalent by `make formal` | sign-off, run 17; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 98.2 mW over the peak window, 69.5 mW over the whole workload (71%) | `make power-average`, run 17 |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: release run on run 17 SIGNOFF FAIL (slack, electrical); stagger and scan enable open | release 1.0 |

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
| `signoff run signoff/vpc_slice.toml --release --out build/signoff/release` | release run on the results of `make signoff`, against the figures in `runs/signoff.csv` (a run with `--record` of the checks that give them writes that file) |

Build outputs go to `build/`, which is not committed.
