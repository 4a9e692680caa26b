ECO stage in saved steps, sign-off of the route of a1a1d88, timing repair at global routing on sign-off's scale
==============================================================================================================

The route of ``a1a1d88`` (``runs/20-field-north-and-density.rst``) is the first routed block of the floorplan with the spectra field against the north edge and the resolver's per-group candidate registers. This record takes it through sign-off twice, once as routed and once after the ECO stage, finds why the ECO made setup worse, and moves the timing margin to global routing, where the next route starts from.

Sign-off of the route as it stands
----------------------------------

``make signoff`` in a clean clone of ``8656e5a`` whose stage keys up to the route equal those of ``a1a1d88`` (its build folder was a copy of the one that routed ``a1a1d88``), with ``ECO_REPAIR := 0`` edited into the clone's Makefile so that the ECO stage copies the route unchanged. ``signoff run signoff/ddm.toml --record -j 12`` took 1,412 s.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 61 nets break an antenna rule: u_resolver/net45000 on Metal4 at u_resolver/_56485_/B2 (ratio 216.98, at most 200.00), ...
   OPEN  electrical   6 of 19 items passed
         fail slew/func/slow_1p08V_125C: 434 pins over; worst u_resolver/place43148/A 3.505 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 234 pins over; worst u_spectra_buffer/rd_data[66]$_DFF_P_/Q 510.8 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 4 pins over; worst u_spectra_buffer/u_bank2_high/u_macro/A_ADDR[7] 0.6938 ns (at most 0.476)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.7841 ns (at least 0), u_resolver/read_row[17]$_DFFE_PP_/Q to u_resolver/ahead_score[42]$_DFF_P_/D; 179 of 30014 endpoints miss, by 115.2 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row ddm:clocks: remove the row
   OPEN  routing      4 of 12 items passed
   OPEN  drc          3 of 6 items passed
         fail rule/M2.b: 49 ..., rule/M3.b: 6 ..., rule/M4.b: 6 ...
   OPEN  lvs          10 of 11 items passed
         fail shorts: 33 shorts: VSS [...] with u_resolver/net46022 [...], ...
   SIGNOFF FAIL ddm (not signed off): 22 passed; failed: antenna, clocks; open: routing, drc, lvs, slack, electrical

Every hold check passes (0.000449 ns at the worst), and every clock check passes: clock-pin slew 135.46 ps at the typical corner (at most 150), against 194 ps on the route of ``3c998df`` (``runs/16``). The leaf clusters of 40 um from ``1fa27ce`` are the change. The clocks check fails only because its pending row no longer covers a miss, so the row is removed. The routing, DRC and LVS misses come from the 447 violations that the route's antenna round left. The 310 that sign-off's routing check lists lie in one patch of the resolver, x 841 to 927 um and y 1,391 to 1,482 um.

ECO stage
---------

The ECO of ``41d66fd`` started an incremental global route before the repair and ended it after. On the frozen netlist's route that end ran for 2 h 30 min without finishing, and once stopped with ``GRT-0183`` (heap underflow in the 3D maze router). A trial on the route of ``a1a1d88`` shows what a plain ``global_route`` does on a block with detailed routes. With the wires of 2,000 resolver nets removed it routed those 2,000 nets alone, in 11 s, and every net kept or got guides.

``e9744ac`` and ``5fa87fe`` split the stage into three sessions, each of which saves its result:

- ``extract`` writes ``before.spef`` and its corner copies (capacitance unit 1.12 and 0.88 pF).
- ``repair`` estimates every net at placement, then reads the extraction over the estimates, so that only the nets that the repair rebuilds keep an estimate. It repairs design rules, setup and hold, places diodes on the antenna misses of the routed wires, drops the wires of every net whose pins changed or moved, and saves ``repaired.odb``.
- ``route`` global-routes the nets without wires (``-allow_congestion``), routes the block in detail (``ECO_DRT_PASSES`` = 20), saves ``routed.odb``, repairs the antenna misses of the new routes and routes again (``ECO_ANTENNA_PASSES`` = 20), then places fill and times the result on a fresh extraction.

The first route step stopped in its antenna round with ``DRT-0352`` (input route guides are congested), because ``repair_antennas`` without ``-allow_congestion`` had set the global router back to refusing congestion. ``5fa87fe`` passes the flag, and the route step ran again alone from the saved ``repaired.odb``.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - before (sign-off's scale)
     - setup -1.784 ns, TNS -115.171 (slow); hold 0.000 ns (fast), 0.135 ns (slow); equal to sign-off's own figures above
   * - ``repair_design``
     - 74 slew, 364 fanout and 168 capacitance violations; 656 buffers on 590 nets, 38 cells resized
   * - setup repair
     - 155 endpoints; 16 buffers removed, 27 inserted, 368 cells sized up; estimated setup +0.102 ns
   * - hold repair
     - 9 endpoints, 9 buffers; estimated hold +0.031 ns (fast)
   * - antenna diodes
     - 146 violations on the routed wires, 577 diodes
   * - wires dropped
     - 2,252 cells new, moved or resized; 2,939 nets without wires
   * - global route of those nets
     - 8 min 9 s, 2,716,128 um, overflow 167 after 30 extra iterations
   * - detailed route
     - 59,591 violations after pass 0, 10,192 after pass 1, 636 after pass 3, 94 after pass 6, 0 after pass 10 (about 26 min)
   * - antenna round
     - 144 violations, 233 diodes; 10,690 violations after pass 0, 65 after pass 3, 0 after pass 4; 11 nets (12 pins) left
   * - after (fresh extraction, sign-off's scale)
     - setup -7.524 ns, TNS -822.904 (slow); hold 0.029 ns (fast), 0.141 ns (slow)

Sign-off after the ECO
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in the same clone after the ECO (``signoff run signoff/ddm.toml --record -j 12``, 1,694 s), which wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 11 nets break an antenna rule: rd_data[66] on Metal3 at u_extract/_08704_/A0 (ratio 226.28, at most 200.00), ...
   OPEN  electrical   6 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1182 pins over; worst u_resolver/_67138_/A1 9.473 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 280 pins over; worst fanout58892/X 1300 fF (at most 300)
   OPEN  slack        40 of 42 items passed
         fail setup/func/slow_1p08V_125C: -7.5236 ns (at least 0), u_resolver/read_column[31]$_DFF_P_/Q to u_resolver/ahead_score[33]$_DFF_P_/D; 470 of 30014 endpoints miss, by 822.9 ns in all
         fail setup/func/typ_1p20V_25C: -1.0041 ns (at least 0), ...; 19 of 30014 endpoints miss, by 8.802 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row ddm:clocks: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row ddm:routing: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row ddm:drc: remove the row
   FAIL  lvs          11 of 12 items passed
         fail pending/*: nothing fails under the pending row ddm:lvs: remove the row
   SIGNOFF FAIL ddm (not signed off): 22 passed; failed: routing, antenna, drc, lvs, clocks; open: slack, electrical

Routing, DRC, LVS and clocks pass on this block: every item but the pending row, which no longer covers a miss. It is the first routed block of the project with no router violation, no DRC of the main rules and a clean LVS. Their rows and the clocks row are removed from ``signoff/pending``, and an antenna row is added. Hold passes at every corner (+0.029 ns).

Why setup got worse
~~~~~~~~~~~~~~~~~~~

The two extractions, net by net (115,551 nets in both), show that the route kept the nets it did not have to reroute. Their capacitance ratio has a median of 1.000 and a 90th percentile of 1.065. The rerouted nets are another matter: 226 nets grew by more than half (181 of them in the resolver) and 24 by more than three times. ``u_resolver/net51173`` has the same eight pins and a half-perimeter of 480 um before and after, yet its capacitance went from 0.108 to 0.554 pF. The worst path after the ECO (-7.524 ns, ``u_resolver/read_column[31]`` to ``ahead_score[33]``) runs through three such nets at 0.64, 0.91 and 0.93 pF with slews of 4.0 to 6.5 ns. One of them, the output of ``u_resolver/_52307_``, went from 6 to 27 pins because setup repair removed buffers on the estimates.

The global route of the ECO does not see the other nets' wires. Its guides for the 2,939 nets cross the resolver where the tracks are taken, and the detailed router then detours around the wires that stay. A placement estimate of such a net is far below what the router builds: on a sample of 2,759 nets of the route, the extracted capacitance at slow is 1.30 times the placement estimate on the flow's rules (1.16 times after sign-off's scale of 1.12), with a 90th percentile of 1.53, and for the rerouted nets above it is three to five times.

So the ECO after detailed routing cannot carry a large repair on this block. ``flow/eco.tcl`` now keeps the route's buffers (``-skip_buffer_removal``), and the margin moves to global routing, where the route starts from.

Timing repair at global routing on sign-off's scale
---------------------------------------------------

``flow/grt_timing.tcl`` is the hook before global routing. It sets the layers as before, scales the capacitance of the flow's rules per corner as sign-off does (1.12 slow, 0.88 fast), and gives the flow's repair after global routing a setup margin of 0.3 ns and slew and capacitance margins of 30% and 20%. The route of ``a1a1d88`` had met setup at global routing on the flow's own rules and missed it by 1.784 ns in sign-off, on stages that drove 0.23 to 0.37 pF at 1.9 to 2.9 ns slew, so the slews must stay well inside the limit before the router lengthens the nets.

``make report-grt`` (``scripts/grt_timing.tcl``) times a global route on sign-off's scale, one corner per session, and ``make bad-report-grt`` shows it failing on the placed database, which has no global routes. The new global route ran as ``make grt`` in a clone of ``7b07f87`` with the hook and its Makefile line as committed in ``9731916`` (the same stage keys), on a copy of the build folder of ``a1a1d88`` up to the clock tree. Both global routes, from the same placement and clock tree:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup, slow (TNS)
     - Hold, fast
     - Slew violators, slow
     - Capacitance violators, slow
     - Overflow
   * - ``a1a1d88``
     - -0.765 ns (-17.729)
     - 0.022 ns
     - 59
     - 33
     - 0
   * - with ``flow/grt_timing.tcl``
     - +0.189 ns (0.000)
     - 0.032 ns
     - 7
     - 0
     - 0

The repair inserted 264 buffers in 279 nets and sized 142 cells for the margins, then 75 buffers and 158 sized cells for setup, and 8 hold buffers. Global routing's antenna repair placed 1,258 diodes, and its margin pass found no net. The seven slew violators are spectra macro inputs (``A_ADDR``, ``A_CLK``) at 0.61 to 1.02 ns against 0.60 ns. 

Route of the new global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route`` at 10 threads from that global route: the main route left 96 violations after its passes (104,341 after pass 0, 8,194 after pass 3, 252 after pass 10), and the router's check found 414 antenna nets, for which the round placed 807 diodes. The main route (``5_2_route_main.odb``) was extracted and timed by the ECO stage's extract and repair sessions of ``ff5e578`` with ``ECO_REPAIR=0``, in a work folder of their own, while the antenna round went on:

.. code-block:: text

   eco: before: setup -1.743 ns (TNS -42.117, slow), hold 0.005 ns (fast), hold 0.131 ns (slow)

TNS is a third of the old route's (-115.171), but the worst path is as far out as before: ``u_resolver/read_column[48]`` to ``ahead_score[60]``, through an ``inv_1`` driving 0.315 pF at 1.6 ns and a ``nor4_2`` driving one buffer over 0.186 pF at 2.46 ns. The global route had timed this path with margin, so the margins do not carry the gap from the global route's estimate to the extraction on these stages. Each is a weak gate on a long single wire, which needs a buffer near the driver (a wire length bound in the repair) rather than a larger margin.

Not checked
-----------

The antenna round of the new route, its ECO, GDS and sign-off, and its slew and capacitance after routing. The ECO's global route still does not see the routed wires of other nets.
