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

![vpc_slice routed, run 22 before its ECO (run 22b)](runs/22_final.png)

The specification is `doc/plan.rst` with the port and register detail in
`doc/interface.rst`. `doc/integration.rst` lists what the chip must provide,
and `doc/design_review.rst` keeps the review findings.

## Status

The design is **not signed off**. Release 1.0 still hands off run 17's
database (`runs/release_1_0.rst`, `SIGNOFF FAIL`: slack, electrical). The
table below comes from run 22's routed database as the route stage left it
(run 22b in `runs/20_parasitics.rst`), signed off without the ECO on the
routed database.

Run 22 is `make` from an empty build folder at commit 3b2a3c8 with a
placement density of 0.62 (the setting of commit 8299095). Every stage now
estimates wires with capacitances fitted to sign-off's extraction, since the
platform's values had put Metal5 at half its load and the flow had read
run 19's worst path at -0.552 ns where sign-off read -2.324 ns. Hold in
shift and capture and the port buffers go in after the tree, and design
rules, functional hold and setup are repaired on the global routes ahead of
the one detailed route. The APB-to-core crossings are bounded by two core
periods (commit 8291dc0), since the held request is first used three core
edges after the synchronizer's first. Run 22's global route ended with no
overflow and its detailed route with no violation, and sign-off of that
database read func setup -1.552 ns over 29 endpoints (run 17: -5.469 ns over
290), no functional hold miss, and shift hold -0.025 ns at fast on three
pass-through inputs. The ECO on run 22's routed database resized 36 cells
and added 90 buffers, and its detailed route of the whole block stood at 12
violations after 16 passes when this table was written, so `make signoff`
from a clean checkout has not yet given a final database at this commit.

Slack, electrical and clocks stay open in `signoff/pending`, with the
stagger of the project's own checks, which fails at slow on the spread of
group 0's pins. Every other check of the command passes except the record
(which still holds run 17's figures), and every other project check passes
on run 22b, the scan-enable timing that failed on run 17 among them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 137.5 MHz (7.2727 ns) | not met: func setup WNS -1.552 ns, TNS -8.94 ns (29 endpoints) at the slow corner, in the interpolator's first multiplier stage (`u_interp.tap_weights[12]` into bank 0's `partial_low[21]`) and from `u_seq.weight_row` into `u_regs.weight` (-0.816 ns); typical +1.920 ns, fast +2.788 ns; shift met at every corner | sign-off, run 22b |
| Hold | met at both corners | not met in shift only: -0.025 ns at fast on three `pt_in` inputs into `u_pass.stage1`; func met at every corner (+0.003 ns at fast) | sign-off, run 22b |
| Throughput | 2,048 cycles a symbol at most | 2,048 (`FIGURE cycles_per_symbol`) | bench, `test=workload` |
| Cells | about 31,000 | 44,080 at synthesis with buffers (35,517 logic cells, 5,227 flops); standard-cell area 877,903 um2 after routing | sign-off, run 22b |
| Outline | near 2:1 at 52% | die 2,552.64 x 1,288.98 um, core 2,532.48 x 1,266.30 um (fixed at RTL freeze, given to the flow as numbers), 52.6% at the start of placement | `make floorplan-final`, run 22b |
| Pin sides | symbol and APB north, output south, pass-through west to east | as required | `make floorplan-final`, run 22b |
| Scan groups and chains | four groups and sixteen chains, each within 5% | groups 1292, 1362, 1296, 1277 flops (4.2% from their mean), chains 326 to 327, all from group 3 down to group 0; shift simulation of every chain passes on the final netlist | `make scan-check`, `make scan-shift`, run 22b |
| Memory BIST | passes on the final netlist, fails with a stuck bit | as required | `make bist-netlist`, run 22b |
| Shift stagger | group means within 0.1 ns, pins within 0.4 ns | not met at slow: group means met (1.259, 1.202 and 1.339 ns apart at nominal offsets), but 87 clock pins lie more than 0.4 ns from their group's mean, worst +0.523 ns (BIST compare registers of anchor banks 0 and 1, `u_mbist.anchor_compare[0..1]`, in group 0); fast passes (1.240 to 1.274 ns apart, every pin within 0.22 ns); APB 0.12 to 0.15 ns after group 3 at slow | `make stagger`, run 22b |
| Scan enable | `scan_en` timed to every scan-enable pin in shift | met at both corners: worst setup +1.993 ns at slow (group 0's flops), clock gates +2.208 ns; hold +0.156 ns at fast | `make scan-enable`, run 22b |
| Capture hold | no miss with aligned scan clocks | met at both corners | `make capture-hold`, run 22b |
| Routing | no overflow, no DRC | global route 0 GCells over, detailed route 0 violations, the kit's DRC deck clean, LVS passes, no antenna violation | sign-off, run 22b |
| Static IR drop | 2% per rail at 1.25 x peak | functional 0.63% VDD, 0.70% VSS at 105.2 mW over the workload's peak window (limit 1.6%); shift 1.35% VDD, 1.36% VSS at 1.25 x 146.7 mW from the ten taps | sign-off, `make shift-ir`, run 22b |
| Clock slew and skew | clock-pin slew 0.15 ns at typical, port register skew | not met: clock-pin slew 229 ps at typical on two flops of `u_anchor.macro_addr`, every other clock pin within 150 ps; port-register skew within each clock's limit in both modes at every corner | sign-off, run 22b |
| Electrical | Liberty and SDC slew, capacitance, fanout, a buffer at each port | not met: 4 pins over slew at slow (worst `_59280_/B`, 2.806 ns against 2.507), 2 over capacitance (worst `u_interp.g_part[0].g_bank[0].product[8]`, 434.3 fF against 300); fanout met; every switching port buffered (at the tree stage) | sign-off, run 22b |
| Crossings | both modes judged | func passes; shift holds `scan_en` at 1 and is taken as shift only | sign-off, run 22b |
| Bench, coverage, mutants | bench passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 15 runs pass on RTL (100% lines and branches), the gate-level bench passes on the final netlist (22 of 22 items), mutants 90% and 85% of control mutants; four survivors proved equivalent by `make formal` | sign-off, run 22b; `runs/test_work.rst` |
| Power without the peak window | compared with the window's | 105.2 mW over the peak window, 75.8 mW over the whole workload (72%) | `make power-average`, run 22b |
| Sign-off | SIGNOFF PASS in both modes at both corners | not yet: run 22b `SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks, record; open: slack, electrical` (record against run 17's figures); release 1.0 on run 17 | sign-off, run 22b |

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
