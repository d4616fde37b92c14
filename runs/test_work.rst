Macro rule check and proofs of surviving mutants
================================================

Run 10 left six mutants alive in sign-off's mutants check, four of them
listed as equivalent by reasoning only and one as a gap in the bench. We gave
the bench a check of the SRAM macros' rule around ``A_BIST_EN`` and proved
three of the others equivalent with SBY, and a fourth that the new draw
brought. The RTL is that of main after the registered weight-table row
enables (commit e364de8), merged into this branch before the final runs. No
flow was run.

Macro rule check
----------------

The IHP datasheets of RM_IHPSG13_1P_256x64_c2_bm_bist and
RM_IHPSG13_1P_256x48_c2_bm_bist (section "Operation Tables") allow no read,
write or write-through at the clock edges just before and just after a
change of ``A_BIST_EN``, with ``A_MEN`` and ``A_BIST_MEN`` low there. The bench's models of the two macros
(``tb/vpc_macro_models.sv``, named as ``model`` in the ``[[macro]]`` entries)
now wrap the kit's behavioural core with a monitor of that rule at each of the
twelve instances. The monitor checks the edge before the change, the edge
that first samples the new level and the edge after it.

A core reset drops ``A_BIST_EN`` at any point of a March, which breaks the
rule in the reset's own cycle. The bench tells the models of each core reset
through ``vpc_ref_pkg``, and a change that a reset made is not judged, since
the macros are undefined after a core reset anyway. Without that exemption
``test=bist`` fails at its reset in mid-BIST::

   fail run/test=bist: %Error: vpc_macro_models.sv:35: Assertion failed in
   vpc_slice_tb.dut.u_anchor.u_bank0_copy0.u_macro.u_check: ... at the edge
   before A_BIST_EN went to 0

On a copy of the RTL in the build folder with ``.bist_enable`` of
``u_sym_buf.u_pair1_low`` tied to 1 (sign-off's mutant 9), the bench fails
in two runs and passes on the real RTL::

   FAIL  bench        13 of 15 items passed
   fail run/test=regs: %Error: vpc_macro_models.sv:37: Assertion failed in
   vpc_slice_tb.dut.u_sym_buf.u_pair1_low.u_macro.u_check: A_MEN 0
   A_BIST_MEN 1 at the edge before A_BIST_EN went to 1
   fail run/test=bist: (the same)

Proofs
------

``make formal`` writes each mutant as a renamed copy of its RTL module
(``formal/mutants.py``, which stops if the changed line is not found exactly
once) and runs four SBY proofs on CPUs 8 to 11 with ``abc pdr``. The two
larger proofs place the mutant module inside the whole ``vpc_slice`` beside
the original, fed from the original's inputs, and compare its outputs where
the slice reads them. Both clocks are free in every proof (``multiclock
on``), both resets are asserted in the first step, and the mutant starts in
the original's state. The macros are modelled from their operation tables as
a read port whose data is free, so ``A_DOUT`` changes only at an edge that
reads. The slice proofs hold ``test_mode`` and ``scan_en`` low, because in
test mode the wrappers disable both macro ports and none of these mutants has
a reader there.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Proof
     - Mutant and assumption
     - Result
     - Bad input, expected to fail
   * - ``apb_request``
     - ``!request_level`` stuck at 1 in ``u_apb.start_request``. Assumed:
       APB3's rule that ``apb_sel``, ``apb_write``, ``apb_addr`` and
       ``apb_wdata`` hold from the setup phase to the edge that samples
       ``apb_ready``, unless ``apb_rst_n`` falls. All seven outputs of
       ``vpc_apb`` compared.
     - PASS in 12 s
     - the same proof without the APB3 rule: FAIL at step 8
       (``request_write``); ``!acknowledge_sync`` dropped from
       ``start_request``: FAIL at step 20
   * - ``apb_held_error``
     - ``'pending && response_valid'`` stuck at 1 in ``u_apb.held_error``,
       which loads ``held_error`` in every cycle. Assumed: the APB3 rule,
       ``core_rst_n`` low for five ``apb_clk`` edges and ``apb_rst_n`` for
       three, and two to fourteen ``core_clk`` edges in each ``apb_clk``
       period. All outputs of ``u_apb`` compared.
     - PASS in 14 min 35 s
     - the same proof without the clock ratio: FAIL at step 42
       (``apb_slverr``)
   * - ``mbist_hold``
     - held value of ``u_mbist.bist_hold`` stuck at 0 (sign-off's "stuck at
       0 in RELEASE"), which keeps ``bist_hold`` high in HOLD only. All
       outputs of ``u_mbist`` compared, and ``bist_hold`` wherever one of the
       twelve wrappers is enabled.
     - PASS in 97 s
     - ``bist_hold`` never set: FAIL at step 17 (BMC), a symbol store in the
       cycle of the BIST start reaches its macro
   * - ``anchor_read_return``
     - ``!macro_write`` stuck at 1 in ``u_anchor.read_return`` (two draws).
       ``coefficient`` and every macro pin compared in each cycle, and
       ``access_rdata`` where ``u_regs`` takes it
     - PASS in 11 min 52 s
     - ``read_return`` stuck at 0: FAIL at frame 23 (BMC) on
       ``access_rdata``

A failing task of ``make formal`` is one whose end differs from its
expectation, so a time-out or an undecided engine fails the target. The
``anchor_read_return`` bad input is run with ``aigsmt none``, because the
witness converter stops with a Python assertion on that model's
counterexample. Its frame and property come from ABC's own report.

Results
-------

Commands on the final branch, from an empty output folder each:

- ``signoff run signoff/vpc_slice.toml --only design,bench --out
  build/so_bench_final``: design 14 of 14, bench 15 of 15 items (all eleven
  runs), 2,048 cycles a symbol.
- ``signoff run signoff/vpc_slice.toml --only mutants --out
  build/so_mutants_final``: pass.
- ``signoff run signoff/vpc_slice.toml --only coverage --out
  build/so_coverage_final``: 505 of 505 lines and 187 of 187 branches.
- ``make formal``, run as two calls side by side with ``FORMAL_PROOFS``
  split (``apb_held_error`` alone, and the other three): exit 0 from both,
  every task at its expected end.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants
     - Run 10's RTL (commit 5d9eb22)
     - Final branch
   * - all (bar 85%)
     - 26 of 30
     - 27 of 30
   * - control (bar 70%)
     - 18 of 20, one more proved equivalent
     - 17 of 20, one more proved equivalent

The RTL change on main moved sign-off's draw, so the two columns do not hold
the same mutants. Mutant 9 (``bist_enable`` of ``u_pair1_low``) is now caught
by ``test=bist``. Sign-off knows nothing of ``make formal``, so the proved
mutants still count as survivors in its figures.

What remains
------------

- ``test_mode`` inverted at ``u_scan_out_gate4``: the gate's chain input is a
  constant 0 in the RTL (equivalent, not proved here).
- ``'!macro_write[macro]'`` stuck at 1 in ``u_anchor.read_return`` (mutants
  18 and 26), the ``bist_hold`` mutant (101) and ``!request_level`` stuck at
  1 (109): proved equivalent by ``make formal``, the last under the APB3
  rule.
- ``'pending && response_valid'`` stuck at 1 in ``u_apb.held_error`` (110),
  new in this draw: proved equivalent by ``make formal`` under the
  interface's minimum reset lengths, its clock ratio and the APB3 rule. The
  reset lengths and the ratio are each needed. Without them SBY found traces in which a request that
  the APB side has given up (refused at a short core reset, or cut by a short
  APB reset, or still unseen by a slow ``core_clk``) is answered late, and
  its acknowledge completes the next transfer with the old response. In the
  original design that transfer then reports the old response too, so these
  traces show a hazard outside the interface's rules, not a difference
  confined to the mutant.

Not checked: the gate-level runs with the new macro models, since this build
folder has no netlist, and the proofs in test mode.
