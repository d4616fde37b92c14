Scan chains, clock tree and first global route
==============================================

Run 04 took the placed database of run 02, with the channel mouth blockages
and the Metal5 strap offset of the current floorplan, through scan stitching,
the clock trees, timing repair and a first global route (``make cts`` and
``make route`` on eight threads). Global routing did not converge, so detailed
routing, the final database and the first full sign-off run were not started.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs just before the tree is built. It finds each
flop's group from the clock mux at the root of its clock pin, splits every
group into sixteen slices from west to east, and snakes each slice through
20 um bands. Chain i joins the G3, G2, G1 and G0 slices of one strip, from
``u_scan_in_gate<i>`` to ``u_scan_out_gate<i>``. Each synchronizer's first
stage is followed directly by its own second stage. The order and the group of
every flop are written to ``scan_chains.txt`` beside the netlist.

The floorplan's dead-logic sweep had removed the sixteen scan_in gates,
because their outputs had no load, which also left every ``scan_in`` port
unread. The stitching script makes them again under their RTL names.

``scripts/scan/check_chains.tcl`` traces the chains in the database, through
any hold buffers on a link, and gave on ``4_cts.odb``::

   PASS group_sizes            G0 to G3: 1228 1250 1218 1195 flops, 2.3% from their mean of 1223 at most
   PASS chain_lengths          16 chains of 305 to 306 flops, 0.2% from their mean at most
   PASS link_order             0 links from an earlier group into a later one
   PASS chain_ends             0 chains end on a synchronizer's first stage
   PASS coverage               4891 of 4891 scan flops on a chain

On a copy in which the first and last flops of chain 0 were swapped, it
failed as it should::

   chain 0 position 1: u_mbist.anchor_compare\[0\].difference\[35\]$_DFF_P_ (G0) into u_apb.request_wdata\[18\]$_DFFE_PP_ (G3)
   chain 0 position 305: u_mbist.anchor_compare\[0\].difference\[32\]$_DFF_P_ (G0) into u_apb.request_wdata\[19\]$_DFFE_PP_ (G3)
   FAIL link_order             2 links from an earlier group into a later one

Clock trees
-----------

The first tree met the group means at the fast corner only, and every clock
gate sat above its own subtree. We changed three things:

- Every clock gate is split into copies that each drive at most eight sinks
  (``flow/clock_gate_split.tcl``, 49 gates into 488). The enables then drive
  many gates, so ``repair_design`` runs ahead of ``repair_timing`` after the
  tree. Without it one enable net had a slew of 2.8 ns and setup missed by
  1.27 ns.
- Buffers are added between each mux and its tree until the slow-corner group
  means agree. The APB tree (88 flops) took 24 buffers to reach group 3 and
  group 3 one.
- The ``scan_en`` budget of the flow SDC counts from the mean arrival. With a
  plain ``-clock core_clk`` hold repair saw 5,283 misses of up to 2.28 ns at
  the scan enable pins once the tree was built.

Insertion delay in ns, functional constraints, placement parasitics, from
``4_clock_groups.txt`` (spreads are against the group's mean, and the APB
flops count in group 3):

.. list-table::
   :header-rows: 1

   * - Group
     - Mean, slow
     - Mean, fast
     - Flops and SRAMs, slow
     - Clock gates, slow
     - Clock gates, fast
   * - G0
     - 2.976
     - 1.426
     - -0.08 to +0.15
     - -0.57 to -0.32
     - -0.25 to -0.14
   * - G1
     - 2.972
     - 1.427
     - -0.08 to +0.16
     - -0.61 to -0.30
     - -0.26 to -0.14
   * - G2
     - 2.953
     - 1.394
     - -0.22 to +0.19
     - -0.66 to -0.31
     - -0.26 to -0.11
   * - G3 with APB
     - 3.043
     - 1.419
     - -0.15 to +0.23
     - -0.62 to -0.35
     - -0.33 to -0.22
   * - APB alone
     - 3.149
     - 1.351
     - 
     - 
     - 

In func the group means lie within 0.09 ns of each other at the slow corner
and 0.04 ns at the fast corner, and every flop and SRAM clock pin is within
0.25 ns of its group's mean. The clock gates' CLK pins are within 0.4 ns at
the fast corner but up to 0.66 ns early at the slow corner, which misses the
target by 0.26 ns. Before the split they were up to 1.36 ns early.

The stagger is a shift target, and shift does not see the same balance. From
``4_cts_clock_groups_shift.txt`` (scan clocks, with the 0.15 ns source latency
taken at its midpoint):

.. list-table::
   :header-rows: 1

   * - Group
     - Mean, slow
     - Mean, fast
   * - G0
     - 2.920
     - 1.444
   * - G1
     - 2.918
     - 1.445
   * - G2
     - 2.793
     - 1.364
   * - G3
     - 2.654
     - 1.293
   * - APB
     - 3.386
     - 1.493

The means spread by 0.27 ns at the slow corner and 0.15 ns at the fast corner,
against 0.1 ns, and the APB flops lie 0.69 ns after group 3's mean at the slow
corner, against 0.4 ns. The tree builder balanced the four groups partly in
the core_clk tree above the muxes (``delaybuf_*_core_clk`` ahead of some of
them), which a scan clock port bypasses, and our root buffers matched the
APB tree to group 3 in func, where the APB mux is fed from ``apb_clk``. The
fix is to balance the trees below the muxes (mux output to sinks) and then
bring core_clk to the four mux inputs together. A version of the root delays
that does this was written, but the first trial showed that the first buffer
at a mux output drives the whole tree and is three times slower than the
rest, and it was not finished in this run.

Timing after the tree
---------------------

From ``4_cts_timing_func.txt`` and ``4_cts_timing_shift.txt`` (propagated
clocks, placement parasitics). The tree's own repair runs on the functional
constraints, and ``flow/shift_hold.tcl`` then repairs hold once more on the
shift constraints, in a session of its own because both modes' port budgets
name reference pins that OpenSTA can't replace.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns), functional repair only
     - Hold WNS / TNS (ns), with the shift repair
   * - func, slow
     - -0.108 / -0.247
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - func, fast
     - 0.000 / 0.000
     - -0.009 / -0.009
     - 0.000 / 0.000
   * - shift, slow
     - 0.000 / 0.000
     - -0.789 / -32.3
     - 0.000 / 0.000
   * - shift, fast
     - 0.000 / 0.000
     - -0.434 / -20.1
     - -0.137 / -0.471

The setup misses are a symbol macro's ``A_DOUT`` into the BIST compare
registers (-0.108 ns) and ``sym_first`` into the input clock gate (-0.062 ns).
The shift hold misses before the second repair were all at group 3's port
registers (``scan_in`` into the chain heads' SCD, ``apb_*``, ``apb_rst_n`` and
``core_rst_n``). The shift repair inserted 186 hold buffers. Its first version
also padded ``sym_valid``, which cost 0.28 ns of the functional 2.9 ns budget
(func setup went to -0.283 ns), so ``sym_valid`` and ``sym_first`` are now left
to the functional repair. A second version that also left out ``sym_data``
and ``pt_in`` kept shift hold misses of up to -0.162 ns at the fast corner on
``sym_data``. What remains in shift are ``sym_valid``'s paths into the
symbol buffer's flops (-0.137 ns at the fast corner).

The shift SDC cut from earlier groups now also covers the ``GATE`` pins of the
clock gates and the functional pins of the SRAMs. The weight-row gate's hold
miss from scan_clk2 to scan_clk3 (-0.68 ns at placement) is gone, and
``signoff run --early`` on the tree database passed lock, sdc, constrained and
exceptions.

Sign-off checks on the tree database
------------------------------------

``signoff run --only structure,crossings`` on ``4_cts.odb`` asked for two
changes to ``signoff/vpc_slice.toml``. The two low bits of ``apb_addr`` are
unread by design and are listed under ``[[allow]]``. The APB address, data and
write registers are named ``u_apb.request_*`` in the netlist, and the
qualified crossing now names them. Functional crossings then passed. In shift
the check holds the scan clocks at 0 with the other scan inputs, so no clock
reaches a register and it stops with an error. That row stands in
``signoff/pending`` as a fault of the tool.

Global route
------------

Global routing ran with 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. It did
not remove its overflow. After each 30 rounds the router took the
non-default rule off one clock net and started again, and we stopped it after
about 55 rounds. The congestion reports counted, in order::

   round      5     10     15     20    (first pass)
   gcells  5944   6839   5635   5718

   round     10     15     20     25      5    (later passes)
   gcells  6828   6701   6736   7854   5047

Of the 6,839 at round 10, 6,003 were vertical routes over the anchor macros,
where Metal2 and Metal4 have no capacity, and 1,755 of those belong to the
``u_anchor.g_capture[k].word`` nets. The capture registers lie in their own
channels, but part of the copy-select logic that reads them was placed in
another bank's channel. For example ``u_anchor.g_capture[4].word[45]`` (bank 2,
copy 0, at y = 200 um) feeds ``_73061_`` at (641, 468) in bank 0's channel,
so the net has to cross two macros. The channel mouths are not where the
overflow is.

The cure is in placement: the logic that combines the two copies of a bank
must stay in that bank's channel or move to the centre column, for example by
a region per channel for the bank's capture, select and BIST compare logic,
or by registering each copy in the centre before the select. That needs a new
placement, which was not done in this run.

Not reached or not met
----------------------

- Detailed routing, fill, the final database, the GDS and the layout picture
  of the routed design. Detailed routing was held back because global routing
  overflowed. ``4_cts.png`` shows the tree database instead.
- The first full sign-off run, which needs the final database. Only
  ``--early`` and ``--only structure,crossings`` ran, on the tree database.
- The shift stagger: group means 0.27 ns apart at the slow corner and the APB
  flops 0.69 ns after group 3.
- The clock gates' CLK pins at the slow corner (0.66 ns against 0.4 ns).
- Setup in func at the slow corner (-0.108 ns), and hold in shift at the fast
  corner on ``sym_valid`` (-0.137 ns).
- A scratch global route with the 190 cells that read another bank's capture
  registers moved out of the channels still overflowed after two passes of
  ten rounds, and was stopped without a count.

Placement note
--------------

The placed database of this run carried soft blockages at the channel mouths,
which a later floorplan trial showed to gain only 3% of global-route overflow,
and which the committed floorplan no longer has. ``make cts`` on the committed
flow therefore starts from a slightly different placement than the figures
above.
