Port behaviour and floorplan in the documents
=============================================

This record gives the runs behind the figures that ``doc/interface.rst``, ``doc/integration.rst`` and
``doc/spec.rst`` gained at the commit that adds it: the largest waits of the "RO core" reads, the host's list reads at
full load, the delay of each event to ``IRQ_STATUS``, the window after ``presetn`` in which events are lost, and the
floorplan of release 1.0 as built. No RTL, test, constraint or flow file changed.

The cycle figures in the documents come from the RTL (``rtl/ddm_apb.sv``, ``rtl/ddm_detection_list.sv``) by counting
the edges of each handshake, with each two-flop synchronizer passing a level at the second edge of its clock after the
level changes. A one-off Verilator bench (not committed) checked them on the RTL with the kit's SRAM models. The
floorplan figures come from the placement of the release, rebuilt on this machine at the release run's stage keys and
read by a one-off OpenROAD script (not committed).

The probe bench
---------------

The bench ran ``ddm`` at 115.2 MHz and ``pclk`` at 50 MHz, with ``pclk``'s phase moved from 1 to 19 ns in the runs of
each case. Its input was the 25 gates of ``tests/cases/workload`` (eight targets in every gate, no gap between gates),
repeated and given ``in_sof`` where each case needed a frame to start, with the workload case's configuration. Its APB
master sends each transfer right after the last one ends, with no idle cycle, and counts the access cycles with
``pready`` low as wait states. It is zero-delay simulation, so its synchronizers never resolve late.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - Documented procedure on ``FRAME_DONE``, frames of 10 gates, then 22, then more (one phase)
     - The 10-gate frame read whole (80 of 80); the 22-gate frame lost its last 21 of 176 descriptors, each read
       ending with ``pslverr`` and ``LIST_OVERRUN``
   * - The same with one frame of 12, 20, 21, 22 or 24 gates followed by more gates (seven phases each)
     - 12, 20 and 21 gates read whole in all seven; 22 gates lost 20 or 21 descriptors, 24 gates 72 or 73
   * - Reading as written from ``WRITE_SEQ``, one frame of 40 gates (five phases)
     - 320 of 320 descriptors, no overwritten entry, 41 reads of entries not yet written and read again
   * - The same, 100 gates and then no input
     - 800 of 800; the input ended before the host's lag reached the ring
   * - The same, 140 gates
     - 550 descriptors, then overwritten entries: the host falls behind by about 60 ns a descriptor
   * - Wait states in these cases (pairs of ``LIST_LO`` and ``LIST_HI``, four snapshot reads per frame)
     - ``LIST_LO`` 6, 7 or 8; snapshot registers 4 or 5; ``pclk``-side registers 0
   * - 3,000 back-to-back ``LIST_LO`` reads, or ``WRITE_SEQ`` reads, during the 40-gate frame (ten phases each)
     - ``LIST_LO`` 6 to 9; ``WRITE_SEQ`` 4 to 6. The reads after the end of the bench's input, where its stimulus ran
       out and held the core in reset, ended at once with ``pslverr`` and are left out
   * - ``FRAME_DONE`` in ``IRQ_STATUS`` (327 events, one-gate frames and the frame cases)
     - at most 68.7 ns after the end of the cycle in which the core raises the event, which is two ``clk`` cycles
       after the start of the close cycle, so 86.0 ns after that start; ``irq`` at most 106 ns after it
   * - ``COMMIT_DONE`` in ``IRQ_STATUS`` (287 commits)
     - at most 138.1 ns after the end of the cycle of the core's acknowledge to the APB side, which is two ``clk``
       cycles after the start of the acknowledge cycle, so 155.5 ns after that start; in 280 commits watched for it,
       ``PENDING`` fell in the cycle in which ``COMMIT_DONE`` was set
   * - ``presetn`` pulses of 150 ns released 60 to 207 ns before a frame closes (seven phases, 420 pulses)
     - lost: close cycles that start up to 117.6 ns after ``presetn`` rises, with at most five ``pclk`` edges
       between; kept: every close cycle with six edges or more between

The bounds that the documents state are the counts from the RTL: a snapshot read has at most
3 + ceil(3 x 8.68 / 20) = 5 wait states and a ``LIST_LO`` read 3 + ceil(6 x 8.68 / 20) = 6, or 8 with the five
cycles that the resolver's writes and extraction's fetches can take from the list port; ``FRAME_DONE`` and ``RETIRED``
take at most 3 ``clk`` and 3 ``pclk`` cycles (86.0 ns), ``COMMIT_DONE`` 5 ``clk`` and 6 ``pclk`` cycles (163.4 ns);
the core drops events until the seventh ``pclk`` edge after ``presetn`` rises at the latest. The probe reached the
bounds of the wait states and of ``FRAME_DONE``. Its worst commit took 155.5 ns against 163.4 ns, and its last lost
event had five ``pclk`` edges between, where the count allows a loss up to the seventh. The streaming limit that the documents give
(about 70 gates) is the ring's 35.6 us over the lag of about 61 ns a descriptor, 582 descriptors or 73 gates; the
probe met the first overwritten entry after 550 descriptors, 69 gates, because the host's pairs take a little longer
than 200 ns on average.

The read-wait rule above for clock periods other than 115.2 and 50 MHz, the ``FRAME_DONE`` bound of a frame closed at a
disabling acknowledge and the ``COMMIT_DONE`` bound of a commit with ``ENABLE`` 1 were wrong; ``runs/30`` gives the
count and the runs behind the figures that replaced them.

The placement of the release
----------------------------

``make place`` at ``e195ff7`` from an empty build folder (synthesis 2 min, floorplan 1 min, placement 9 min at
8 threads) ran the stages with the keys of the release run: setup ``8023254dac8771c0-c8d0bcbd82a77537``, synthesis
``2a5928f8efa199e2``, floorplan ``19c713bdbe9aee8e``, placement ``90f86035a0fd61b2``
(``runs/28-release-run-with-fixed-antenna-rounds.rst``). The release's own placement database is not on this machine,
so the two were not compared byte for byte. The flow's log:

.. code-block:: text

   floorplan: standard cells 1326147 um2, 14418 flip-flops add 209280 um2 as scan cells, tie cells add 109118 um2
   floorplan: macros 1271669 um2, core 3304.32 x 1651.86 um at 0.534, die 3339.32 x 1686.86 um
   macros: u_spectra_buffer/u_bank0_low/u_macro at (1572.48, 1470.42) R0
   macros: u_spectra_buffer/u_bank1_low/u_macro at (1572.48, 1130.22) MX
   macros: u_spectra_buffer/u_bank0_high/u_macro at (1572.48, 918.54) R0
   macros: u_spectra_buffer/u_bank1_high/u_macro at (1572.48, 578.34) MX
   macros: u_spectra_buffer/u_bank2_low/u_macro at (2376.96, 1470.42) R0
   macros: u_detection_list/u_ram/u_macro at (2068.80, 419.58) R0
   pins: 132 on the west edge (Metal3), 12.5 um apart
   pins: 131 on the east edge (Metal3), 12.6 um apart
   pins: 84 on the south edge (Metal2), 39.3 um apart
   pins: 18 on the north edge (Metal2), 85.3 um apart
   read_capture: 2439 select and capture cells moved between their macro pins

Read from ``3_place.odb``, the spectra macros span x = 1,572.90 to 3,161.86 um and y = 578.34 to 1,661.76 um of the
die, with channels of 148.86 um and 20.34 um between the macro backs, and the detection-list macro spans
x = 2,069.22 to 2,665.70 um and y = 419.58 to 538.36 um. 154 sequential cells have their clock pin on a ``pclk`` net.
The cells of each unit lie at these x and y in the die (10th to 90th percentile):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - ``u_spectrum_array``
     - 11,362
     - 49 to 546
     - 113 to 1,565
   * - ``u_matcher``
     - 17,510
     - 165 to 508
     - 181 to 1,467
   * - ``u_resolver``
     - 49,502
     - 673 to 1,825
     - 117 to 1,459
   * - ``u_magnitude``
     - 3,352
     - 1,027 to 1,933
     - 38 to 903
   * - ``u_peak``
     - 1,592
     - 1,433 to 1,829
     - 329 to 461
   * - ``u_apb``
     - 1,883
     - 2,223 to 2,539
     - 38 to 227
   * - ``u_input``
     - 987
     - 44 to 2,809
     - 95 to 926
   * - ``u_gate_info``
     - 636
     - 2,522 to 2,830
     - 136 to 363
   * - ``u_detection_list``
     - 9,003
     - 2,502 to 3,088
     - 61 to 446
   * - ``u_extract``
     - 8,126
     - 2,886 to 3,300
     - 147 to 1,399

The input stage's ``port_valid`` and ``port_sof`` registers stand at x = 2,250 and 2,243 um, y = 30 and 53 um; its
128 data port registers (``beat_data``) from x = 18 to 1,737 um, half of them west of x = 787 um. Extraction's 128
``out_data`` registers stand at x = 3,157 to 3,305 um, in the east strip.

What this does not show
-----------------------

- The probe bench is zero-delay simulation of the RTL. It shows no synchronizer that resolves late, which the
  documents count as one more cycle of its clock at each crossing.
- The commit's bound of 163.4 ns is reached only when every crossing waits its longest; the probe's worst was 155.5 ns.
- The unit positions are those of the placement. The stages after it legalize the cells again and add buffers, and
  no position was read from the routed database.
