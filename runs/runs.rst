Runs of vpc_slice
=================

One row per run that decided something. WNS and TNS are setup at the slow
corner in ``func``, hold is the fast corner, and area is the standard-cell
area without macros. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 10 10 10 10 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 91b8d74
     - synthesis, two lanes
     - -
     - -
     - -
     - -
     - -
     - 1,476,962 with ABC buffers
   * - 02
     - 7763faa
     - placement, one lane
     - -0.057
     - -0.096
     - -0.211 (ideal clocks)
     - -
     - -
     - 635,778 after scan swap

   * - 03
     - bd3c952
     - placement, one lane, balanced groups
     - -0.352
     - -2.316
     - -0.208 (ideal clocks)
     - 5,598 (trial)
     - -
     - 634,000 after scan swap

   * - 04
     - working branch of 3d1749f
     - clock tree, global route stopped
     - -0.108
     - -0.247
     - -0.137 (shift, fast)
     - 5,047 to 7,854 GCells, not converging
     - -
     - -

   * - 05
     - 39f84cf placement, 7bc3efb tree
     - clock tree, global route with overflow
     - -1.038 (after the tree)
     - -143.5
     - met, both modes (flow repair)
     - 1,209 GCells after 50 rounds
     - -
     - -

   * - 06
     - dffd94a
     - global route, stopped after ten rounds
     - -2.563 (the tree repair's own figure)
     - -615.6
     - met (flow repair)
     - 8,275 GCells at round 10, centre column
     - -
     - -

   * - 07
     - 44fafa5
     - detailed route, stopped after nine passes
     - -1.370 (after the tree)
     - -11.7
     - met (flow repair)
     - 1,390 GCells after 50 rounds
     - 2,398 after the ninth pass
     - -

   * - 08
     - 44fafa5 placement and tree, 3344516 tree end
     - detailed route clean, antenna repair failed to place diodes
     - -
     - -
     - -
     - 45 GCells after 50 rounds
     - 0 after the fifth pass
     - -

   * - 09
     - 9c8b977 route, stock final stage (no ECO)
     - GDS, full sign-off run
     - -6.384 (sign-off, extracted)
     - -236.6
     - -0.308 (func, fast)
     - 45 GCells (run 08's global route)
     - 0 from the router, 8 NW.b1 markers from the kit's deck
     - 847,203

   * - 10
     - 0b29b85, clean build through ``make signoff``
     - GDS, ECO, full sign-off run and project checks
     - -1.074 (sign-off, extracted)
     - -84.9
     - -0.129 (shift, fast); func -0.014
     - 0 GCells after 7 rounds
     - 0 from the router and from the kit's deck
     - 851,358

   * - 11
     - 1376599 ECO on a copy of run 10's route (trial)
     - ECO and GDS, sign-off slack, electrical and clocks only
     - -1.333 (sign-off, extracted)
     - -147.1
     - -0.126 (shift, fast); func met
     - -
     - 0 from the router, decks not run
     - -

   * - 12
     - d8e4497, stages fenced in the centre column
     - clock tree, stopped
     - -1.558 (after the tree's repair)
     - -271.5
     - -
     - -
     - -
     - -

   * - 13
     - 6e6e1d8, stages fenced beside the centre column
     - placement, stopped after the tree
     - -46.8 (placed, ideal clocks)
     - -
     - -
     - -
     - -
     - -

   * - 13b
     - 6e6e1d8 without the stage fences (trial)
     - ECO and final database, sign-off not run
     - -0.627 (ECO's extraction, before its repair)
     - -
     - -
     - -
     - -
     - -

   * - 13c
     - f828dbc (synthesis and floorplan taken over)
     - GDS, ECO, full sign-off run, release run and project checks
     - -1.897 (sign-off, extracted)
     - -47.05
     - -0.079 (shift, fast); func +0.013
     - 0 GCells
     - 0 from the router and from the kit's deck
     - 871,140

   * - 14
     - dfff3f2, complex product in three stages
     - global route, stopped (94 overflows)
     - -0.636 (after the tree, placement parasitics)
     - -2.79
     - -
     - 94 (total overflow)
     - -
     - -

   * - 15
     - 6f3d81f
     - detailed route, stopped (rebuffer chain)
     - -0.801 (after the tree, placement parasitics)
     - -3.11
     - -
     - 58 (total overflow)
     - -
     - -

   * - 15b
     - tree at fef6620, route at ac148d7 (placement of run 15)
     - detailed route with its antenna rounds, stopped
     - -1.219 (global-route parasitics)
     - -30.66
     - -
     - 55 (total overflow)
     - 0 before the last antenna round
     - -
   * - 16
     - 3cd1e64
     - tree stage, stopped (placement byte for byte run 15's)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 17
     - cf7887f, ECO at e5d495c
     - sign-off (SIGNOFF FAIL: slack, electrical, record)
     - -5.469 (-1.334 on global routes before the ECO)
     - -219.8 (-15.20)
     - -0.079 (func and shift, fast)
     - 0
     - 0
     - 851,487
   * - 18
     - run 17's routed database, ECO at 30c9d2a to 38d33b7
     - ECO, five tries, no final database (the fifth was in its detailed route when the work stopped)
     - -0.828 (extracted, shift round's output)
     - -5.0
     - -
     - -
     - fourth try 745 after the 13th pass
     - -
   * - 19
     - ebd2010, ECO at 38d33b7
     - ECO, in its detailed route when the work stopped
     - -0.588 (global routes)
     - -17.20
     - -
     - 0
     - 0 (route stage)
     - -
   * - release 1.0
     - 2bd0a07 on run 17
     - release run and hand-off (SIGNOFF FAIL: slack, electrical)
     - -5.469
     - -219.8
     - -0.079
     - 0
     - 0
     - 851,487
   * - 19b
     - 0774f52 on run 19's routed database
     - sign-off of the route stage without the ECO (SIGNOFF FAIL: clocks, record; open: slack, electrical)
     - -2.324
     - -144.2
     - -0.035
     - 0
     - 0
     - -
   * - 20
     - run 19's tree stage, 26e4a47 and 688a808
     - global route with repairs (stopped: -7.635 after the incremental route)
     - -1.643 before repair (global routes)
     - -
     - -
     - 0
     - -
     - -
   * - 21
     - 3b2a3c8
     - global route (stopped)
     - -7.452 (global routes)
     - -
     - -
     - 91
     - -
     - -
   * - 22
     - 3b2a3c8, density 0.62 (as 8299095)
     - routed clean; ECO on the routed database rerouting the block
     - -1.526 (global routes)
     - -16.49
     - -
     - 0
     - 0 (route stage)
     - -
   * - 22b
     - 8299095 on run 22's routed database
     - sign-off of the route stage without the ECO
     - -1.552
     - -8.94
     - -0.025 (shift)
     - 0
     - 0
     - 877,903
   * - 23
     - run 22's tree stage, repair with buffers
     - global route (stopped)
     - -2.189 (global routes)
     - -
     - -
     - 0
     - -
     - -
   * - 24
     - 1eed363 (one-hot weight selects, clock pins off trunks)
     - final database after the ECO, signed off
     - -0.397
     - -2.46
     - -0.023 (shift)
     - 0
     - 0 (route stage and ECO)
     - -
   * - 24b
     - 1eed363 on run 24's routed database
     - sign-off of the route stage without the ECO
     - -0.717
     - -4.93
     - -0.022 (shift)
     - 0
     - 0
     - 868,276
   * - 25
     - 7392158 (stronger timing weights in placement)
     - global route (stopped by GRT-0229 in its repair)
     - -1.205 (global routes, before repair)
     - -
     - -
     - 0
     - -
     - -
   * - 26
     - 022f686 (a tap-weight copy for each part)
     - tree stage (stopped, placement worse)
     - -1.078 (tree stage, placement parasitics)
     - -46.4
     - -
     - -
     - -
     - -
   * - 24c
     - 9dd100e on run 24's routed database
     - final database after the four-round ECO, signed off
     - -0.412
     - -2.84
     - -0.041 (shift)
     - 0
     - 0 (ECO)
     - 871,547
   * - 24d
     - ab59a69 on run 24c's functional round
     - final database after the six-round ECO, signed off
     - -0.028
     - -0.07
     - +0.001 (shift)
     - 0
     - 0 (ECO)
     - 874,370
   * - 24e
     - e806b6d on run 24c's functional round
     - final database after the six-round ECO, signed off
     - +0.022
     - 0
     - -0.003 (shift)
     - 0
     - 0 (ECO)
     - 874,530
   * - 24f
     - 68fb67c on run 24e's trim round
     - final database, flow report only
     - -0.024
     - -0.02
     - +0.035 (shift)
     - 0
     - 0 (ECO)
     - -
   * - 24g
     - 83f5424 on run 24e's trim round
     - final database, flow report only
     - -0.030
     - -0.04
     - -
     - 0
     - 0 (ECO)
     - -
   * - 24h
     - 646fc14 on run 24c's functional round
     - final database, flow report only
     - +0.069
     - 0
     - +0.038 (shift)
     - 0
     - 0 (ECO)
     - -
   * - 24i
     - 772e856 on run 24c's functional round
     - final database after the seven-round ECO, signed off
     - +0.088
     - 0
     - +0.033 (shift)
     - 0
     - 0 (ECO)
     - 874,766
   * - 27
     - 7e4a4ee
     - ``make signoff`` from a clean checkout, signed off
     - +0.088
     - 0
     - +0.033 (shift)
     - 0
     - 0 (ECO)
     - 874,766
   * - release 2.0
     - 7e4a4ee on run 27
     - release run and hand-off (SIGNOFF PASS)
     - +0.088
     - 0
     - +0.033 (shift)
     - 0
     - 0
     - 874,766

Records: ``01_first_synthesis.rst`` (the lane decision),
``02_first_placement.rst``, ``03_placement_grid_fix.rst``,
``04_scan_and_clock_tree.rst``, ``05_channel_fences.rst``,
``06_connected_fences.rst``, ``07_timing_driven.rst``,
``08_channel_mouths_once.rst``, ``09_first_gds.rst``,
``10_clean_build.rst`` (with run 11) and ``10_handoff.rst`` (hand-off views
from run 10's database, no new layout), ``13_closure.rst`` (runs 12 to
13c), ``14_pipeline.rst`` (runs 14 to 15b), ``17_density.rst`` (runs 16 and
17, the density trial and the ECO's functional round), ``18_eco_route.rst``
(runs 18 and 19, the ECO's routing and two trials), ``release_1_0.rst``,
``20_parasitics.rst`` (runs 19b to 23, the wire parasitics and the repairs
ahead of detailed routing), ``24_weight_select.rst`` (runs 24 to 25, the
one-hot weight selects, clock pins on trunk nets and the placement weights),
``26_eco_rounds.rst`` (runs 26 and 24c, the reverted tap-weight copies, the
ECO's clock round and capture-register moves), ``24d_trim_round.rst`` (run
24d, the rounds after the functional reroute), ``24e_channel_branches.rst``
(runs 24e to 24i, the late channel branches and the last misses),
``27_clean_signoff.rst`` (the sign-off from a clean checkout) and
``release_2_0.rst``. ``test_work.rst`` records the macro
rule check in the bench and the proofs of surviving mutants, with no flow
run.
