vpc_slice integration notes
===========================

.. |run| replace:: run 27

``vpc_slice`` is delivered as a flat hard block of 2,552.64 x 1,288.98 um with
12 SRAM macros, signal routing on Metal1 to Metal5 and its own power grid up to
TopMetal1. The chip provides the clocks, resets, test control and supply
described here, and can rely on the behaviour at the ports given in Interface
of vpc_slice.

Measured figures in these notes come from |run| and name it. Its database
was built by ``make signoff`` from an empty build folder at commit 7e4a4ee,
ECO included, and release 2.0 hands off its views. The block is signed off
at both corners in both modes, and the margins that concern the chip are
listed under "Small margins" below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Port
     - Frequency
     - Use
   * - ``core_clk``
     - 137.5 MHz
     - Core, symbol, output and pass-through ports. Asynchronous to
       ``apb_clk``, and every crossing between the two is inside the block
   * - ``apb_clk``
     - 50 MHz
     - APB port
   * - ``scan_clk[3:0]``
     - 50 MHz
     - Shift clocks of flop groups 0 to 3, used only while ``test_mode`` is
       high

The block balances its own trees. The chip's trees must allow for the
insertion delay that the Liberty views give as the minimum and maximum clock
tree path of each clock port. For ``core_clk`` it is 2.56 to 3.20 ns at the
slow corner and 1.12 to 1.42 ns at the fast corner (|run|).

Shift clocks
~~~~~~~~~~~~

The four groups shift on staggered edges, because the package cannot carry
every flop switching on one edge. The chip's test controller must deliver
``scan_clk[g]`` 1.25 ns after ``scan_clk[g-1]``, and each offset must hold
within 0.15 ns at the block's pins at both the slow and the fast corner. We
expect the clocks from PLL phases, because a delay line in the kit cannot hold
the offset across corners.

Inside the block the group means are to stay within 0.1 ns of each other
and every clock pin within 0.4 ns of its group's mean. Together with the
chip's 0.15 ns this gives 1.0 to 1.5 ns between adjacent groups at the flops.
In |run| the group means lie 1.237 to 1.320 ns apart at the slow corner and
1.252 to 1.264 ns apart at the fast corner at nominal offsets. At the chip's
worst offsets they come 1.087 to 1.470 ns apart at the slow corner, so the
window holds over the whole tolerance. Every clock pin lies within 0.374 ns
of its group's mean.

The shift timing, the stagger check and the shift IR figure hold only for
offsets of 1.25 +/- 0.15 ns. Outside that range:

- Closer edges bring the groups' switching current together, so the shift
  supply current and IR drop rise above the figures under Power.
- The chains run from group 3 to group 0, so each link between groups is
  captured by an earlier clock than the one that launched it. Its hold margin
  is the offset plus the flop's clock-to-output, and it is lost once the
  groups arrive out of order. The block has no lockup latches.
- A wider offset lengthens the hold check of every path that runs from an
  earlier group into a later one, which is timed at the later group's edge in
  the same shift cycle.

For a capture pulse the four scan clocks must be aligned with each other
within 0.15 ns at the pins. The capture hold run covers this alignment at both
corners and passes (|run|).

Test control
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - Functional
     - 0
     - 0
     - ``core_clk`` and ``apb_clk``. Resets through the block's synchronizers
   * - Shift
     - 1
     - 1
     - ``scan_clk[3:0]``, staggered. ``core_rst_n`` and ``apb_rst_n`` act
       straight from their ports and must be held high
   * - Capture
     - 1
     - 0
     - One pulse on all four scan clocks, aligned

- ``test_mode`` is static. It switches the five clock muxes, so it must change
  only while every clock is stopped.
- ``scan_en`` must be low whenever ``test_mode`` is low. In a scan session it
  is launched on ``scan_clk[3]`` with an 8 ns budget and switches between
  shift and capture. Its tree reaches every scan-enable pin with at least
  +1.586 ns of setup slack at the slow corner (the clock gates of group 0)
  and +0.122 ns of hold slack at the fast corner (|run|).
- While ``test_mode`` is low the ``scan_in`` ports are ignored and the
  ``scan_out`` ports are held low.

Scan chains
-----------

The block has sixteen chains. Chain i runs from ``scan_in[i]`` through a
test-mode gate to the flops, and from its last flop through another gate to
``scan_out[i]``. Every chain starts in group 3, runs through groups 2 and 1 and
ends in group 0, and no link runs from an earlier group into a later one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (|run|)
   * - Chains
     - 16, of 327 to 329 flops
   * - Flops per group
     - G0 1,292, G1 1,362, G2 1,316, G3 1,277 (APB flops counted in G3)
   * - ``scan_in[15:0]``
     - Timed on ``scan_clk[3]``, 8 ns budget
   * - ``scan_out[15:0]``
     - Timed on ``scan_clk[0]``, 8 ns budget
   * - Shift length
     - 329 shift cycles load or unload every chain

The chip connects each ``scan_in[i]`` and ``scan_out[i]`` pair to its test
controller, one chain a pair. The gates are AND gates with ``test_mode`` and the
chains pass through no inversion. The chain file lists each chain's ports, length and group counts,
then its flops in order from the ``scan_in`` end, and the group file gives the
group, scan clock, chain and position of every flop. Both come from the routed
database and are checked against the stitching script's own record.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted
asynchronously, together or alone and in either order. Each must stay low for
at least its minimum length, which is given with its effect in the "Clocks and
resets" section of Interface of vpc_slice.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Reset
     - Minimum length
     - Notes
   * - ``core_rst_n``
     - 100 ns
     - The macros' contents are undefined afterwards, so software reloads the
       anchor tables and swaps before setting ``CTRL.RUN``. Which APB
       accesses around it are refused is given in the "APB register map"
       section of Interface of vpc_slice
   * - ``apb_rst_n``
     - 60 ns
     - The core keeps running. An access that reached the core completes

``apb_clk`` must run while ``core_rst_n`` is low, and may stop between accesses
at other times. The core reset's minimum length counts on the APB side seeing
the reset through its synchronizer. At power-up both resets are asserted, and
they may be released in either order. The pass-through has no reset and keeps
flowing while the core is held in reset. In test mode both resets bypass the
synchronizers, so the tester holds them high while shifting.

Data interfaces
---------------

- The output has no backpressure. The receiver must take every
  ``out_valid``, which comes at most once every 16 ``core_clk`` cycles and 128
  times a symbol.
- A sustained stream takes 2,048 cycles a symbol, which fits the 2,860 cycles
  of the 20.8 us symbol period.
- The pass-through has exactly two ``core_clk`` stages, so ``pt_out`` equals
  ``pt_in`` two edges earlier. The bus enters at the west edge and leaves at
  the east edge, and its contents are undefined for two cycles after power-up.

Memory BIST
-----------

BIST is run from the APB registers in functional mode, with both clocks
running:

1. Clear ``CTRL.RUN`` and wait for ``STATUS.IDLE``. The symbol in progress is
   finished first.
2. Write ``BIST`` (0x0014) with bit 0 set. The write is refused with
   ``apb_slverr`` while ``STATUS.IDLE`` is clear or ``BIST.BUSY`` is set.
3. Poll ``BIST`` until BUSY clears and DONE is set, after about 2,600
   ``core_clk`` cycles (19 us). ``sym_ready`` stays low meanwhile, and ANCHOR
   accesses and setting RUN are refused.
4. Read FAIL (bit 2) and FAIL_MACRO (bits [27:16]). Bit 16 + 2b + c marks
   anchor bank b, copy c, and bit 24 + 2p + h marks symbol pair p, half h.
5. Reload both anchor copies (write the shadow copy, swap, write the new
   shadow) and restart the symbol stream with ``sym_first``, because BIST
   leaves every macro's contents undefined. The weight table and MODE are
   registers and keep their values.

DONE, FAIL and FAIL_MACRO stay until the next start or core reset.

Port budgets
------------

A budget is the part of the clock period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers of that
clock. The block meets its own part with every input driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. A weaker driver or a
heavier load must be checked against the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Ports
     - Clock
     - Budget
     - Mode
   * - ``sym_*`` (in and out)
     - ``core_clk``
     - 2.9 ns
     - functional
   * - ``out_*``
     - ``core_clk``
     - 3.6 ns
     - functional
   * - ``pt_in``, ``pt_out``
     - ``core_clk``
     - 3.3 ns each
     - functional
   * - ``apb_*``
     - ``apb_clk``
     - 8 ns
     - functional
   * - Every port but the clocks and ``test_mode``
     - scan clocks
     - 8 ns
     - shift. An input is budgeted on the latest group it meets, an output on
       the earliest

``core_rst_n`` is bounded by one core period into its synchronizer instead of
a budget. Hold budgets are 0 ns everywhere. The worst slack of every port
group at both corners stands in the port budget reports of the hand-off
(|run|: every group meets in both modes. The least setup slack is
``sym_valid`` with +0.206 ns in functional mode at the slow corner, and the
least hold slack is ``pt_out`` with +0.034 ns in shift at the fast corner).

Power
-----

The supply enters at five taps per rail from the chip's TopMetal2 grid onto
the block's TopMetal1 straps. Each tap is a 10 x 10 um supply pin of the
abstract, and the positions are fixed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rail
     - Tap centres (x, y) in um from the block's origin
   * - VDD
     - (741.88, 615.02), (1044.28, 619.92), (1346.68, 619.92),
       (1573.48, 619.92), (1875.88, 615.02)
   * - VSS
     - (704.08, 665.02), (1082.08, 661.50), (1308.88, 661.50),
       (1611.28, 661.50), (1913.68, 665.02)

The chip must land a TopVia2 array on every tap. TopMetal2 belongs to the
chip, which may route it over the whole block, and the block draws no
TopMetal2 shapes.

The static drop budget is 2% per rail at 1.25 times the peak power of each
mode. The block's share is its drop measured from the taps, and the chip's
grid adds its own drop up to the taps, which must come out of the chip's part
of the supply budget.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode (|run|)
     - Peak power
     - VDD drop
     - VSS drop
   * - Functional, typical corner
     - 104.3 mW
     - 0.60% at the peak, 0.75% at 1.25 x
     - 0.73% at the peak, 0.91% at 1.25 x
   * - Shift, slow corner
     - 146.1 mW
     - 1.31% at 1.25 x
     - 1.23% at 1.25 x

The functional drops at 1.25 x are the measured ones scaled with the current.
At 1.25 times the functional peak each rail carries about 109 mA, or about
22 mA a tap if the taps share it evenly (estimate). The shift peak gives about
169 mA a rail at 1.08 V, or 34 mA a tap (estimate).

Hand-off views
--------------

``make handoff`` builds the views of the routed block in ``build/handoff``
after ``make signoff``. Every timing view is extracted from the routed design
with sign-off's parasitics, in one OpenROAD session for each mode and corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. ``make handoff HANDOFF_BUILD=folder`` takes another run
folder, and ``HANDOFF_COMMIT`` names the commit that the run was built from.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents and limits
   * - ``vpc_slice.gds``
     - Layout of the block with the SRAM macros, from the flow's final GDS
   * - ``vpc_slice.lef``
     - Abstract: signal pins on Metal2 to Metal5 at their edges (symbol, APB,
       clocks and test north, output south, ``pt_in`` west, ``pt_out`` east),
       ``VDD`` and ``VSS`` as TopMetal1 pins at the ten taps, and Metal1 to
       TopMetal1 obstructed over the whole block. It has no antenna data
   * - ``vpc_slice_func_slow.lib``, ``_typ``, ``_fast``
     - Timing model of the ports in functional mode at the slow, typical and
       fast corners, extracted from the routed design
   * - ``vpc_slice_shift_slow.lib``, ``_typ``, ``_fast``
     - The same for shift mode, with the four scan clocks, extracted from the
       routed design
   * - ``vpc_slice.v``
     - Scan-inserted Verilog netlist, without supply ports
   * - ``vpc_slice_slow.spef``, ``_typ``, ``_fast``
     - Sign-off's extracted parasitics at each corner
   * - ``vpc_slice_func.sdc``, ``vpc_slice_shift.sdc``
     - Constraints of each mode, written by the timer after reading the
       project's SDC, for timing the netlist with the SPEF
   * - ``vpc_slice_scan_chains.txt``, ``vpc_slice_scan_groups.txt``
     - Chain file and the group of every flop
   * - ``reports/``
     - Sign-off's timing reports per mode at both corners, port budgets,
       stagger, scan enable, capture hold and IR reports, with an index
       naming the run folder and commit

The Liberty views model the ports' timing: setup and hold checks,
clock-to-output arcs, combinational arcs, pin capacitances and the clock
insertion delay.

- The ports have no driving cell while the views are written, because the
  timing model adds a port's driver to every arc from that port. The chip
  times its own drivers against the pin capacitances.
- Source latency is set to 0, so the shift views leave out the 0.15 ns
  tolerance of the scan clocks. The chip's own clock timing covers it.
- The SDC's 5% cell and wire derates are in place while the views are
  written.
- The views carry no power, no noise and no internal path that does not
  reach a port. Functional and shift views must not be loaded into one mode
  of the chip's timing, since they describe the same ports.
- The ``scan_*`` ports and ``scan_clk[3:0]`` have no arcs in the functional
  views, because ``test_mode`` and ``scan_en`` are held low there.
- Paths through the SRAMs rest on the kit's SRAM Liberty, so figures derived
  from them are estimates: its fast view is characterised at -55 C while the
  cells' is at -40 C, it ignores ``A_DLY``, and its maximum capacitance was
  corrected from a unit error in the flow's copy.

The SDCs are written by OpenROAD, so the mean clock arrivals that the
project's procedures compute stand in them as fixed reference pins, and they
set every clock propagated. They are exactly the constraints that sign-off
timed at the slow corner. They keep the driving cells and loads of the
budgets. ``make handoff`` reads each of them alone in a fresh session.

The abstract's missing antenna data means the chip's antenna check cannot see
across the block's edge. We recommend an antenna diode (``sg13g2_antennanp``)
beside each block input and beside each chip gate that a block output
drives.

``make handoff`` fails when an input is missing or is not the database, GDS
or SDC that sign-off judged, when a view is missing or empty, when the
abstract's pins leave their edges or taps, and when the netlist, the LEF,
the six Liberty views and the three SPEFs disagree on the ports or their
directions.

Small margins
-------------

These margins of |run| are small enough that the chip should know them:

- Functional setup at the slow corner has +0.088 ns inside the block (from
  the interpolator's weight taps into an anchor bank's partial product).
  Each reroute of the block moved this path by a few tens of ps.
- Capture hold with the four scan clocks aligned has +0.007 ns at the fast
  corner, from group 0 into a BIST fail flag in group 3. The chip's capture
  alignment of 0.15 ns is already counted in it.
- Shift hold has +0.033 ns at the fast corner, and ``pt_out`` keeps +0.034 ns
  of hold against its shift budget there.
- At the slow corner group 1's earliest clock pin lies 0.374 ns before its
  group's mean, against the limit of 0.4 ns.
