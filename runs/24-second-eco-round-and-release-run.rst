Second ECO round with scaled estimates, and the release run
===========================================================

``runs/23`` left the route of ``15ed508`` at -0.426 ns after an ECO whose repair had ended at +0.101 ns on its own
estimates. This record runs the committed ECO (``ECO_PLAN := 1``) in the release clone, finds why its estimates read
better than its routes, adds a second ECO round that times its rebuilt nets on scaled estimates, and takes the result
through GDS, the hand-off views and sign-off.

Release clone and its stages
----------------------------

The release clone was made from ``main`` with an empty build folder in the session of ``runs/23``. Its stages up to
the clock tree ran there by ``make cts`` at ``039c337``, its global route by ``make grt`` with the flow of ``15ed508``
(a copy of the build folder of that variant), and its route by ``make route`` at ``15ed508``. Each stage is keyed by
the content of its inputs (``flow/stage.sh``), and the keys of ``setup`` to ``route`` are the same at every commit of
this record, so ``make signoff`` kept those stages and ran from the ECO on:

.. code-block:: text

   route: inputs unchanged since the last good run (157eeda0ce1e53c7)
   eco: running (cc0ade2e8104d25e)

No stage was run by hand, and no database was edited outside ``make``.

First ECO round, as committed (``2ed8a3e``)
-------------------------------------------

``make signoff`` in the release clone at ``2ed8a3e``, 12 routing threads (2 h 14 min for the stage):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of the route (sign-off's scale)
     - setup -1.062 ns (TNS -9.951, slow), hold +0.002 ns (fast)
   * - repair
     - 65 buffers in 53 nets (47 fanout, 6 capacitance violations), 9 setup buffers, 51 cells sized up, 11 hold
       buffers, 60 diodes; estimated setup +0.101 ns, hold +0.030 ns; 280 cells new, moved or resized, 463 nets
       touched, 353 wires removed
   * - plan (global route without wires)
     - the 353 rebuilt nets at 0.69 times their old wires
   * - detailed route
     - 11,642 violations after pass 0, 666 after pass 3, 78 after pass 12, 0 after pass 18 (1 h 30 min); rebuilt
       nets at 0.73 times their old wires
   * - antenna rounds
     - 14, 6 and 1 diodes, each round ending at 0 router violations; ``check_antennas``: 0 nets, 0 pins
   * - after (fresh extraction, sign-off's scale)
     - setup -0.417 ns (TNS -2.195, slow), hold +0.030 ns (fast), +0.164 ns (slow)

Every router pass gave the same count as the trial of ``runs/23`` at 4 threads, so the router's result does not
depend on the thread count here.

Sign-off of the first round alone (``2ed8a3e``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` went on to GDS, the views, the project's checks and ``signoff run signoff/ddm.toml --record
-j 12`` on the first round's output (the flow of ``2ed8a3e``, which has no second round; the run's other processes
were lowered in priority once the second round started beside it):

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row ddm:antenna: remove the row
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_resolver/_43346_/Y 332.2 fF (at most 300),
              u_resolver/place45583/X 311.5 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: the same 5 pins
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.41724 ns (at least 0), u_resolver/read_row[21]$_DFFE_PP_/Q to
              u_resolver/ahead_score[44]$_DFF_P_/D; 14 of 30014 endpoints miss, by 2.195 ns in all
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL ddm (not signed off): 26 passed; failed: antenna; open: slack, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

The ECO's own timing after its route (-0.417 ns, TNS -2.195) is sign-off's to the picosecond (-0.41724 ns, 2.195 ns
in all). No net breaks an antenna rule, so the antenna check fails only on its pending row, which no longer covers a
miss. Hold is +0.030 ns at the fast corner, the typical corner's worst clock-pin slew 139.48 ps (at most 150), slew
passes at every corner, and the five capacitance misses are resolver nets that the first round rebuilt.

Why the repair's estimates read better than its routes
------------------------------------------------------

A second round on the trial's routed database (the same route as above before its antenna rounds), with the same
settings, started from -0.426 ns, changed 78 cells, removed 97 wires, and again estimated +0.101 ns. Its detailed
route ended at 0 violations after pass 7 (31 min at 4 threads), with the rebuilt nets at 0.87 times their old wires.
Extracted, it read -0.306 ns (TNS -0.486), hold +0.031 ns. A second round alone closes only a quarter of the gap.

The worst path of that route, timed in one session on its extraction and in another on placement estimates of the
same database (both on sign-off's capacitance scale):

.. list-table::
   :header-rows: 1

   * - Stage (``u_resolver/read_row[2]`` to ``ahead_score[5]``)
     - Load, extracted
     - Load, estimated
     - Delay, extracted
     - Delay, estimated
   * - ``read_row[2]`` (sdfrbpq_1), 8 loads
     - 0.155 pF
     - 0.116 pF
     - 0.897 ns
     - 0.753 ns
   * - ``_55024_`` (inv_1), 4 loads
     - 0.122 pF
     - 0.112 pF
     - 0.540 ns
     - 0.501 ns
   * - ``max_length60057`` (buf_8)
     - 0.163 pF
     - 0.130 pF
     - 0.282 ns
     - 0.255 ns
   * - ``fanout63148`` (buf_1), 8 loads
     - 0.295 pF
     - 0.219 pF
     - 1.301 ns
     - 0.987 ns
   * - ``_57384_`` (nor4_1)
     - 0.030 pF
     - 0.024 pF
     - 0.872 ns
     - 0.736 ns
   * - data arrival / clock at capture
     - 10.869 / 11.135 ns
     - 9.903 / 11.373 ns
     -
     -
   * - slack
     - -0.306 ns
     - +0.926 ns
     -
     -

Every net on the path is 1.25 to 1.35 times its estimate. Over 6,289 nets of the same route (the nets on the worst
400 endpoints' paths and 3,000 drawn at random), the extracted wire capacitance was 1.19 times the estimate in sum on
the path nets (median 1.14, 90th percentile 1.44), and on the 1,005 nets estimated above 50 fF 1.20 times at the
median and 1.39 at the 90th percentile. The repair times all routed nets on their extraction, so this bias falls
only on the nets that it rebuilds, and those are the nets on the paths it repairs.

Second ECO round with scaled estimates (``b306e63``, ``ff5456a``)
-----------------------------------------------------------------

Stage ``eco2`` runs the ECO's four steps again on the first round's output. It runs them through
``flow/eco_estimate.tcl``, which scales the capacitance of the wire estimates by ``ECO_ESTIMATE_SCALE := 1.3`` on top
of sign-off's corner scale (between the median and the 90th percentile above); wire resistance is not scaled. The
first round keeps the flow's estimates, so its stage key and its result stay those above.

A trial of the scaled round on the trial's routed database (4 threads, outside ``make``, no antenna rounds):

.. list-table::
   :header-rows: 1

   * - Second round on the route of the ``runs/23`` trial
     - Unscaled
     - Scaled by 1.3
   * - repair
     - 78 cells, 97 wires removed
     - 16 buffers in 13 nets, 3 setup buffers, 36 cells sized up, 33 diodes; 133 cells, 168 wires removed
   * - estimated setup after repair
     - +0.101 ns
     - +0.101 ns
   * - detailed route
     - 0 violations after pass 7
     - 6,316 after pass 0, 0 after pass 12 (42 min)
   * - rebuilt nets against their old wires
     - 0.87x
     - 0.87x
   * - setup after (extracted, sign-off's scale)
     - -0.306 ns (TNS -0.486)
     - +0.004 ns (TNS 0)
   * - hold after, fast
     - +0.031 ns
     - +0.031 ns

The scaled round's repair changed more cells than the unscaled one and ended at the same estimate, and its route
read +0.004 ns. The estimates are still 0.1 ns optimistic on the paths that the round repairs, but the round closes
on sign-off's scale.

The second round on the release clone's first round hit one fault on its first run: the first round's output has its
filler cells joined to the supply nets (``global_connect`` in the route step), and removing them after the estimates
stopped ``repair_design`` with ``EST-0104`` (inconsistent parasitics state), with and without the scale. The
wrapper now removes the fillers before it estimates (``118f0e4``).

Release run (``118f0e4``, sign-off at ``aa9349b``)
--------------------------------------------------

``make signoff`` in the release clone at ``118f0e4``, from the first round's output above (the clone's build folder,
copied, with the stage keys of ``118f0e4``). Before its sign-off step, ``signoff/pending`` was brought to
``aa9349b``, which changes that file alone; it is an input of no stage. The stages from ``eco2`` on took 1 h 45 min,
and ``signoff run signoff/ddm.toml --record -j 12`` 1,573 s.

.. list-table::
   :header-rows: 1

   * - Step of the second round
     - Result
   * - extraction
     - setup -0.417 ns (TNS -2.195), hold +0.030 ns
   * - repair (estimates at 1.3 times sign-off's scale)
     - 15 buffers in 12 nets (7 fanout, 5 capacitance violations), 3 setup buffers, 36 cells sized up, 19 diodes;
       estimated setup +0.103 ns; 115 cells new, moved or resized, 186 nets touched, 165 wires removed
   * - plan
     - rebuilt nets at 0.82 times their old wires
   * - detailed route
     - 5,874 violations after pass 0, 300 after pass 3, 0 after pass 6; rebuilt nets at 0.87 times
   * - antenna rounds
     - 4 diodes in the first round; ``check_antennas``: 0 nets, 0 pins
   * - after (fresh extraction, sign-off's scale)
     - setup +0.002 ns (TNS 0, slow), hold +0.030 ns (fast), +0.165 ns (slow)

Sign-off:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_resolver/_43346_/Y 330.4 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_resolver/_43346_/Y 330.4 fF (at most 300)
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing, drc, lvs, clocks, ir, power, grid, macros, corners, parasitics, sdc, constrained, exceptions
   SIGNOFF OPEN ddm (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Every check but one passes. The block is not signed off: one resolver inverter (``sg13g2_inv_1``, net ``_09488_``)
drives 0.330 pF against its 0.30 pF limit at the slow corner, with six loads spread over 300 by 530 um and 0.316 pF of
wire. The second round's ``repair_design`` found five capacitance violations on the extraction, and repairs to the
limit with no margin. ``signoff/pending`` keeps the electrical row for it.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/ddm/report.json`` and the ``make signoff`` log of the run above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow / typ / fast (func)
     - +0.002037 / +1.928 / +2.754 ns (worst: ``u_resolver/read_row[21]`` to ``ahead_score[44]``)
   * - hold, fast / typ / slow (func)
     - +0.030 / +0.085 / +0.165 ns
   * - shift mode, setup and hold at the fast corner
     - +18.806 and +0.030 ns
   * - clock-pin slew, typical corner
     - 139.48 ps (at most 150)
   * - slew, slow corner
     - 0 pins over (worst 0.448 ns on a spectra macro's ``A_DIN[0]``, at most 0.595)
   * - capacitance, slow corner
     - 1 pin over (330.4 fF, at most 300)
   * - antenna, routing, DRC, LVS
     - 0 nets over, 0 router violations, 0 DRC, LVS clean
   * - static IR drop
     - 0.239% (VSS, 2.86 mV) and 0.232% (VDD)
   * - power
     - 165.8 mW (clock 78.6 mW)
   * - bench
     - 127.42 cycles a gate, 8 targets a gate, latency 145 cycles
   * - coverage and mutants
     - lines 99.50%, branches 99.10%; mutants 28 of 30 (93.3%), control 100%
   * - cells
     - 94,722 after synthesis, 78,509 logic cells, 121,935 placed cells, 14,418 registers
   * - die and core
     - 5,632,965 um2 (3,339.32 x 1,686.86 um), core 5,444,993 um2, utilization 62.3% (50.8% outside the macros)
   * - wire length and vias
     - 10,978,212 um, 1,022,285 vias
   * - ``make measure`` (slow corner, the hand-off SPEF without sign-off's scale)
     - SRAM read path setup +0.562 ns, SRAM input hold +0.467 ns; spectra SRAM clock pins 2.161 to 2.529 ns, read
       capture registers 2.706 to 3.101 ns (mean 2.985)

The withdrawn-shape check, as the run printed it on the release database and the hand-off views:

.. code-block:: text

   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.odb, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.def, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.v, 1 files read
   check_withdrawn: PASS, 3 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_withdrawn: build/ddm/views/ddm.gds, 221 cells listed
   check_withdrawn: build/ddm/views/ddm.lef, 1 files read
   ...
   check_withdrawn: PASS, 11 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_withdrawn: platform .../build/ddm/platform/ihp-sg13g2, 278 files read
   check_withdrawn: PASS, 281 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist

Hand-off views (``make views`` in the run; each stand-alone SDC read alone in OpenSTA gave the block's slack within
0.0000 ps at every corner and mode):

.. code-block:: text

   204732648  ddm.gds        65512  ddm.lef       172936436  ddm.spef
    22135056  ddm.v       57053488  ddm_pg.v           4833  ddm_func.sdc     3777  ddm_shift.sdc
      284269  ddm_slow.lib  284267  ddm_typ.lib      284268  ddm_fast.lib

The read-port build of the bench (``make read-port`` in the release clone after the run, on the same RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Reads compared
     - Gates with the first header compared
     - Latency
   * - workload
     - 1,078 (800 granted, 278 refused)
     - 25 of 25
     - 145 cycles
   * - backpressure
     - 464 (400 granted, 64 refused)
     - 23 of 25
     - 145 to 2,076 cycles
   * - stall
     - 574 (448 granted, 126 refused)
     - 14 of 14
     - 145 to 372 cycles

Open
----

- Electrical: one capacitance miss (above). A third ECO round whose ``repair_design`` keeps capacitance at 80% of the
  limit (``flow/eco_margin.tcl``, stage ``eco3``, ``7d71139``) ran on this run's output in the same clone: 45
  capacitance violations at 80% of the limit, 40 buffers in 48 nets, 218 rebuilt nets planned at 0.69 times their
  old wires, 0 router violations, 39 and 12 diodes, and on its extraction setup +0.082 ns (TNS 0), hold +0.030 ns,
  no capacitance or slew miss, 0 antenna nets. Its sign-off is not part of this record.
- The antenna rounds of the ECO's route step run on even when ``repair_antennas`` finds no violation, because its
  return value does not tell: the second round's second and third rounds each ran a whole detailed route with nothing
  to repair.
- The scale of 1.3 comes from one route. The first round keeps the flow's estimates, and the scaled round's estimate
  still read 0.1 ns better than its route.
- The setup margin on sign-off's scale is +2 ps.
- The release clone's stages up to the route ran at earlier commits with the same keys (above), not in one
  ``make signoff`` from an empty folder.
