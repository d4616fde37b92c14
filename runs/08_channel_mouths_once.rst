Each channel mouth crossed once
===============================

Run 08 takes run 07's placement and clock trees (``4_1_cts.odb``, commit
44fafa5) and reruns the end of the tree stage from commit 3344516, whose
mouth pass takes the loads of a broadcast tree from above the channel's
entry. The pass moved 132 loads and added 192 mouth buffers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - 
     - Run 07
     - Run 08
   * - Nets through the mouth of channel 0, 1, 2, 3
     - 379, 347, 246, 256
     - 324, 294, 243, 253 (trial on the run 07 tree database)
   * - Overflow after 50 rounds
     - 1,390 GCells, 997 of them over macros
     - 45, all at the mouths of channels 0 and 1, none over macros

The tool's report for run 08::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          293087        107265           36.60%             0 /  1 /  1
   Metal3          521418        250962           48.13%             1 /  0 / 10
   Metal4          543316         65875           12.12%             0 /  0 /  0
   Metal5          613836        156801           25.54%             2 /  0 / 34
   Total          1971657        580903           29.46%             3 /  1 / 45

Detailed route and antennas
---------------------------

Detailed routing reached no violation after its fifth pass (4,280 after the
second). check_antennas then found 424 nets over the ratio, and the
flow's antenna repair failed to legalize all 698 diodes (DPL-0034), because
fill had been placed ahead of detailed routing and left no room in the rows.
Fill now goes in after the antenna repair.

With that change the route was run again from the same global route. It
routed clean in six passes (16,639, 4,275, 3,804, 160, 8, 0), and the repair
inserted 699 diodes. The
detailed route that the repair calls then started over from the whole
design and was still at 2,492 violations after its fourth pass.
