Antenna estimate of the global route against the detailed route
================================================================

Global routing checks the antenna rules on wires that OpenROAD builds from the route guides, repairs with jumpers and diodes, and then runs a second repair with ``-ratio_margin 30`` (``flow/grt_antennas.tcl``). On the route of ``a1a1d88`` that margin pass found no net, yet the router's check after the main detailed route (``drt_antennas_main.log``) flagged 393 nets. This record measures where the two checks part.

Every violation in the detailed route is on the cumulative area rule without diffusion below the layer (``ANTENNACUMAREARATIO 200``). IHP's technology LEF gives the metal layers only that cumulative rule and its diffusion form (a PWL that rises to 3,200 at 0.16 um2 of diffusion), and gives the cuts a partial rule of 20. A gate whose wire on a layer reaches its driver's output through that layer or those below it is judged by the diffusion form, which on this block asks for 12,648 or more.

Command
-------

The inputs are the databases, report and logs of the route of ``a1a1d88`` (``runs/20-field-north-and-density.rst``), kept outside the checkout, so the paths are given on the command line:

.. code-block:: text

   make antenna-gap GAP_GRT_ODB=<run>/results/ihp-sg13g2/ddm/base/5_1_grt.odb \
       GAP_ROUTE_ODB=<run>/results/ihp-sg13g2/ddm/base/5_2_route_main.odb \
       GAP_LOG=<run>/reports/ihp-sg13g2/ddm/base/drt_antennas_main.log \
       GAP_ROUTE_LOG=<run>/logs/ihp-sg13g2/ddm/base/5_2_route.log

Without them, the target reads ``5_1_grt.odb``, ``5_2_route_main.odb`` and the report from the project's own ``build/``, and it stops if any of them is missing. ``scripts/antenna_gap`` lists the flagged nets and checks their count against the router's ``ANT-0002`` line. ``scripts/antenna_gap.tcl`` then runs three sessions at 4 threads:

- ``estimate``: ``check_antennas -verbose`` on ``5_1_grt.odb``. A fresh session without detailed wires builds its wires from the guides in the database, as ``repair_antennas`` does, so this report is the global route's own estimate for every net. The session also lists the guides and terminals of the flagged nets.
- ``route``: decodes the wires of the flagged nets in ``5_2_route_main.odb`` into lengths by layer, and measures the wire that lies along each jumper guide.
- ``margin``: ``repair_antennas -ratio_margin 30 -iterations 1`` on the same guides. It runs in a session of its own, because a repair after ``check_antennas`` in one session crashed at exit.

``scripts/antenna_gap compare`` then places each violation (a gate pin on a layer) by what the estimate gave the same pin on the same layer, and writes ``build/antenna_gap/antenna_gap.txt``. It fails on a line of either report that it cannot read, on a record cut short and on a count that differs from the router's. The whole run takes 1 min 21 s.

.. code-block:: text

   antenna-gap: detailed route 393 nets, 483 pin and layer violations, all on the cumulative area rule at 200
   antenna-gap: violations by layer Metal2 12, Metal3 158, Metal4 313
   antenna-gap: nets by module of the gate u_resolver 304, u_spectra_buffer 31, u_matcher 21, u_extract 14, u_spectrum_array 7
   antenna-gap: margin pass at 30% found 0 nets on the same guides
   antenna-gap: the estimate holds 1120 nets from 140 to 200 and 0 above 200
   antenna-gap: 350 of 437 gates reach diffusion on a higher layer in the detailed route, 152 of them on a layer that the net's guides do not hold

Results
-------

Each violation is placed in one class. A net takes the first class, in the order of the table, that any of its violations falls in. Ratios are cumulative area ratios.

.. list-table::
   :header-rows: 1

   * - Class (what the estimate gave the same gate and layer)
     - Nets
     - Violations
     - Estimate median / worst
     - Detailed median / worst
   * - plain rule, 140 or more (within the 30% margin)
     - 52
     - 55
     - 167 / 199
     - 236 / 571
   * - plain rule, below 140
     - 45
     - 57
     - 102 / 140
     - 236 / 1,225
   * - joined to the driver's diffusion (rule of 12,648 to 506,192)
     - 295
     - 362
     - 207 / 1,036
     - 248 / 1,330
   * - no wire of the gate on that layer
     - 1
     - 9
     - 
     - 238 / 388

The 437 violating gates reach their driver's diffusion on these layers (lowest layer on which the gate's wire, with the layers below, joins the driver):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Detailed route
     - Gates
   * - Metal4
     - Metal5
     - 200
   * - Metal3
     - Metal4
     - 106
   * - Metal5
     - Metal5
     - 74
   * - Metal3
     - Metal5
     - 38
   * - Metal4
     - Metal4
     - 11
   * - Metal2
     - Metal3 or Metal4
     - 6
   * - Metal3
     - Metal3
     - 1
   * - none
     - none
     - 1

Wire of the 393 flagged nets by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Guides (um)
     - Detailed (um)
     - Detailed / guides
   * - Metal2
     - 56,140
     - 49,541
     - 0.88
   * - Metal3
     - 127,989
     - 127,262
     - 0.99
   * - Metal4
     - 149,704
     - 160,204
     - 1.07
   * - Metal5
     - 78,458
     - 82,548
     - 1.05
   * - all
     - 412,293
     - 419,555
     - 1.02

Cause
-----

Two things together make the global route's check miss these nets.

The margin does not act on the rule that fails. OpenROAD's antenna checker scales the required ratio by ``-ratio_margin`` only for the partial rules (gate area and side area) and leaves the cumulative rules as they are. On this kit the metal layers have no partial rule, and the cuts' partial rule of 20 is far above any cut ratio in the estimate (1.8 at most). The margin pass therefore checks the metal exactly as the repair before it did. The estimate holds 1,120 nets with a cumulative ratio from 140 to 200, and the margin pass on the same guides found none of them. The comment in ``flow/grt_antennas.tcl`` says that nets within 30% of the limit get diodes at global routing, which holds for the cut rule alone.

The larger part is a change of layer between gate and driver. For 295 of the 393 nets, the estimate joins the violating gate to its driver on the violating layer or below it, so the gate is judged by the diffusion form of the rule, and no margin reaches it. In the detailed route the same gate joins its driver one layer higher (Metal5 instead of Metal4 for 200 gates, Metal4 instead of Metal3 for 106), so the wire below becomes an antenna under the plain 200. The amount of metal changes little (estimate median 207, detailed 248). What changes is the layer on which the route to the driver climbs. For 152 of the 350 gates whose join moved up, the new join layer is one that the net's guides do not hold at all, and 142 of the 393 nets have wire above their guides' top layer. The total wire per layer on these nets differs from the guides by 12% at most, so detours are not the cause.

The remaining 97 nets are judged by the plain rule in both checks, and their detailed ratio is 1.75 times the estimate (median, 1.02 to 90 times). Of the 35 jumper guides on 21 flagged nets, the detailed route lies along 29. The six it leaves lie on five of these plain-rule nets and one joined net, and include the largest growths (``scan_in[3]`` from 34 to 1,225, ``rd_data[74]`` from 8 to 740).

The violations are on Metal4 (313) and Metal3 (158), and 304 of the nets are flagged at a gate in ``u_resolver``.

What the figures support
------------------------

The flow files are unchanged. The figures bear on these choices:

- A margin on the cumulative rule would reach 52 of the 393 nets at 30%, at the price of 1,120 nets flagged in the estimate, and 77 at 50% with 2,608 flagged (87 at 70%). ``repair_antennas`` has no option for it, so it would take a check of the estimate's report in the flow.
- A check of the estimate that ignores the driver's diffusion reaches 259 of the 362 joined violations at 140, but flags 5,834 nets of the estimate, about 15 times the 393 that the router finds.
- The 152 gates joined on a layer outside their guides point at the detailed router's layer choice rather than the estimate. Whether the router's own guide handling lifts these connections was not examined.

CI
--

``make antenna-gap`` needs a routed database and is not in CI. ``make antenna-gap-case`` runs the comparison on eight of the flagged nets cut from this run (``tests/cases/antenna_gap``), and ``make bad-antenna-gap`` cuts its detailed report inside a record, inserts a log line into it and drops its last net, each of which must fail. Both are in ``CI_STEPS``.

Not checked
-----------

The route of ``runs/20`` (368 nets), the ECO stage's detailed route and its 144 violations, the partial and side-area figures of the estimate, the cause of the detailed router's layer changes, and whether the router keeps the vias of the jumpers it follows.
