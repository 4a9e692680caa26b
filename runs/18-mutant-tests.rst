Tests for the surviving mutants
===============================

``signoff run signoff/ddm.toml --only coverage,mutants -j 4 --out build/signoff/mutants`` at ``bfad456`` left three survivors in the full draw of 30. Each was given a test, and the same command was run again at ``a5aa776``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 213 s
           note: survivor 5 (all): rtl/ddm_gate_info.sv:73: u_gate_info.done_noise[12] inverted (Yosys's $dff, pin Q, bit 12 of 14)
           note: survivor 11 (all): rtl/ddm_input.sv:97: u_input.gate_index[15] stuck at 0 in 'gate_index - extract_gate', in the logic of u_input.lag (Yosys's $sub, pin A, bit 15 of 16)
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bfad456``
     - ``a5aa776``
   * - Mutants caught, full draw
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control draw
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 1,126 of 1,132 (99.47%)
     - 1,126 of 1,132 (99.47%)
   * - Branches covered
     - 418 of 422 (99.05%)
     - 418 of 422 (99.05%)
   * - Bench runs
     - 10
     - 11, 1.56 s together
   * - Survivors caught in CI
     - none
     - 5 and 11, by unit benches

``signoff run signoff/ddm.toml --only lock,design,bench --out build/signoff/function`` passes at ``a5aa776`` with the eleven runs (``bench_gate_cycles`` 127.42, ``bench_targets_per_gate`` 8, ``bench_latency_cycles`` 145), and so do ``make unit``, ``make bad-unit-gate-info``, ``make bad-unit-input`` and ``make bad-snapshot``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Outcome
   * - 22, ``ddm_apb.sv`` line 725, ``status_accept`` inverted for ``snapshot_staged``
     - ``snapshot`` run of ``ddm_tb``. Three ``CORE_STATUS`` reads start 6, 7 and 8 cycles before the ``in_sof`` that loads a disabling commit with the pipeline empty, and each accepts only the values 3, 2 and 0 that the register holds during the transfer.
     - Caught by sign-off. The mutant takes ENABLE at the snapshot and the staged bit at the end of the transfer, so the reads with leads of 7 and 8 return 1, and the run stops at the first.
   * - 5, ``ddm_gate_info.sv`` line 73, ``done_noise[12]`` inverted
     - ``ddm_gate_info_tb`` checks every ``done_`` field in cycles 9 to 136 of each gate.
     - Survives in sign-off, caught in CI by ``bad-unit-gate-info`` in cycle 9 of the first gate.
   * - 11, ``ddm_input.sv`` line 97, ``gate_index[15]`` stuck at 0 in the lag
     - ``ddm_input_tb`` sends 65,576 gates in about 6 s and checks ``retire`` at every bin 0 with extraction 0 to 16 gates behind.
     - Survives in sign-off, caught in CI by ``bad-unit-input`` at gate 32,768.

Each hand-made mutant was also run on the full bench. The copies of ``ddm_gate_info.sv`` and ``ddm_input.sv`` pass all eleven runs, and the copy of ``ddm_apb.sv`` fails only the ``snapshot`` run.

Left unchecked
--------------

The mutant check of the sign-off command runs only benches of ``ddm``, so the unit benches do not count there and the figure stays at 28 of 30. Survivor 5 changes no port in any cycle. The gate table reads ``done_noise`` only at gate done, which always follows the first candidate by 128 cycles, and the inverted bit reads true again at that distance. Sign-off's proof gives up after a minute rather than show this, so the mutant stays a survivor. Survivor 11 needs 4,194,304 beats after a core reset, which the full bench cannot hold.

The set check of the ``snapshot`` run rests on the model's bounds for a core read, a start within 3 cycles of the stated cycle and an end between 10 and 48 cycles after it. The RTL's reads take 16 cycles. Which reads catch the mutant depends on the phase of the snapshot against the load. The read with a lead of 6 takes its snapshot after ENABLE has fallen, where the mutant returns an allowed value, so two of the three reads carry the catch.

``ddm_input_tb`` runs one frame without gaps, core resets or disabling commits, which the full bench covers. ``ddm_gate_info_tb`` has no core reset after its first.
