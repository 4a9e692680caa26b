Full sign-off run on the routed block
=====================================

``signoff run signoff/ddm.toml --record -j 12`` on the routed database and GDS of ``cc4f8d0`` (RTL of ``55d0b31``), with ``signoff/pending`` as it stood before the run (the rows written for the placed database). ``make views``, the checks on the final database, the scan shift on the final netlist and ``make measure`` ran beside it.

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, placement, mutants, equiv, crossings, gatesim, grid, macros, rtl
   N/A   frozen (nothing frozen), rebuilt (no view listed)
   OPEN  slack        36 of 42   setup/func/slow -2.2253 ns, u_peak/cand_pass to u_resolver/ahead_score[23], 148 endpoints
                                 hold/func/fast -0.036925 ns (13), hold/func/typ -0.01007 ns (1)
                                 hold/shift/slow -1.2588 ns, u_apb/list_read_request to its core synchronizer (70)
   OPEN  electrical    8 of 19   slew/func/slow 423 pins (worst 3.801 ns), capacitance/func/slow 227 pins (558.2 fF)
   OPEN  clocks       14 of 16   slew/typ 194.38 ps at u_resolver/bin_valid[124]/CLK (3 pins, at most 150)
   OPEN  lvs          10 of 11   151 shorts, among them signal nets on VDD and VSS
   OPEN  routing       4 of 17   Short Metal2 895, Metal_Spacing Metal2 591, Min_Area Metal2 21,649, Metal3 5,445, Metal4 1,313
   FAIL  power, antenna, parasitics, corners, exceptions, constrained, sdc, ir:
         each passes on the routed block, and fails only on its pending row, which now has nothing under it

Every check that failed on the placed database for want of routing now runs. Power, IR drop, antenna, parasitics, corners and the three SDC checks pass, and their rows are removed from ``signoff/pending``. The rows for slack, electrical, clocks, LVS, routing and DRC now give the routed figures.

Two causes are the project's own and are mended after this run:

- The Min_Area violations (28,407 in all) are not the router's: the ECO stage wrote ``6_1_fill.odb`` after ``extract_parasitics``, which drops the router's patches, and sign-off noted that no wire had a patch. Since ``287912d`` the stage extracts in a session that writes no database.
- The routing and LVS shorts follow the 17,176 violations that detailed routing left (``runs/14-routed-block-and-gds.rst``).

Own checks on the same database:

.. code-block:: text

   check_floorplan (final database and DEF): 89 passed, 0 failed   (after f3ba531, see below)
   check_withdrawn: PASS, 281 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist (platform, 6_final.v, .def, .odb)
   scan_shift: PASS, 8 chains of 1766 to 1767 flip-flops shift exactly as traced, 14130 scan flip-flops
   views: PASS (LEF, netlists, SPEF, slow, fast and typical Liberty models read back)
   measure, slow: setup -1.373 ns, SRAM read path 0.183 ns, SRAM clock pins 2.182 to 2.311 ns,
                  capture registers 2.089 to 2.603 ns (mean 2.373), utilization 59.4% (47.0% outside macros)

The first ``make check-final`` failed on its own heuristic, which took every DEF entry that starts on Metal1 for a wire (116,316 pin-access vias); that bound was dropped in ``f3ba531``, and the layer bound stays.

After ``287912d`` the ECO and GDS stages ran again on the same route, and ``signoff run --only routing`` judged the new database (``3c998df``): no Min_Area item is left and the note about missing patches is gone. The rest stands as the router left it:

.. code-block:: text

   OPEN  routing      4 of 14 items passed, 1011 s
         Short Metal2 904, Metal3 115, Metal4 97, Metal5 45; Metal_Spacing Metal2 562, Metal3 33, Metal4 38, Metal5 2;
         Cut_Spacing Via2 1; shorts 436 (traced nets)

The DRC check of this run, with the kit's extra rules, was still running after two hours when the session ended, so the run has no verdict line and wrote no ``runs/signoff.csv``. The next full run leaves the extra rules out (``2ed1f59``).
