Wire parasitics and runs 19b to 22
==================================

Run 19 routed clean and read -0.588 ns on its global routes, so its route
stage was signed off as it stood, without the ECO, as run 19b. Sign-off read
-2.324 ns. This record follows that gap to the wire capacitances that every
stage of the flow estimated with, and to the repairs that are now made ahead
of detailed routing.

Run 19b: the route stage signed off
-----------------------------------

Run 19b is run 19's ``5_route.odb`` taken as the final database (commit
0774f52, ``6_1_fill.odb`` copied from it), through ``make final``, the
sign-off command and the project's checks. Sign-off gave ``SIGNOFF FAIL``
with clocks and record failed and slack and electrical open:

::

   fail setup/func/slow_1p08V_125C: -2.3237 ns (at least 0),
        u_seq.weight_row[0]$_SDFF_PN0_/Q to u_regs.weight[11]$_SDFF_PN0_/D;
        190 of 14211 endpoints miss, by 144.2 ns in all
   fail hold/func/fast_1p32V_m40C: -0.035061 ns, 6 of 14185 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.10259 ns, scan_in[3] to
        u_apb.request_wdata[7]$_DFFE_PP_/SCD; 10 of 11918 endpoints
   fail output_hold/shift/fast_1p32V_m40C: -0.027358 ns, out_valid
   fail slew/func/slow_1p08V_125C: 1 pins over (bank 1 A_DIN[33], 0.635 ns)
   fail capacitance/func/slow_1p08V_125C: 5 pins over
   fail port_buffers: 22 ports meet logic with no buffer or pad between
   fail slew/func/typ_1p20V_25C (clocks): 167.98 ps (at most 150),
        u_regs.g_table[9].entry[34]$_DFFE_PN0P_/CLK; 5 of 5227 pins over

Every other check of the command passed, DRC and LVS among them. The
project's checks passed except the stagger at slow, where group 2 to group 3
read 1.367 ns at nominal offsets (1.15 to 1.35 required); every clock pin lay
within 0.4 ns of its group's mean at both corners.

The worst path loses 4.0 ns in a chain of six ``sg13g2_buf_1`` from
placement's repair, and 1.79 ns in a ``nand3_1`` that drives 164.5 fF. The
flow's own estimate of that net on the global routes was 100 fF.

Cause: the wire capacitance estimate
------------------------------------

A sample of 2,667 nets was compared between the global-route estimate of
run 19's ``5_1_grt.odb`` and sign-off's slow-corner SPEF. Short nets came
out lighter in the SPEF and long ones heavier (sum of wire capacitance 1.31
times the estimate for nets estimated at 50 to 100 fF). A least-squares fit
of the SPEF's wire capacitance over the routed length of each layer, on
1,947 of those nets with their lengths from the routed database (median
error 15%), gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fit at slow (fF/um)
     - Fit without the 1.12 (fF/um)
   * - Metal2
     - 0.169
     - 0.184
     - 0.164
   * - Metal3
     - 0.183
     - 0.195
     - 0.175
   * - Metal4
     - 0.166
     - 0.215
     - 0.192
   * - Metal5
     - 0.086
     - 0.200
     - 0.179

Sign-off scales the rule file's capacitance by 1.12 at slow and 0.88 at
fast. Every stage now estimates with the fitted values and those factors
(commit 688a808), and the flow's own extraction, in the ECO and the final
report, scales per corner the same way. On run 19's global routes the
worst path then reads -2.034 ns (TNS -137.26 ns) against -0.552 ns with the
platform's values, and ``_32018_`` 133.7 fF. The flow's extraction of run
19b's final database equals sign-off's: -2.324 ns, TNS -144.21 ns, and hold
-0.035 ns at fast.

APB crossings
-------------

121 of run 19b's 190 setup misses ran from ``u_apb.request_addr`` into the
weight table and ``u_regs.response_rdata``, under the crossing's bound of
one core period. The held request is loaded on the APB edge that raises
``request_level``, and the first core register to use it samples three core
edges after the synchronizer's first, so the bound is now two periods
(commit 8291dc0). With it, run 19b's extraction reads -2.324 ns over 69
endpoints (TNS -44.30 ns): ``u_seq.weight_row`` into ``u_regs.weight`` (36),
``u_interp.tap_weights`` (14), ``u_anchor.word_half`` (8) and the transport
registers into the interpolator (5).

Run 20: repairs on the global routes
------------------------------------

Run 20 took run 19's tree stage (``4_1_cts.odb``) through the new shift and
capture hold sessions and a global-route stage that repaired design rules,
setup and functional hold on the global routes (commit 688a808). The first
attempt ran each repair in a session of its own on the global routes read
back from the database, and the incremental route stopped on a two-pin net
(``GRT-0183`` heap underflow in the 3D maze route), in the capture round and
again inside the shift round's hold repair. The repairs were then moved into
the global-route session itself.

Before the repair the global routes read -1.643 ns. The repair inserted 77
buffers for design rules and 293 for setup and resized 472 cells, and read
-1.111 ns. The incremental route that followed laid ``_01814_``, whose two
pins are 250 um apart, along 3.9 mm of guides, and the stage ended at
-7.635 ns:

::

   _56093_/Y (sg13g2_nand3_1)   0.538 pF  slew 7.298  delay 5.204
   u_interp.g_part[0].g_bank[0].partial_low[23]$_DFF_P_/D

A fresh global route of the repaired placement, in a scratch session, read
-2.855 ns (TNS -46.77 ns) with ``_01814_`` at 143 fF. The repair's buffers sit
at the weight table, where the cells fill 72.5% of the area between x 600
and 1,280 um and y 780 and 1,180 um and the routes are full. The
global-route stage now repairs setup by sizing alone and routes the block
afresh after the repair (commit 3b2a3c8). Run 20 was stopped there.

A soft placement blockage of 55% density over that area, tried on run 21's
placement input, stopped global placement with ``GPL-0307`` (divergence).

Runs 21 to 23: the fitted parasitics from placement on
-------------------------------------------------------

Run 21 was ``make`` from an empty build folder at commit 3b2a3c8, with the
fitted parasitics in every stage. The tree stage's repair ended at +0.193 ns
on placement parasitics, but the global route ended with 91 overflowing
GCells, all between x 400 and 800 um and y 600 and 1,000 um (the weight table
and the mouths of banks 0 and 2), 5.16 m of wire against 4.73 m in run 19,
and -7.452 ns before its repair. The repairs after placement and the tree
now see the true loads and add more cells in that area. Run 21 was stopped
there.

Run 22 is the same build with a placement density of 0.62 (the setting of
commit 8299095). Its tree stage read -0.705 ns after the repair, where the
placer had spread the interpolator's bank 0 products further than at 0.68,
but its global route ended with no overflow, 4.76 m of wire and -1.721 ns.
The repair by sizing brought that to -1.544 ns, and the fresh route after it
read -1.526 ns (TNS -16.49 ns over 63 endpoints).

Run 23 repeated run 22 from its tree stage with the setup repair allowed to
insert buffers. The repair reached -1.314 ns with 328 buffers, and the fresh
route after it read -2.189 ns, so buffers stay out of that repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Tree stage
     - Global route, before repair
     - After repair and fresh route
     - Overflow
   * - 21
     - 0.68
     - +0.193
     - -7.452
     - stopped
     - 91
   * - 22
     - 0.62
     - -0.705
     - -1.721
     - -1.526 (sizing)
     - 0
   * - 23
     - 0.62
     - as run 22
     - -1.721
     - -2.189 (buffers)
     - 0

On run 22's global routes the 63 endpoints that miss are the interpolator's
first multiplier stage (28 from the transport registers, 6 from
``u_interp.tap_weights``), its second stage (9), ``u_seq.weight_row`` into
``u_regs.weight`` (6) and ``u_interp.interpolated`` (4). The first stage is
a 16x9 product in one cycle, about 7 ns of logic at the slow corner.

Run 22b: run 22's route stage signed off
----------------------------------------

Run 22's detailed route ended with no violation after its antenna rounds.
Its ``5_route.odb`` was taken as the final database, as for run 19b, in a
checkout of commit 8299095 (whose flow files equal run 22's but for a
comment), through ``make final``, the sign-off command and the project's
checks:

::

   SIGNOFF FAIL vpc_slice (not signed off): 26 passed; failed: clocks,
   record; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -1.5524 ns (at least 0),
        u_interp.tap_weights[12]$_DFF_P_/Q to
        u_interp.g_part[0].g_bank[0].partial_low[21]$_DFF_P_/D;
        29 of 14340 endpoints miss, by 8.939 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.025446 ns, pt_in[29] to
        u_pass.stage1[29]$_DFF_P_/D; 3 of 12047 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _59280_/B 2.806 ns
        (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_interp.g_part[0].g_bank[0].product[8]$_DFF_P_/Q 434.3 fF
   fail slew/func/typ_1p20V_25C (clocks): 229.45 ps (at most 150),
        u_anchor.macro_addr[14]$_DFF_P_/CLK; 2 of 5227 pins over

The record fails because ``runs/signoff.csv`` still holds run 17's figures
(setup, power, the crossings' bound). DRC, LVS, antennas, IR (0.70%),
crossings, equivalence and the gate-level bench pass, and every port is
buffered. The flow's own extraction in the final report read the same
-1.552 ns and TNS -8.939 ns.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 17 (release 1.0)
     - Run 19b
     - Run 22b
   * - Func setup WNS at slow (ns)
     - -5.469
     - -2.324
     - -1.552
   * - Endpoints missing setup
     - 290
     - 190
     - 29
   * - TNS (ns)
     - -219.8
     - -144.2
     - -8.94
   * - Worst hold (ns)
     - -0.079
     - -0.103 (shift)
     - -0.025 (shift)
   * - Slew and capacitance pins over
     - 64 and 15
     - 1 and 5
     - 4 and 2
   * - Ports without a buffer
     - 0
     - 22
     - 0
   * - Clock-pin slew at typical (ps)
     - 139
     - 168
     - 229
   * - Standard-cell area (um2)
     - 851,487
     - -
     - 877,903
   * - Power over the peak window (mW)
     - 98.2
     - 101.2
     - 105.2

The worst path ends on an ``xnor2_1`` that drives 92 fF to a buffer far from
it, and its capture clock arrives 0.3 ns before its launch clock. The ECO's
functional round on run 22's routed database repaired it to -0.806 ns on the
extraction (36 cells resized, 40 buffers for design rules and 50 hold
buffers over the three rounds) and then routed the block again.

Not finished
------------

The ECO on run 22's routed database routed the block again with a fresh
global route (no overflow, -1.537 ns on the global routes after its repair's
-0.806 ns on the extraction), and its detailed route stood at 33 violations
from its seventh to its ninth pass and at 12 after its sixteenth when this
record was written, so ``make
signoff`` at commit 8299095 has no final database yet and run 22b's figures
are those of the route stage. Run 22b's stagger, scan-enable,
capture-hold and power-average checks ran on its database (scan enable now
passes at both corners, worst +1.993 ns), and its record check compares
against run 17's figures in ``runs/signoff.csv``, which no ``--record`` run
has replaced.

Next
----

- The interpolator's first multiplier stage (a 16x9 product in one cycle)
  is most of the setup misses at both densities. A three-way split of each
  coefficient, with a three-term sum in the second stage, shortens it, but
  adds about 176 flops, and the scan groups must stay within 5%.
- Relieve the routes at the weight table at density 0.68 rather than by
  spreading the whole block, so that the interpolator's products stay
  together.
- Give the ECO's reroute a way to leave the unchanged nets' wires in place,
  or keep its changes so few that the route stage's result stands.
- Stagger at slow: the BIST compare registers of anchor banks 0 and 1 hang
  on late leaves of group 0's tree.
