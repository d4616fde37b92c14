Pipeline change and runs 14 to 15b
==================================

Run 13c missed functional setup by 1.897 ns, and its worst paths were logic
depth rather than placement: a whole 16x12 product in the first stage of the
complex product (7.3 ns of logic in 44 levels from ``u_interp.interpolated``
into ``u_cmac``), and the weight registers in ``u_regs`` driving the
interpolator's partial products over the wires from the table. Runs 14 to
15b carry the RTL change that follows from it and the flow changes that the
other misses called for. Every run used eight threads on CPUs 0 to 7.

What changed since run 13c
--------------------------

- RTL (commit 188308b): the complex product takes three stages. C1 forms two
  16x6 partial products of each real product (the low six symbol bits taken
  unsigned), C2 their sum and C3 the real and imaginary sums, so a row leaves
  one cycle later (``out_valid`` 30 cycles after element 0 issues). The
  weights are read from the table in stage 2 and copied into the
  interpolator in stage 3 (``u_interp.tap_weights``), and weight-table row 3
  moves to the table's own group. The bench passes unchanged (15 of 15 runs,
  100% lines and branches, golden cases included) and the mutants pass with
  the same six survivors as before. The proofs of ``make formal`` read the
  whole slice, so they were run again on the new RTL (41 minutes on six
  CPUs): each of the four mutants is proved equivalent (PASS) and each bad
  input fails, as before.
- The ECO has a third round, hold on the shift constraints, for the chain
  heads behind ``scan_in`` and the APB inputs.
- The ECO's resizer estimates from the global routes. With the extracted
  parasitics alone it gave every net it changed no wire (EST-0027), and run
  13c's functional round reported -0.952 ns where sign-off read -1.897 ns.
- The tree's setup repair keeps a margin of 0.4 ns (``SETUP_SLACK_MARGIN``).
- The 136 nets between the pass-through stages get a sg13g2_buf_4 half way.

Parasitics on run 13c's routed database
---------------------------------------

The margin and the ECO's estimate rest on one measurement, made on run 13c's
``5_route.odb`` before its ECO, with the flow's constraints at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Parasitics
     - Setup WNS (ns)
     - TNS (ns)
   * - Placement estimate
     - -0.978
     - -14.30
   * - Global routes
     - -1.437
     - -80.42
   * - Extracted, the ECO's own reading
     - -1.369
     - -
   * - Sign-off, after the ECO
     - -1.897
     - -47.05

Run 14
------

Commit dfff3f2. The RTL change held the groups within 5% (1292, 1362, 1296
and 1281 flops with the APB flops in group 3) with 44,092 cells from
synthesis (43,562 in run 13c). After the tree the setup repair
left -0.636 ns on placement parasitics (TNS -2.79 ns), with the transport
registers into the interpolator's partial products worst. The first stage of
the complex product, which had missed by 1.9 ns, read +0.105 ns.

In that run the tree's repair also split every wire over 600 um. Global
routing then ended with 94 overflows after 50 extra iterations, all in the
band over the west anchor column near the centre column (x 480 to 820 um,
y 680 to 960 um). Against run 13c's tree database that box held 142 more
long-wire buffers and 45 wire-length buffers, over the same weight-table and
pass-through registers. The run was stopped there. A second ``make`` started
in the same build folder had also remade synthesis and placement there,
because the flow's settings had been committed after the run started, and it
removed the tree database, so nothing later was taken from run 14. The wire
limit was replaced by the buffers on the pass-through's middle leg alone.

Run 15 and the rebuffer chain
-----------------------------

Commit 6f3d81f, from an empty build folder. It also ran the setup repair a
second time, with buffers, whenever a miss was left after the chained
rebuffer cells were removed. The tree stage reported:

::

   repair_timing -setup (first)        WNS -0.366 ns
   Chained rebuffer cells removed: 164
   repair_timing -setup -skip_buffering WNS -0.334 ns
   repair_timing -setup (second)        WNS -0.299 ns

The tree database then read -0.801 ns on placement parasitics, 15 endpoints,
all from ``u_anchor.g_transport`` into ``u_interp`` partial products. The
worst of them runs through 32 sg13g2_buf_1 rebuffer cells one behind another
(3.6 ns), strung by the second repair. Without them the path arrives about
2.8 ns early. The second repair now runs only where the removal lost slack,
as before (commit fef6620), and run 15 was stopped in detailed routing. Its
global route ended with 58 overflows in the same box.

A move of late clock gates two levels up the tree, where the net above them
already drove eight pins, was tried on run 15's placement for the stagger
(the BIST compare gates of anchor channel 0 hang under a channel mouth
buffer and a spine buffer of eight loads). It moved 74 gates in the first
leaf round against 29, and the latest clock pin went from +0.574 to +0.757 ns
after the tree's mean, because the moved gates loaded the mouth buffers'
short nets and delayed every pin behind the spine buffers. It was taken out
before the tree stage finished and is not in any run.

Run 15b
-------

Run 15b is ``make signoff`` in run 15's build folder, with run 15's
synthesis, floorplan and placement (built there from empty at commit
6f3d81f, whose RTL and scripts up to placement did not change after it). The
tree stage was built again at commit fef6620. Its global route ended with 55
overflows in the same box, and the antenna repair's incremental reroute
after its first 337 diodes had not ended after 30 minutes, so that stage was
stopped and started again at commit ac148d7, which leaves the diodes to the
detailed-route stage when overflow is left.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Func setup at slow
     - Run 13c
     - Run 15
     - Run 15b
   * - After the tree, placement parasitics (flow's repair log)
     - -0.901 ns
     - -0.299 ns
     - -0.334 ns
   * - Tree database, placement parasitics, WNS / TNS
     - -0.975 ns / -
     - -0.801 ns / -3.11 ns
     - -0.398 ns / -1.55 ns
   * - Global-route database, global-route parasitics, WNS / TNS
     - -1.437 ns / -80.42 ns (routed database)
     - -
     - -1.219 ns / -30.66 ns
   * - Global-route overflow (total)
     - 0
     - 58
     - 55

On the global routes the worst classes of run 15b are the interpolator's
partial products from the local weight copy (-1.219 ns, 19 endpoints) and
from the transport registers (-1.185 ns, 10), the third stage of the complex
product (-0.745 ns), and ``u_interp.interpolated`` into its first stage
(-0.683 ns, 14), 120 endpoints in all. Each of these paths reads 0.6 to
0.9 ns worse on the global routes than on placement parasitics, so the 0.4 ns
margin of the tree's repair was not enough. The last stage of the worst
path on placement parasitics is a small XNOR driving 73 fF to a flop placed
away from its cone, behind a long-wire buffer (0.84 and 0.44 ns).

The detailed route reached 0 violations in its own passes (17,880 after the
first), and then the stage's antenna repair ran four rounds, each followed
by the router: 386 violations (609 diodes, routed to 0 again), 39 (51
diodes, to 0), 9 (10 diodes, to 0) and 2 (2 diodes). The run was stopped in
the router's pass after that last round, at 103 violations, when the
session's time ran out. The ECO, the final database and sign-off were not
reached, so run 15b gives no extracted or signed-off figure.
