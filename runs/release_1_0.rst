Release 1.0
===========

Release 1.0 hands off run 17's database. Slack, electrical, the stagger and
the scan-enable timing missed in run 17 and in the runs before it, run 18's
ECO (``18_eco_route.rst``) gave no final database, and the block is not
signed off. The release therefore goes on from the best routed database
that has a full sign-off.

Run 17 was built by ``make signoff`` from an empty build folder at commit
cf7887f, with the ECO's functional round run again by hand at commit
e5d495c (see ``17_density.rst``). Commit 2bd0a07 holds those scripts, run
17's figures in ``runs/signoff.csv`` and its misses in ``signoff/pending``.
The release ran in a checkout of commit 2bd0a07 whose build folder was run
17's:

::

   signoff run signoff/vpc_slice.toml --release --out build/signoff/release
   make handoff -j3 HANDOFF_BUILD=<run 17's folder> HANDOFF_COMMIT=2bd0a07

The release run took 15 minutes. Every check ran, and the record check
found run 17's figures within 2% of ``runs/signoff.csv``. The verdict::

   SIGNOFF FAIL vpc_slice (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Release run on run 17
   * - slack
     - 37 of 42 items pass. Func setup -5.469 ns at slow (291 endpoints),
       hold -0.079 ns at fast in func (8) and shift (10)
   * - electrical
     - 9 of 19 items pass. 64 slew and 15 capacitance misses
   * - clocks, crossings, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - drc, lvs, antenna, routing, grid, ir, power, macros, placement
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure, design,
       size, lock, goals, record
     - pass

The project's own checks were run on run 17 in the last session (see
``17_density.rst``). ``make stagger`` and ``make scan-enable`` fail at the
slow corner, and the others pass. They were not run again for the release.

Hand-off
--------

``make handoff`` built 17 views and the reports in 13 minutes with three
sessions at once, and its consistency check passed::

   17 views present, 632 signal ports alike in the netlist, LEF, 6 Liberty views and 3 SPEFs, 16 chains of 5227 flops
   vpc_slice_func.sdc: read alone, clocks apb_clk, core_clk, 1182 delays on a reference pin
   vpc_slice_shift.sdc: read alone, clocks apb_clk, core_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3, 1244 delays on a reference pin

The timing summary of the hand-off reports:

::

   mode   corner    setup  failing     hold  failing
   func   slow     -5.469      291   +0.094        0
   func   fast     +1.990        0   -0.079        8
   shift  slow     +0.601        0   +0.073        0
   shift  fast     +4.976        0   -0.079       10

The integration notes give the views' figures from run 17. The views are
not committed, and ``make signoff`` followed by ``make handoff`` builds them
from a clean checkout of commit 2bd0a07.
