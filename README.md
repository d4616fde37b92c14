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

![vpc_slice routed, run 09](runs/09_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Run 09 is the first to reach a routed
database, GDS and a full `signoff run` in both modes at every corner
(`runs/09_first_gds.rst`). It was routed by commit 9c8b977 from run 08's
global route (placement and clock trees of commit 44fafa5, tree end of
commit 3344516), with the antenna repair after routing switched off, and
finished by the stock final stage without the ECO. Its netlist has a flow
fault that commit dabdf70 fixes: three weight-table registers lost their
clock gate. Every miss stands in `signoff/pending`.

The committed flow's last stage, the ECO on the routed database, does not
finish yet: on run 09 its repairs ran, and its detailed route stopped with
DRT-1010 on existing wires at the macros' pin edges. `make final` and `make
signoff` therefore stop there until that is solved.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -6.384 ns, TNS -236.6 ns (649 endpoints) at the slow corner, worst through the APB read-back mux across the channels; after the tree it was -1.37 ns (placement parasitics) | sign-off, run 09 |
| Hold | met at both corners | not met: func -0.308 ns at fast (128 endpoints, anchor write data into the macros), shift -0.071 ns, `pt_out` output hold -0.030 ns | sign-off, run 09 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 35,171 without buffers at synthesis; 56,128 placed and routed without fill | run 03 synthesis, run 09 |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um, 51.9% at the start of placement, 58.5% routed | fixed at RTL freeze, run 09 |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make place-check` |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1228, 1250, 1218, 1195 flops, chains 305 to 306, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist; `scan_en` misses setup at slow (group 0 clock gates -0.299 ns) and passes at fast | `make scan-check`, `make scan-shift`, `make scan-enable`, run 09 |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 09 |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met: group means 1.191 to 1.316 ns apart at slow, within the window, but 128 clock pins at slow and 36 at fast lie more than 0.4 ns from their mean, worst +0.942 ns (anchor bank 0 SRAM clocks, behind the clock mouth buffers); APB 0.07 to 0.11 ns after group 3 | `make stagger`, run 09 |
| Capture hold | no miss with aligned scan clocks | not met: 4 endpoints at fast, worst -0.077 ns (anchor capture clock gates); slow passes | `make capture-hold`, run 09 |
| Routing | no overflow, no DRC | global route 45 GCells over at two channel mouths, detailed route clean, sign-off's routing check passes; the kit's DRC deck finds 8 NW.b1 markers at macro pin edges; LVS passes; 424 antenna nets | run 08, run 09 |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.51% VDD, 0.61% VSS at 97.0 mW over the workload's peak window (limit 1.6%); shift 1.135% VDD, 1.178% VSS at 1.25 x 140.2 mW from the ten taps | sign-off, `make shift-ir`, run 09 |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 15 runs pass on RTL, 100% lines and branches, mutants pass; seven runs fail on the final netlist (the three registers above) | sign-off, run 09 |
| Sign-off | SIGNOFF PASS in both modes at both corners | SIGNOFF FAIL: 19 checks pass (LVS, IR, power, placement, grid, macros, sdc, constraints, exceptions, bench, coverage, mutants among them); slack open; gatesim, equiv, rtl, crossings, antenna, drc, clocks, electrical and record fail, and routing fails only on a stale pending row | sign-off, run 09 |

The RTL is frozen at commit bb7d0ea (see "RTL freeze" in the plan). The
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
| `make place` | synthesis, floorplan, scan swap, grid and placement, with placed timing per mode |
| `make place-check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | scan stitching, clock-gate split, clock trees and repair, with timing in both modes |
| `make fourstate` | four-state reset check in Icarus |
| `make route` | global and detailed routing, antenna repair and fill |
| `make final` | the ECO on the routed database (capture hold, then functional setup and hold), final database and GDS |
| `make signoff` | the final database, the sign-off command and every check above |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs and the scan chain file in `build/handoff` |

Build outputs go to `build/`, which is not committed.
