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

![Placed vpc_slice](runs/03_place.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. The committed flow places it, stitches the
scan chains and builds the clock trees (`make cts`), but global routing has
not converged, so there is no routed database, GDS or full sign-off run yet. Figures come from run 03
(`runs/03_placement_grid_fix.rst`), the CI run on commit bd3c952, unless the
row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | placed setup WNS -0.352 ns (5% allowance -0.36 ns); after the tree -0.108 ns setup, 0 hold in func | runs 03 and 04 |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 35,171 without buffers, 43,668 with | run 03 synthesis |
| Outline | near 2:1 at 52% | 2532.48 x 1266.30 um core, 51.9% | run 03 floorplan |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make place-check` |
| Scan groups | four, within 5% | 1228, 1250, 1276, 1195 register bits (RTL count) | commit a5eb82c |
| Scan chains | sixteen, within 5% | 305 to 306 flops, all from group 3 down to group 0 | run 04 |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met: means 0.27 ns apart (slow), APB flops 0.69 ns after G3, clock-gate pins up to 0.66 ns early | run 04 |
| Routing | no overflow, no DRC | not met: global route overflow over the anchor columns did not converge | run 04 |
| Static IR drop | 2% per rail at 1.25 x peak | not analysed | open |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 11 runs pass, 100% lines and branches, 26 of 30 and 16 of 20 | `signoff --only lock,design,bench,coverage,mutants` |
| Sign-off | SIGNOFF PASS in both modes at both corners | lock, design, bench, coverage and mutants pass, the early run passes; the full run has not been made | open |

The full sign-off run needs a routed database, so `signoff/pending` has no
rows yet. Run 04's figures come from a working branch whose placement still had
channel-mouth blockages that the committed floorplan dropped. Checks that `signoff` does not make are the project's own scripts:
`make place-check` (floorplan and scan targets), `make fourstate` (no unknown
control output after reset, Icarus) and `scripts/stagger/check_stagger.tcl`
(shift stagger, for the clock-tree database).

## Building

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, bench and mutants through `signoff`, the flow through placement, the floorplan check and `signoff run --early` |
| `make check-model` | reference model self-test and golden vectors |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan swap, grid and placement, with placed timing per mode |
| `make place-check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | scan stitching, clock-gate split, clock trees and repair, with timing in both modes |
| `make fourstate` | four-state reset check in Icarus |

Build outputs go to `build/`, which is not committed.
