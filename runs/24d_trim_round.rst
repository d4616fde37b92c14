Rounds after the functional reroute (run 24d)
=============================================

Run 24c showed that the ECO's functional round undoes part of its own work.
Its repair reached -0.090 ns on the extraction, and after its full reroute
sign-off read -0.412 ns. The clock round had brought the four group means
within 0.062 ns of each other, and at sign-off they lay 0.118 ns apart.
The shift hold that the shift round had met came back at four endpoints,
and two clock pins of ``u_mbist.fail_macro`` went over the slew limit. The
ECO therefore gets two more rounds on the functional round's result, and
run 24d is run 24c's functional round taken through them.

What the extraction showed
--------------------------

The flow's extraction of run 24c's final database equals sign-off's
(-0.412 ns). On every path within 0.3 ns of a miss, 41 drivers sent an edge
slower than 0.5 ns down their net, for example:

::

   _63806_/Y       sg13g2_xnor2_1    71 fF  slew 0.931  bank 0 partial_high[21]  -0.412
   _69808_/Y       sg13g2_o21ai_1           slew 2.228  u_regs.weight[4]        -0.200
   _69002_/Y       sg13g2_nor3_1            slew 1.538  u_regs.weight[25]       -0.162
   place17576/X    sg13g2_buf_1             slew 0.977  u_regs.weight[25]       -0.162

The functional round could not fix them itself. On extracted parasitics the
resizer gives a net that it splits no wire (EST-0027), and every buffering
move on those paths failed (``RSZ-0075 makeBufferedNet failed``, on
``transport[12]``, ``_63804_``, ``_63839_`` and the rest), so the round
only sized gates and swapped pins. The ``xnor2_1`` and ``o21ai_1`` have no
stronger size in the kit.

Six registers hung 290 to 650 um from the leaf buffer that clocks them
(``u_mbist.fail_macro[0]``, ``[1]``, ``[6]`` and ``[7]``, and
``u_anchor.g_readback[1].half[3]`` and ``[31]``). Every leaf of their root
drives eight pins or more, so no nearer leaf has room.

The trim and last rounds
------------------------

Commits e112c0e and ab59a69 add two rounds to ``make final``:

- ``5_8_eco_trim`` on the functional round's extraction, in the flow's
  constraints (``flow/clock_pins.tcl``, ``flow/clock_trim.tcl``,
  ``flow/repair_func.tcl``, ``flow/drive_buffers.tcl``). A register more
  than 200 um from its clock driver joins a nearer net of its clock gate or
  root that has room, and where none has, the far registers of one net get
  a ``sg13g2_buf_8`` of their own beside the driver. The roots are trimmed
  again on the new means. Design rules and setup are repaired to a 0.1 ns
  margin. Each slow driver on a path within 0.3 ns then takes a stronger
  size of its own kind, or a ``sg13g2_buf_4`` beside it when the kit has
  none and its net spans more than 60 um. Functional hold is repaired last.
  The round routes nothing.
- ``5_9_eco_hold`` repairs shift hold on the extraction and routes every
  net afresh, globally and in detail, with the antenna rounds and fill.

On run 24c's functional database the trim round gave the four far nets a
buffer each, added one step to group 1's root (shift, slow: spread 0.118 to
0.053 ns), inserted 27 buffers for design rules (11 slew, 11 fanout and 25
capacitance misses), resized 11 cells and swapped pins on 10 for setup,
resized 24 slow drivers and buffered 17, and inserted 8 functional hold
buffers. The last round inserted 62 hold buffers. Its detailed route
reached no violation after eight passes (17,816, 5,309, 4,711, 222, 17, 7,
7, 0) and three antenna rounds (78 nets and 135 diodes, 7 nets, 1 net).

Routing only what changed, tried again
--------------------------------------

The two rounds first tried to route only the nets that they changed, around
the functional round's wires.

- The router stopped in its first pass on kept wires, as in runs 09 and 18:

  ::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2551.68, 853.44) end=(2102.4, 853.86), layer Metal3 on net pt_out[88]
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1950.355, 1048.53) end=(1950.24, 1050.42), layer Metal2 on net net21034

  In the DEF of the functional round's database, 3,089 nets have a wire
  that ends with an explicit extension, for example
  ``NEW Metal3 ( 2102400 853440 ) ( 2551680 * 0 )`` on ``pt_out[88]`` at
  the die edge, and every one of them ends on a macro pin or a port.
- With those nets unwired too (3,998 nets to route), the first pass ended
  with 547,302 violations, mostly Metal3 shorts (252,096) and Metal2
  minimum areas (117,594), and the round was stopped.
- Keeping the guides for every net and unwiring all of them, the last
  round's incremental global route stopped on a net that it had not changed
  (``GRT-0183 Net net16258: heap underflow during 3D maze routing``) and the
  block was routed globally afresh. The detailed route reached no violation,
  but after the first antenna repair (80 nets) its passes read 68,579,
  31,818 and 28,929 violations, and the round was stopped after 65 minutes
  in that repair. Its hold repair, on the global routes, had found one
  endpoint, where the extraction showed 62 within the margin.

The last round therefore opens no incremental session and repairs hold on
the extraction. The functional round, whose incremental session ends
normally, is unchanged.

The group means
---------------

Run 24c's record explained the drift of group 2 by the stagger check
counting the clock gates. That was wrong: the check and the clock round
both take the mean over flops and SRAMs. The trim round read the same means
on run 24c's functional database as the check did on its final database
(G1 2.649 ns, G2 2.767 ns at slow in shift), so the drift came from the
rounds after the clock round.

Sign-off of run 24d
-------------------

Run 24d is run 24's ``5_route.odb`` taken through run 24c's clock, capture,
shift and functional rounds (commit 9dd100e, whose rounds equal ab59a69's),
then the trim round and the last round of commit ab59a69 on CPUs 8 to 14 and
0 to 6, the final database, GDS and reports as ``make final`` builds them,
the sign-off command with ``--record`` and the project's checks.

The flow's extraction of the final database read -0.028 ns, the same as
sign-off:

::

   SIGNOFF OPEN vpc_slice (not signed off): 26 passed; open: slack, clocks,
     electrical
   fail setup/func/slow_1p08V_125C: -0.028425 ns (at least 0),
        u_anchor.g_transport[0].transport[9]$_DFF_P_/Q to
        u_interp.g_part[0].g_bank[0].partial_high[21]$_DFF_P_/D;
        3 of 14403 endpoints miss, by 0.07127 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_anchor.u_bank0_copy0.u_macro/A_DIN[54] 0.6125 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 162.25 ps (at most 150),
        u_mbist.fail_macro[1]$_DFFE_PN0P_/CLK; 2 of 5247 pins over

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off and project checks
     - Run 24c
     - Run 24d
   * - Func setup at slow (ns), endpoints
     - -0.412, 13
     - -0.028, 3
   * - Func setup TNS (ns)
     - -2.838
     - -0.071
   * - Shift hold at fast (ns), endpoints
     - -0.041, 4
     - +0.001, 0
   * - SRAM data inputs over their slew limit
     - 6 (worst 0.695 ns)
     - 2 (0.6125 ns)
   * - Clock-pin slew at typical (ps), pins over 150
     - 155.9, 2
     - 162.2, 2
   * - Stagger at slow, pairs met
     - 2 of 3 (G1 to G2 1.368 ns)
     - 3 of 3 (1.234, 1.326, 1.221 ns)
   * - Group 0 pins over 0.4 ns, worst
     - 95, +0.496 ns
     - 95, +0.503 ns
   * - Standard-cell area (um2)
     - 871,547
     - 874,370

The remaining setup misses start at ``transport[9]`` and ``[20]`` in group
1 and end in group 0. The launch clock arrives 0.40 ns after the capture
clock, through group 1's extra root step and the channel mouth and spine
buffers of anchor bank 0's channel. ``transport[9]`` drives 58 fF at 0.38 ns
of slew and then a ``buf_2`` drives 137 fF at 0.44 ns, both under the trim
round's 0.5 ns threshold.

The far-pin buffer did not cure the clock slew. It stands beside the leaf
buffer, so it drives the same 290 and 370 um of wire to
``u_mbist.fail_macro[0]`` and ``[1]``, and their slew at typical rose from
155.9 to 162.2 ps. Group 0's late pins are the BIST compare registers of
banks 0 and 1, behind a channel mouth buffer, a spine buffer with eight
loads, a leaf buffer with two loads and their clock gate.

Not done
^^^^^^^^

- The rounds ran one at a time from run 24c's functional database, not as
  one ``make final`` from the route stage. The trim round ran at commit
  e112c0e and the last round at the code of ab59a69, which gives the trim
  round the same script.
- No round after the last one checks the group means or the drive
  strengths once more, so the reroute's drift on the rest stands.
