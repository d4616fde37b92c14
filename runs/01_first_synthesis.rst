First synthesis and the lane count
==================================

Run 01 synthesized the two-lane RTL of commit 91b8d74 with the project's ORFS
configuration (slow corner Liberty, ABC area script, Booth multipliers with
Han-Carlson adders, 137.5 MHz). The plan sizes the design by ``LANES``: the
count nearest the planned 31,000 cells is kept.

Counts
------

From ``synth_stat.txt`` of the whole design and of one ``vpc_interp``
synthesized alone (``SYNTH_INSBUF=0``):

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - ``vpc_slice``, all cells
     - 119,044
     - 2,505,814
   * - of which ABC buffers (``buf_1`` to ``buf_16``)
     - 61,716
     - 673,000
   * - of which macros
     - 12
     - 1,028,852
   * - ``vpc_slice`` without buffers and macros
     - 57,316
     - about 804,000
   * - one ``vpc_interp``
     - 17,060 (768 buffers)
     - 198,711
   * - flops
     - 5,969
     - 292,414

Lines from the report::

   119044 2.51E+06 cells
    35915 2.61E+05   sg13g2_buf_1
     5969 2.92E+05   sg13g2_dfrbpq_1
   Chip area for module '\vpc_slice': 2505813.799000

Decision
--------

Two lanes come to about 57,300 logic cells, 85% over the planned 31,000. One
lane drops an interpolator (16,300 logic cells), a multiply-accumulate and half
of the anchor capture and transport registers, which gives an estimate of about
35,000, 13% over. One lane is therefore the nearer, under this script and also
under Yosys' default mapping, where the RTL's own trial gave 41,500 cells for
two lanes and about 25,000 for one.

We changed the design to one lane: 128-tone slices, one tone every sixteen
cycles, still 2,048 cycles a symbol. The groups and the centre column follow
one lane. The one-lane count is recorded by the next synthesis run.

The buffers are the ABC mapping's own and are removed at the floorplan
(``REMOVE_ABC_BUFFERS``). The plan's estimate of 0.55 mm2 of cells was low for
two lanes (about 0.80 mm2 here) and is close for one lane.

Not run
-------

The multiply-accumulate was not synthesized alone, because the per-module run
stopped on the mode SDC, which names ports that a submodule lacks. Its share is
estimated from the RTL's generic count (4,100 cells).
