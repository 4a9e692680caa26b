Runs
====

Each row is a run that reached a stage and decided something. Slack is at the slow corner for setup and at the fast corner for hold unless a record says otherwise. Each record gives the command, the report lines and what followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``01-first-synthesis.rst``
     - ``ee36dbf``
     - synthesis
     -
     -
     -
     -
     -
     - 1,439,000 without macros
   * - ``02-first-placement.rst``
     - ``ee36dbf``
     - placement
     - -11.210
     - -45,139
     - -0.642 (slow corner)
     -
     -
     - not read
   * - ``03-timing-driven-placement.rst``
     - ``f779164``
     - placement
     - -0.042
     - -0.10
     - 0.021 (slow corner)
     -
     -
     - not read
   * - ``04-bench-and-mutants.rst``
     - ``a806dd6``
     - bench
     -
     -
     -
     -
     -
     -
   * - ``05-clock-tree-and-global-route.rst``
     - ``f779164`` to ``55d0b31``
     - clock tree, global route
     - 0.045 after the tree (flow constraints)
     - 0.0
     - 0.030
     - 24,071 (last trial)
     -
     - not read
   * - ``06-placement-for-routing.rst``
     - ``8463792``
     - placement
     - -0.226
     - -0.27
     - 0.018 (slow corner)
     -
     -
     - not read
   * - ``07-routable-placement.rst``
     - ``75bda0d``
     - global route
     - -0.020 placed; 0.006 after global route (flow constraints)
     - -0.04 placed
     - 0.046 placed (slow corner); 0.031 after global route
     - 0
     -
     - 1,769,400 at placement (sign-off figure ``cell_area_um2``, ``8463792``)
   * - ``08-full-signoff-on-placement.rst``
     - ``8463792``, ``7073660``
     - sign-off on placement
     -
     -
     -
     -
     - no GDS
     - 1,769,400
   * - ``09-clock-tree-measurements.rst``
     - ``75bda0d``
     - clock tree
     - -0.508 (reference register chosen before parasitics, see 11)
     - -4.44
     - -0.094 (fast corner, same cause)
     -
     -
     - 1,946,724 at the clock tree
   * - ``10-detailed-routing-started.rst``
     - ``75bda0d``
     - detailed route, iteration 0
     -
     -
     -
     - 0 (global)
     - 130,733 after iteration 0
     -
   * - ``11-port-budget-reference.rst``
     - ``75bda0d``
     - clock tree, measured again
     - -0.003
     -
     - 0.031 (fast corner)
     -
     -
     - 1,946,724 at the clock tree
   * - ``12-routing-layer-adjustments.rst``
     - ``6f55e53``
     - global route trials, bounded detailed route
     -
     -
     -
     - 0 (0.2, 0.45); overflow (0.65)
     - 90,229 after pass 2 (0.2)
     -
   * - ``13-rtl-freeze.rst``
     - ``55d0b31`` (RTL)
     - RTL freeze
     - -0.003 (clock tree)
     -
     - 0.031 (clock tree)
     -
     -
     -
   * - ``14-routed-block-and-gds.rst``
     - ``cc4f8d0``
     - detailed route, ECO report, GDS
     - -1.373 (extracted)
     - -12.092
     - -0.028 (fast, extracted)
     - 0 (global)
     - 17,176 router violations
     - 3,232,803 (router's design area)
   * - ``15-full-signoff-on-routed-block.rst``
     - ``cc4f8d0``
     - full sign-off on the routed GDS
     - -2.225 (sign-off)
     - 
     - -0.037 (fast, sign-off)
     - 
     - 895 Metal2 shorts, 151 LVS shorts
     - 
   * - ``16-full-signoff-verdict.rst``
     - ``d13079d`` (database of ``3c998df``)
     - full sign-off run to its verdict
     - -2.225 (sign-off)
     - -66.79 (sign-off, setup/func/slow)
     - -0.037 (fast, func); -1.259 (shift, slow)
     - 0 (global)
     - 904 Metal2 shorts; DRC M2.b 291; 153 LVS shorts
     - 1,961,130 (``cell_area_um2``)
   * - ``17-placement-for-routing-resolver.rst``
     - ``364bcc8``
     - global route trials, twelve detailed-routing passes
     - -0.392 after global route (flow constraints)
     -
     - 165 hold buffers at global route
     - 0 (0.2); overflow (0.3)
     - 504 after pass 12, then 36,211 in the antenna round's first pass (running)
     -
   * - ``18-mutant-tests.rst``
     - ``a5aa776``
     - bench, mutants
     -
     -
     -
     -
     -
     -
   * - ``19-timing-correlation.rst``
     - ``5d8391c`` (database of ``cc4f8d0``)
     - timing correlation, flow against sign-off
     - -1.373 flow, -2.225 sign-off (same database)
     - -12.092 flow, -66.793 sign-off
     - -0.028 flow, -0.037 sign-off (fast)
     -
     -
     -
   * - ``20-field-north-and-density.rst``
     - ``a1a1d88`` (route of the frozen netlist on the flow of ``1fa27ce``)
     - placement, global and detailed route
     - +0.002 after global route (flow SDC)
     -
     - +0.030
     - 0
     - 0 after the main route; 118 after the antenna round, 54 antenna nets
     - 49.3% utilization for the placer (``a1a1d88``)
   * - ``21-antenna-estimate.rst``
     - route of ``a1a1d88``
     - antenna check, global route against detailed route
     -
     -
     -
     -
     - 393 antenna nets after the main route, 0 in the estimate's margin pass
     -
   * - ``22-eco-and-signoff-of-the-new-flow.rst``
     - route of ``a1a1d88``; ECO of ``5fa87fe``; global route of ``flow/grt_timing.tcl``
     - sign-off as routed, ECO, sign-off after the ECO, global route with sign-off's scale
     - -1.784 sign-off as routed; -7.524 after the ECO; +0.189 at the new global route and -1.743 after its main route (sign-off's scale)
     - -115.2; -822.9; 0.000
     - +0.000449; +0.029; +0.032
     - 0 at the new global route
     - 447 router violations as routed; 0 after the ECO's route, 11 antenna nets
     -
   * - ``23-wire-length-bound-and-release-route.rst``
     - ``15ed508`` (global route and route); ECO of ``a6a29a5``
     - global route variants, detailed route, ECO, sign-off
     - +0.276 at global route (sign-off's scale); -1.038 after the main route; -1.062 before the ECO; -4.446 after the ECO's detailed route; -0.426 with the planned guides
     - 0.000; -9.064; -9.951; -221.586; -2.221
     - +0.032; +0.003; +0.002; +0.027; +0.030
     - 0 at global route
     - 140 after the main route, 365 after the antenna round, 257 then 17 antenna nets; 21 after the ECO's detailed route, 0 with the planned guides
     - 4,454 wire-bound buffers at global route (121,264 cells)
   * - ``24-second-eco-round-and-release-run.rst``
     - ``2ed8a3e`` (first ECO round and its sign-off); ``118f0e4`` with ``aa9349b``'s pending file (release run)
     - first ECO round, estimate against route, second ECO round with scaled estimates, GDS, views, sign-off
     - -0.417 after the first round (sign-off -0.41724); -0.306 and +0.004 for the unscaled and scaled second-round trials; +0.002 after the second round (sign-off +0.002037)
     - -2.195; -0.486; 0.000; 0.000
     - +0.030; +0.031; +0.031; +0.030
     - 0
     - 0 after each ECO route, 0 antenna nets; sign-off's routing, DRC and LVS pass; SIGNOFF OPEN (one capacitance miss, 330.4 fF against 300)
     - 121,935 placed cells, 78,509 logic cells
   * - ``25-third-eco-round-and-signoff-pass.rst``
     - ``7d71139`` with ``ad4fd2a``'s empty pending file (same clone as ``runs/24``)
     - third ECO round (capacitance margin 20%), GDS, views, sign-off
     - +0.082 after the third round (sign-off +0.081738)
     - 0.000
     - +0.030
     - 0
     - 0 router violations, 0 antenna nets, 0 slew and capacitance misses; SIGNOFF PASS, 29 checks
     - 122,026 placed cells, 78,509 logic cells
   * - ``26-capture-mode.rst``
     - ``c0ed16e`` (database of ``runs/25``)
     - capture mode timed by sign-off, views
     - +0.082 (capture +17.434)
     - 0.000
     - +0.030 (capture +0.030)
     - 0
     - SIGNOFF PASS, 29 checks, in all three modes at ``c0ed16e``; ``make views`` passes with ``ddm_capture.sdc``
     - 122,026 placed cells, 78,509 logic cells
   * - ``27-release-run-from-empty-folder.rst``
     - ``9344c68``, ``393db97`` and ``f703bcd`` (release keys), ``e1e571e``
     - release run from an empty build folder: the detailed route, run again in a second session, the first ECO round and the second round's first steps in a third, ended by a machine restart; the cause of the ECO's idle antenna rounds; timing models' corner check
     - -1.062 before the ECO; -0.417 after its first round; +0.103 estimated after the second round's repair
     - -9.951; -2.195; 0.000 estimated
     - +0.002; +0.030
     - 0
     - 365 router violations and 17 antenna nets after the route's antenna round, as ``runs/23``; 0 after the first ECO round
     -
   * - ``28-release-run-with-fixed-antenna-rounds.rst``
     - ``b9d3be1`` (release keys; the clone at ``5e0ce6a`` for its second command)
     - release 1.0: ``make signoff`` from an empty build folder through the three ECO rounds (the fixed antenna loop's first run), GDS, views, read-port bench and ``signoff run --record``, over two sessions; SIGNOFF PASS, 29 checks
     - -1.062 before the ECO; -0.417, +0.002 and +0.082 after its three rounds; +0.081738 in sign-off
     - -9.951; -2.195; 0.000
     - +0.002; +0.030 after the rounds; +0.029838 in sign-off
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC, LVS clean
     - 2,122,182
   * - ``29-port-behaviour-and-floorplan-documents.rst``
     - ``e195ff7`` (release keys to placement)
     - placement of release 1.0 rebuilt and read for the floorplan sections of the documents; a one-off probe bench of the RTL for the port behaviour that the documents now state
     -
     -
     -
     -
     -
     -
   * - ``30-read-waits-and-event-delays-at-other-clocks.rst``
     - ``9105a6a``
     - a one-off probe bench of the RTL at 38 clock pairs for the read-wait rule and the event delays that the documents now state
     -
     -
     -
     -
     -
     -
   * - ``31-list-high-after-apb-reset.rst``
     - ``dee8b4b``
     - bench, mutants, and the ``list_reset`` run on a hand-made copy of a fault of ``LIST_HI``
     -
     -
     -
     -
     -
     -
