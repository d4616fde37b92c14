First routed database, GDS and full sign-off run
================================================

Run 09 takes run 08's global route (commit 3344516 for the end of the tree
stage) and routes it again with fill after the route (commit 9c8b977). The
antenna repair after detailed routing was switched off for this run
(``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on make's command line), because in run 08
it sent the router back over the whole design. Seven threads, CPUs 8 to 14.

The route then went on two ways. The committed flow's ECO ran on the routed
database. Its capture round added 19 hold buffers (33 endpoints, worst
-0.081 ns before), and its functional round repaired 50 slew, 18 capacitance
and 2 fanout violations, took setup from -5.31 ns to -4.09 ns on its own
extraction and added 108 hold buffers. Its detailed route then stopped with
DRT-1010 (``Unsupported non-orthogonal wire``) on 29 existing wires of
Metal2 and Metal3 at the pin edges of the macros, for example
``(2527.90, 1048.53) to (2527.68, 1048.74)`` on ``net25798``, so the ECO
stage of the committed flow does not finish yet. The cause is not shown.
The repairs had swapped 342 input pins, and the ECO then rerouted only the
nets of cells that were new, resized or moved, so wires that end on a
swapped pin were left in place. The ECO now also reroutes the nets of every
pin that changed net and of removed cells. A trial of that on the same routed
database still stopped with DRT-1010, on 17 wires at the pin edges of symbol
pair 0 (for example ``(43.82, 1048.53) to (43.68, 1049.16)`` on Metal2), so
the swaps are not the cause, or not the only one.

The routed database was also finished with the stock final stage and streamed
to GDS without the ECO, and that is the database that ``signoff run
signoff/vpc_slice.toml`` judged in full, in both modes at every corner.

Layout
------

Detailed routing reached no violation after its sixth pass (16,639, 4,275,
3,804, 160, 8, 0). The final database holds 56,128 cells besides fill and the
12 macros, with 847,203 um2 of standard-cell area (58.5% of the core with the
macros, against 51.9% at the start of placement).

.. list-table:: ``signoff run``, run 09 without its ECO
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, bench, coverage, mutants
     - pass
     - 15 of 15 bench runs, 100% lines and branches
   * - placement, grid, macros, routing, parasitics, corners
     - pass
     - routing clean, so the pending routing row is stale
   * - lvs
     - pass
     - 11 of 11 items, the SRAMs as black boxes
   * - power, ir
     - pass
     - 97.0 mW over the workload's peak window, drop 0.51% on VDD and 0.61% on
       VSS (limit 1.6%)
   * - sdc, constrained, exceptions
     - pass
     - the shift multicycle is noted as resting on the chain check
   * - slack
     - open
     - func setup -6.384 ns at slow (649 endpoints, TNS -236.6 ns), func hold
       -0.308 ns at fast (128 endpoints), shift setup -0.299 ns, shift hold
       -0.071 ns, output hold -0.030 ns
   * - electrical
     - fail
     - 127 pins over slew at slow (worst 6.10 ns), 27 over capacitance, one
       fanout of 9
   * - clocks
     - fail
     - clock slew 0.570 ns at typical (limit 0.15 ns, 1,375 of 4,891 pins),
       ``scan_clk0`` port registers up to 0.913 ns from their mean (limit 0.6)
   * - antenna
     - fail
     - 424 nets, ratio up to 276 against 200
   * - equiv, gatesim
     - fail
     - three weight-table registers lost their clock gate (see below), and
       seven bench runs fail on the final netlist
   * - rtl
     - fail
     - 137 of 4,913 registers differ and 68 have no partner
   * - crossings
     - error
     - shift: no clock reaches a register
   * - drc
     - fail
     - 8 markers of NW.b1 at the pin edges of the macros, every other rule
       clean (the kit's main and extra rules, 56 minutes)
   * - goals
     - pass
     - 2,048 cycles a symbol
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

The verdict line::

   SIGNOFF FAIL vpc_slice (not signed off): 19 passed; failed: gatesim, equiv,
   rtl, crossings, routing, antenna, drc, clocks, electrical, record; open:
   slack; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Run with ``make`` on the same database and sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``make scan-check``
     - pass: 4,891 flops on 16 chains, no link from an earlier group, no chain
       ending on a synchronizer's first stage
   * - ``make scan-shift``
     - pass on the final netlist
   * - ``make bist-netlist``
     - pass on the final netlist, clean and with a stuck bit
   * - ``make stagger``
     - fail: group means 1.191 to 1.316 ns apart at slow (met), but 128 clock
       pins at slow and 36 at fast are more than 0.4 ns from their group's
       mean, worst +0.942 ns at the bank 0 SRAM clocks
   * - ``make scan-enable``
     - fail at slow: group 0 clock gates -0.299 ns, group 0 flops -0.084 ns;
       pass at fast
   * - ``make capture-hold``
     - fail at fast: 4 endpoints, worst -0.077 ns (anchor capture clock
       gates); pass at slow
   * - ``make shift-ir``
     - pass: 1.135% on VDD and 1.178% on VSS at 1.25 x 140.2 mW
   * - ``make fourstate``
     - pass
   * - ``make floorplan-final``
     - pass
   * - ``make topmetal2``
     - pass: no TopMetal2, no TM2.bR place

Not run: the power of the workload without its peak window, which the
review's R9 asks to compare with the 97.0 mW above. The locked limits fix the
window, so that run needs a configuration of its own.

What the misses come from
-------------------------

- **equiv and gatesim.** The tree builder left the CLK pins of two gate copies
  (``u_regs.g_table[7].u_gate.u_cell_leaf26`` and
  ``u_regs.g_table[9].u_gate.u_cell_leaf21``) unconnected. The balance's
  repair of dropped sinks rejoined the gates, and also moved the three flops
  behind them to the ungated tree, because their clock traced to no root
  while the gates were off. ``flow/cts_balance.tcl`` now leaves a flop on its
  gate (commit dabdf70). The seven bench runs that fail on the final netlist
  read or use those weight-table entries.
- **slack and electrical.** The worst setup paths run from
  ``u_anchor.select_bank`` and ``word_half`` through the APB read-back mux,
  which gathers the capture registers of all eight macros, into
  ``u_regs.response_rdata``. Single gates drive routed nets of 150 to 475 fF
  through the channel mouths (``_75427_``, ``sg13g2_a22oi_1``, 6.06 ns of
  slew), and no repair ran after the mouth pass at the end of the tree stage.
  The ECO's repair_design found 50 slew and 18 capacitance violations on this
  database and its setup repair reached -4.09 ns on the ECO's own extraction,
  so the read-back path needs a change of structure (a register stage per
  channel, or a multicycle path with its proof), not repair alone.
- **hold.** Func hold at the fast corner misses on the anchor write data into
  the macros' A_DIN (-0.308 ns, 128 endpoints). No hold repair ran after the
  tree stage in this run, since the ECO did not finish.
- **clocks and stagger.** Clock slew reaches 0.570 ns at the typical corner,
  and the clocks of anchor channel 0 arrive up to 0.94 ns after their group's
  mean (``u_mbist.anchor_compare[1]``, the bank 0 SRAM clocks). These are the
  branches that the clock mouth buffers take round the macros, whose routed
  length the balance, run on placement parasitics, did not see.
- **antenna.** The repair after routing was off for this run. The flow now
  repairs antennas after global route, ahead of detailed routing (a trial on
  run 08's database inserted diodes for 446 nets without stopping).
- **rtl.** The check pairs registers by name, and the netlist's names of the
  flattened arrays (``u_anchor.macro_addr[1][3]`` drives macro 4, bit 3) do
  not follow the RTL's indices, so 68 registers found no partner and 137
  differ. Not settled yet whether the pairing or the naming must change.
- **crossings.** In shift the check holds the scan clocks at 0, so that it
  does not follow the chains, and then finds no clock that reaches a
  register. Not settled yet whether this is the check or our configuration.
