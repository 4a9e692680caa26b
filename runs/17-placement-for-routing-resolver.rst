Placement for 0.3, global route at 0.2, twelve routing passes
=============================================================

The flow of ``364bcc8`` from a clean build folder (``make route``), to test the changes that ``runs/16-full-signoff-verdict.rst`` called for. Every stage ran again, since the shift-mode SDC (``c135557``) is among the synthesis stage's inputs.

Placement and global routing
----------------------------

The floorplan sets a flat 0.3 adjustment on Metal2 to Metal5 (``flow/fastroute.tcl``), which routability-driven placement reads (final weighted congestion 1.777). Hold repair ended at +0.032 ns after placement and at +0.030 ns after the clock tree (flow constraints); setup after placement was not read for this run.

Two global routes ran on that clock-tree database:

.. list-table::
   :header-rows: 1

   * - Adjustment at global routing
     - Derated Metal2 to Metal5
     - Result
   * - 0.3 (the floorplan's)
     - 786,643 / 925,159 / 789,272 / 814,221
     - overflow in 3,850 gcells after 5 extra iterations, still 1,227 after 25, all but a few in the resolver; clock nets lost their rules twice and the iterations began again; stopped after 80 minutes
   * - 0.2 (``flow/grt_layers.tcl``)
     - 940,868 / 1,084,569 / 944,617 / 954,377
     - no overflow after 15 extra iterations (222 s), Metal2 51.2%, Metal3 55.3%, Metal4 28.4%, Metal5 25.6% used, 14.13 m of wire (12.75 m on the placement for 0.2, runs/12); repair_design 110 buffers; setup repair left -0.392 ns on 4 resolver endpoints (flow constraints, global-route parasitics); 165 hold buffers; antenna repair found 942 violations and placed 1,388 diodes in five iterations, leaving none; the margin pass (``flow/grt_antennas.tcl``, ``-ratio_margin 30``) found none within the margin and placed no diode

So the resolver's wiring does not fit a 0.3 reserve on this floorplan even when placement plans for it; the placement for 0.3 is kept because it spreads the resolver, and global routing runs at 0.2.

Detailed routing
----------------

Twelve passes at 14 threads (``DRT_PASSES``, ``DRT_THREADS``), then one antenna round (``DRT_ANTENNA_ROUNDS``):

.. code-block:: text

   pass   0: 151,497   1: 105,662   2: 101,822   3: 18,376   4: 5,888   5: 3,083   6: 2,309   7: 1,649
   pass   8:   1,341   9:   1,107  10:     678  11:    575  12:    504
   elapsed: passes 0 to 2 about 17 min each, 3 about 13, 4 to 8 about 5 to 9, 9 to 12 from 17 to 31 min

The previous route (flat 0.2 for placement and global routing, ``runs/14-routed-block-and-gds.rst``) stood at 5,227 after its fifth pass; this one stood at 5,888 after its fifth pass and went on falling to 504 in twelve (3 h 31 min in all). The late passes get slow because few regions are left and each is hard: pass 11 used about two of its 14 threads on average (1 h 08 min of CPU in 31 min).

Where the violations are now (the router's report after pass 10, 678 entries):

.. code-block:: text

   by kind:  Metal2 spacing 429, Metal2 short 222, Metal3 short 15, Metal3 spacing 12
   by unit:  u_matcher 451   top level or supply 109   u_spectrum_array 80   u_resolver 38
   by 200 um square: x 0-400, y 1200-1600: 473 (the matcher, at 80 to 93% cell density); x 200-400, y 600-800: 118

The resolver, which held 93% of the previous route's violations, is down to 38: the placement for 0.3 spread its wiring enough. What is left sits where cells are densest, in the matcher at the west edge, and is pin access on Metal2.

Antenna round, and where this run stands
----------------------------------------

After the twelfth pass the flow's antenna check found 333 violations and placed 615 diodes, and the router began again: its first pass of the round stood at 36,211 violations after 4 min 19 s, the same jump that each round of ``runs/14`` began with. The round reruns all twelve passes. It was still running when this record was written, so the flow of ``364bcc8`` has no routed database, GDS or sign-off run yet, and the README's routed figures stay those of ``d13079d``'s flow.

What follows
------------

- The route's result, when the antenna round ends, goes through the ECO stage and GDS and a full sign-off run. The ECO stage's repair (``ECO_REPAIR = 1`` since ``83b38e5``) was tried on the route of ``runs/16`` in a scratch folder: repair_design buffered 450 nets (319 fanout, 116 capacitance and 32 slew misses), setup repair took the flow's extracted setup from -1.337 to +0.002 ns by upsizing 40 cells, hold repair placed 13 buffers, and the incremental global route took about 40 minutes (0.3 layer adjustments read on a placement for 0.2). Its detailed route was stopped in its first pass after 26 minutes at three threads, so the repair path has not yet run to a database.
- The matcher's corner needs less density: a lower placement density there, or padding on its cells, so that pin access on Metal2 has room.
- The single antenna round reruns all twelve passes, and each late pass is slow. A bound on the round's passes, or diodes placed with the detailed router's own lengths before the main route, would save most of that time.
