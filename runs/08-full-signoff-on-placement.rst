Full sign-off run on the placed database
========================================

``signoff run signoff/ddm.toml -D stage=3_place`` on the placed database of ``8463792``, with every check, since no routed database existed yet. It took about ten minutes with four cores.

.. code-block:: text

   PASS  lock, design, size, bench, placement, grid, coverage, equiv, macros, gatesim, rtl, mutants, goals
   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
           fail unread_input: 2 unread inputs not listed ...: pwdata[23], pwdata[31]
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 293 crossings with no [[crossing]] entry: u_apb.host_enable (pclk) to u_apb.cfg_enable (clk), ...
   FAIL  routing      4 of 6 items passed
           fail opens: 109984 of 109994 signal nets open
   ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners: extraction found no routed net
   ERROR drc, lvs, antenna: there is no file .../6_final.gds
   ERROR power, ir, record
   figures: synth_cells=93823 die_area_um2=5.633e+06 core_area_um2=5.445e+06 cell_area_um2=1.7694e+06

The lockup latch and the two write-data bits that no register uses were then listed under ``[[allow]]``, and the held configuration, status and list words under ``[[crossing]]`` with the scheme ``qualified``, because each is captured with an enable that follows from a listed synchronizer. ``signoff run --only structure,crossings`` on the same database then passed both (7 of 7 and 10 of 10, ``7073660``). The checks that need a routed layout stay in ``signoff/pending``.

The sign-off command also refused a configuration with both ``tb/pending`` and ``signoff/pending`` ("there are two lists of open items"), so only ``signoff/pending`` is kept.

CI on a clean clone of ``75bda0d`` with an empty ``HOME`` (``.ci/run``) passed all sixteen steps in about 29 minutes: lock, function, mutants, unit, xprop, place, check-place, scan-shift, early, check-floorplan, check-withdrawn and the five checks on bad inputs.
