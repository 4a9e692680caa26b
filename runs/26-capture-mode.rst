Capture mode, and a release run from an empty build folder
==========================================================

The hand-off had constraints for the functional and the shift mode only. This record adds the scan capture mode to
the constraints, the sign-off configuration and the views, times it on the signed-off database of ``runs/25``, and
starts the release run from an empty build folder that ``runs/25`` did not have.

The capture mode
----------------

``constraints/ddm_capture.sdc`` holds ``scan_en`` low and ``test_mode`` high, and runs ``clk`` and ``pclk`` at the
shift mode's 40 ns with the same uncertainties and 40% port budgets. Between the two clocks it keeps the setup checks
and drops the hold check on the functional ``D`` pins: the test program pulses the two clocks in separate capture
cycles, so no flip-flop captures data that the other clock launched in the same cycle (``doc/integration.rst``,
section Scan). The scan paths between the clocks, through the lockup latch, keep both checks.

``signoff/ddm.toml`` gains the mode, gives the reset crossings of type ``other`` the modes ``shift`` and ``capture``,
and gives the capture mode's clocks and ports the limits that the locked limits give the shift mode, since the locked
limits name no capture mode. ``make views`` writes ``ddm_capture.sdc`` and checks it stand-alone at every corner, and
``make check-place`` reads it on the placed block.

The stage keys hashed ``constraints/*.sdc``. The Makefile now names the three files that the keys have always held
(``KEY_SDC``), so the new file, which no stage reads, rebuilds nothing: every key of ``8173dbd`` is unchanged
(``SYNTH_KEY`` 2a5928f8efa199e2, ``ROUTE_KEY`` 157eeda0ce1e53c7, ``ECO3_KEY`` 6ad78de815053c1a, ``GDS_KEY``
3a58bdf0685dcdda, printed by make in both trees).

Timing of the capture mode on the signed-off database
------------------------------------------------------

In a worktree of ``8173dbd`` with these changes, on the database of ``runs/25``:
``signoff run signoff/ddm.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings -j 3``.
Without the capture limits in ``signoff/ddm.toml``, every check but ``sdc`` passed, and ``sdc`` failed on the four
capture items (period, uncertainty, input and output delay) that no limit covered:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 724 s
   PASS  electrical   28 of 28 items passed, 724 s
   PASS  slack        63 of 63 items passed, 728 s
   PASS  corners      15 of 15 items passed, 728 s
   PASS  exceptions   3 of 3 items passed, 1441 s
   PASS  constrained  26 of 26 items passed, 1442 s
   PASS  clocks       24 of 24 items passed, 1442 s
   FAIL  sdc          26 of 30 items passed, 1443 s
           fail period/capture: clk: 40 ns (at most 8.68, the design's target_ns, where no [[timing.clock]] gives its period_ns); ...
   figures: period_ns=8.68 setup_slack_ns=0.081738 hold_slack_ns=0.029831 timed_endpoints=94064 exceptions=14 excepted_endpoints=588 max_delays_ns=8.68

With the limits, ``signoff run signoff/ddm.toml --only sdc -j 3``:

.. code-block:: text

   PASS  sdc          30 of 30 items passed, 1308 s

.. list-table:: Worst slack of each mode (ns), from the first run's ``report.json``
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.081738
     - +1.9284
     - +2.7539
     - +0.16751
     - +0.086913
     - +0.029838
   * - shift
     - +17.434
     - +18.456
     - +18.806
     - +0.16772
     - +0.086873
     - +0.029831
   * - capture
     - +17.434
     - +18.456
     - +18.806
     - +0.16751
     - +0.086913
     - +0.029838

The capture mode's worst removal is +0.065 ns at the fast corner (``presetn`` to the first stage of the APB reset
synchronizer), its worst recovery +17.924 ns at the slow corner. Its worst hold path is the functional mode's.

Whole sign-off with three modes
-------------------------------

In the same worktree at ``c0ed16e`` (the capture mode and the abstract's antenna figures), on the same database:
``signoff run signoff/ddm.toml -j 3`` passed every check but ``record``, which failed on the three figures that the
capture mode widens (``exceptions`` 14 against 10 in ``runs/signoff.csv``, ``excepted_endpoints`` 588 against 445,
``timed_endpoints`` 94,064 against 62,710). ``signoff run signoff/ddm.toml --record -j 4`` then wrote
``runs/signoff.csv``, which changes only in those three lines, and ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1996 s
   PASS  sdc          30 of 30 items passed, 2530 s
   PASS  drc          3 of 3 items passed, 2639 s
   PASS  lvs          11 of 11 items passed, 2646 s
   PASS  mutants      2 of 2 items passed, 3134 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_gate_cycles=127.42 bench_targets_per_gate=8 bench_latency_cycles=145 synth_cells=94722 die_area_um2=5.633e+06 core_area_um2=5.445e+06 cell_area_um2=2.1222e+06 wire_length_um=1.0984e+07 power_mw=165.8 period_ns=8.68 setup_slack_ns=0.081738 hold_slack_ns=0.029831 timed_endpoints=94064 exceptions=14 excepted_endpoints=588 max_delays_ns=8.68
   SIGNOFF PASS ddm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took about 55 minutes beside the release run's detailed route. Its other figures equal those of ``runs/25``:
clock-pin slew 139.484 ps, IR drop 0.2385%, power 165.80 mW, mutants 93.3%. The database is that of ``runs/25``, made
at ``7d71139``; the release run below rebuilds it from an empty build folder.

Views
-----

``make views VIEWS_OUT=...`` on the same database wrote eleven views and passed every check: the withdrawn shape in
twelve files (``check_withdrawn: PASS, 12 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist``, the GDS with 221 cells),
the read-back session, and each of the three SDC files stand-alone in a fresh OpenSTA at each corner, within 0.0000 ps
of the block. ``ddm_capture.sdc`` is 3,881 bytes with 1,106 written commands. With ``ddm.spef`` at the kit's nominal
rules, the functional SDC gives +0.475 ns of setup at the slow corner (sign-off, with 1.12 times the capacitance:
+0.082 ns) and +0.029 ns of hold at the fast corner. ``make bad-views`` still fails each bad input.

Traced through that ``ddm.v`` from each ``scan_in`` port (a one-off script, not committed), the eight chains hold
1,803, 1,802, 1,802, 1,803, 1,802, 1,802, 1,802 and 1,803 cells: the 14,418 scan flip-flops and the lockup latch.

Antenna figures in the abstract
-------------------------------

``write_abstract_lef`` gives the pins no antenna figures, so a chip's antenna check would see no gate behind an input
of the block and no wire inside it. ``flow/views_antenna.tcl`` now adds them to ``ddm.lef`` in the form of the kit's
SRAM abstracts: the net's wire area by metal layer, the diffusion area of drivers and diodes and the gate area of the
driven inputs (``doc/integration.rst``, section Hand-off views). ``flow/views_block.tcl`` on the database of
``runs/25``:

.. code-block:: text

   views: ddm.lef antenna figures on 363 signal pins, from 31 LEF files

and ``flow/views_check.tcl`` (abstract part) on the result:

.. code-block:: text

   views: ddm.lef antenna figures: metal area on 363 pins, gate area on 190 inputs, diffusion area on 173 outputs
   views: PASS, checked in 38 s

The same check on a copy without the four antenna lines of ``in_data[0]`` fails, and ``make bad-views`` now has
this case:

.. code-block:: text

   views: FAIL ddm.lef pin in_data[0] has no metal area on its layer Metal3, though the block wires its net
   views: FAIL ddm.lef pin in_data[0] has no gate area, though it drives 1 cell inputs

The wire areas per pin run from 3.7 to 160.9 um2 (median 11.4). They are the whole net's metal on each layer. For
``in_data[100]`` the abstract gives 97.456 um2 of Metal2 and 4.112 um2 of Metal3 against 0.1807 um2 of gate, while
``check_antennas -net in_data[100] -verbose`` on the block gives a Metal2 partial ratio of 0.81 and a Metal3 ratio of
22.79 (4.12 um2): the long Metal2 stretch joins the gate only through Metal3, and the router's check counts it there
only. The abstract's figures therefore err high, and a chip's check may ask for a diode that the block's side does
not need. Only two nets were compared in this way: ``in_data[100]`` with ``check_antennas``, and ``in_data[0]``,
whose figures (Metal3 17.76 um long at 0.2 um, 3.592 um2; Metal2 6.72 um, 1.384 um2) equal its decoded segments.

The corrected closing notes of sign-off
---------------------------------------

Sign-off's closing notes now say to write a block's timing view for each corner in a session of its own, and to write
the views from an SDC without ``set_driving_cell``. ``make views`` already does both (``flow/views_corner.tcl``): one
``openroad`` session reads one corner's Liberty files, and the model constraints leave out the driving cell. Nothing
changed there.

Release run from an empty build folder
--------------------------------------

A clean clone of ``8173dbd`` with an empty build folder started ``make eco3`` at 14:29. Its stage keys are those
above, so ``make signoff`` at a later commit in that clone runs only GDS, the views, the checks and sign-off, as long
as no input of an earlier stage changes. Stage times so far, from the keys' file times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Key
   * - setup
     - 14:34
     - 8023254dac8771c0-c8d0bcbd82a77537
   * - synthesis
     - 14:36
     - 2a5928f8efa199e2
   * - floorplan
     - 14:36
     - 19c713bdbe9aee8e
   * - placement
     - 14:47
     - 90f86035a0fd61b2
   * - clock tree
     - 14:49
     - 5b72eb3f880a354c
   * - global route
     - 15:32
     - 84ca679cb4772ac7
   * - detailed route
     - 18:40
     - 157eeda0ce1e53c7
   * - first ECO round
     - running when this record was written
     - cc0ade2e8104d25e

The detailed route repeats that of ``runs/23`` pass for pass: 129,793, 90,895, 87,194, 10,265, 2,819, 1,134, 776, 715,
681, 679, 303, 173 and 140 violations after the twelve passes, then the antenna round from 14,755 to 365 with 17
antenna nets left (``ANT-0002``). It took 3 h 8 min, against 2 h 7 min in ``runs/23``, beside the sign-off runs and CI
above. The clone's remaining stages are the three ECO rounds, GDS, the views, the checks and ``signoff run
signoff/ddm.toml --record``, which ``make signoff`` runs at the release commit once the clone is brought to it.
