First synthesis and the guard taps
==================================

The whole block was synthesized from commit ``ee36dbf`` with ``make synth`` (Yosys with ``read_slang``, hierarchical, ``ABC_AREA = 1``, buffers from ABC removed before counting) at ``GUARD_TAPS`` = 1. ``flow/unit_cells.tcl`` writes the table below from ``1_synth.odb``.

.. list-table:: Cells per unit, ``GUARD_TAPS`` = 1
   :header-rows: 1

   * - Unit
     - Cells
     - Buffers
     - Logic cells
     - Area (um2)
   * - ``u_resolver``
     - 47,453
     - 10,650
     - 36,803
     - 665,241
   * - ``u_matcher``
     - 17,558
     - 3,342
     - 14,216
     - 185,252
   * - ``u_detection_list``
     - 7,085
     - 636
     - 6,449
     - 188,249
   * - ``u_extract``
     - 6,643
     - 657
     - 5,986
     - 113,743
   * - ``u_spectrum_array``
     - 6,514
     - 292
     - 6,222
     - 233,466
   * - ``u_magnitude``
     - 3,161
     - 82
     - 3,079
     - 33,543
   * - ``u_apb``
     - 1,601
     - 99
     - 1,502
     - 32,483
   * - ``u_peak``
     - 1,525
     - 52
     - 1,473
     - 18,396
   * - ``u_spectra_buffer`` (with eight macros)
     - 990
     - 70
     - 920
     - 1,214,166
   * - ``u_input``
     - 956
     - 153
     - 803
     - 16,464
   * - ``u_gate_info``
     - 511
     - 26
     - 485
     - 9,558
   * - resets and top
     - 23
     - 8
     - 15
     - 355
   * - Total
     - 94,020
     - 16,067
     - 77,953
     - 2,710,917

The sign-off size check on the same netlist (``signoff run --only size``) counts 77,910 logic cells, buffers and ties aside, against at most 93,000 (1.5 times the 62,000 of the locked limits), and passes.

The guard-tap cost comes from unit syntheses of the matcher with the typical library: 11,547, 13,759, 16,085 and 18,151 cells for one to four guard taps, about 2,200 cells a tap. A flat synthesis of the block at two guard taps gave 66,603 cells. Every value of ``GUARD_TAPS`` gives far more than 31,000 cells, because the exact resolver alone needs 36,803, so the value nearest 31,000 is the smallest. ``GUARD_TAPS`` is 1 in ``rtl/ddm.sv`` and in the model.

The requirements ask for about 31,000 standard cells and the locked limits plan 62,000. The block is above both: the resolver that keeps every target exactly (the second review's case 2) replaced the sixteen-entry list that the plan had sized. This stays an open item.
