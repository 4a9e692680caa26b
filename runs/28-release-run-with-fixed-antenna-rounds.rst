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
     - running at 18:15
     -
     - a94dddfa1cee9f9a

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

What is left, and why the record is still missing
-------------------------------------------------

When this record was written the first round's detailed route was running. Left to run: that route and its antenna
rounds, the second and third rounds, the GDS, the views with their checks, the read-port bench, the checks on the
final database and ``signoff run signoff/ddm.toml --record``. By the times of ``runs/27`` scaled to this machine that
is about four hours, which is past the end of this session; the record depends on the build folder lasting until a
later ``make signoff`` in the same clone ends it. The ECO rounds' antenna loop of ``b9d3be1`` has therefore not yet
run on this block; its first round, by the counts of ``runs/24`` and ``runs/27``, puts in diodes in each of its three
rounds and so runs as before.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME``, at low priority beside the release run: ``a1686f5`` gave 30
passed, 0 failed, from 12:47 to 13:17 (30 min); ``62efa9b``, with ``FLOW_HOME`` and ``PDK_ROOT`` unset so that the
script's own defaults were used, gave 30 passed, 0 failed, from 17:15 to 17:59 (44 min). The later commits change
``README.rst`` and ``runs/`` only.
