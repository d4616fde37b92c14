vpc_slice integration notes
===========================

``vpc_slice`` is delivered as a flat hard block with 12 SRAM macros, signal
routing on Metal1 to Metal5 and its own power grid up to TopMetal1. The chip
provides the clocks, resets, test control and supply described here, and can
rely on the timing and behaviour at the ports given in Interface of vpc_slice.

Clocks
------

- ``core_clk`` at 137.5 MHz (7.2727 ns) and ``apb_clk`` at 50 MHz. The two are
  asynchronous, and every crossing between them is inside the block.
- ``scan_clk[3:0]`` at 50 MHz from the chip's test controller, each
  ``scan_clk[g]`` rising 1.25 ns after ``scan_clk[g-1]``. The offsets must hold
  within 0.15 ns at the block's pins at both the slow and the fast corner. We
  expect them from PLL phases, because a delay line in the kit cannot hold the
  window across corners.
- For a capture pulse the four scan clocks must be aligned with each other
  within 0.15 ns at the pins.
- The block balances its own trees. Group means stay within 0.1 ns of each
  other and every clock pin within 0.4 ns of its group's mean, so the 0.15 ns
  above is the whole of the chip's share of the 1.0 to 1.5 ns stagger window.

Test control
------------

- ``test_mode`` is static. It is low in functional use and high for the whole
  of a scan session. It switches the clock muxes, so it must change only while
  the clocks are stopped.
- ``scan_en`` must be low whenever ``test_mode`` is low. In a scan session it is
  launched on ``scan_clk3`` and switches between shift and capture.
- In test mode both resets act straight from their ports, bypassing the
  synchronizers, so the tester holds them high while shifting.
- ``scan_in[i]`` feeds chain i and ``scan_out[i]`` returns it. While
  ``test_mode`` is low the inputs are ignored and the outputs are held low.
- The stagger spreads the shift current over four edges, because the package
  cannot carry every flop switching on one edge.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted
asynchronously, together or alone and in either order. Each must be held for at
least the minimum length given in the "Clocks and resets" section of Interface
of vpc_slice (100 ns for ``core_rst_n`` and 60 ns for ``apb_rst_n``). The
block releases them through its own synchronizers. After a core reset the
anchor tables must be reloaded, because the macros' contents are undefined.

Data interfaces
---------------

- The output has no backpressure. The IFFT side must take every ``out_valid``,
  which comes at most once every 16 ``core_clk`` cycles and 128 times a symbol.
- A sustained stream takes 2,048 cycles a symbol, which fits the 2,860 cycles
  of the 20.8 us symbol period.
- The pass-through has exactly two ``core_clk`` stages, so ``pt_out`` follows
  ``pt_in`` by two cycles. It has no reset and keeps flowing while the core is
  held in reset.

Port budgets
------------

The budgets are the part of the clock period that the chip may use outside the
block. The block meets its own part with every port driven by
``sg13g2_buf_4`` and loaded with 10 fF. A weaker driver or a heavier load
must be checked against the block's Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - Ports
     - Clock
     - Budget
     - Mode
   * - ``sym_*`` (in and out)
     - ``core_clk``
     - 2.9 ns
     - ``func``
   * - ``out_*``
     - ``core_clk``
     - 3.6 ns
     - ``func``
   * - ``pt_in``, ``pt_out``
     - ``core_clk``
     - 3.3 ns each
     - ``func``
   * - ``apb_*``
     - ``apb_clk``
     - 8 ns
     - ``func`` and ``shift``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - scan clocks
     - 8 ns
     - ``shift`` only, gated in ``func``
   * - Every other port
     - scan clocks
     - 8 ns
     - ``shift``

Power
-----

- The supply enters at five taps per rail from the chip's TopMetal2 grid onto
  the block's TopMetal1 straps. The tap positions are fixed at RTL freeze and
  will be listed here then.
- TopMetal2 belongs to the chip. The block draws no TopMetal2 shapes, and the
  chip may route TopMetal2 over it.
- The block keeps its own static drop within 2% per rail at 1.25 times the
  peak of each mode, measured from the taps. The chip's drop up to the taps
  adds to this, so it must come out of the chip's own budget.
- Each tap carries about 14 mA at 1.25 times the functional peak (estimate,
  derived in "Sizes and margins" of vpc_slice design plan).

Hand-off views
--------------

``make handoff`` collects the views of the routed block in ``build/handoff``.
It reads the flow's final database, netlist and GDS and the parasitics that
sign-off extracts, so it runs after ``make signoff``. ``FINAL_DIR``,
``HANDOFF_DIR`` and ``SPEF_SLOW``, ``SPEF_TYP`` and ``SPEF_FAST`` name other
inputs and another output folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``vpc_slice.gds``
     - Layout of the block, SRAM macros included
   * - ``vpc_slice.lef``
     - Abstract with the signal pins on Metal2 to Metal5, the supply pins
       ``VDD`` and ``VSS`` at the TopMetal1 taps, and Metal1 to TopMetal1
       obstructed over the whole block
   * - ``vpc_slice_slow.lib``, ``vpc_slice_typ.lib``, ``vpc_slice_fast.lib``
     - Timing model of the ports in ``func`` at the slow, typical and fast
       corners
   * - ``vpc_slice.v``
     - Scan-inserted Verilog netlist
   * - ``vpc_slice_slow.spef``, ``vpc_slice_typ.spef``, ``vpc_slice_fast.spef``
     - Extracted parasitics at each corner
   * - ``vpc_slice_func.sdc``, ``vpc_slice_shift.sdc``
     - Constraints for ``func`` and ``shift``
   * - ``scan_chains.txt``
     - One line for every scan flop with its chain, its position counted from
       ``scan_in``, its group and its name

The abstract carries no antenna data, so the chip's own antenna check can't
see across the block's edge. We recommend an antenna diode
(``sg13g2_antennanp``) beside each block input and beside each chip gate that
a block output drives.

The Liberty views are meant for timing the chip around the block.

- Each corner is written in an OpenROAD session of its own. With several
  corners loaded at once the fast view takes the slow corner's clock-to-output,
  which would hide hold misses at the chip.
- The ports have no driving cell while the views are written, because the
  timing model adds a port's driver to every arc from that port. The chip
  times its own drivers against the pin capacitances in the view.
- The views give the insertion delay of ``core_clk`` and ``apb_clk`` as the
  minimum and maximum clock tree path. The chip's trees must allow for it.
- ``test_mode`` and ``scan_en`` are held low in ``func``, so the scan ports
  and ``scan_clk[3:0]`` carry no arcs. Shift is timed on the netlist with
  ``vpc_slice_shift.sdc`` and the SPEF.

The target fails on a missing input, an abstract without pins or
obstructions, a Liberty view that lacks a port of the block, and any OpenROAD
error. An empty SPEF name writes that corner's view on OpenROAD's placement
estimate. The first line of the view and its log in ``build/handoff/logs``
say so, and such views are for trials only.
