Channel fences found by connection
==================================

Run 06 (commit dffd94a) set out to reach GDS with the run 05 flow and three
changes, and was stopped in global routing. It decided that placement must be
timing-driven again.

Cause
-----

The run 05 overflow sat at the mouth of anchor channel 0. Its channel held 788
named cells against 701 in channel 1, and symbol channel 4 held 800 against
400 in channel 5. The fence script seeded each channel from register names,
and synthesis had renamed the arrays behind those names:

- ``macro_addr[i][k]`` is the flattened address array, so ``macro_addr[0]``
  and ``macro_addr[1]`` hold the addresses of all eight macros. The name
  pattern put all 64 address registers of banks 0 to 3 in channel 0.
- ``macro_enable[k]`` and ``macro_write[k]`` drive macro ``7 - k``, so
  ``macro_enable[0]`` belongs to bank 3 and was fenced in bank 0.
- Both symbol pairs' capture registers are named ``capture[0]``, so all 192
  went to channel 4.

Every one of those registers drives or reads a macro in another channel,
so each was a net across the macros.

Fix
---

- ``flow/channel_fences.tcl`` seeds a register into a channel when the
  macros it drives (through the test-mode gating, two levels at most) or
  reads belong to that channel alone. 258 registers are found so, and the
  anchor channels now hold 1,150 to 1,159 cells each and the symbol channels
  757 and 759.
- ``flow/channel_mouths.tcl`` also buffers clock nets at the mouths, once the
  tree is built and before it is balanced. The tree builder had put
  ``clkbuf_5_0_0_clk_g1`` in channel 0 with its leaves in channel 2, and 17
  such clock nets crossed a macro in run 05. Run 06 added 18 buffers.
- ``flow/global_route.tcl`` replaces the stock global-route stage. It keeps
  its database when overflow is left and leaves antenna repair to detailed
  routing in that case.

Result
------

Placement was still not timing-driven. The tree stage's repair started from
WNS -10.29 ns and stopped at -2.56 ns with 1,425 endpoints failing, all in
``u_cmac``: the unit's 581 registers were spread over 994 um of height by the
density target of 0.5, and nets of 0.05 pF sat inside the 16x12 products.
Global routing reported 8,275 overflowing GCells after ten rounds, now in the
centre column (x 1,200 to 1,800 um, y 600 to 1,000 um) and no longer at the
channels. The run was stopped there.

With the fences seeded by connection, the timing-driven placer no longer
stopped with RSZ-2008, and it is switched on again (run 07).

.. list-table::
   :header-rows: 1

   * - 
     - Run 05
     - Run 06
   * - Anchor channel cells (named)
     - 788, 701, 706, 703
     - 1,159, 1,156, 1,159, 1,150 (all members)
   * - Setup WNS after the tree's repair
     - -1.038 ns
     - -2.563 ns (repair's own figure)
   * - Global-route overflow
     - 1,209 GCells after 50 rounds, channel 0 mouth
     - 8,275 GCells after 10 rounds, centre column; stopped
