Sign-off from a clean checkout (run 27)
=======================================

Run 27 is ``make signoff`` on a clean checkout of commit 7e4a4ee with an
empty build folder, on CPUs 0 to 6 with seven threads. It was made in two
invocations in one build folder:

::

   make route FLOW_CPUS=0-6 FLOW_THREADS=7
   make signoff FLOW_CPUS=0-6 FLOW_THREADS=7

The first built synthesis to detailed routing in 60 minutes. The second
found those stages up to date and ran the seven ECO rounds, the final
steps, the sign-off command and every project check. No stage was run by
hand and nothing was copied in from another run.

Result
------

::

   PASS  electrical   19 of 19 items passed, 710 s
   PASS  slack        42 of 42 items passed, 712 s
   PASS  clocks       19 of 19 items passed, 933 s
   PASS  drc          3 of 3 items passed, 2718 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which had nothing to compare in run 24i's ``--record``
run, finds every figure within 2% of ``runs/signoff.csv``.

Every project check passed after it, and ``make signoff`` ended with
status 0:

::

   PASS chain_lengths          16 chains of 327 to 328 to 329 flops, 0.3% from their mean at most
   SHIFT PASS
   BIST PASS
   STAGGER PASS (slow)
   STAGGER PASS (fast)
   SCAN ENABLE PASS (slow)
   SCAN ENABLE PASS (fast)
   CAPTURE HOLD PASS (slow)
   CAPTURE HOLD PASS (fast)
   PASS VDD   14.15 mV (1.310% of 1.08 V) at 1.25 x 146.1 mW
   PASS VSS   13.31 mV (1.233% of 1.08 V) at 1.25 x 146.1 mW
   FOURSTATE PASS: no unknown control output after reset
   PASS utilization                  52.5% of the core at the start of placement (required 52%, within 2 points)
   PASS TM2.bR: 0 places under 5 um between TopMetal2 lines wider than 5 um beside each other for over 50 um
   power_mw 104.3 over the peak window, 75.0 over the whole workload (72%)

The run repeats run 24i exactly. The placed and tree databases and the
routed database equal run 24's byte for byte, and each ECO round's
database equals the one that run 24i took through the same round. The
final database and netlist are identical too, and the GDS differs only in
its date records (6,582,046 records, each equal once the library and cell
dates are left out). Its figures are therefore run 24i's:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 27
   * - Func setup at slow, typical, fast (ns)
     - +0.088, +1.789, +2.649
   * - Shift setup at slow (ns)
     - +1.103
   * - Hold, worst (ns)
     - +0.033 (shift, fast), +0.057 (func, fast)
   * - Clock-pin slew at typical (ps)
     - 134.0
   * - Port-register skew, ``core_clk`` at slow (ns)
     - 0.309 (limit 0.5)
   * - IR drop, functional (VDD, VSS)
     - 0.60%, 0.73% at 104.3 mW
   * - Stagger pairs at slow and fast (ns)
     - 1.256, 1.237, 1.320 and 1.252 to 1.264
   * - Nearest pin to the 0.4 ns limit (ns)
     - -0.374 (group 1, slow)
   * - Scan enable, setup at slow and hold at fast (ns)
     - +1.586, +0.122
   * - Capture hold at fast (ns)
     - +0.007
   * - Shift IR at 1.25 x 146.1 mW (VDD, VSS)
     - 1.31%, 1.23%
   * - Standard-cell area (um2)
     - 874,766

Run time
--------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Minutes
   * - Synthesis to detailed routing
     - 60
   * - Clock, capture and shift rounds
     - 11
   * - Functional round with its reroute
     - 53
   * - Trim and capture rounds
     - 5
   * - Last round with its reroute
     - 50
   * - Final steps, GDS, reports and picture
     - 12
   * - Sign-off command
     - 46 (with the release run beside it)
   * - Project checks
     - 34

Weak spots
----------

The block is signed off, but these margins are small and are listed in the
integration notes too:

- Capture hold at fast keeps +0.007 ns, on ``u_mbist.fail_macro[1]``
  behind its own clock buffer.
- Group 1's earliest clock pin lies 0.374 ns before its mean at slow.
- The worst setup path (``u_interp.tap_weights[8]`` into bank 0's
  ``partial_low[16]``) keeps +0.088 ns. Runs 24e to 24g showed that a
  reroute moves it by a few tens of picoseconds, so a change that reroutes
  the block can lose it. The run is repeatable at a fixed thread count. It
  was not repeated at another thread count.
