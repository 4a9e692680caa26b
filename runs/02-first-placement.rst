First placement
===============

The first placement ran ``make place`` from commit ``ee36dbf`` with the planned floorplan, eight scan chains from ``execute_dft_plan``, no timing-driven global placement and no timing repair after placement. ``make report-place`` read ``3_place.odb`` at the slow corner with ``constraints/ddm_func.sdc`` and ideal clocks:

.. code-block:: text

   WNS -11.210 ns, TNS -45139.05 ns
   hold WNS -0.642 ns

The worst path ran from ``u_peak/cand_score`` through the resolver's take decision into the bin table (``u_resolver/bin_owner[798]``), 19.24 ns against 8.03 required. Nearly every stage on it was an ``sg13g2_buf_1`` of a fan-out tree with 0.7 to 1.7 ns of delay, because the placement-stage repair only buffers for fan-out and slew.

A trial repair (``repair_timing -setup`` on the placed database, then ``detailed_placement``, not part of the flow) took it to:

.. code-block:: text

   final |  113 removed | 2460 resized | 460 inserted | WNS -1.655 | TNS -1030.4 | 3017 endpoints

.. list-table:: Worst slack by unit after the trial repair (ns)
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack
   * - ``u_spectra_buffer``
     - 87
     - -1.656
   * - ``u_matcher``
     - 335
     - -1.609
   * - ``u_resolver``
     - 2,402
     - -1.597
   * - ``u_detection_list``
     - 47
     - -1.583
   * - ``u_extract``
     - 206
     - -1.578
   * - ``u_magnitude``
     - 16
     - -1.277
   * - ``u_gate_info``
     - 40
     - -1.151

The SRAM read path stopped the repair. Its capture registers had been placed far west of the macros, so the four-way select drove a long wire (2.2 ns in one ``nand4_1``) after the macro's 6.65 ns clock-to-output:

.. code-block:: text

   u_spectra_buffer/u_bank1_high/u_macro/A_DOUT[62]   6.65    6.65 v
   u_spectra_buffer/_0713_/Y (sg13g2_nand2_1)         0.66    7.30 ^
   u_spectra_buffer/_0722_/Y (sg13g2_nand4_1)         2.42    9.73 v
   u_spectra_buffer/rd_data[126]/D                            9.84   slack -2.19

The other units fail on wide broadcasts (the resolver's table read and write, the matcher's tap address decode, the output stage's ``out_ready`` select) and on control paths that cross two or three units in one cycle.

What followed:

- ``flow/read_capture.tcl`` moves each capture register and its select to the middle of the four macro pins that feed it, after global placement. A region fence for these cells was tried first and stopped global placement with ``GPL-0304`` (the placer found no free area in the fenced channel).
- Global placement became timing-driven, and the flow repairs setup after placement (``do-3_6_place_repair_timing``) and joins the supply pins of the cells that repair adds.
- The resolver and the other units are restructured in the RTL (runs that follow).

The post-place check also found that the supply pins of the buffers added by placement repair were on no net, and the floorplan check failed twice on its own reading: a chain that ends on a flip-flop which also drives ``prdata[14]`` was counted as ending on two outputs, and the blockage between the macro backs was 0.4 um short of the snapped macro edges. Both were corrected.
