===========================
Inhambane-DDM design review
===========================

The plan was reviewed against the requirements by working concrete cases through it, and each fault below was shown with its failing case before the plan was fixed. Rows 1 to 9 are the first review of the plan, and rows 10 to 15 a second one, whose six cases all held for the plan. Row 16 reviews the change of the bank mapping that row 12 brought into the specification. Bench runs are named after their case directories in ``tests/cases/``, and ``make unit`` runs the spectra buffer unit bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the bank taken from slot[2], gates n and n+2 share a bank in three gates of four. With back-to-back gates of eight targets, gate 0's bin reads lose to gate 2's writes until about cycle 258, and gate 1's first header leaves 165 to 173 cycles after its last bin, against the limit of 160.
     - serious
     - The bank comes from the free-running gate index, so gate n+2 writes the other bank of its half. Row 12 later adds the bin parity to the mapping.
     - Bench run ``workload`` (``latency_cycles`` at most 160), ``make unit``, ``make read-port`` (the buffer's reads in the block, every cycle)
   * - 2
     - Half and slot taken from the gate number in frame. Back-to-back one-gate frames rewrite slot 0 before its targets are read, an ``in_sof`` at bin 9 of gate 1 rewrites the slot of a finished gate, and five-gate frames with a lag of five gates read the next frame's bins.
     - serious
     - A free-running gate index, which ``in_sof`` does not reset, addresses the array halves and the buffer. An abandoned gate's index passes to the next gate, and the gate number in frame is kept for the header and the descriptor.
     - Bench runs ``frames`` and ``backpressure``
   * - 3
     - The eight-entry greedy resolver depends on shift order. With TX_OFF 0, 20, 50, 90 and candidates B(10, 150), C(30, 120), A(70, 100) it keeps {B, A}, and {B} when the scene moves up by 100 bins. With TX_OFF 0, 24, 56, 96 and guards 12, 40, seven ghosts of a strong target push a weak real target off the list, and seven targets leave where the rule keeps eight.
     - serious
     - The plan moved to a sixteen-entry list of kept and blocked candidates with a stated bound. The specification replaces it with the exact resolver of row 11.
     - Bench runs ``resolver`` (both scenes in two Doppler positions, a gate with more than sixteen candidates) and ``random``
   * - 4
     - One shadow copy switched at ``in_sof`` reconfigures gates still in the pipeline. The last gate of a frame is scored, resolved and extracted with the new TX_OFF (a target at shift 10 is scored on bins 10, 42, 74, 106 instead of 10, 34, 66, 106), and with backpressure up to fourteen old gates are extracted with the new offsets.
     - serious
     - The configuration travels with the gates. Each stage loads its copy when the first gate of the new frame reaches it, and the commit is acknowledged after extraction has loaded.
     - Bench run ``commit``, without and with backpressure
   * - 5
     - ``presetn`` falls 2 ns before the ``clk`` edge at which the core copies a pending commit. The configuration registers move to their reset values while the synchronized request is still high, and the core copies a mix of old and reset values.
     - minor
     - ``presetn`` resets the APB interface, the request and the flags, and leaves the configuration data registers alone.
     - Bench run ``apb_reset``
   * - 6
     - The header carries a noise estimate that the descriptor lacks, and gate n+1's estimate replaces gate n's in the peak stage before gate n's headers leave.
     - minor
     - A sixteen-entry gate table, indexed by buffer slot, keeps each gate's number in frame and noise estimate until extraction consumes the entry.
     - Bench run ``backpressure``, with noise estimates that differ gate to gate under a lag of several gates
   * - 7
     - Gate n+1's first candidate reaches the resolver in the cycle in which gate n's list becomes final, so gate n's descriptors would be written from a list being rebuilt, and the first header leaves later than the timeline says.
     - minor
     - A holding set takes the final list, and the timeline is corrected. The first header transfer is now derived at cycle 145.
     - Bench run ``workload``, cycle-exact against the model, and its ``latency_cycles``
   * - 8
     - One ``sg13g2_slgcp_1``, which has a single size, drives a 14-flip-flop array row. That is a fanout of 14 against the kit's limit of 8, and 0.18 to 0.24 ns of clock slew at typical against 150 ps.
     - minor
     - Two clock gates per bin row, so no gate drives more than eight sinks.
     - Sign-off checks ``electrical`` and ``clocks`` after the clock tree
   * - 9
     - Six 256-way selects across both halves, where the requirements give six 128-way selects, cost about 2,200 more cells and give each array flip-flop a fanout of six.
     - minor
     - A 2:1 select per bin chooses the scored half and feeds six 128-way selects. The cost per guard tap is measured at the first synthesis.
     - Cell counts per unit in ``runs/``, from which ``GUARD_TAPS`` is set
   * - 10
     - Extraction loads at the frame's first descriptor, so a commit whose frame has no targets (a THRESHOLD too high for the scene) is never acknowledged, and every later configuration write is refused until a reset. A disabling commit hangs the same way.
     - serious
     - A load mark travels with every gate, and extraction loads at the marked gate with or without targets. A disabling commit is acknowledged once the pipeline is empty.
     - Bench run ``commit`` (a commit with no targets followed by a lower THRESHOLD, and a disabling commit)
   * - 11
     - The sixteen-entry list loses weak targets. With TX_OFF 0, 21, 42, 63, guards 84, 105 and THRESHOLD 64, strong targets at shifts 0, 4, 8, 12 of magnitude 1000 give sixteen candidates that fill the list and push out a target at shift 15 of magnitude 200. It scores 800 and shares no bin with a stronger candidate, so the rule keeps five targets, and the plan sends four.
     - serious
     - A per-bin table of best score and owner with a kept set of at most 32 entries gives the exact rule for any scene, and the list bound is removed.
     - Bench runs ``resolver`` (this scene in two Doppler positions) and ``random``
   * - 12
     - Back-to-back gates with eight targets and ``out_ready`` low from cycle 150 to 450. Gate n+4 then writes gate n's bank in every cycle until 512, gate n's reads wait for it, and extraction stays several gates behind. Headers leave more than 400 cycles after their gate's last bin while ``out_ready`` stays high.
     - serious
     - Bank = {half, slot[0] XOR bin[0]}, so writes alternate banks and a refused read proceeds in the next cycle. The reference model includes these waits.
     - Bench run ``stall`` (latency back under 160 within a few gates), ``make unit``, ``make read-port``
   * - 13
     - ``presetn`` during a commit clears the pending flag while the core is still loading. The host can write new values that the matcher or extraction then copies in mid-change, and a second commit can be acknowledged although it never fully loaded.
     - minor
     - The core's commit-busy level, which ``presetn`` does not clear, keeps configuration writes and commits refused until the running load is done. A request that falls during a load is finished without an acknowledge.
     - Bench run ``apb_reset``
   * - 14
     - Frame A leaves 200 descriptors in entries 0 to 199, and frame B overwrites entries 0 to 71 before a slow host reads A, 2,304 cycles after its last bin. The host takes 72 of B's descriptors for A's and cannot tell.
     - serious
     - A free-running 16-bit write sequence. The host reads by sequence through ``LIST_SEQ``, and a read of an overwritten entry ends with ``pslverr`` and sets ``LIST_OVERRUN``.
     - Bench run ``host``
   * - 15
     - The resolver loads new offsets when the new frame's first gate starts scoring, while the old gate's shifts 124 to 127 are still to arrive. With TX_OFF changing from 0, 21, 42, 63 to 0, 20, 40, 60, shift 127 (score 3000) conflicts with a target at shift 106 (score 4000) only under the old offsets, and is sent as a false target.
     - serious
     - The load mark travels with shift 0 down the scoring pipeline, so the resolver switches at the marked gate and resolves the old gate's last shifts with the old offsets.
     - Bench run ``commit`` (this scene)
   * - 16
     - With the bin parity in the bank select, reads of gate n now meet gate n+2's writes on one bin parity in two, where the plan had no such conflict without backpressure.
     - minor
     - None needed. A refused read waits one cycle, a record takes at most nine cycles, and eight records still leave within the gate period. The first header reads no bin and stays at cycle 145.
     - ``make unit``, ``make read-port``, and ``latency_cycles`` of the bench run ``workload``
