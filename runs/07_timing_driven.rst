Timing-driven placement again
=============================

Run 07 (commit 44fafa5) is run 06 with the timing-driven placer switched on.
It was stopped in detailed routing once run 08 had shown the cause of its
overflow.

Timing
------

The placer ran without RSZ-2008 and read WNS -2.538 ns, TNS -89.2 ns at the
slow corner with ideal clocks, against -5.178 ns for run 05's placement. The
worst paths were the APB read paths into ``u_regs.response_rdata`` and the
transport registers into the interpolator's first products. After the tree
and its repair the functional setup was WNS -1.37 ns and TNS -11.7 ns with
placement parasitics (run 05: -1.038 ns and -143.5 ns), and 14 endpoints
missed by more than 0.3 ns, all of them ``u_anchor.g_transport`` into
``u_interp.partial_low``::

   -1.370 u_anchor.g_transport[1].transport[1]  -> u_interp.partial_low[1][46]
   -1.108 u_anchor.g_transport[1].transport[1]  -> u_interp.partial_low[1][44]
   -1.038 u_anchor.g_transport[0].transport[21] -> u_interp.partial_low[0][13]
   -0.695 u_anchor.word_half                    -> u_regs.response_rdata[0]

Those paths carry two or three nets of 0.08 to 0.11 pF driven by
``sg13g2_xnor2_1``, which has no larger size in the kit, so they are left
to the ECO on extracted parasitics.

Routing
-------

Global routing ended at 1,390 overflowing GCells, 997 of them over macros,
behind a saturated mouth at anchor channels 0 and 1: every horizontal GCell
row from x = 662 um to the mouth of channel 0 carried 27 to 29 wires against
a capacity of 25 to 27. 379 nets crossed the mouth of channel 0 and 347 that
of channel 1, against 246 to 256 for channels 2 and 3.

Many of them crossed twice. The resizer's buffer trees for the anchor write
data, which goes to all eight macros, branched inside channel 0, so a branch
entered the channel by its mouth and left by the same mouth for the other
banks. Run 08 takes those loads from above the channel's entry.

Detailed routing counted 7,582 violations after its first pass and 2,398
after its ninth, and was stopped there.
