Clock tree measurements
=======================

``make measure`` (``scripts/measure.tcl``) reads the database after the clock tree and its repair (``4_cts.odb`` of ``75bda0d``) once for each corner, with ``constraints/ddm_func.sdc``, propagated clocks and placement parasitics. Routed parasitics do not exist yet, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Utilization of the core (cells and macros)
     - 59.1%
     - same
   * - Utilization of the core outside the macros
     - 46.6%
     - same
   * - Input stream registers (130), insertion and skew
     - 2.390 to 2.869 ns, skew 0.478 ns
     - 1.324 to 1.700 ns, skew 0.377 ns
   * - Output stream registers (130)
     - 2.776 to 3.361 ns, skew 0.585 ns
     - 1.622 to 2.123 ns, skew 0.502 ns
   * - APB registers (53, ``pclk``)
     - 0.876 to 0.954 ns, skew 0.079 ns
     - 0.443 to 0.500 ns, skew 0.057 ns
   * - Spectra SRAM clock pins (8)
     - 2.589 to 2.717 ns
     - 1.457 to 1.680 ns
   * - Detection list SRAM clock pin
     - 2.659 ns
     - 1.621 ns
   * - Read capture registers (129)
     - 2.475 to 3.343 ns, mean 2.878 ns
     - 1.389 to 2.096 ns, mean 1.686 ns
   * - SRAM read path, worst setup slack
     - 0.035 ns
     - 4.995 ns
   * - SRAM inputs, worst hold slack
     - 0.329 ns
     - 0.035 ns
   * - Worst setup and hold slack of the block
     - setup -0.508 ns, hold 0.067 ns
     - setup 1.986 ns, hold -0.094 ns

The SRAM clock pins arrive before the mean of the capture registers, as the plan asks, but not before every one of them: the earliest capture register is clocked 0.114 ns before the latest spectra macro at the slow corner. The read path still closes with 0.035 ns.

The worst setup path runs from ``out_ready`` to the output register ``u_extract/out_data[96]``. The port's 4.3 ns budget counts from the mean clock arrival (3.197 ns), the flow put a 0.59 ns hold delay cell on ``out_ready``, and the select that ``out_ready`` drives fans out to 128 output registers through three buffers:

.. code-block:: text

   4.300    7.497 ^ input external delay
   0.591    8.195 ^ u_extract/hold58787/X (sg13g2_dlygate4sd3_1)
   0.189    8.384 ^ u_extract/_05480_/Y (sg13g2_nand2b_1)
   0.869   10.673 ^ u_extract/_06627_/Y (sg13g2_a221oi_1)
   0.131   11.189 ^ u_extract/_06628_/X (sg13g2_a21o_1)
                     required 10.681, slack -0.508

The flow's own report after the tree showed this path met (0.005 ns), because it repairs with both corners loaded in one session. Read one corner at a time, as sign-off does, it misses by 0.508 ns, and the fast corner has a hold miss of 0.094 ns. Both need an RTL change in the output stage (``out_ready`` driving only a few loads) or a fix by ECO, and neither is done.

The two misses above came from the script, not the layout: it read the SDC before the parasitics, and the port budgets' reference register was chosen on unloaded clock arrivals. ``runs/11-port-budget-reference.rst`` has the corrected figures.
