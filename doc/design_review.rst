vpc_slice design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show. R1 to R10 are the findings of that review. S1 to S6 came from a second
review of the plan against the requirements. L1 to L7 came from the same kind
of review of the plan after the first synthesis moved it to one lane. Every fix is in vpc_slice design
plan or in Interface of vpc_slice, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In shift the timer checks an earlier group against a later one 1.25 ns
       after launch, which is the wrong edge. With the true relation,
       functional D paths such as lane 0 (G0) into the output (G2) miss hold
       by about 2.1 ns at the fast corner.
     - high
     - Setup multicycle 2 from ``scan_clkg`` to ``scan_clkh`` for g < h, a
       hold-only cut at functional D pins between groups, and chains that run
       from later groups to earlier ones only. The hold multiplier was first
       1 and is 0 since S1.
     - Shift-mode STA at both corners, and the chain script, which must fail
       on a deliberately misordered chain
   * - R2
     - The plan spent 0.2 ns of the 0.25 ns tolerance inside the block. The
       APB flops (G3 in shift) sat on a short tree and switched with G2, which
       a check of group means alone would not see.
     - high
     - The chip delivers 1.25 ns within 0.15 ns, modelled as source latency.
       Group means stay within 0.1 ns of each other and clock pins within
       0.4 ns of their group's mean. The APB tree is built to the insertion
       delay of G3.
     - The stagger script at both corners and both ends of the chip's
       tolerance, APB flops counted, which must fail with the APB tree left
       short
   * - R3
     - With ``core_rst_n`` high in shift, a 0 shifted into a synchronizer's
       second stage resets every core flop, and the chains unload zeros.
     - medium
     - In test mode each reset is taken straight from its port by the mux in
       ``vpc_reset_sync``.
     - The chain script, shifting an alternating pattern through all sixteen
       chains with both resets inactive
   * - R4
     - With RUN = 0 a swap found no symbol boundary and stayed pending, so
       symbol 0 used the power-up contents of the other copy.
     - medium
     - A swap requested while the sequencer is idle takes effect at once, and
       STATUS shows it.
     - ``test=swap`` from random SRAM contents, on RTL and on the final
       netlist
   * - R5
     - MODE and the weights were guarded by RUN, so clearing RUN at tone 100
       and writing weights changed the table in mid-symbol.
     - medium
     - RUN = 0 stops at the next symbol boundary. MODE, weight and BIST-start
       writes are refused unless ``STATUS.IDLE`` is set.
     - ``test=runstop``
   * - R6
     - A BIST start was accepted while running. Tones were dropped, March data
       left under ``out_valid``, and a core reset in mid-BIST broke the
       macro's rule around ``A_BIST_EN``.
     - medium
     - BIST starts only when idle. During BIST ``sym_ready`` is low and anchor
       accesses are refused, and afterwards the macros are undefined.
     - ``test=bist``, including a core reset in mid-BIST
   * - R7
     - The scan ports first had an 8 ns budget in ``func`` too, where
       ``scan_in`` reaches the chain heads on ``core_clk`` about 1.25 ns short.
     - medium
     - Scan ports are budgeted in ``shift`` only. The RTL gates them with
       ``test_mode``, so ``func`` has no path through them.
     - ``signoff run --early`` in ``func``, with a report from ``scan_in``
   * - R8
     - Holding ``scan_en`` by case analysis in both modes left its tree to
       about 5,000 scan-enable pins and the clock gates untimed.
     - medium
     - ``scan_en`` is timed with an 8 ns budget on ``scan_clk3`` to every
       scan-enable pin. The shift mode itself holds it at 1, the usual
       shift constraint, so the timing is a check of its own.
     - ``make scan-enable`` at both corners on the final database
   * - R9
     - The workload spends about 18,000 cycles loading tables at low power.
       Its average is about 60% of the peak, so a 1.6% sign-off would allow
       about 2.7% at the peak.
     - medium
     - IR power is taken over the window that ``test=workload`` marks with
       ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``.
     - Sign-off power over the window against a run without it
   * - R10
     - The estimate gives about 39,000 cells at two lanes and 22,000 at one,
       against a planned 31,000.
     - none
     - No change. The cell limit is a ceiling at twice the estimate, and
       ``LANES`` follows the first synthesis. Groups and floorplan are redone
       if one lane is nearer.
     - Cell count of the first synthesis in the runs table
   * - S1
     - A G0 to G1 link with 0.3 ns of delay misses hold by about 1 ns in
       silicon. A hold multicycle of 1 moves the check to -18.75 ns and
       reports about +19 ns of slack instead.
     - high
     - Hold multiplier 0 with setup 2 for every g < h. The D-pin cut and the
       cuts at unused SRAM and clock-gate functional pins keep their reasons,
       and scan-data pins stay checked.
     - Shift-mode STA at both corners, where a misordered chain link must
       show as a hold miss
   * - S2
     - RUN is cleared with pair B full and pair A filling. A BIST start then
       overwrites both, and the next RUN sends 256 tones of BIST pattern under
       ``out_valid``.
     - medium
     - Fixed in the specification ("Memory BIST" in Interface of vpc_slice).
       BIST start empties both pairs and restarts the fill at ``sym_first``,
       and setting RUN during BIST is refused.
     - ``test=bist``
   * - S3
     - A core reset cuts a read of the active copy and corrupts the table,
       and the active copy after reset was not specified.
     - medium
     - Fixed in the specification ("Clocks and resets" in Interface of
       vpc_slice). Every core reset leaves all macros undefined and selects
       copy 0.
     - ``test=bist`` and ``test=resets``
   * - S4
     - Two partial updates (anchor 5, then anchor 9) with a swap after each
       bring anchor 5 back to its old value.
     - medium
     - Fixed in the specification ("Sequencer and swap" in Interface of
       vpc_slice). Before each swap software writes every element whose
       shadow value differs from the wanted table.
     - ``test=swap`` with two successive partial updates
   * - S5
     - After a core reset in mid-symbol, upstream resumes at tone 100 without
       ``sym_first``. Counting from reset would shift every later symbol.
     - medium
     - Fixed in the specification ("Symbol input" in Interface of vpc_slice).
       After reset transfers are discarded until ``sym_first``, which always
       writes tone 0 and drops a partial symbol.
     - ``test=framing`` and ``test=resets``
   * - S6
     - A G1 to G2 path with zero functional hold slack misses hold by
       0.10 ns in capture when ``scan_clk[2]`` is 0.15 ns late, and neither
       sign-off mode checks it.
     - high
     - ``make capture-hold`` times hold with the four scan clocks aligned,
       0.15 ns of source latency as the chip's share and the D-pin and GATE
       checks on, one corner a session. The flow's ECO repairs hold on the
       same constraints in its first round, with the scan clocks at
       the core clock's period so that the buffers keep functional setup. On
       run 10 that round added 15 buffers, and the final database passes at
       both corners.
     - ``make capture-hold`` at both corners, run 10
   * - S7
     - Outside the interface's rules (a core reset or an APB reset shorter
       than its minimum, or ``core_clk`` slower than ``apb_clk``), a request
       that the APB side has given up can be answered late, and its
       acknowledge then completes the next transfer with the old response.
       Found by the SBY proof of a mutant in ``u_apb``.
     - low
     - None in the RTL. The minimum reset lengths and the two clock rates stand
       in the specification ("Clocks and resets" in Interface of
       vpc_slice) and in the integration notes, and the proof assumes them.
     - ``make formal`` (``apb_held_error``), with and without the assumptions

   * - L1
     - One lane, after a swap at a symbol boundary: a shadow read accepted in
       the cycle after ``STATUS.ACTIVE`` toggles reloads the capture register
       of the old active macro before row 3 of tone 127 has been transported
       from it.
     - medium
     - Fixed in the RTL and the specification. ``SWAP_PENDING`` stays set,
       and anchor accesses refused, for four cycles after the toggle. The
       copy select already travels with each read. The bench later showed
       that in this RTL a read accepted in the first cycle after the toggle
       reloads the capture register on the same edge that transports the last
       word, so the hold is margin rather than the only protection.
     - ``test=swap``: anchor reads retried across 12 boundaries with every
       tone checked, and STATUS polled across the toggle
   * - L2
     - One lane: if the accumulate kept bits 13 and 14 of a row only in its
       first stage, the next row would overwrite them before rounding.
     - medium
     - None needed. The RTL carries bits 13 and 14 into the second stage
       beside the carry. The plan's text was made exact.
     - ``test=golden`` and ``test=spacing``, every tone against the model
   * - L3
     - The moment the sequencer decides on a gap at a symbol end, and when
       UNDERRUN is set, were not stated.
     - low
     - Fixed in the specification ("Output"). The decision is taken when the
       last element of tone 127 issues, 15 cycles before its ``out_valid``.
     - ``test=framing`` at 16 cycles and after the pulse
   * - L4
     - "``sym_ready`` is low while the pair next in turn is not empty"
       deadlocks after tone 0 of a pair.
     - low
     - Fixed in the specification: low while the pair in turn for filling is
       full or still being read.
     - ``test=framing``
   * - L5
     - No outcome for a transfer in the cycle of a BIST start, for a W1C clear
       meeting a hardware set, or for a SWAP reaching the core at a boundary.
     - low
     - Fixed in the specification. The transfer is discarded, the hardware
       set wins, and the swap takes effect in that cycle.
     - ``test=bist``, ``test=framing``, ``test=swap``
   * - L6
     - One lane leaves the first group assignment unbalanced (G0 about 22%
       under the mean).
     - low
     - Fixed in the RTL by moving whole arrays: the BIST compare registers of
       banks 0 and 1 to G0 and of banks 2 and 3 to G1, weight rows 0 to 3 to
       G0, G0, G3 and G1.
     - Group count of the synthesized netlist in the chain script
   * - L7
     - The 27 mW of anchor reads in the peak estimate assumed a read every
       cycle. One lane reads every second cycle (13.6 mW). The channel track
       count used 0.42 um where the platform's tracks are 0.48 um.
     - low
     - Estimates corrected in the plan. Both only made the margins
       pessimistic or optimistic by a few percent.
     - Sign-off power and global-route overflow

The first review also worked through the element order, lane split, tap rotation
and band-edge anchors at every spacing, the release of the symbol pairs and the
2,048 cycles per symbol, the two-stage pass-through, the outline, the 80 um
channels, the SRAM read path, the two-stage multipliers and the grid margin,
and found them closing.
