Bench stimulus against surviving mutants
========================================

``signoff run signoff/ddm.toml --only coverage,mutants`` on the RTL of ``ee36dbf`` caught 26 of 30 mutants in the full draw and 18 of 20 in the control draw, which passes both bars (85% and 70%). Each survivor was then given a test where one can exist.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - ``ddm_resolver_select.sv`` lines 69 and 72, the kept-entry order
     - Caught by the ``resolver`` run, which now fills the 32-entry kept set with equal scores in one selection group
   * - ``ddm_detection_list.sv`` line 173, ``done_slot == 4`` stuck at 1
     - Caught by the ``backpressure`` run, which loads a commit while extraction is stalled and the marked gate waits in the gate table
   * - ``ddm_gate_info.sv`` line 73, ``done_noise[12]`` inverted
     - Not caught. The inverted flip-flop also inverts its own hold path, so the bit toggles every cycle after it is captured in cycle 8, and the gate table reads it in cycle 136, 128 cycles later. The scoring pipeline never stalls, so the distance never changes and the table always receives the true bit. The new resolver gates have header noise with bits 12 and 13 set, and the mutant still passes them.
   * - ``ddm_input.sv`` line 97, ``gate_index[15]`` stuck at 0 in the retirement lag
     - Not caught. It changes nothing until the gate index reaches 32,768, which needs at least 4,194,304 cycles of beats after a core reset. That exceeds the 40 s of the bench and the 65,536 stimulus lines that the testbench holds.
   * - ``ddm_apb.sv`` line 725, ``status_accept`` inverted for ``snapshot_staged``
     - Not caught. The mutant differs only when the staged bit changes in the seven or so ``clk`` cycles between the core's snapshot and the read data. The one access that shows it is a ``CORE_STATUS`` read around the ``in_sof`` that loads a disabling commit with the pipeline already empty, and the bench has no check that accepts either of two values there.

After the new stimulus: 27 of 30 and 20 of 20 caught, lines 99.45% (1,082 of 1,088), branches 98.56% (410 of 416), from commit ``a806dd6``. The ten runs take 1.4 s together.

Uncovered lines that remain: ``ddm_apb.sv`` 764 and 765 need ``presetn`` during a ``LIST_LO`` read, which the bench's APB driver never overlaps with a transfer. ``ddm_extract.sv`` 126 and 127 retire a gate that extraction has not entered, which appears unreachable because extraction is never idle with a lag of fifteen gates. ``ddm_reset_sync.sv`` 25 needs ``test_mode`` high.
