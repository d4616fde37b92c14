First placement of the one-lane design
======================================

Run 02 took the one-lane RTL of commit 7763faa through synthesis, the
floorplan, scan swap, pins, the power grid and global and detailed placement,
with the flow of commit 135b838 (eight threads). It is the first placed
database at full size.

Synthesis
---------

``flow/cell_counts.py`` on the Yosys reports::

   netlist         cells   no buf  buffers   flops macros    area um2  no buf um2
   vpc_slice       43917    35401     8516    4891     12      606350      531906
   vpc_interp      17078    16325      753     844      0      201308      191512
   vpc_cmac         6786     6479      307     290      0       79154       74433

The one-lane design has 35,389 standard cells without buffers, 14% over the
planned 31,000. The interpolator is 46% of it.

Floorplan
---------

The floorplan script sized the core after the buffers were removed and the
scan flops swapped in::

   Core 2532.48 x 1266.30 um, cells 635778 um2, macros 1028844 um2, utilization 51.9%

The anchor sandwiches sit at the west and east edges, the symbol pairs in the
north corners, and the logic fills the centre column and the pass-through band
(picture below, ``runs/02_place.png``).

Placed timing
-------------

Slow corner, estimated placement parasitics, ideal clocks, 5% derates and the
locked uncertainties, from ``place_timing_func.txt``::

   Setup at slow: WNS -0.057 ns, TNS -0.096 ns
   Hold at fast: WNS -0.211 ns, TNS -9.617 ns

The two failing setup paths start at the sequencer's weight row register,
whose fanout of 64 weight selects was buffered by four ``buf_1`` stages
(2.2 ns of the 6.6 ns). Next come the symbol macros' DOUT pins into the BIST
compare registers (+0.05 to +0.13 ns). The hold misses are input ports against
ideal clocks and are left to hold repair after the clock tree.

In functional mode ``report_checks -from scan_in*`` finds no path, since the
RTL gates the scan inputs with ``test_mode``. In shift mode every clock pair
meets setup. Hold between groups shows only the pairs from a later group to an
earlier one, because no chain is stitched yet and the functional D pins are cut
for hold. The worst hold inside a group is -0.020 ns (``scan_clk3``), again
against ideal clocks. ``scan_en`` reaches a G0 scan-enable pin with 3.49 ns of
setup slack after its 8 ns budget.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (target)
     - Run 02
   * - func setup WNS, slow
     - -0.36 ns allowed
     - -0.057 ns
   * - func setup TNS, slow
     -
     - -0.096 ns
   * - core utilization at start
     - 52%
     - 51.9%
   * - outline
     - 2:1
     - 2532.48 x 1266.30 um

Not run
-------

No clock tree, routing or sign-off timing. Hold is judged only after the
clock tree. The layout picture is of the placed database.
