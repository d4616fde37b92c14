Placement after the grid and group changes
==========================================

Run 03 is the CI flow (``make place``, seven threads) on commit bd3c952: the
balanced scan groups, the test-mode bench and the grid with its Metal5 straps
midway between the Metal1 rails.

Timing
------

From ``place_timing_func.txt``::

   Setup at slow: WNS -0.352 ns, TNS -2.316 ns
   Hold at fast: WNS -0.208 ns, TNS -9.880 ns

The worst path runs from the bank weight register ``u_regs.weight[33]`` to
``u_interp.partial_high[2][22]``. The flop drives 60 fF and a buffer tree on the
weight bit reaches 1.775 ns, and about 33 gate levels of the first 16x8 product
stage bring it to 7.073 ns against 6.720 ns required. In run 02 the same
stage had positive slack. Between the runs the RTL moved weight rows and BIST
compare registers between groups and the grid changed, and we did not isolate
which change moved this path. The run is still inside the 5% allowance
(-0.36 ns). The path is logic depth in one stage, so the fix is timing repair
after the tree or a split of the weight fan-out in the RTL.

Routing trial
-------------

The Metal5 straps joined to the Metal1 rails along their whole length put a
row of vias across Metal2 to Metal4 at every strap. With the straps midway
between rails, a trial global route (adjustments 0.65 on Metal2, 0.5 on Metal3,
0.15 above) fell from 21,475 to 5,598 overflow. 99.6% of what is left lies over
the anchor macro columns, where nets take the straight vertical route over the
SRAMs instead of detouring through the centre column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - func setup WNS, slow (ns)
     - -0.057
     - -0.352
   * - func setup TNS, slow (ns)
     - -0.096
     - -2.316
   * - trial global route overflow
     - 21,475
     - 5,598

Not run
-------

No detailed route. The overflow over the anchor columns is open.
