Release 2.0
===========

Release 2.0 hands off run 27's database, the first to be signed off from a
clean checkout (``27_clean_signoff.rst``). It replaces release 1.0, which
handed off run 17 with slack and electrical misses.

The release ran in the checkout of commit 7e4a4ee that built run 27, with
run 27's build folder:

::

   signoff run signoff/vpc_slice.toml --release --out build/signoff/release
   make handoff -j3 HANDOFF_CPUS=8-14

The release run started once ``make signoff`` had written the final
database and GDS, and ran on CPUs 8 to 14 beside the sign-off command.

The release run took 21 minutes. Every check ran, and the record check
found run 27's figures within 2% of ``runs/signoff.csv`` (run 24i's, which
are the same). The verdict::

   SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

   PASS  electrical   19 of 19 items passed, 864 s
   PASS  slack        42 of 42 items passed, 865 s
   PASS  lvs          11 of 11 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  clocks       19 of 19 items passed, 1195 s
   PASS  gatesim      22 of 22 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1251 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=104.35 period_ns=7.2727 setup_slack_ns=0.087845 hold_slack_ns=0.033493 ...

The command's notes name what it left out: the kit's extra DRC rules and
density (a release of over 10,000 cells), the insides of the SRAM macros
(black boxes in DRC and LVS), glitch power, and the shift mode's crossing
search (shift only shifts the chains). The multicycle paths of the shift
SDC rest on the chain script's proof, not on the command.

Hand-off
--------

``make handoff`` was first started while ``make signoff`` was still running
its project checks. It built the 17 views and stopped at the reports with
``FAIL build/sta/scan_enable_slow.txt is missing or empty``, because that
report comes from ``make scan-enable``. Run again after ``make signoff``
had ended, it wrote the reports and its consistency check passed::

   build/handoff/reports/README.txt: 23 reports from /work/clean13/build, commit 7e4a4ee
   build/handoff: 17 views present, 632 signal ports alike in the netlist, LEF, 6 Liberty views and 3 SPEFs, 16 chains of 5247 flops
   build/handoff/vpc_slice_func.sdc: read alone, clocks apb_clk, core_clk, 1182 delays on a reference pin
   build/handoff/vpc_slice_shift.sdc: read alone, clocks apb_clk, core_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3, 1244 delays on a reference pin

The timing summary of the hand-off reports:

::

   mode   corner    setup  failing     hold  failing
   func   slow     +0.088        0   +0.167        0
   func   fast     +2.649        0   +0.057        0
   shift  slow     +1.103        0   +0.167        0
   shift  fast     +5.109        0   +0.033        0

A trial release run and hand-off on run 24i's folder, made earlier the same
day at the same commit, gave SIGNOFF PASS and the same views. The LEF, netlist, SDCs, chain and group files and
the functional and typical shift Liberty views are identical, the SPEFs
differ only in their date lines, and the slow and fast shift Liberty views
hold the same arcs of ``core_rst_n`` with its ``scan_clk[2]`` and
``scan_clk[3]`` groups written in the other order.

The integration notes give the views' figures from run 27. The views are
not committed, and ``make signoff`` followed by ``make handoff`` builds them
from a clean checkout of commit 7e4a4ee.
