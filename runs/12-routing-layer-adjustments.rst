Global routing adjustments and bounded detailed routing
=======================================================

Detailed routing of ``75bda0d`` (``runs/10-detailed-routing-started.rst``) was left to run on with eight threads. Its second pass brought the violations from 130,733 to 90,229 in 28 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 130733.     (pass 1)
   [INFO DRT-0199]   Number of violations = 90229.      (pass 2)
   [INFO DRT-0267] cpu time = 03:39:48, elapsed time = 00:28:06

At that rate the router needs many more hours, so two global routes with more of Metal2 and Metal3 held back were tried on the same clock-tree database (``flow/grt_layers.tcl``, read before global routing). The flat 0.2 had left Metal2 at 48.5%, Metal3 at 51.9%, and Metal4 and Metal5 at about 21%.

.. list-table::
   :header-rows: 1

   * - Adjustment, Metal2 to Metal5
     - Metal2 capacity
     - Result
   * - 0.2, 0.2, 0.2, 0.2
     - 940,868
     - no overflow after 8 extra iterations (``runs/07``)
   * - 0.65, 0.5, 0.15, 0.15
     - 387,444
     - overflow after 30 extra iterations, then 20 more after clock nets lost their rules; stopped after an hour
   * - 0.45, 0.4, 0.15, 0.15
     - 631,776
     - no overflow after 26 extra iterations (Metal2 56.3%, Metal3 60.6%, Metal4 36.4%, Metal5 35.3%, 14.12 m of wire against 12.75 m); 698 antenna violations, 840 diodes, and the incremental route after the diodes fell back into overflow iterations; stopped after 50 minutes

At 0.65 Metal2 has less capacity than its demand at 0.2 (456,688), since most of that demand is pin access that can't move up. The 0.45 route spread wire onto Metal4 and Metal5 as intended, but its longer wires broke the antenna rule in 698 nets, and the diodes that repair added brought the congestion back.

Neither route was ready in time, so the flow keeps the flat 0.2 and bounds detailed routing to four passes at 14 threads (``DRT_PASSES``, ``DRT_THREADS`` in the Makefile). The routed block then has every net connected but keeps the violations that the passes leave, and the sign-off run judges it as it is. A clean route needs either more passes than a working session allows or a placement with less demand on Metal2 (a lower density in the spectra field's channels, or the 0.45 adjustment with antenna repair in the detailed router rather than diodes at global route).
