Timing-driven placement with the read capture moved
===================================================

``make place`` from commit ``f779164`` (RTL of ``ee36dbf``). Global placement is timing-driven, ``flow/read_capture.tcl`` moves each spectra read capture register and its four-way select to the middle of the four ``A_DOUT`` pins that feed it (2,575 cells after the placer's virtual buffering), and ``do-3_6_place_repair_timing`` repairs setup and hold with the flow's constraints.

.. code-block:: text

   repair_timing -repair_tns 100
       0* |   0 |  0 | ... |  -2.458 |  -7818.6 | 9896 | u_spectrum_array/...
    final |   7 | 95 | ... |  -0.082 |     -2.4 |   65 | u_resolver/select/group_shift[20]/SCE
   Inserted 84 hold buffers.

``make report-place`` reads ``3_place.odb`` at the slow corner with ``constraints/ddm_func.sdc`` (functional mode, scan enable and test mode held low, 5% OCV, 0.26 ns setup uncertainty, ideal clocks):

.. code-block:: text

   WNS -0.042 ns, TNS -0.10 ns
   hold WNS 0.021 ns

   u_resolver/gate_count[3]/D                 8.04    8.08   -0.04 (VIOLATED)
   u_resolver/bin_owner[597]/D                8.06    8.09   -0.03 (VIOLATED)
   u_resolver/select/hold_valid[1]/D          8.08    8.10   -0.02 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - First placement, no repair (``runs/02-first-placement.rst``)
     - -11.210
     - -45,139
     - -0.642
   * - Trial repair of the first placement
     - -1.655
     - -1,030
     - not read
   * - Timing-driven, read capture moved, repaired
     - -0.042
     - -0.10
     - 0.021

The placed slack meets the bar of -0.43 ns (5% of the period). The remaining paths are all in the resolver: its take decision fans out to the 128-entry bin table, and its kept set feeds the selection order. ``make check-place`` passes in both modes, ``make check-floorplan`` passes 86 items, and ``signoff run --early`` gives PARTIAL with lock, sdc, constrained and exceptions passed (60,130 timed endpoints, 8 exceptions).

The floorplan check failed once on this database, because chain 6 passes a hold buffer (``sg13g2_dlygate4sd3_1``) that the trace did not follow. The trace now follows delay cells as buffers.
