Wire length bound at global routing, and the route of the release candidate
==========================================================================

The main route of the global route with sign-off's scale (``runs/22``) still missed setup by 1.743 ns, through weak gates driving long single wires that the global route had timed with margin. This record bounds the wire that one driver sees in the repair after global routing, widens the capacitance margin to what the extracted nets showed, and takes the result through detailed routing, the ECO stage and sign-off.

Global route variants
---------------------

Each variant ran ``make grt`` in a clone of its own from one clock-tree database, built by ``make cts`` in a clean clone of ``039c337`` (synthesis to clock tree in 15 minutes). ``make report-grt`` then timed each global route on sign-off's scale.

.. list-table::
   :header-rows: 1

   * - Repair after global routing
     - Buffers of ``repair_design``
     - Setup, slow
     - Hold, fast
     - Slew and capacitance violators, slow
     - Jumpers at global routing
     - Stage time
   * - slew 30%, capacitance 20% (``039c337``)
     - 264 in 279 nets
     - +0.189 ns
     - +0.032 ns
     - 7 and 0
     - 789 on 530 nets
     - 18 min 40 s
   * - slew 30%, capacitance 30%
     - 418 in 432 nets
     - +0.061 ns
     - +0.032 ns
     - 4 and 0
     - 788 on 529 nets
     - 16 min 26 s
   * - slew 30%, capacitance 30%, wire at most 600 um (``15ed508``)
     - 4,454 in 3,111 nets
     - +0.276 ns
     - +0.032 ns
     - 2 and 0
     - 549 on 390 nets
     - 40 min 27 s
   * - slew 30%, capacitance 30%, wire at most 400 um
     - stopped after 40 min, at 60,000 of 117,047 nets with 4,550 buffers (+2.8% area)
     -
     -
     -
     -
     -

No global route overflowed. The first variant repeats the global route of ``runs/22`` exactly. The capacitance margin of 30% follows from the extracted nets of ``runs/22``, whose 90th percentile was 1.37 times the estimate on sign-off's scale. On its own it gave less setup slack, because setup repair then starts from other buffers and ends short of the 0.3 ns margin in both cases. With the wire bound, every driven wire longer than 600 um gets repeaters, and the repair warns that this is below the 1,388 um at which a buffer chain would be fastest (``RSZ-0065``). The bound is there for the nets that detailed routing lengthens, not for speed. It also halves the jumpers, because a repeater splits a long net's antenna. The third variant is the flow from ``15ed508``: ``flow/grt_timing.tcl`` sets the margins and redefines the flow's ``repair_design_helper`` for this stage with ``-max_wire_length 600``. At 400 um the repair was too slow to use.

Cell density after global routing, by ``make density DENSITY_ODB=.../5_1_grt.odb`` (the clock tree, repair buffers, diodes and jumpers included): 48 squares of 100 um above 72% for the first variant and 53 for the third, worst 95.5% at the west edge in both.

The west and north edge squares of the spectrum array reach 89 to 95% after global routing in both variants, against 71.0% after placement. They come from the steps after placement (clock tree, repair, antenna cells), and were not examined further.

Detailed route
--------------

``make route`` at 12 threads in the clean clone, from the global route of ``15ed508`` (the build folder of that variant, copied). Violations after each pass (``DRT-0199``):

.. code-block:: text

   pass    0       1       2       3      4      5    6    7    8    9   10   11   12
        129,793  90,895  87,194  10,265  2,819  1,134  776  715  681  679  303  173  140

The main route took 2 h 7 min (passes 0 to 2 about 18 min each). The router's antenna check then found 257 nets (``ANT-0002``), against 414 on the route of ``runs/22``. The antenna round placed their diodes and ran its eight passes from 14,755 violations to 365, and left 17 antenna nets.

The violations of pass 5 (1,134, ``5_route_drc.rpt-5.rpt``) are shorts (792) and Metal spacing (342), 901 of them on Metal2, and 682 lie in two 100 um squares of the resolver, x 800 to 1,000 um and y 1,400 to 1,500 um. It is the same patch that held the violations of the route of ``a1a1d88`` (``runs/22``). Its cell density is 32 to 35% after placement and 36 to 37% after global routing, so the patch is short of wiring, not of pin access. The global route shows no overflow there at the flat 0.2 adjustment, so its capacity model is too generous for this patch.

Timing of the main route
~~~~~~~~~~~~~~~~~~~~~~~~

The main route (``5_2_route_main.odb``) was extracted and timed by the ECO's extract and repair sessions with ``ECO_REPAIR=0``, in a work folder of their own, as in ``runs/22``:

.. code-block:: text

   eco: before: setup -1.038 ns (TNS -9.064, slow), hold 0.003 ns (fast), hold 0.137 ns (slow)

Against the main route of ``runs/22`` (-1.743 ns, TNS -42.1), the worst path gained 0.7 ns and TNS fell to a fifth. Five endpoints miss, all ``u_resolver/ahead_score``. The worst path, from ``u_resolver/read_row[28]``, loses its time at one stage:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
     1    0.088  2.297  1.830  11.039 ^ u_resolver/_46496_/Y (sg13g2_nor4_1)
     4    0.223  1.140  1.113   7.697 v u_resolver/place47357/X (sg13g2_buf_1)
                        2.803          clock network delay, launch
                        2.460          clock network delay, capture

A ``nor4_1`` drives 88 fF at 2.3 ns of slew, and the launch clock arrives 0.34 ns after the capture clock. At the flow's wire capacitance on sign-off's scale, 88 fF is about 450 um of wire, inside the 600 um bound. What remains is weak gates on moderate loads, which the global route's repair left alone because they met the 0.3 ns margin there. The wire lengths of this path were not measured.

Antenna estimate of this route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make antenna-gap`` on this route (1 min 30 s), against ``runs/21``:

.. code-block:: text

   antenna-gap: detailed route 257 nets, 303 pin and layer violations, all on the cumulative area rule at 200
   antenna-gap: violations by layer Metal2 14, Metal3 125, Metal4 164
   antenna-gap: margin pass at 30% found 0 nets on the same guides
   antenna-gap: the estimate holds 1010 nets from 140 to 200 and 0 above 200
   antenna-gap: 197 of 266 gates reach diffusion on a higher layer in the detailed route, 130 of them on a layer that the net's guides do not hold
   antenna-gap: 135 of 257 flagged nets reach a layer above their guides' top layer

The classes keep their shares (182 of 257 nets joined to the driver's diffusion in the estimate, 28 within the margin, 45 below it), so the wire bound cut the count by splitting nets, not by closing the gap between the estimate and the route.

ECO stage
---------

``make signoff`` in the clean clone at ``a6a29a5`` (stages up to the route unchanged, so only the ECO and later ran). A second clone on a branch with ``ECO_REPAIR := 0`` ran from a copy of the same build folder at the same time.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ECO_REPAIR = 1``
     - ``ECO_REPAIR = 0``
   * - before (sign-off's scale)
     - setup -1.062 ns (TNS -9.951, slow), hold +0.002 ns (fast)
     - the same
   * - ``repair_design``
     - 47 fanout and 6 capacitance violations, 65 buffers in 53 nets
     -
   * - setup and hold repair
     - 9 buffers and 51 cells sized up, estimated setup +0.101 ns; 11 hold buffers, estimated +0.030 ns
     -
   * - antenna diodes on the routed wires
     - 60
     -
   * - wires dropped
     - 280 cells new, moved or resized, 463 nets touched, 353 wires removed
     -
   * - global route of the nets without wires
     - the 353 rebuilt nets' guides are 1.44 times their old wires (96,950 to 139,925 um), 141 of them over 1.5 times
     -
   * - detailed route, violations by pass
     - 12,237, 3,986, 3,792, 526, 332, 267, 240, 228, 215, 215, 206, 105, 101, 99, 40, 21, 21, 21, 21, 21 (20 passes)
     - 2,298, 2,298, 2,300, 253, 226, 224, 215, 199, 192, 185, 170, then stopped
   * - detailed route of the rebuilt nets
     - 1.35 times their old wires (130,582 um), 96 of them over 1.5 times
     -
   * - timing of ``routed.odb`` (sign-off's scale)
     - setup -4.446 ns (TNS -221.586, slow), hold +0.027 ns (fast)
     -
   * - antenna round 1
     - 19 diodes; 600 violations after its first pass, 28 after its fourth and still 28 after its seventh, then stopped
     -

The timing of ``routed.odb`` was read by the ECO's extract and repair sessions with ``ECO_REPAIR=0`` on a copy, while the antenna round ran. The repair that estimated +0.101 ns ends at -4.446 ns once its nets are rerouted, on ``u_resolver/ahead_score`` and ``ahead_owner`` (the ``runs/22`` ECO went from -1.784 to -7.524 ns the same way). So the committed ECO makes this route worse, and the run was stopped at 02:51 in its first antenna round, before the GDS and sign-off.

The stage is far smaller than on the route of ``runs/22`` (656 buffers on 590 nets and 2,939 rerouted nets there), because its repair found no slew violation and only 6 capacitance violations on the extracted route. The detailed routes of both clones stall on the resolver patch above. The report of the last pass with repair (``eco_drc.rpt``) holds 14 records, where the router counted 21. They are 13 on Metal2 and one on Metal3, all within x 900 to 908 um and y 1,448 to 1,455 um, between ``bin_score`` nets of the resolver and the nets of its ``a22oi_1``, ``nand4_1`` and ``nor4_1`` cells there (``_67744_``, ``_67587_``, ``_67586_``, ``_67601_``). Those rows hold few cells, so the cause is pin access to pin-dense cells under the ``bin_score`` wiring, not cell density. The clone without repair was stopped after its eleventh pass to give its threads to the other two runs, since it could not change the timing and was no nearer to a clean route.

Why the rebuilt nets grow
~~~~~~~~~~~~~~~~~~~~~~~~~

The new length comparison of ``flow/eco.tcl`` (``6b65c29``) shows the detour in the global route itself: its guides for the rebuilt nets are 1.44 times their old wires before the detailed router starts. On a small routed test block (eight ``gcd`` cores, 3,493 nets, built with the flow scripts outside the project), a plain global route of 520 dropped nets with the other wires in place gave guides of 0.99 times their old wires, but its ``-verbose`` resource table showed why a dense block differs: the other nets' wires are charged as blockages, taking 12,743, 8,251 and 882 tracks off Metal2, Metal3 and Metal4, where those wires cross only about 4,680, 4,840 and 540 gcell edges in their preferred direction. On this block the over-charge fills the resolver's gcells, and the rebuilt nets go around them.

The plan step (``ECO_STEP=plan``, ``ECO_PLAN``) removes every signal wire in a session that saves nothing, global-routes the whole block as the main global route does, and writes the new guides of the nets without wires together with every other net's own guides. The route step reads that file instead of routing. On the same ``repaired.odb``:

.. code-block:: text

   eco: planning 463 nets without wires, keeping the guides of 119612 nets (0 without guides)
   eco: planned global route: 353 rebuilt nets, 96950 um before, 67140 um now (0.69x), 36 of them over 1.5x

The guides are now shorter than the old wires, as they should be where repeaters split a net.

The route step then read those guides (``ECO_PLAN=1``) and routed the block at four threads from the same ``repaired.odb``, in a work folder of its own with the flow files of ``d402400``. Its timing was read from its ``routed.odb`` by the extract and repair sessions with ``ECO_REPAIR=0``, as above:

.. code-block:: text

   violations by pass  11,642  5,461  5,056  666  325  272  244  232  230  230  211  93  78  78  22  22  2  2  0
   eco: detailed route: 353 rebuilt nets, 96950 um before, 71070 um now (0.73x), 25 of them over 1.5x
   eco: before: setup -0.426 ns (TNS -2.221, slow), hold 0.030 ns (fast), hold 0.164 ns (slow)

.. list-table::
   :header-rows: 1

   * - ECO with repair, after its detailed route
     - Router violations
     - Rebuilt nets against their old wires
     - Setup, slow (TNS)
     - Hold, fast
   * - plain global route of the nets without wires
     - 21
     - 1.35x
     - -4.446 ns (-221.586)
     - +0.027 ns
   * - planned guides
     - 0
     - 0.73x
     - -0.426 ns (-2.221)
     - +0.030 ns

With the planned guides, the detailed route also cleared the resolver patch that stalled every other route of this block, and setup is 0.64 ns better than before the ECO. The five endpoints left are ``u_resolver/ahead_score`` and ``ahead_owner`` at -0.19 to -0.43 ns, so the repair's estimate (+0.101 ns) is still 0.5 ns short of the extraction on the rebuilt nets. In this trial's first antenna round, 14 diodes went in, and the round went from 492 violations after its first pass to 0. Its second round placed 6 diodes and was still routing when this record was written. The trial has no GDS or sign-off.

Not checked
-----------

Release 1.0 was not made: the clean-checkout run was stopped in its ECO, so it wrote no GDS, views or sign-off record, and ``runs/signoff.csv`` is still that of ``runs/22``. The plan step is in the flow from ``d402400`` (``ECO_PLAN := 1``). Its trial above ran the plan and route steps outside ``make``, on the repair of the stopped run, and its antenna rounds, GDS and sign-off did not finish in this record. No route of the committed flow has run with it from the start. The density rise at the west and north edges after placement was not examined.
