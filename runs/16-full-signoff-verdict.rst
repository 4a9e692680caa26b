Full sign-off run to its verdict
================================

``signoff run signoff/ddm.toml --record -j 12`` at ``d13079d``, on the routed database and GDS that the flow rebuilt after the ECO extraction fix (``287912d``; flow inputs unchanged since ``3c998df``), with the kit's extra DRC rules left out (``2ed1f59``). It took 21 min 21 s and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN ddm (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical;
                                      not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock, design, bench, size, coverage, structure, placement, crossings, equiv, antenna, mutants, gatesim, grid,
         parasitics, corners, macros, power, exceptions, constrained, sdc, rtl, ir, goals
   OPEN  slack        36 of 42   setup/func/slow -2.2253 ns, u_peak/cand_pass to u_resolver/ahead_score[23] (148 endpoints)
                                 hold/func/fast -0.036925 ns (13, all SCD pins), hold/func/typ -0.01007 ns (1)
                                 hold/shift/slow -1.2588 ns (70), typ -0.8877 ns (71), fast -0.67532 ns (83)
   OPEN  electrical    8 of 19   slew/func/slow 423 pins (worst 3.801 ns, at most 2.507), capacitance/func/slow 227 pins
                                 (558.2 fF, at most 300); slew/func/typ 1 pin (u_detection_list macro A_DIN[12], 0.646 ns)
   OPEN  clocks       14 of 16   slew/typ 194.38 ps at u_resolver/bin_valid[124]/CLK (3 pins, at most 150)
   OPEN  routing       4 of 14   Short Metal2 904, Metal3 115, Metal4 97, Metal5 45; Metal_Spacing Metal2 562, Metal3 33,
                                 Metal4 38, Metal5 2; Cut_Spacing Via2 1; 436 shorts between traced nets
   OPEN  drc           3 of 10   M2.a 31, M2.b 291, M3.b 27, M4.b 27, M5.b 2, M5.e 1, V2.b 1 (main rules only)
   OPEN  lvs          10 of 11   153 shorts, signal nets of the resolver among them on VDD and VSS
   figures: synth_cells 93,823 (77,610 logic cells, buffers and ties aside), cell_area_um2 1,961,130,
            wire_length_um 10,550,900, power_mw 143.7, setup_slack_ns -2.225, hold_slack_ns -1.259

This is the verdict that the first full pass asked for. Every open check has its row in ``signoff/pending``, and the rows now give this run's figures. The size check counts 77,610 logic cells against the 62,000 that the locked limits plan (at most 93,000); the requirements ask for about 31,000.

Where the violations are
------------------------

The router's own report on this route (``5_route_drc.rpt``, 15,911 entries) was binned by the unit of the first net named and by 100 um squares of the die (3,339 by 1,687 um):

.. code-block:: text

   by unit:   u_resolver 14,771   u_matcher 916   top level 201   u_spectrum_array 13   u_spectra_buffer 10
   by kind:   Metal2 short 7,936, Metal2 spacing 5,132, Metal3 short 1,281, Metal4 short 600, Metal3 spacing 486
   worst squares (x, y in um):  1300-1400, 1000-1100: 2,900   1300-1400, 1100-1200: 1,778
                                1200-1300, 1000-1100: 1,200   1200-1300, 1300-1400: 1,032   600-700, 1300-1400: 1,032
   cell density in those squares: 29%, 31%, 34%, 29%, 22%; the densest squares (up to 96%, the matcher and the
   spectrum array at the west) have almost none

So the violations follow the resolver's wiring, not crowded cells: its bin tables fan out across the unit, and routability-driven placement had already spread its cells to a quarter of the area. Global routing with the flat 0.2 adjustment saw no overflow there, so it left less of Metal2 in reserve than the resolver's pin access and local wires need.

Shift-mode hold
---------------

The 70 shift-mode hold misses are all D pins in the clk domain launched from pclk: the core-side synchronizers of the APB request levels and the qualified captures. The clk tree reaches its registers about 0.9 ns later than the pclk tree reaches the APB registers, and the shift mode times the two tester clocks as related. In shift mode ``scan_en`` selects SCD at every scan flip-flop, so no D pin captures. ``c135557`` drops only the hold check from pclk to clk D pins and from clk to pclk D pins in ``constraints/ddm_shift.sdc``, with its reason; the setup check stays as a bound, and the SCD paths between the clocks keep both checks. OpenSTA on the same database and the views' fast SPEF with the new SDC then gives a worst shift hold of -0.03 ns, on the SCD pins that the func mode also shows. ``signoff run signoff/ddm.toml --only slack,exceptions,constrained,sdc`` at ``7b4a0b9`` on the same database (10 min 29 s) agrees:

.. code-block:: text

   PASS  constrained  19 of 19    PASS  exceptions  3 of 3    PASS  sdc  21 of 21
   OPEN  slack        37 of 42    hold/shift/slow passes; hold/shift/fast -0.036929 ns (13 SCD pins), hold/shift/typ
                                  -0.010096 ns (1), the same SCD paths as the func mode; setup/func/slow -2.2253 ns

What followed
-------------

- A new route was started with a flat 0.3 adjustment read at the floorplan, so that routability-driven placement plans for it, and at global routing; antenna diodes with a 30% margin after global routing; twelve detailed-routing passes and one antenna round.
- The ECO stage's repair (``ECO_REPAIR = 1``, with ``repair_design`` added ahead of setup and hold repair) was tried on this route in a scratch folder before use.
