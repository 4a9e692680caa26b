Routed block and GDS
====================

``make gds`` on ``cc4f8d0`` took the clock-tree database of ``75bda0d`` (RTL of ``55d0b31``) through detailed routing, the ECO stage and the final report to ``6_final.gds``. Detailed routing ran four passes at 14 threads from the global route with the flat 0.2 adjustment, then the flow's antenna repair (``MAX_REPAIR_ANTENNAS_ITER_DRT``, five rounds), each round with diodes and four more passes. It took 2 hours 20 minutes.

.. code-block:: text

   pass            0        1       2       3      4
   violations 130733    90229   88117   14185   5227
   antenna rounds   296 nets -> 581 diodes, 44 -> 77, 11 -> 17, 1 -> 1, then 0
   after each round 9849, 12923, 16244, 17176 violations

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Cut Spacing          0      3      0      0      0
   Metal Spacing     5132      0    486    244     39
   Min Area             2      0      0      0      0
   Recheck              4      0      0      0      0
   Short             8929      1   1407    701    228

   Total wire length = 10550897 um (Metal2 2964711, Metal3 4098349, Metal4 2000529, Metal5 1487307)
   [INFO ANT-0002] Found 0 net violations.

The four passes alone brought the count down to 5,227, and every round of antenna repair then ripped up nets and added to it: the routed block leaves detailed routing with 17,176 violations, mostly Metal2 shorts and spacing next to the cells' pins, and no antenna violation. All nets are routed, so the database and the GDS are complete and the sign-off decks judge them as they are.

The ECO stage extracted the routed block (OpenRCX, 113,966 nets) and read it with both corners and the functional constraints:

.. code-block:: text

   eco: before: setup -1.373 ns (TNS -12.092, slow), hold -0.028 ns (fast), hold 0.008 ns (slow)
   u_resolver/ahead_score[23]$_DFF_P_/D   required 9.89   arrival 11.26   slack -1.37
   u_resolver/ahead_score[4]$_DFF_P_/D    required 10.17  arrival 11.47   slack -1.31

Setup was met within 0.006 ns on global-route estimates (``runs/07``), so the loss is in the detours that the crowded Metal2 forces on the resolver's table reads. Timing repair in the ECO is off (``ECO_REPAIR = 0``): its incremental route would also have to clear the 17,176 violations, which four passes can't. The first try of the stage stopped on an unset ``MIN_ROUTING_LAYER`` after this report, and was mended in ``cc4f8d0``.

What the next run needs, in order: fewer antenna rounds, or antenna diodes placed before detailed routing, so that the passes are not undone (the four passes reach 5,227 on their own); more passes; then the ECO with repair on. A lower density in the spectra field's channels, or the 0.45 adjustment on Metal2 of ``runs/12``, would take load off Metal2.
