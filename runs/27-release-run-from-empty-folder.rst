Release run from an empty build folder, again, and the timing models' corner check
===================================================================================

The build folder of the release run of ``runs/26`` was gone at the start of this run, so no stage of that run could
be reused. This record starts the release run once more from an empty build folder, gives how far it came and how
long each stage took, and adds a check of the timing models against another corner's delays.

Release run from an empty build folder
--------------------------------------

A clean clone of ``9344c68`` with an empty build folder started ``make signoff`` at 19:24. Its stage keys are those of
release 1.0 (``runs/25``): ``SYNTH_KEY`` 2a5928f8efa199e2, ``ROUTE_KEY`` 157eeda0ce1e53c7, ``ECO_KEY``
cc0ade2e8104d25e, ``ECO3_KEY`` 6ad78de815053c1a and ``GDS_KEY`` 3a58bdf0685dcdda, printed by make in the clone. No
stage was run by hand and no database was edited outside ``make``. Stage times, from the keys' file times and the
log (the clone ran beside two CI runs at low priority and the trials below):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Key
   * - setup
     - 19:24
     - under 1 min
     - 8023254dac8771c0-c8d0bcbd82a77537
   * - synthesis
     - 19:26
     - 2 min
     - 2a5928f8efa199e2
   * - floorplan
     - 19:27
     - 1 min
     - 19c713bdbe9aee8e
   * - placement
     - 19:43
     - 16 min
     - 90f86035a0fd61b2
   * - clock tree
     - 19:46
     - 3 min
     - 5b72eb3f880a354c
   * - global route
     - 20:40
     - 54 min (``Elapsed time: 53:54``)
     - 84ca679cb4772ac7
   * - detailed route
     - running at 01:05
     - 4 h 25 min so far
     - 157eeda0ce1e53c7
   * - first ECO round
     - not started at 01:05
     -
     - cc0ade2e8104d25e

The global route repeats that of ``runs/23``: 549 jumpers on 390 nets, then 368 and 26 diodes, and 0 antenna nets
before the detailed route. The detailed route repeats its violation counts pass for pass: 129,793, 90,895, 87,194,
10,265, 2,819, 1,134, 776, 715, 681, 679, 303, 173 and 140 after its thirteen passes (iterations 0 to 12 of
``-droute_end_iter 12``); the antenna round, on the 257 antenna nets of ``ANT-0002``, then went from 14,755 to 3,762, 3,244, 996, 686 and 490 after six of its eight passes, as in ``runs/23``, which ended at 365. The first three passes took 39, 31 and 33 minutes here, where
``runs/23`` routed all thirteen passes and the antenna round in 2 h 7 min, so this machine routes more slowly.

Why the release record is still missing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From an empty folder the flow takes, by the times of this run and of ``runs/24`` and ``runs/25``: 1 h 16 min to the
global route, 4 h 25 min so far of detailed route, about 2 h 14 min for the first ECO round, about 1 h 45 min for the second
and third rounds, and about 25 minutes for the GDS, the views and the checks and 30 to 55 minutes for ``signoff run
--record``: about 11 hours in all, at the thread counts that the stage keys fix (12 routing threads). That is more
than one working session here, so a single ``make signoff`` from an empty folder does not reach its record within
one; the content keys let a later ``make signoff`` in the same clone go on from the last finished stage, when the
build folder is still there.

The detailed route, again, and the first ECO round's first steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that ran the stages above ended in the antenna round, which stopped the route stage before it wrote its
key. The build folder was still there at the start of the next session, with the keys of every stage up to the
global route. ``make signoff`` in the same clone, brought to ``dcea69d`` (the same keys), started at 01:51: every
stage up to the global route read "inputs unchanged", and the route stage ran again from the global route, since it
had no key. It ended at 06:23 (``Elapsed time: 4:31:50`` for the detailed route, 11 s for the fill cells). Its counts
repeat the first attempt's and those of ``runs/23`` pass for pass: 129,793 after pass 0 to 140 after the
thirteenth (main route written at 05:30), then the antenna round on the 257 nets of ``GRT-0012``, 14,755 to 404 after
seven passes and 365 after the eighth (its ``detailed_route`` took 3,133 s), leaving 17 nets and 18 pins for
``check_antennas``, as in ``runs/23``.

The ECO's extraction, repair and plan are stages of their own from ``449ea81``, under the round's key (``ECO_KEY``
cc0ade2e8104d25e unchanged), so that a round cut off in its detailed route starts again there. When the route key
was written, the running ``make`` was stopped and started again at ``393db97``, which also adds the read-port bench to
``make signoff``. The first ECO round's first three steps then ran by 06:33 and repeat ``runs/24`` figure for
figure:

.. code-block:: text

   eco: before: setup -1.062 ns (TNS -9.951, slow), hold 0.002 ns (fast), hold 0.136 ns (slow)
   eco: after repair, estimated: setup 0.101 ns (TNS 0.000, slow), hold 0.030 ns (fast), hold 0.163 ns (slow)
   eco: 280 cells new, moved or resized, 463 nets touched, 353 wires removed
   eco: planned global route: 353 rebuilt nets, 96950 um before, 67140 um now (0.69x), 36 of them over 1.5x

The round's detailed route (about 1 h 30 min in ``runs/24``, then its antenna rounds) was running when this session
had to land, so the clone has the keys of every stage to the route and of the round's first three steps, and no
``eco`` key. Left to run: the first round's route, the second and third rounds (about 1 h 45 min), the GDS, views and
checks (about 25 min) and ``signoff run --record`` (30 to 55 min), about 4 h 30 min in all.

The first ECO round's route and the second round, in a third session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder lasted into a third session. ``make signoff`` in the same clone, at ``f703bcd`` (the same keys),
started at 07:32; every stage up to the round's plan read "inputs unchanged", and the first round's detailed route
ran again from its plan. Its violation counts repeat those of ``runs/24``: 11,642 after pass 0, 666 after pass 3, 78
after pass 12 and 0 after pass 18, with the 353 rebuilt nets at 0.73 times their old length (25 over 1.5 times). Its
late passes ran on one thread (pass 11: 12 min 33 s of processor time in 12 min 34 s), and the route took about
2 h 50 min, against about 1 h 30 min in ``runs/24``. The three antenna rounds put in 14, 6 and 1 diodes, each ending
at 0 router violations, and ``check_antennas`` then found 0 nets and 0 pins. The round's own extraction read:

.. code-block:: text

   eco: after: setup -0.417 ns (TNS -2.195, slow), hold 0.030 ns (fast), hold 0.164 ns (slow)

as in ``runs/24``; the round's key was written at 11:23. The second round's extraction, repair and plan ran by 11:32
and repeat ``runs/24``: -0.417 ns (TNS -2.195) before, setup +0.103 ns and hold +0.030 ns estimated after the
repair, 115 cells and 186 nets touched, 165 wires removed, and the 165 planned nets at 0.82 times their old length
(15 over 1.5 times). Its detailed route went 5,874, 2,741, 2,539, 300, 157, 96 and 0 after pass 6, as in ``runs/24``,
with the rebuilt nets at 0.87 times their old length (10 over 1.5 times); its first antenna round put in 4 diodes.
Its second antenna round was running when the machine was restarted at about 12:50, which ended the run and, with
it, the build folder. The session landed nothing, so this record and the fix below are written in the session
after it.

Why the ECO's antenna rounds run on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` up to ``f703bcd`` ends its antenna loop when ``repair_antennas`` returns 0. A probe on this
release run's routed database (``5_2_route.odb``, two threads, not committed) called it twice in one OpenROAD
session: the first call found 17 antenna nets and printed "Inserted 26 diodes" and returned 26; after it
``check_antennas`` found 0; the second call found 1 violation (``GRT-0012``), printed "Inserted 2 diodes" and returned
28. The installed command returns the diodes put in since the session started, not in the call (its Tcl procedure
returns the count of ``grt::repair_antennas``), so once a round has put in a diode every later round runs a whole
detailed route, whether or not it put in another. ``flow/drt_antennas.tcl`` calls it once a session and is not
affected. From ``b9d3be1`` the loop counts the block's antenna cells (master class ``CORE_ANTENNACELL``) before and
after each call and ends when a call adds none; a trial on a block made of two diodes and one inverter counted 0
and then 2. The fix changes every ECO round's key. By the counts above and those of ``runs/24`` and ``runs/25``,
the first round's three rounds each put in diodes and run as before, and the second and third rounds lose the two
rounds that put in nothing, each a detailed route with nothing to repair. Whether the rounds' final databases then
repeat the figures of ``runs/24`` and ``runs/25`` is for the next release run to show (``runs/28``).

Timing models checked against another corner's delays
-----------------------------------------------------

A timing model written by ``write_timing_model`` with several corners loaded takes the slow corner's clock-to-output
delays into the fast model, which hides hold misses at the top. The views write each corner in a session of its own;
``make views`` now also checks it (``e1e571e``): every output pin's ``rising_edge`` arc must be shorter, at the
table's smallest load, in the fast model than in the typical one and there than in the slow one, and an output arc
whose ``cell_rise`` table does not parse fails the check.

On the clock-tree database of this release run (``4_cts.odb``, placement estimates in place of extraction, ``make
views VIEWS_ESTIMATE=1`` in a separate build folder), the check read the three models and passed:

.. code-block:: text

   views: ddm_slow.lib 173 clock-to-output arcs, the longest 4.45621 ns (scan_out[0] from clk)
   views: ddm_typ.lib 173 clock-to-output arcs, the longest 3.50359 ns (scan_out[0] from clk)
   views: ddm_fast.lib 173 clock-to-output arcs, the longest 2.96762 ns (scan_out[0] from clk)
   views: every clock-to-output arc of ddm_fast.lib is shorter than in ddm_typ.lib (173 arcs)
   views: every clock-to-output arc of ddm_typ.lib is shorter than in ddm_slow.lib (173 arcs)
   views: PASS, checked in 2 s

``make bad-views`` writes the slow model of the placed block, renames a copy of it to the fast corner, and removes
the ``cell_rise`` table of ``out_valid`` from another copy. The check fails both (CI at ``e1e571e``):

.. code-block:: text

   views: FAIL ddm_fast.lib has 173 clock-to-output arcs no shorter than in ddm_slow.lib, the first irq from pclk ...
   views: FAIL ddm_slow.lib pin out_valid has 1 rising_edge arcs, 0 of them with a readable cell_rise table

The check has not run on the views of a routed database: the signed-off database of ``runs/25`` was in the lost
build folder, and this release run had not reached its views when this record was written.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME``, at low priority beside the release run: ``9344c68`` gave 30
passed, 0 failed in 46 min; ``e1e571e`` gave 30 passed, 0 failed in 51 min; ``393db97`` gave 30 passed, 0 failed in
55 min.
