Release run from an empty build folder with the fixed ECO antenna rounds
========================================================================

The machine restart that ended the release run of ``runs/27`` took its build folder with it, and this session runs on
another machine with an empty one. This record starts the release run once more, from a clean clone of ``b9d3be1``,
the first commit whose ECO antenna rounds end when a round puts in no diode (``runs/27``, section "Why the ECO's
antenna rounds run on").

Release run from an empty build folder
--------------------------------------

A clean clone of ``b9d3be1`` with an empty build folder (a link to a folder under ``/var/cache``) started ``make
signoff`` at 12:47. Its stage keys, printed by make in the clone: ``SYNTH_KEY`` 2a5928f8efa199e2 and ``ROUTE_KEY``
157eeda0ce1e53c7, those of release 1.0, and, since ``flow/eco.tcl`` changed, ``ECO_KEY`` a94dddfa1cee9f9a,
``ECO3_KEY`` 6071058fe98d0cb6 and ``GDS_KEY`` 1c48b911757e4b90. No stage was run by hand and no database was edited
outside ``make``.

Stage times, from the keys' and results' file times and the log (CI ran beside it from 12:47 to 13:17 at low
priority):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Key
   * - setup
     - 12:47
     - under 1 min
     - 8023254dac8771c0-c8d0bcbd82a77537
   * - synthesis
     - 12:49
     - 2 min
     - 2a5928f8efa199e2
   * - floorplan
     - 12:50
     - 1 min
     - 19c713bdbe9aee8e
   * - placement
     - 12:58
     - 9 min
     - 90f86035a0fd61b2
   * - clock tree
     - 13:00
     - 2 min
     - 5b72eb3f880a354c
   * - global route
     - 13:33
     - 33 min (``Elapsed time: 33:04``)
     - 84ca679cb4772ac7
   * - detailed route and fill cells
     - 17:03
     - 3 h 30 min (``Elapsed time: 3:29:41`` for the route, 13 s for the fill cells)
     - 157eeda0ce1e53c7
   * - first ECO round: extraction, repair, plan
     - 17:14
     - 11 min
     - a94dddfa1cee9f9a-extract, -repair, -plan
   * - first ECO round: detailed route and antenna rounds
     - 20:36 (second session)
     - 1 h 56 min, from 18:40 (the first session's attempt, from 17:15, was stopped at the session's end)
     - a94dddfa1cee9f9a
   * - second ECO round
     - 21:20
     - 44 min
     - de58f115342b17be
   * - third ECO round
     - 22:06
     - 46 min
     - 6071058fe98d0cb6
   * - GDS
     - 22:13
     - 7 min
     - 1c48b911757e4b90
   * - views and their checks
     - 22:33
     - 20 min
     - (no key)
   * - read-port bench, checks on the final database, scan shift, reset simulation, ``make measure``
     - 22:39
     - 6 min
     - (no key)
   * - ``signoff run signoff/ddm.toml --record -j 12``
     - 23:02
     - 22 min
     - (no key)

This machine routes faster than that of ``runs/27``: the detailed route's first pass took 21 min 30 s here against
39 min there, and the whole route stage 3 h 30 min against 4 h 32 min.

The global route repeats ``runs/23`` and ``runs/27``: 603 antenna violations, 549 jumpers on 390 nets, 222 violations
and 368 diodes, 17 violations and 5 jumpers on 4 nets, 13 violations and 26 diodes, then 0. The detailed route repeats
its violation counts pass for pass through the main route:

.. code-block:: text

   129,793  90,895  87,194  10,265  2,819  1,134  776  715  681  679  303  173  140

(main route written at 16:09). Its antenna round (``ANT-0002``: 257 nets, 266 pins; 417 diodes) then went 14,755,
3,762, 3,244, 996, 686, 490, 404, 367 and 365 after its nine passes (iterations 0 to 8 of ``-droute_end_iter 8``), and
ended at 365, as ``runs/23`` and ``runs/27`` did (its ``detailed_route`` took 3,158 s). ``check_antennas`` then found 17 nets and 18 pins, as before, and
533,860 fill cells went in.

The first ECO round's extraction, repair and plan read the same figures as ``runs/24`` and ``runs/27``:

.. code-block:: text

   eco: before: setup -1.062 ns (TNS -9.951, slow), hold 0.002 ns (fast), hold 0.136 ns (slow)
   eco: after repair, estimated: setup 0.101 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.163 ns (slow)
   eco: 280 cells new, moved or resized, 463 nets touched, 353 wires removed
   eco: planned global route: 353 rebuilt nets, 96950 um before, 67140 um now (0.69x), 36 of them over 1.5x

The round's detailed route started at 17:15. Its counts after its first nine passes, 11,642, 5,461, 5,056, 666, 325,
272, 244, 232 and 230 by 18:09, agree with the two that ``runs/27`` gives from ``runs/24`` (11,642 after pass 0 and
666 after pass 3); there it reached 78 after pass 12 and 0 after pass 18.

The run's second session and its record
---------------------------------------

The session that started the run ended during the first ECO round's detailed route, which stopped the run there. The
build folder lasted into the next session, with the keys of every stage through the first round's
plan. In the same clone, ``git pull`` brought it to ``5e0ce6a`` (``README.rst`` and ``runs/`` only, so every stage key
printed the same), and ``make signoff`` started again at 18:40. Every stage through the first round's plan read
"inputs unchanged"; the round's detailed route ran again from its plan, and the run went on to its record. It ended
at 23:02 (the log's last write) with ``exit 0`` and ``SIGNOFF PASS``. The run from the empty folder is therefore one
clean clone and one build folder, through two ``make signoff`` commands in two sessions, with no stage run by hand. Its
stages took 4 h 27 min in the first session (12:47 to the first round's plan at 17:14) and 4 h 22 min in the second
(18:40 to 23:02), 8 h 49 min in all; the first attempt at the first round's route, from 17:15 until the session ended
(the log's last write was at 18:04), is not counted.

ECO rounds
~~~~~~~~~~

Each round's lines (``grep '^eco'`` in the log) are those of ``runs/24`` and ``runs/25`` figure for figure:

.. code-block:: text

   eco:  before: setup -1.062 ns (TNS -9.951, slow), hold 0.002 ns (fast), hold 0.136 ns (slow)
   eco:  detailed route: 353 rebuilt nets, 96950 um before, 71070 um now (0.73x), 25 of them over 1.5x
   eco:  antenna round 1: 14 diodes
   eco:  antenna round 2: 6 diodes
   eco:  antenna round 3: 1 diodes
   eco:  after: setup -0.417 ns (TNS -2.195, slow), hold 0.030 ns (fast), hold 0.164 ns (slow)
   eco2: before: setup -0.417 ns (TNS -2.195, slow), hold 0.030 ns (fast), hold 0.164 ns (slow)
   eco2: after repair, estimated: setup 0.103 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.164 ns (slow)
   eco2: 115 cells new, moved or resized, 186 nets touched, 165 wires removed
   eco2: detailed route: 165 rebuilt nets, 54698 um before, 47710 um now (0.87x), 10 of them over 1.5x
   eco2: antenna round 1: 4 diodes
   eco2: antenna round 2: 0 diodes
   eco2: after: setup 0.002 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.165 ns (slow)
   eco3: repair_design with a capacitance margin of 20%
   eco3: after repair, estimated: setup 0.101 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.165 ns (slow)
   eco3: 185 cells new, moved or resized, 270 nets touched, 218 wires removed
   eco3: detailed route: 218 rebuilt nets, 77104 um before, 56748 um now (0.74x), 33 of them over 1.5x
   eco3: antenna round 1: 12 diodes
   eco3: antenna round 2: 0 diodes
   eco3: after: setup 0.082 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.168 ns (slow)

(the round's name is put in front of each line here; the log prints ``eco:`` for all three). The first round's route
went 11,642, 5,461, 5,056, 666, 325, 272, 244, 232, 230, 230, 211, 93, 78, 78, 22, 22, 2, 2 and 0 over nineteen
passes, as ``runs/24`` (78 after pass 12, 0 after pass 18); the second round's 5,874 to 0 in seven passes and the
third's 7,727 to 0 in nine (as ``runs/25``). ``check_antennas`` found 0 nets and 0 pins after each round.

This is the first run of the antenna loop of ``b9d3be1`` on the block. The first round put in diodes in all three of
its antenna rounds, as before. The second and the third rounds each stopped at their second antenna round, which put
in no diode, without routing again; in ``runs/24`` and ``runs/25`` each of those rounds had routed the whole block two
more times with nothing to repair. The two rounds took 44 and 46 minutes here.

Sign-off
~~~~~~~~

.. code-block:: text

   signoff run signoff/ddm.toml --record -j 12
   signoff 1.6d: ddm (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 16 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 191 s
   PASS  crossings    12 of 12 items passed, 221 s
   PASS  gatesim      22 of 22 items passed, 302 s
   PASS  grid         7 of 7 items passed, 468 s
   PASS  placement    3 of 3 items passed, 587 s
   PASS  macros       11 of 11 items passed, 634 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 762 s
   PASS  electrical   28 of 28 items passed, 762 s
   PASS  rtl          7 of 7 items passed, 763 s
   PASS  slack        63 of 63 items passed, 768 s
   PASS  corners      15 of 15 items passed, 769 s
   PASS  constrained  26 of 26 items passed, 1055 s
   PASS  clocks       24 of 24 items passed, 1055 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  sdc          30 of 30 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  lvs          11 of 11 items passed, 1317 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  ir           2 of 2 items passed, 1336 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes the run printed: the kit's extraction rules are nominal only (max and min RC are their capacitance times 1.12
and 0.88); DRC and LVS treat the two SRAM macros as black boxes; DRC did not run the kit's extra rules
(``decks.extra_rules`` is false in a design of over 10,000 cells) and did not check density; the router's checker skips
some ``LEF58_ENCLOSURE`` rules; the IR drop is static with ideal supplies at the 66 TopMetal2 pin shapes of each net.

The ``runs/signoff.csv`` that this run wrote is byte for byte the one committed from ``runs/26``: the same sixteen
figures.

Figures of the record (``build/signoff/ddm/report.json`` of the run), each the same as ``runs/25`` and ``runs/26``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow / typ / fast
     - +0.081738 / +1.928408 / +2.75387 ns
   * - hold, func, fast / typ / slow
     - +0.029838 / +0.086913 / +0.167511 ns
   * - setup and hold, shift and capture modes, worst
     - setup +17.433754 ns (slow), hold +0.029831 ns (fast, shift)
   * - bench
     - 127.42 cycles a gate, 8 targets a gate, latency 145 cycles
   * - coverage, mutants
     - lines 99.504%, branches 99.099%; mutants 28 of 30 (93.3%), control 20 of 20 (100%)
   * - cells
     - 94,722 after synthesis, 78,509 logic cells (at most 93,000), 122,026 placed, 14,418 registers
   * - die, core, utilization
     - 5,632,965 um2 (3,339.32 x 1,686.86 um); core 3,303.84 x 1,648.08 um; 62.3%
   * - wires
     - 10,983,582 um, 1,025,029 vias, 0 router violations, 0 DRC violations, 0 antenna nets
   * - slew and capacitance, slow corner
     - 0 pins over; worst slew 0.4455 ns at ``u_spectra_buffer/u_bank0_high/u_macro/A_DIN[0]`` (at most 0.5952)
   * - clock
     - clock-pin slew 139.484 ps (typical corner, at most 150); latency 2.611 ns and skew 0.683 ns (slow)
   * - IR drop
     - 0.2385% (VSS, 2.86 mV) and 0.2315% (VDD, 2.78 mV), at most 3%
   * - power (typical corner, workload)
     - 165.8 mW, of it 78.6 mW in the clock tree, 7.9 mW in the macros, 0.035 mW leakage

The release bars
~~~~~~~~~~~~~~~~

After ``make signoff`` ended, ``signoff run signoff/ddm.toml --release --out build/signoff-release -j 12`` ran in the
same clone on the same database (by hand, outside ``make``; 23:11 to 23:35, 1,392 s to its last timed check). It runs
every check and, with the release bars, the ``record`` check, which compares the run's figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each of the sixteen figures was measured again and matched its recorded value exactly (for example ``setup_slack_ns
0.081738, recorded as 0.081738``, ``power_mw 165.8, recorded as 165.8``), no figure was missing from the file, and no
recorded figure went unmeasured. Its ``report.json`` gives ``release: true`` and no check left out.

The withdrawn shape
~~~~~~~~~~~~~~~~~~~

``scripts/check_withdrawn`` ran 20 times in the two logs, each ending ``PASS``: on the platform that the flow reads
and on every stage's database from synthesis to the fill cells (``..., 1 files read`` and ``PASS, 1 files free``
each), on the final ODB, DEF and netlist, on the hand-off views, and in ``make check-final`` on the platform's
files with the final netlist, DEF and ODB:

.. code-block:: text

   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.odb, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.def, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.v, 1 files read
   check_withdrawn: PASS, 3 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_withdrawn: build/ddm/views/ddm.gds, 221 cells listed
   check_withdrawn: build/ddm/views/ddm.lef, 1 files read
   check_withdrawn: build/ddm/views/ddm.v, 1 files read
   check_withdrawn: build/ddm/views/ddm_pg.v, 1 files read
   check_withdrawn: build/ddm/views/ddm.spef, 1 files read
   check_withdrawn: build/ddm/views/ddm_slow.lib, 1 files read
   check_withdrawn: build/ddm/views/ddm_typ.lib, 1 files read
   check_withdrawn: build/ddm/views/ddm_fast.lib, 1 files read
   check_withdrawn: build/ddm/views/ddm_func.sdc, 1 files read
   check_withdrawn: build/ddm/views/ddm_shift.sdc, 1 files read
   check_withdrawn: build/ddm/views/ddm_capture.sdc, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.def, 1 files read
   check_withdrawn: PASS, 12 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_withdrawn: PASS, 281 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist

Its failing case on a bad input runs in CI, as before.

Hand-off views
~~~~~~~~~~~~~~

.. code-block:: text

   205167940  ddm.gds       127652  ddm.lef       173347084  ddm.spef
    22142462  ddm.v       57044457  ddm_pg.v           4833  ddm_func.sdc   3777  ddm_shift.sdc   3881  ddm_capture.sdc
      284269  ddm_slow.lib  284267  ddm_typ.lib      284268  ddm_fast.lib

The view checks of ``make views`` passed, among them, for the first time on a routed database, the corner check of
the timing models' clock-to-output arcs:

.. code-block:: text

   views: ddm.lef 3339.32 by 1686.86 um, 367 pins, signal shapes on the edges: west 132, east 131, south 84, north 18
   views: ddm.lef antenna figures: metal area on 363 pins, gate area on 190 inputs, diffusion area on 173 outputs
   views: ddm.lef obstructs the whole block on Metal1, Metal2, Metal3, Metal4, Metal5
   views: ddm.lef VDD 22 TopMetal2 stripes across the block, the first at y 35.6 um, 75.6 um apart
   views: ddm.lef VSS 22 TopMetal2 stripes across the block, the first at y 31.4 um, 75.6 um apart
   views: ddm.gds holds 221 cells, with ddm and all 54 masters it places (RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist among them)
   views: every clock-to-output arc of ddm_fast.lib is shorter than in ddm_typ.lib (173 arcs)
   views: every clock-to-output arc of ddm_typ.lib is shorter than in ddm_slow.lib (173 arcs)
   views: PASS, checked in 40 s

Each stand-alone SDC, read alone with ``ddm.v`` and ``ddm.spef`` in a fresh OpenSTA session, gave the block's slack
within 0.0000 ps at every corner (nine ``PASS`` lines). On the hand-off SPEF, without sign-off's corner scale, func
reads setup +0.475 / +1.929 / +2.687 ns and hold +0.166 / +0.087 / +0.029 ns (slow / typ / fast).

The rebanked read and the latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make read-port`` in the run, on the release RTL:

.. code-block:: text

   read-port: running workload
   reads: 1078 requests compared, 800 granted, 278 refused, 800 words returned
   headers: 25 of 25 gates with the cycle of their first header compared, latency 145 to 145 cycles
   read-port: running backpressure
   reads: 464 requests compared, 400 granted, 64 refused, 400 words returned
   headers: 23 of 25 gates with the cycle of their first header compared, latency 145 to 2076 cycles
   read-port: running stall
   reads: 574 requests compared, 448 granted, 126 refused, 448 words returned
   headers: 14 of 14 gates with the cycle of their first header compared, latency 145 to 372 cycles

The same figures as ``runs/24``. The checks on the final database: ``check_floorplan: 92 passed, 0 failed``;
``scan_shift: PASS, 8 chains of 1802 to 1803 flip-flops shift exactly as traced, 14418 scan flip-flops``;
``xprop_reset: PASS, every control output known after reset``. ``make measure`` on the hand-off SPEF (slow corner):
SRAM read path setup +0.562 ns, SRAM input hold +0.466 ns, spectra SRAM clock pins 2.162 to 2.530 ns, read capture
registers 2.706 to 3.099 ns (mean 2.985), all as ``runs/25``.

What the record shows and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- It is a clean clone with an empty build folder, taken through GDS, the views and ``signoff run --record`` by
  ``make signoff`` alone, and its figures equal those of release 1.0 (``runs/25``, ``runs/26``). It needed two
  sessions: the run was stopped once at a session's end and taken up again by the same command in the same clone.
- Its commit is ``b9d3be1`` for every stage key; the clone stood at ``5e0ce6a`` for the second command, which changes
  only ``README.rst`` and ``runs/``.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME``, at low priority beside the release run: ``a1686f5`` gave 30
passed, 0 failed, from 12:47 to 13:17 (30 min); ``62efa9b``, with ``FLOW_HOME`` and ``PDK_ROOT`` unset so that the
script's own defaults were used, gave 30 passed, 0 failed, from 17:15 to 17:59 (44 min). The later commits change
``README.rst`` and ``runs/`` only. In the second session ``.ci/run`` on a clean clone of ``a169514`` (the README and
``runs/`` of the record, and the layout picture made again from the release database) gave 30 passed, 0 failed, from
23:15 to 23:45 (29 min), beside the ``--release`` run at low priority.
