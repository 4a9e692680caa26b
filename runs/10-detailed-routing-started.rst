Detailed routing, first pass
============================

Detailed routing started from the global route of ``75bda0d`` (``runs/07-routable-placement.rst``) with the flow's ``do-5_2_route`` step, eight threads, Metal2 to Metal5, up to 64 iterations. The first pass (iteration 0) took about 40 minutes while other runs shared the machine and left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 130733.
   Total number of vias = 936210.

Such a count after the first pass is what the later search-and-repair iterations work down, and it says nothing yet about convergence. The run was still in iteration 1 when this record was written, so there is no routed database, GDS or sign-off verdict on the routed block yet. The next step is to let it run to its end, then fill, GDS, ``make measure`` on the routed database and a full ``signoff run --record``.
