Detailed routing, first pass
============================

Detailed routing started from the global route of ``75bda0d`` (``runs/07-routable-placement.rst``) with the flow's ``do-5_2_route`` step, eight threads, Metal2 to Metal5, up to 64 iterations. The first pass (iteration 0) took 30 minutes (about 4 CPU hours) while other runs shared the machine and left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 130733.
   Total number of vias = 936210.

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  21342      0   1073      0    389      0    102
   Recheck            148      0  11313      0   6229      0   2616      0   1914
   Short                0    115  69216    272  13483     26   1419      7   1054

Such a count after the first pass is what the later search-and-repair iterations work down, and it says nothing yet about convergence. Most are Metal2 shorts and spacing, on the layer that global routing filled most (48.5%). If the iterations stall there, a higher Metal2 adjustment at global route is the first change to try. The run was still in iteration 1 when this record was written, so there is no routed database, GDS or sign-off verdict on the routed block yet. The next step is to let it run to its end, then fill, GDS, ``make measure`` on the routed database and a full ``signoff run --record``.
