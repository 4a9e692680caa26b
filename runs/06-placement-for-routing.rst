Placement for routing
=====================

``make place`` from commit ``8463792``: the restructured resolver (``55d0b31``), chains stitched by location with one lockup latch, soft blockages over the pin channels and the band north of the field, and channels of 150 um. ``make report-place`` (slow corner, ``constraints/ddm_func.sdc``, ideal clocks):

.. code-block:: text

   WNS -0.226 ns, TNS -0.27 ns
   hold WNS 0.018 ns

   u_resolver/ahead_owner[26]/D                        8.06    8.29   -0.23 (VIOLATED)
   u_detection_list/u_ram/u_macro/A_MEN                7.87    7.90   -0.03 (VIOLATED)

The post-place repair started from -4.19 ns (190 endpoints) on the flow's constraints and ended at -0.207 ns with one endpoint. ``make check-floorplan`` passes 87 items, with chains of 1,766 and 1,767 flip-flops holding all 14,130. The first synthesis of the restructured resolver grows the scan flip-flops from 13,887 to 14,130.

The placed slack stays within the bar of -0.43 ns. The restructured resolver moved the worst path from the 128-way table read (-8.0 ns before repair in the same floorplan with the old resolver) to the owner look-ahead register.
