RTL freeze
==========

The RTL is frozen at ``55d0b31``: ``rtl/`` and ``design.json`` as they stand in that commit, which is the RTL of every flow run from ``75bda0d`` on. Nothing under ``rtl/`` has changed since.

The runs after placement called for no RTL change. The only misses after the clock tree, on ``out_ready`` and on the output hold, came from the measuring script and not from the logic (``runs/11-port-budget-reference.rst``). A restructure of the input, magnitude, matcher, extraction and detection-list units that had been aimed at those misses was not taken in.

Figures at the freeze, with the runs that made them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Bench
     - ten runs pass; ``gate_cycles`` 127.42, ``targets_per_gate`` 8, ``latency_cycles`` 145
     - ``signoff run --only lock,design,bench``, ``a806dd6``
   * - Line and branch coverage
     - 99.47% and 99.05%
     - ``signoff run --only coverage`` in CI, ``75bda0d``
   * - Mutants caught, all and control
     - 27 of 30 and 20 of 20
     - ``signoff run --only mutants`` in CI, ``75bda0d``
   * - Logic cells after synthesis
     - 77,910
     - ``signoff run --only size``, ``ee36dbf``
   * - Setup and hold after the clock tree, one corner a session
     - -0.003 ns (slow), 0.031 ns (fast)
     - ``make measure``, ``75bda0d``

Coverage and mutants run in CI (``make ci``, steps ``mutants``). From here on an RTL change needs a reason from a report, a review or a failing test, and its commit message names it.
