Timing correlation of the routed block
======================================

The routed database of ``runs/14`` and ``runs/16`` (the route of ``cc4f8d0``, ``6_final.odb`` of the flow's build, SHA-256 ``a05a9756``, with the ECO stage's extraction ``eco/before.spef``, ``3f215875``) was timed twice on ``constraints/ddm_func.sdc``: the flow's way, as ``flow/eco.tcl`` reads it, and by the sign-off command. The flow gave setup -1.373 ns at the slow corner and sign-off -2.225 ns. The whole gap comes from the parasitics. Sign-off reads the same extraction with every capacitance 1.12 times at the slow corner and 0.88 times at the fast corner, and the flow reads it unscaled at both.

Commands
--------

The database, GDS and synthesised netlist were copied into this worktree's ``build/ddm/results/ihp-sg13g2/ddm/base``, where ``signoff/ddm.toml`` finds them, and the ECO reports into ``build/ddm/reports``. The scripts are those of ``5d8391c``.

.. code-block:: text

   signoff run signoff/ddm.toml --only slack -j 4 --out build/signoff/slack          7 min
   make timing-correlation CORR_CORNER=slow                                          2 min 40 s
   make timing-correlation CORR_CORNER=fast                                          3 min
   make correlation-spef
   make timing-correlation CORR_CORNER=slow CORR_SPEF=build/correlation/spef/max.spef \
       CORR_OTHER_SPEF=build/correlation/spef/min.spef CORR_OUT=build/correlation/slow_scaled
   make timing-correlation CORR_CORNER=fast CORR_SPEF=build/correlation/spef/min.spef \
       CORR_OTHER_SPEF=build/correlation/spef/max.spef CORR_OUT=build/correlation/fast_scaled

``make timing-correlation`` runs ``scripts/timing_correlation.tcl`` twice and then ``scripts/timing_correlation compare``. The flow session loads both corners, reads one SPEF on both and then the SDC, as the ECO stage does. The single session reads sign-off's own exported database (``layout/final.odb``) and its corner SPEF, one corner in the session. Both write the worst twenty paths of every group with each stage, every endpoint's slack and the constraints as held. The comparison first holds the single session against the sign-off command's ``sta.tsv`` and its own ``setup.rpt`` and ``hold.rpt``, then lines up each endpoint of the flow's and sign-off's worst twenty and splits its slack gap by kind. Wire delay is the data-path time less the cells' increments, since this OpenSTA has no ``nets`` field. ``make correlation-case`` and ``make bad-correlation`` run the comparison on an excerpt in ``tests/cases/correlation``, and the second must see a truncated report, a missing hold report and an endpoint missing from sign-off's table fail.

.. code-block:: text

   OPEN  slack  37 of 42 items passed, 416 s
         fail setup/func/slow_1p08V_125C: -2.2253 ns, u_peak/cand_pass$_DFF_PN0_/Q to u_resolver/ahead_score[23]$_DFF_P_/D;
              148 of 29438 endpoints miss, by 66.79 ns in all
         fail hold/func/fast_1p32V_m40C: -0.036925 ns, ... to u_spectrum_array/g_half[1].g_bin[122].g_group[1].stored[5]$_DFF_P_/SCD
   correlation: flow session, slow corner, ... 6_final.odb, before.spef
   correlation: worst setup -1.373 ns, worst hold 0.008 ns, setup TNS -12.092 ns
   correlation: single session, slow corner, build/signoff/slack/layout/final.odb, slow_1p08V_125C.spef
   correlation: worst setup -2.225 ns, worst hold 0.025 ns, setup TNS -66.793 ns
   correlation: replica against sign-off's sta.tsv, setup: 30721 endpoints, largest slack difference 0.00 ps
   correlation: replica against sign-off's sta.tsv, hold: 30700 endpoints, largest slack difference 0.00 ps
   correlation: 35 of the 35 paths in sign-off's own reports checked pin by pin against the replica
   correlation: constraints, 0 lines differ beyond the port budgets' reference pins
   correlation: flow reference pin u_resolver/bin_owner[64]$_DFFE_PP_/CLK for 558 port delays
   correlation: sign-off reference pin u_spectrum_array/g_half[0].g_bin[126].g_group[1].stored[6]$_DFF_P_/CLK for 558 port delays
   correlation: PASS slow corner, every path matched

The single session gives sign-off's slack at every endpoint to the picosecond and its reported paths pin by pin, so its paths stand for sign-off's in the tables below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, slow
     - Sign-off, slow
     - Flow, fast
     - Sign-off, fast
   * - Worst setup slack (ns)
     - -1.373
     - -2.225
     - 2.513
     - 2.577
   * - Setup TNS (ns), failing endpoints
     - -12.092, 40
     - -66.793, 148
     - 0, 0
     - 0, 0
   * - Worst hold slack (ns)
     - 0.008
     - 0.025
     - -0.028
     - -0.037
   * - Hold TNS (ns), failing endpoints
     - 0, 0
     - 0, 0
     - -0.163, 13
     - -0.226, 13

The worst twenty setup endpoints at the slow corner, with the gap (sign-off's slack less the flow's) broken down by kind, all in ns. Launch and capture are the clock arrivals at the start and end registers, cells and wires are the data path's increments, CRPR is the clock reconvergence pessimism credit and library the setup time. Clock uncertainty is 0.260 ns on both sides and adds nothing. The worst slew is that of the data path, flow to sign-off. The rows hold the same twenty endpoints on both sides, and only ``ahead_score[64]`` has another startpoint at sign-off.

===================  ======  ========  ======  ======  =====  =====  =======  =====  =======  ==============
Endpoint             Flow    Sign-off  Gap     Launch  Cells  Wires  Capture  CRPR   Library  Worst slew
===================  ======  ========  ======  ======  =====  =====  =======  =====  =======  ==============
``ahead_score[23]``  -1.373    -2.225  -0.852   0.068  0.789  0.045    0.065  0.003   -0.018  2.420 to 2.693
``ahead_score[4]``   -1.309    -2.108  -0.799   0.071  0.748  0.049    0.072  0.005   -0.008  1.675 to 1.861
``ahead_score[22]``  -0.891    -1.642  -0.751   0.073  0.659  0.081    0.068  0.005   -0.012  2.334 to 2.601
``ahead_score[27]``  -0.795    -1.523  -0.728   0.073  0.705  0.022    0.069  0.003    0.000  1.759 to 1.946
``ahead_score[28]``  -0.756    -1.470  -0.714   0.073  0.674  0.030    0.066  0.003   -0.007  1.833 to 2.035
``ahead_score[52]``  -0.660    -1.428  -0.768   0.084  0.678  0.065    0.065  0.005   -0.012  2.613 to 2.916
``ahead_score[40]``  -0.654    -1.412  -0.758   0.084  0.673  0.057    0.066  0.005   -0.016  2.624 to 2.928
``ahead_owner[5]``   -0.636    -1.320  -0.684   0.071  0.647  0.036    0.065  0.005   -0.001  1.584 to 1.757
``ahead_score[46]``  -0.565    -1.267  -0.702   0.088  0.634  0.038    0.065  0.003   -0.011  1.821 to 2.028
``ahead_score[58]``  -0.454    -1.151  -0.697   0.068  0.650  0.042    0.069  0.003   -0.009  1.396 to 1.547
``ahead_owner[19]``  -0.334    -1.055  -0.721   0.084  0.648  0.048    0.065  0.005   -0.011  2.610 to 2.913
``ahead_score[64]``  -0.379    -1.053  -0.674   0.080  0.639  0.011    0.065  0.003   -0.011  1.806 to 2.008
``ahead_score[48]``  -0.285    -1.039  -0.754   0.084  0.673  0.053    0.066  0.003   -0.013  3.173 to 3.539
``ahead_owner[23]``  -0.291    -1.032  -0.741   0.071  0.708  0.020    0.066  0.005   -0.012  1.927 to 2.145
``ahead_score[47]``  -0.307    -0.972  -0.665   0.068  0.547  0.104    0.065  0.003   -0.013  1.782 to 1.986
``ahead_score[51]``  -0.227    -0.967  -0.740   0.084  0.642  0.062    0.065  0.005   -0.021  3.173 to 3.539
``ahead_score[30]``  -0.290    -0.957  -0.667   0.073  0.633  0.020    0.066  0.003   -0.010  1.745 to 1.940
``ahead_owner[9]``   -0.203    -0.920  -0.717   0.068  0.668  0.037    0.065  0.005   -0.015  1.340 to 1.499
``ahead_score[9]``   -0.252    -0.919  -0.667   0.071  0.609  0.043    0.071  0.005   -0.019  1.153 to 1.280
``ahead_score[12]``  -0.260    -0.916  -0.656   0.071  0.618  0.028    0.066  0.003   -0.009  1.675 to 1.861
mean                                   -0.723   0.075  0.662  0.045    0.066  0.004   -0.011
===================  ======  ========  ======  ======  =====  =====  =======  =====  =======  ==============

A positive launch or cells figure lowers setup slack, and a positive capture or CRPR figure raises it. On the mean, the data path takes 0.707 ns of the 0.723 ns (8.5% of its 8.335 ns), the two clock arrivals grow alike and leave 0.009 ns, of which the larger CRPR credit gives back 0.004 ns, and the slower edge at the D pin adds 0.011 ns of setup time. The load on the data path's drivers, pins included, is 1.105 times the flow's.

The worst path shows where it goes. Weak cells drive long resolver nets with slews of 1.2 to 2.7 ns, where delay follows load almost in proportion:

.. code-block:: text

   pin                         cell              load fF          slew ns          increment ns
                                                 flow  sign-off   flow  sign-off   flow  sign-off
   u_resolver/_50199_/X        sg13g2_and3_2    393.0  438.6      1.249 1.397      1.033 1.121
   u_resolver/_50201_/A        sg13g2_inv_1                       1.340 1.499      0.275 0.306
   u_resolver/_50201_/Y        sg13g2_inv_1      56.2   61.7      0.584 0.654      0.848 0.935
   u_resolver/_52728_/Y        sg13g2_nor4_1     92.7  103.5      2.420 2.693      2.066 2.283
   u_resolver/_52729_/Y        sg13g2_a21oi_1   116.2  129.7      1.367 1.532      1.623 1.815
   data arrival                                                                   11.261 12.163
   clock at ahead_score[23]/CLK, CRPR, library setup   10.720 10.785, 0.073 0.076, 0.645 0.663

The worst twenty hold endpoints at the fast corner, all SCD pins under ``u_spectrum_array`` (the cells' names end in ``$_DFF_P_``):

=============================================  ======  ========  ======  ======  ======  ======  =======  =====  =======  ==============
Endpoint                                       Flow    Sign-off  Gap     Launch  Cells   Wires   Capture  CRPR   Library  Worst slew
=============================================  ======  ========  ======  ======  ======  ======  =======  =====  =======  ==============
``g_half[1].g_bin[122].g_group[1].stored[5]``  -0.028    -0.037  -0.009  -0.032  -0.003  -0.001   -0.029  0.001    0.001  0.048 to 0.045
``g_half[0].g_bin[2].g_group[0].stored[2]``    -0.023    -0.024  -0.001  -0.031  -0.003   0.000   -0.034  0.001    0.000  0.048 to 0.045
``g_half[0].g_bin[20].g_group[0].stored[3]``   -0.022    -0.023  -0.001  -0.031  -0.003   0.001   -0.034  0.001    0.000  0.046 to 0.043
``g_half[1].g_bin[2].g_group[0].stored[1]``    -0.020    -0.022  -0.002  -0.032  -0.002   0.000   -0.034  0.001    0.000  0.048 to 0.045
``g_half[1].g_bin[75].g_group[0].stored[5]``   -0.013    -0.019  -0.006  -0.033  -0.001   0.000   -0.029  0.001    0.000  0.035 to 0.034
``g_half[0].g_bin[113].g_group[1].stored[4]``  -0.012    -0.018  -0.006  -0.033  -0.001   0.000   -0.029  0.001    0.000  0.034 to 0.033
``g_half[0].g_bin[20].g_group[0].stored[0]``   -0.014    -0.016  -0.002  -0.031  -0.003   0.000   -0.034  0.001    0.001  0.053 to 0.050
``g_half[0].g_bin[77].g_group[0].stored[0]``   -0.009    -0.016  -0.007  -0.033  -0.002  -0.001   -0.030  0.001    0.000  0.043 to 0.041
``g_half[1].g_bin[25].g_group[0].stored[5]``   -0.004    -0.016  -0.012  -0.033  -0.008   0.001   -0.032  0.001    0.002  0.111 to 0.100
``g_half[0].g_bin[77].g_group[1].stored[1]``   -0.003    -0.010  -0.007  -0.034  -0.002   0.001   -0.029  0.001    0.000  0.040 to 0.038
``g_half[1].g_bin[20].g_group[0].stored[5]``   -0.007    -0.010  -0.003  -0.032  -0.003   0.001   -0.033  0.001    0.001  0.051 to 0.047
``g_half[0].g_bin[35].g_group[0].stored[5]``   -0.006    -0.009  -0.003  -0.031  -0.003  -0.001   -0.033  0.001    0.001  0.054 to 0.050
``g_half[1].g_bin[71].g_group[1].stored[2]``   -0.003    -0.007  -0.004  -0.031  -0.002   0.000   -0.029  0.001    0.001  0.076 to 0.073
``g_half[0].g_bin[27].g_group[0].stored[0]``    0.016     0.001  -0.015  -0.033  -0.010   0.000   -0.033  0.001    0.003  0.155 to 0.139
``g_half[1].g_bin[78].g_group[0].stored[2]``    0.009     0.002  -0.007  -0.034  -0.002   0.000   -0.029  0.001    0.000  0.043 to 0.040
``g_half[0].g_bin[120].g_group[1].stored[3]``   0.010     0.003  -0.007  -0.034  -0.001   0.000   -0.028  0.001    0.001  0.033 to 0.032
``g_half[0].g_bin[47].g_group[1].stored[3]``    0.006     0.003  -0.003  -0.032  -0.003   0.000   -0.033  0.001    0.001  0.050 to 0.047
``g_half[1].g_bin[70].g_group[1].stored[3]``    0.012     0.006  -0.006  -0.031  -0.002   0.000   -0.029  0.001    0.000  0.080 to 0.077
``g_half[1].g_bin[69].g_group[1].stored[3]``    0.014     0.006  -0.008  -0.031  -0.003   0.000   -0.028  0.001    0.000  0.070 to 0.066
``g_half[1].g_bin[68].g_group[1].stored[3]``    0.019     0.010  -0.009  -0.034  -0.001  -0.001   -0.028  0.001    0.000  0.039 to 0.037
``g_half[1].g_bin[23].g_group[0].stored[4]``    0.015     0.011  -0.004  -0.031  -0.005   0.000   -0.034  0.001    0.002  0.079 to 0.073
``g_half[1].g_bin[78].g_group[1].stored[2]``    0.016     0.011  -0.005  -0.031  -0.002   0.000   -0.030  0.001    0.000  0.054 to 0.051
mean                                                             -0.006  -0.032  -0.003   0.000   -0.031  0.001    0.001
=============================================  ======  ========  ======  ======  ======  ======  =======  =====  =======  ==============

Here a negative launch figure lowers hold slack and a negative capture figure raises it. The smaller capacitance speeds both clock paths by about 0.03 ns, the data path by 0.003 ns, and the gap stays between 0.001 and 0.015 ns. At the slow corner the hold gap runs the other way (sign-off 0.005 to 0.019 ns better on its worst twenty), and setup at the fast corner is 0.021 to 0.064 ns better at sign-off.

Cause
-----

Sign-off extracts the routed block with the same OpenRCX rules as the flow (``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules`` is a link to the kit's ``IHP_rcx_patterns.rules``), and its typical SPEF holds the same values as ``eco/before.spef``, net for net. Its corner SPEFs differ from that one only in the header: ``*C_UNIT 1.12 PF`` for slow_1p08V_125C (maximum RC) and ``*C_UNIT 0.88 PF`` for fast_1p32V_m40C (minimum RC). Resistance is not scaled. The flow's ECO stage reads the unscaled SPEF at both corners. Everything else is the same in both sessions: the Liberty files (the kit's standard cells, and the memories' views with the corrected ``max_capacitance``), the SDC's 5% early and late derates on cells and nets, on-chip variation with CRPR, propagated clocks, the uncertainties, and the ports' ``sg13g2_buf_4`` driver and 10 fF load.

The flow session proves it. Reading the flow's own SPEF with sign-off's ``C_UNIT`` (``make correlation-spef``, the slow corner's at slow and the fast corner's at fast) gives sign-off's figures:

.. code-block:: text

   slow: worst setup -2.225 ns, worst hold 0.025 ns, setup TNS -66.793 ns
         setup endpoints under 0.5 ns at either side: 431; the flow's slack exceeds sign-off's by 0.000 to 0.002 ns
         hold endpoints under 0.5 ns at either side: 3582; the flow's slack exceeds sign-off's by -0.002 to 0.003 ns
   fast: worst setup 2.580 ns, worst hold -0.037 ns
         hold endpoints under 0.5 ns at either side: 24463; the flow's slack exceeds sign-off's by -0.002 to 0.002 ns

What is left, up to 0.003 ns, lies on port paths (``prdata`` outputs, the APB inputs, ``out_data``). The two sessions hold the same constraints line for line except the port budgets' reference registers, which the flow session picks once over both corners and sign-off picks at each corner (``u_resolver/bin_owner[64]`` against ``u_spectrum_array/g_half[0].g_bin[126].g_group[1].stored[6]`` at slow, for the 558 delays counted from clk). Register-to-register paths agree exactly.

Margins
-------

With the unscaled SPEF, the gap grows with the path's delay and its share of wire load, so a fixed margin fits it badly:

.. list-table::
   :header-rows: 1

   * - Figure, flow slack less sign-off slack (ns)
     - Setup, slow
     - Hold, fast
   * - Endpoints with slack under 0.5 ns at either side
     - 431
     - 24,465
   * - Range, median
     - 0.022 to 0.852, 0.422
     - -0.021 to 0.083, 0.004
   * - 90% and 99% of those endpoints
     - 0.636, 0.752
     - 0.015, 0.037
   * - Sign-off misses, and those under the ECO margin
     - 148, 94 under 0.25
     - 13, 13 under 0.03
   * - Flow slack of the sign-off misses
     - -1.373 to 0.562
     - -0.028 to -0.003

So ``ECO_SETUP_MARGIN = 0.25`` leaves 54 of the 148 setup misses alone (their flow slack is 0.25 to 0.562 ns, and the gap on the misses is 0.402 to 0.852 ns), and a repair that ends at +0.002 ns on the flow's numbers still misses sign-off by up to 0.85 ns on the longest resolver paths. No setup margin below about 0.86 ns would cover this database. The hold margin of 0.03 ns reaches the 13 fast-corner misses, whose gap is at most 0.012 ns, but 1% of the near endpoints are more than 0.037 ns optimistic (up to 0.083 ns on ``u_spectra_buffer`` memory data inputs, which have 0.44 ns of slack at sign-off).

The change for ``flow/eco.tcl`` is to time what sign-off times: read the extraction at each corner with sign-off's capacitance scale, and keep the margins only for what repair changes. In the extract step, after ``write_spef $work/before.spef``, and in ``proc extract`` after its ``write_spef``, write the two corner copies:

.. code-block:: tcl

   # write sign-off's corner RC: capacitance 1.12 times at slow, 0.88 times at fast
   proc corner_spefs {spef} {
       foreach {corner unit} {slow 1.12 fast 0.88} {
           set target [file rootname $spef]_$corner.spef
           exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $unit PF/" $spef > $target
           if {[exec grep -m1 {^\*C_UNIT} $target] ne "*C_UNIT $unit PF"} { error "eco: $target keeps its C_UNIT" }
       }
   }

and read them in place of the one SPEF, before the SDC as now for the repair:

.. code-block:: tcl

   read_spef -corner slow $work/before_slow.spef
   read_spef -corner fast $work/before_fast.spef

``proc extract`` reads ``[file rootname $spef]_slow.spef`` and ``_fast.spef`` of ``after.spef`` in the same way.

With that, the stage's own figures equal sign-off's within 0.003 ns on this database. ``ECO_SETUP_MARGIN`` can then come down from 0.25 ns to a value that covers only the repair's own estimate of the nets it rebuilds, which it takes from ``setRC.tcl`` at nominal capacitance until ``after.spef`` is read. The value to start from is 0.05 ns, the spread that ``signoff help closing`` gives for an ECO round on sign-off's parasitics on sky130hd, and ``ECO_HOLD_MARGIN`` stays at 0.03 ns. Scaling those estimates alike (``set_layer_rc -corner slow`` and ``-corner fast`` with the capacitances of ``setRC.tcl`` times 1.12 and 0.88, and ``set_wire_rc`` the same) should narrow that part too, which was not measured. The factors are those of sign-off 1.6d for IHP, read from its SPEF headers. ``make correlation-spef`` takes them from a sign-off run's ``parasitics/`` folder, so a change there shows at once.

What was not checked
--------------------

- The ECO with the change above was not run, so the 0.05 ns setup margin is not yet measured against the repair's estimates and the incremental route's new wiring, and neither is the scaling of ``setRC.tcl``.
- Only the functional mode at the slow and fast corners. Sign-off's typical corner (hold -0.010 ns on one SCD pin) and the shift mode were not lined up.
- Only this database. The route of ``364bcc8`` (``runs/17``) may have other path shapes, though the scaling is the same.
- Stage detail for paths outside the five of each group that sign-off reports comes from the single session, which agrees with every reported path pin by pin and with every endpoint's slack.
- Slew, capacitance and fanout limits (the ``electrical`` check) were not compared. They move with the same capacitance scale.
- ``runs/16`` timed the database that the flow rebuilt after the ECO extraction fix, not this copy. Its sign-off SPEF carried the same values as ``eco/before.spef``, and it gave the same -2.2253 ns.
