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

![vpc_slice after the clock tree, run 05](runs/05_cts.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. The committed flow places it with fenced
macro channels, stitches the scan chains, builds the clock trees and repairs
them (`make cts`), but global routing still ends with overflow at the mouth
of anchor channel 0, and no full sign-off run has been made on a routed
database. Figures come from run 05 (`runs/05_channel_fences.rst`): placement
from commit 39f84cf and the clock trees from commit 7bc3efb, unless the row
says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: setup WNS -1.038 ns, TNS -143.5 ns after the tree (placement parasitics), worst path a 16x12 product in `u_cmac`; func hold met | run 05 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 35,171 without buffers, 43,668 with | run 03 synthesis |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um, 51.9% | run 05 floorplan, fixed at RTL freeze |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make place-check` |
| Scan groups | four, within 5% | 1228, 1250, 1218, 1195 flops (APB flops in group 3) | `make scan-check`, run 05 |
| Scan chains | sixteen, within 5% | 305 to 306 flops, all from group 3 down to group 0; shift simulation of every chain passes; `scan_en` timing met at both corners | `make scan-check`, `make scan-shift`, `make scan-enable`, run 05 |
| Memory BIST | passes on the netlist, fails with a stuck bit | clean run passes, a stuck bit in one anchor and one symbol macro sets that macro's fail bit alone | `make bist-netlist`, run 05 tree netlist |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | met on the tree database (placement parasitics): means 1.233 to 1.266 ns apart at slow, widest pin 0.39 ns from its mean, APB 0.03 to 0.08 ns after group 3 | `make stagger`, run 05 |
| Capture hold | no miss with aligned scan clocks | not met: 30 endpoints at the fast corner, worst -0.089 ns | `make capture-hold`, run 05 |
| Routing | no overflow, no DRC | not met: 1,209 GCells of global-route overflow after 50 rounds; detailed routing at 1,818 violations after its eighth pass when this table was written | run 05 |
| Static IR drop | 2% per rail at 1.25 x peak | shift 1.17% VDD, 1.18% VSS at slow from the ten taps (run 05 tree database); functional 0.53% / 0.65% at typical, vectorless (estimate, run 04 database); sign-off's functional IR not run | `make shift-ir`, first IR map |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 11 runs pass, 100% lines and branches, 26 of 30 and 16 of 20 | `signoff --only lock,design,bench,coverage,mutants` |
| Sign-off | SIGNOFF PASS in both modes at both corners | lock, design, bench, coverage and mutants pass, the early run passes; the full run has not been made | open |

The RTL is frozen at commit bb7d0ea (see "RTL freeze" in the plan). The full
sign-off run needs a routed database. Until it has been made,
`signoff/pending` lists the misses that the flow's own reports show.
The project's own checks cover what `signoff` does not measure. `make
signoff` runs them after the command:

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
