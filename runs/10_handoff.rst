Hand-off views from run 10
==========================

We built the hand-off views of ``vpc_slice`` with ``make handoff`` from
run 10's routed database (commit 0b29b85), with no new layout. It read the
final database, GDS, netlist and chain record of run 10's flow, sign-off's
SPEF at the three corners, its timing reports and IR logs, and the project
checks' stagger, scan-enable, capture-hold and shift-IR reports, all from the
read-only run folder::

   make -j3 handoff HANDOFF_BUILD=/var/cache/vpc_build/run10 \
     HANDOFF_COMMIT=0b29b85 HANDOFF_CPUS=12-14

The scripts are those of commit deb0a57. Before any view is written, the
target compares the SHA-256 of the database, the GDS and both mode SDCs with
those that sign-off recorded in its ``report.json``, and all four matched.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Result
   * - Abstract
     - 632 signal pins on their edges (224 north, 136 south, 136 west, 136
       east), ``VDD`` and ``VSS`` on TopMetal1 at the ten taps of the limits
       file, obstructions on Metal1 to TopMetal1
   * - Liberty, func and shift at slow, typical and fast
     - six sessions, every port in every view; func has setup, hold and
       clock-to-output arcs on both functional clocks, shift on
       ``scan_clk[3]`` for the chain heads and ``scan_clk[0]`` for the tails
   * - SDC per mode
     - written by OpenROAD after the project's SDC, in both modes equal
       line for line to sign-off's effective SDC at the slow corner (loads compared by count,
       because sign-off writes them in fF), and read cleanly in a fresh
       session without the project's procedures. ``grep -E
       '/work|/var|/opt|at_mean_arrival|clock_arrival|^(source|proc) '``
       finds nothing in either file
   * - Chains
     - 16 chains of 309 to 310 flops traced on the database from each
       ``scan_in`` to its ``scan_out``, the same flop for flop as the
       stitching record; groups of 1228, 1250, 1218 and 1261 flops
   * - Reports
     - 23 files in ``reports/`` with an index naming the run folder and
       commit

The port report gives the budgets as the written SDC sets them and the worst
slack of each port group at both corners. Its functional figures equal
sign-off's (``pt_in[73]`` -0.428 ns at the slow corner in both)::

   ports                    dir    clock        budget           setup slow setup fast  hold slow  hold fast
   pt_in[135:0]             input  core_clk     3.3 / 0              -0.428     +2.205     +0.098     +0.020
   sym_first                input  core_clk     2.9 / 0              -0.349     +2.600     +0.791     +0.225
   pt_in[135:0]             input  scan_clk3    8 / 0                +7.037     +9.693     -0.042     -0.129

The first pass stopped in the report step, because one field of sign-off's
``sta.tsv`` is longer than Python's CSV reader allows. The file is now read
line by line. The first comparison of the written SDC with sign-off's failed
on every ``set_load`` line (0.010 against 10.000) for the unit alone.

A clean run from an empty build folder took 14 min 49 s on CPUs 12 to 14,
which were shared with two flow runs of other worktrees at the time. The
shift sessions take most of it (about 4.5 minutes each when the CPUs are
free, against 45 s for func), because the shift SDC builds its budgets and
exceptions over every register.

The check failing once
----------------------

The consistency check was run on copies of the views with one fault each, in
``build/handoff_bad`` (links to the good views, one file replaced), with
``make handoff-check HANDOFF_DIR=build/handoff_bad``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Output
   * - ``PIN scan_out[15]`` deleted from the LEF
     - ``FAIL vpc_slice.lef lacks 1 netlist ports, among them scan_out[15]``
   * - ``vpc_slice_typ.spef`` emptied
     - ``FAIL vpc_slice_typ.spef is empty``
   * - ``sym_ready`` turned to an input in ``vpc_slice_shift_fast.lib``
     - ``FAIL vpc_slice_shift_fast.lib gives 1 ports another direction,
       among them sym_ready``

Each stopped the target with exit status 2. The abstract script was also run
with a copy of the limits file whose first VDD tap was moved 10 um north, and
stopped with ``FAIL VDD tap at (741.88, 625.02) has 0 pins centred on it``.
A written SDC with one reference pin renamed stopped the stand-alone read
with ``STA-0363 pin ... not found``.

Not done
--------

- The views were not read into a chip-level design, so the abstract's
  pins, the TopVia2 landing on the taps and the Liberty views are checked
  only against each other and the database.
- No hand-off view was compared by timing a chip with the Liberty model
  against flat timing of the netlist with the SPEF.
- The Liberty views are written with the SDC's derates in place, and it was
  not measured how much of the 5% each arc carries.
- The block itself is not signed off: run 10's functional setup, the shift
  hold of ``pt_in`` and ``pt_out``, the stagger pin limit and the port
  buffers stay open, as the integration notes list.
- ``make handoff`` was run only against run 10. A run from ``make signoff``
  in this build folder was not made, so the default paths were exercised
  only through ``HANDOFF_BUILD``.
