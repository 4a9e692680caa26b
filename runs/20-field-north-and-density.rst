Spectra field against the north edge, capped placement density, bounded antenna round
=====================================================================================

The route of ``runs/17-placement-for-routing-resolver.rst`` had its last violations in the matcher's corner, where cells stood at 80 to 93%, while the block outside the macros was at 47%. The global placer's log gives the reason. Its white space excluded the soft blockage of 0.43 mm2 north of the spectra field, so the utilization it placed for was 55.5%, above the 0.50 target, which it raised to 0.56. Routability-driven placement then raised the target again to make up for the area it inflated, because no filler area was left to remove, and stopped at 0.76 to 0.84 (``GPL-0057``, ``GPL-0110``). So the placer was allowed to fill bins to about 80%.

Changes
-------

- ``1fa27ce``: the core is fixed at 3,304.32 x 1,651.86 um (``DDM_CORE_WIDTH``, ``DDM_CORE_HEIGHT``), the die at 3,339.32 x 1,686.86 um (5,632,970 um2, within the goal of 5,640,000). The spectra field stands against the north edge (its top row's backs face north and carry no pins), so the band and its soft blockage are gone, and the scan and test pins of the north edge lie west of the field. The detection list stays centred under the field, now 400.7 um above the south edge. ``PLACE_DENSITY`` is 0.55 and ``-routability_max_density 0.70`` caps the raise. Leaf clusters of the clock tree are 40 um (``CTS_CLUSTER_DIAMETER``, was 60). Detailed routing saves its main route (``5_2_route_main.odb``) and runs one antenna repair with eight passes of its own (``flow/drt_antennas.tcl``).
- ``f792ebb``: each cell that drives a single macro input is moved next to that pin after global placement (``flow/macro_inputs.tcl``), tie cells excepted from ``a1a1d88``.
- ``a1a1d88``: global placement stops at 5% overflow.
- ``make density`` (``scripts/density_map.tcl``) lists the 100 um squares above a bar and fails if any is left; ``make bad-density`` runs it with a 30% bar and expects the failure.

Placement
---------

Each variant ran ``make place`` at ``NUM_CORES = 8`` from an empty build folder, and ``make density`` read its ``3_place.odb``. "Frozen" is the RTL of ``55d0b31``, "copies" that of ``f792ebb`` with the resolver's per-group candidate registers.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placer's utilization
     - Target at least congestion
     - Weighted congestion
     - Worst square
     - Squares above 70%
     - Setup after repair (flow SDC)
   * - ``364bcc8`` (runs/17)
     - frozen
     - 55.5%
     - 0.76 to 0.81
     - 1.777
     - 89.2%
     - 113
     - not read
   * - field north, 0.60
     - frozen
     - 48.6%
     - 0.652
     - 1.211
     - 74.5%
     - 21
     - -0.769 (``u_magnitude``)
   * - field north, 0.55
     - frozen
     - 48.6%
     - 0.620
     - 1.229
     - 69.8%
     - 0
     - -0.619 (``u_resolver/ahead_score``)
   * - field north, 0.55, ``f792ebb``
     - copies
     - 49.3%
     - 0.611
     - 1.259
     - 76.1%
     - 5
     - +0.005
   * - as above, 5% overflow, ``a1a1d88``
     - copies
     - 49.3%
     - 0.611
     - 1.259
     - 71.0% (69.9% after global placement)
     - 3 (70.1 to 71.0%)
     - +0.023

The squares above 70% in the last two rows lie at the west edge and hold the spectrum array. With 10% overflow, global placement alone left 74.4% there, and 5% brings that to 69.9%. Repair and legalization add about one point, so the density bar in CI is written as 72% for "about 70%".

The per-group candidate registers remove the resolver's setup miss at placement. Before repair, the worst endpoint moves from ``u_resolver/ahead_score`` to ``u_extract/out_data[99]`` (-0.504 ns), which repair closes.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Extra iterations
     - Wire (m)
     - Setup / hold after repair (flow SDC)
     - Antenna repair
   * - ``364bcc8`` (runs/17)
     - 15
     - 14.13
     - -0.392 / +0.030
     - 1,388 diodes
   * - field north, 0.55, frozen RTL, 60 um leaves
     - 7
     - 13.33
     - +0.027 / +0.031
     - 1,009 jumpers, 1,569 diodes
   * - the same with 40 um leaves (routed below)
     - 7
     - 13.38
     - +0.002 / +0.030
     - 1,088 jumpers, 1,705 diodes
   * - ``a1a1d88``, copies
     - 7
     - 13.17
     - +0.002 / +0.030
     - 870 jumpers, 1,306 diodes

Every variant ends without overflow. The margin pass (``-ratio_margin 30``) found no net in any of them. These slacks are on the flow's own estimates, which read about 12% less capacitance than sign-off at the slow corner (``runs/19-timing-correlation.rst``).

Detailed routing of the frozen netlist
--------------------------------------

The placement "field north, 0.55" with 40 um leaves was routed with the flow of ``1fa27ce`` at 10 threads (``make route``; the upstream stages were copied from the 60 um run, whose stage inputs differ only in the leaf size, so this route is a trial and not a rebuild from committed files):

.. code-block:: text

   main route   pass 0: 127,979   1: 88,739   2: 85,689   3: 8,017   4: 1,466   5: 368   6: 169   7: 143
                pass 8:      64   9:     51  10:     20  11:    20  12:     0      (4,849 s)
   antenna      368 nets over the rule, 730 diodes, 24 cells moved
   round        pass 0: 33,238   1: 10,825   2: 9,459   3: 2,617   4: 1,313   5: 577   6: 381   7: 198
                pass 8:     118                                                   (1,744 s)
   left         118 router violations (64 Metal spacing, 54 shorts), 54 nets over the antenna rule

The main route converged to zero in 1 h 21 min, against 504 left after 3 h 31 min in runs/17. The antenna round, bounded at eight passes (passes 0 to 8), ended in 29 min. Its last pass alone took 25 min, on the few hard places left.

Antenna misses after the main route
-----------------------------------

The router's check (``drt_antennas_main.log``) found 368 nets, all on the cumulative area rule without a diffusion below the layer (required ratio 200): 293 on Metal4, 161 on Metal3 and 10 on Metal2, at ratios of 200 to 1,039 (median 244). 279 of them are in the resolver, 27 in the matcher. Each such net rises to Metal3 or Metal4 and reaches its driver only through a higher layer, so the gate sees the lower layers' wire alone. Global routing's check placed 1,088 jumpers and 1,705 diodes on this block, and its margin pass saw no net within 30% of the limit. The global route's own estimate for these nets could not be read back in a separate session (a database read with its guides has no routes for the checker), so the part that jumpers and layer changes of the detailed router play in the gap is not measured. The ECO stage now repairs the nets left after the round, with eight passes of its own (``41d66fd`` and the commit after it).

Route of ``a1a1d88`` and the ECO trial
--------------------------------------

``make route`` in a clean checkout of ``a1a1d88`` (10 threads): the main route left 123 violations after twelve passes (6,426 s; pass 0 124,593, pass 3 7,174, pass 11 123), 61 nets were over the antenna rule, and the round ended at 447 violations after its eight passes (1,866 s). Its database is kept for the ECO stage, GDS and sign-off, which have not run on it.

The ECO stage of ``41d66fd`` ran on the frozen netlist's route above. Its session read the block as sign-off does: setup -2.378 ns (TNS -95.308) at slow and hold -0.016 ns at fast. ``repair_design`` inserted 701 buffers on 616 nets, setup repair resized 428 cells and stopped at -0.222 ns on ``u_resolver/ahead_score[12]`` (the frozen RTL's broadcast path), and hold repair placed 23 buffers (+0.030 ns). Its incremental global route of 2,752 touched nets then ran for 2 h 30 min without ending and was stopped, so this trial wrote no database.

Not checked
-----------

The global route estimates of the antenna nets, placed timing of the variants on sign-off's corner scale, the ECO stage, GDS and sign-off on either route.
