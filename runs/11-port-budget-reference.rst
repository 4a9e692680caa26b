Port budgets and the reference register
=======================================

The port budgets in ``constraints/ddm_func.sdc`` count from ``at_mean_arrival``, which picks the register whose clock arrival is nearest the mean and names it as ``-reference_pin``. It picks from the arrivals that exist when the SDC is read. ``scripts/measure.tcl`` read the SDC first and estimated parasitics afterwards, so the register was chosen on clock arrivals without wire load and was far from the real mean once the wires were counted:

.. code-block:: text

   before parasitics: u_extract/fifo_word[0][93] at 1.543 ns, mean 1.549 ns
   with parasitics:   u_extract/fifo_word[0][93] at 3.197 ns, mean 2.564 ns
                      u_resolver/select/hold_shift[178] (the flow's choice) at 2.675 ns

Every input budget therefore started 0.63 ns late and every output budget ended 0.63 ns late at the slow corner. That is the whole of the ``out_ready`` setup miss and the output hold miss of ``runs/09-clock-tree-measurements.rst``. The flow after the tree estimates parasitics before it reads the SDC again, so its choice (0.11 ns from the mean) and its slack were right.

``scripts/measure.tcl`` now loads parasitics (placement estimates, or extracted SPEF with ``MEASURE_SPEF_DIR``) before it reads the constraints, and prints the mean arrival. ``make measure`` on the same ``4_cts.odb`` of ``75bda0d``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``runs/09``)
     - After
   * - Mean register arrival, slow and fast
     - not printed
     - 2.564 ns, 1.429 ns
   * - Worst setup slack, slow corner
     - -0.508 ns
     - -0.003 ns
   * - Worst hold slack, fast corner
     - -0.094 ns
     - 0.031 ns
   * - Worst hold slack, slow corner
     - 0.067 ns
     - 0.067 ns
   * - SRAM read path setup slack, slow corner
     - 0.035 ns
     - 0.035 ns

The insertion delays, skews and utilization of ``runs/09`` do not depend on the SDC's reference and stand. The RTL change to the output stage that ``runs/09`` called for is not needed and is not made. The placement-stage checks (``flow/check_place.tcl``, ``flow/report_place.tcl``) run before the tree, where the budgets count from the ideal clock, and are not affected.
