Placement density and runs 16 to 17
===================================

Run 15b showed the datapath's setup misses growing by 0.6 to 0.9 ns from
placement to global routes, and its global route overflowed in the band over
the west anchor column. Both had one cause in the placement: at a density of
0.50 the placer spread the cells evenly over the free core (about 45% in
every 160 um tile), so the interpolator's bank 0 multipliers lay up to 400 um
west of their registers, in that band, beside the weight table and the
pass-through's first stage. Runs 16 and 17 used eight threads on CPUs 0 to 7.

Cause in run 15b
----------------

The worst path on run 15b's global routes runs from ``u_interp.tap_weights[3]``
to ``u_interp.g_part[1].g_bank[0].partial_low[12]`` (-1.219 ns). Its logic
sits at x 628 to 655 um, its end flop at x 1,075 um:

::

   place15404/X (sg13g2_buf_1)   0.209 pF  slew 1.320  delay 1.045
   _52697_/X    (sg13g2_xor2_1)  0.185 pF  slew 2.357  delay 1.865
   partial_low[12] setup                              0.685

The flops of ``u_interp.g_part[0].g_bank[0].partial_low`` spread from x 178
to 1,237 um and ``u_anchor.g_transport[0]`` from 243 to 991 um, while the
centre column runs from about 815 to 1,723 um.

Density trial
-------------

Placement was run again from run 15's floorplan at three densities, each
followed by a global route of the placed database with ideal clocks (no
tree, no repair), in a scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup at slow, ideal clocks
     - 0.50
     - 0.60
     - 0.68
   * - Placement parasitics, WNS / TNS (ns)
     - -1.712 / -50.86
     - -0.833 / -18.44
     - -1.090 / -20.48
   * - Global-route parasitics, WNS / TNS (ns)
     - -2.179 / -133.35
     - -1.597 / -88.32
     - -1.492 / -82.17
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - ``g_part[1].g_bank[0].partial_low``, x span (um)
     - 552 to 1,152
     - 367 to 1,084
     - 661 to 1,149
   * - ``u_cmac.product[0]``, x span (um)
     - 1,561 to 2,252
     - 1,461 to 1,951
     - 1,451 to 1,738

At 0.68 the complex product no longer reaches into the east band, and the
interpolator's bank 0 products leave the west band. We took 0.68 (commit
cf7887f).

Run 16
------

Run 16 was ``make signoff`` from an empty build folder at commit 3cd1e64,
whose scripts for each stage equal those that built run 15b's database. Its
floorplan and placed databases were byte for byte those of run 15
(``3_place.odb`` md5 1503d2ff), so the flow repeats exactly at eight threads.
It was stopped in the tree stage, since it could only repeat run 15b, and
the density change went into run 17. Run 15b's own detailed route was
started again from its global-route database on CPUs 8 to 14 (run 15d). It
repeated run 15b's router figures (17,880 violations after the first pass)
and was stopped during its antenna rounds once run 17 had routed.

Run 17
------

Run 17 is ``make signoff`` from an empty build folder at commit cf7887f. The
tree stage took 9 minutes, global route 15 and detailed route 74 with its
antenna rounds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Func setup at slow
     - Run 15b
     - Run 17
   * - After the tree, flow's repair log
     - -0.334 ns
     - -0.289 ns
   * - Tree database, placement parasitics, WNS / TNS
     - -0.398 ns / -1.55 ns
     - -0.295 ns / -0.48 ns (4 endpoints)
   * - Global-route database, global-route parasitics, WNS / TNS
     - -1.219 ns / -30.66 ns (120 endpoints)
     - -1.334 ns / -15.20 ns (88 endpoints)
   * - Global-route overflow (total)
     - 55
     - 0 (9 GCells at round 10, then none)
   * - Detailed route
     - 17,880 violations after the first pass, four antenna rounds
     - 0 violations, no antenna violation, 0 DRC

On the global routes the datapath paths of run 17 are at -0.474 ns and
better. The worst path is a single one, the weight-table read from
``u_seq.weight_row[2]`` into ``u_regs.weight[13]``: the table's read select
passes eight placement buffers, and the last gate of the row multiplexer
(a21oi_2 at x 984 um) drives 0.356 pF to the register at x 616 um
(2.3 ns of slew).

The tree reads well in the flow's clock report except one branch. A level-5
buffer of group 2 at (1,280, 367) um drives the output stage's row 3 gates at
the south edge and two leaf buffers in the east column, about 1.5 mm of wire
and 0.30 pF. The gates' clock pins slew at 0.66 ns at the typical corner
(placement estimate), and row 3's flops come 0.605 ns after their group's
mean at slow.

Clock-wire repair
-----------------

OpenROAD's ``repair_clock_nets`` puts repeaters on clock wires over a given
length. On run 17's tree database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement estimate
     - Run 17 as built
     - Limit 700 um
     - Limit 450 um
   * - Buffers added
     - -
     - 8 in 6 nets
     - 43 in 28 nets
   * - Clock pins over 0.15 ns at typical
     - 9 (worst 0.658 ns)
     - 6
     - 0
   * - Latest pin after its group's mean, slow
     - +0.605 ns (group 2)
     - +0.456 ns
     - +0.481 ns (group 0)

At 300 um (102 buffers in 54 nets) the group means moved out of the stagger
window (G0 to G1 1.380 ns, G1 to G2 1.066 ns). Added to the ECO's capture
round (commit 4e954e7), the repair dropped the global routes that the
round's estimates need (EST-0005, on run 13c's routed database), and placed
after the hold repair it stopped with ODB-1200 on one of its own buffers, so
the change was reverted (commit f476090) before run 17 reached its ECO.

The repair was then tried in the tree stage instead, after the channel
mouths and before the balance, on run 17's placement (a scratch run to global
route, CPUs 8 to 14). It put 45 buffers on 29 nets and left 3 clock pins
over 0.15 ns at typical (worst 0.162 ns). After the balance the latest pins
were +0.481 ns (group 0, ``u_regs.g_table[1].entry[13]``) and +0.445 ns
(group 2, bank 1 copy 0's clock) at slow, and on the global routes setup read
-2.022 ns (one APB request register into ``u_regs.response_rdata``) with the
datapath at -0.704 ns, TNS -14.10 ns. It is not in the flow.

ECO of run 17
-------------

The capture and shift rounds ran as written. The capture round read
-2.591 ns of setup in capture on the extracted parasitics (-1.714 ns on the
global routes) and put in 88 hold buffers for 95 endpoints, and the shift
round put in 38 for 55 endpoints (shift hold -0.087 ns before). The
functional round failed three times before it ran, each time in its first
minutes:

- Port buffers inserted after the estimate from the global routes were each
  legalized by a detailed placer that had not been set up in the session,
  and openroad stopped on signal 8 in ``dpl::Opendp::pointOffMacro``. The 24
  port buffers went in without trouble once they came before the estimate.
- With the port buffers first, the estimate had no routes (EST-0005), since
  any change of the netlist after ``global_route -start_incremental`` left it
  none.
- After a full global route in the round, the estimate read -3.637 ns
  against -0.828 ns extracted (the extraction leaves out the 1,691 nets that
  the hold rounds had unwired), and ``repair_design`` stopped on a net whose
  global route reached only one of its two pins (RSZ-0074).

The functional round therefore repairs on the extracted parasitics, as run
13c's did (commit e5d495c), and the hold rounds keep the estimate from the
global routes. The functional round was started again by hand from the shift
round's database with the same commands as ``flow/flow.mk``, and ``make
signoff`` then went on from the final database. The change to the script
touches only the functional round, so the capture and shift databases are
those that commit e5d495c makes.

Sign-off of run 17
------------------

The sign-off command ran on the final database of commit e5d495c's ECO.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Func setup at slow
     - WNS (ns)
     - TNS (ns)
   * - Global-route database, global-route parasitics (before the ECO)
     - -1.334
     - -15.20
   * - ECO functional round, extracted, before its repairs
     - -0.828
     - -
   * - Sign-off, extracted, 5% OCV
     - -5.469 (290 endpoints)
     - -219.8

The worst paths end on single-load nets that the ECO's full reroute left with
hundreds of femtofarads:

::

   _76233_/Y  (sg13g2_a21oi_1)  456.5 fF  slew 5.836  delay 4.241
     u_apb.request_addr[4] to u_regs.response_rdata[12], max delay 7.27 ns, -5.469 ns
   _52687_/X  (sg13g2_xor2_1)   328.5 fF  slew 4.200  delay 3.120
     u_anchor.g_transport[0].transport[22] to
     u_interp.g_part[1].g_bank[0].partial_low[17], -4.352 ns

``_52687_`` stands at x 589 um in the band over the west anchor column and
its flop at x 980 um, in the routed database as in the final one, so the
bank 0 products' last gates still lie west of the centre column at a density
of 0.68, although their registers moved in. The electrical misses have the
same cause (64 pins over the slew limit at slow, worst 5.879 ns at
``_76237_/B``), and 15 pins over capacitance are mostly the ECO's hold
buffers driving long nets (``hold22438``, 502.5 fF against 300). Hold misses
by 0.079 ns at fast in both modes, on scan-data pins inside the weight table.
Clocks pass: on the extracted parasitics the clock slew stays within the
limit, where the tree stage's placement estimate had read 0.66 ns.

We did not time the routed database before the ECO with sign-off's
extraction, so how much of the loss the reroute made, against what the
routes of the detailed-route stage already held, is not separated. Next:

- keep the interpolator's and complex product's gates in the centre column
  with a placement region found by connection, as the channels' fences are;
- time the routed database before and after the ECO with the same
  extraction, and route only the nets that the functional round changed if
  the full reroute is the cause.

The command's verdict::

   SIGNOFF FAIL vpc_slice (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` still held run 13c's figures
(setup, power, cell area, wire length and the endpoint counts moved). A run
of the command with ``--record``, limited to the checks that give the
recorded figures, then wrote run 17's figures there. The
project's checks were run one by one on the sign-off results, the targets
that ``make signoff`` runs after the command:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figure
   * - ``make stagger``
     - fail
     - slow: group 0 to group 1 1.132 ns apart (1.15 to 1.35 required), 40
       pins more than 0.4 ns from their group's mean, worst +0.577 ns in the
       weight table's rows 0 and 1; fast passes
   * - ``make scan-enable``
     - fail
     - slow: group 0's clock gates -0.093 ns (``u_regs.g_table[1]`` gate
       copies), flops +0.437 ns; fast passes
   * - ``make capture-hold``
     - pass
     - both corners
   * - ``make shift-ir``
     - pass
     - VDD 1.362%, VSS 1.278% at 1.25 x 141.4 mW
   * - ``make power-average``
     - pass
     - 98.2 mW over the peak window, 69.5 mW over the whole workload (71%)
   * - ``make scan-check``, ``scan-shift``, ``bist-netlist``
     - pass
     - groups 1292, 1362, 1296, 1277 flops, chains of 326 to 327
   * - ``make fourstate``, ``floorplan-final``, ``topmetal2``
     - pass
     - 52.6% at the start of placement, no TopMetal2

No release run and no hand-off views were made from run 17, so the
integration notes still give run 13c's figures.
