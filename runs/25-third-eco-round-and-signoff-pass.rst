Third ECO round and SIGNOFF PASS
================================

The release run of ``runs/24`` ended SIGNOFF OPEN on one capacitance miss: a resolver inverter (``sg13g2_inv_1``,
net ``_09488_``) at 330.4 fF against 300 fF at the slow corner, left by an ECO whose ``repair_design`` repairs to the
limit. This record adds a third ECO round that repairs capacitance with a margin and takes it through GDS, the views
and sign-off in the same clone.

Run
---

``make signoff`` in the release clone at ``7d71139`` (its Makefile's third-round recipe is the one that ``718c801``
writes as ``eco_round``, with the same commands). The stages up to ``eco2`` were those of ``runs/24`` (the same keys),
so the run started at ``eco3``. Before its sign-off step, ``signoff/pending`` was brought to ``ad4fd2a``, which
empties that file and changes nothing else; it is an input of no stage. The third round took 54 minutes, and
``signoff run signoff/ddm.toml --record -j 12`` about 1,560 s.

.. list-table::
   :header-rows: 1

   * - Step of the third round (``flow/eco_margin.tcl``)
     - Result
   * - extraction (sign-off's scale)
     - setup +0.002 ns (TNS 0), hold +0.030 ns
   * - repair (capacitance to 80% of the limit, estimates at 1.3 times sign-off's scale)
     - 45 capacitance violations at the margin; 40 buffers in 48 nets, 4 cells sized up, 39 diodes; estimated setup
       +0.101 ns; 185 cells new, moved or resized, 270 nets touched, 218 wires removed
   * - plan
     - rebuilt nets at 0.69 times their old wires
   * - detailed route
     - 7,727 violations after pass 0, 535 after pass 3, 0 after pass 8; rebuilt nets at 0.74 times
   * - antenna rounds
     - 12 diodes and 0 violations after six passes; the second and third rounds found nothing and routed again with
       0 violations; ``check_antennas``: 0 nets, 0 pins
   * - after (fresh extraction, sign-off's scale)
     - setup +0.082 ns (TNS 0, slow), hold +0.030 ns (fast), +0.168 ns (slow)

Before the sign-off step, the output was timed in a separate OpenROAD session on that extraction with
``report_check_types -max_capacitance -max_slew -violators``: no violator at the slow or fast corner. The same session
on the second round's output had listed the one pin that sign-off reported, and on the first round's output the five.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS ddm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 29 checks pass: lock, design, bench, size, coverage, structure, antenna, equiv, crossings, mutants, placement,
gatesim, grid, macros, power, parasitics, electrical, slack, corners, rtl, exceptions, constrained, clocks, sdc, ir,
routing, drc, lvs and goals. ``runs/signoff.csv`` is this run's.

Figures of the run
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow / typ / fast (func)
     - +0.081738 / +1.928 / +2.754 ns (worst: ``u_input/beat_data[47]`` to ``u_magnitude/stage_magnitude[37]``)
   * - hold, fast / typ / slow (func)
     - +0.0298 / +0.0869 / +0.1675 ns
   * - shift mode, setup at the fast corner
     - +18.806 ns
   * - clock-pin slew, typical corner
     - 139.48 ps (at most 150)
   * - slew and capacitance, slow corner
     - 0 pins over; worst slew 0.446 ns on a spectra macro's ``A_DIN[0]`` (at most 0.595), worst capacitance 49.6 fF
       on a macro output (at most 64)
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
     - 94,722 after synthesis, 78,509 logic cells, 122,026 placed cells
   * - die and core
     - 5,632,965 um2 (3,339.32 x 1,686.86 um), utilization 62.3% (50.9% outside the macros)
   * - wire length and vias
     - 10,983,582 um, 1,025,029 vias
   * - ``make measure`` (slow corner, the hand-off SPEF without sign-off's scale)
     - SRAM read path setup +0.562 ns, SRAM input hold +0.466 ns; spectra SRAM clock pins 2.162 to 2.530 ns, read
       capture registers 2.706 to 3.099 ns (mean 2.985)

The withdrawn-shape check passed 13 times in the run's log: on the platform, on every stage's database from synthesis
to the final ODB, DEF and netlist, and on the eleven hand-off files:

.. code-block:: text

   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.odb, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.def, 1 files read
   check_withdrawn: build/ddm/results/ihp-sg13g2/ddm/base/6_final.v, 1 files read
   check_withdrawn: PASS, 3 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_withdrawn: build/ddm/views/ddm.gds, 221 cells listed
   ...
   check_withdrawn: PASS, 11 files free of RM_IHPSG13_1P_1024x64_c2_bm_bist

Hand-off views (each stand-alone SDC read alone in OpenSTA gave the block's slack within 0.0000 ps at every corner and
mode):

.. code-block:: text

   205167940  ddm.gds        65512  ddm.lef       173347086  ddm.spef
    22142462  ddm.v       57044457  ddm_pg.v           4833  ddm_func.sdc     3777  ddm_shift.sdc
      284269  ddm_slow.lib  284267  ddm_typ.lib      284268  ddm_fast.lib

The read-port figures are those of ``runs/24`` (``make read-port`` on the same RTL): workload 1,078 reads and 25 of
25 gates at 145 cycles, backpressure 464 reads and 23 of 25 gates at 145 to 2,076 cycles, stall 574 reads and 14 of
14 gates at 145 to 372 cycles.

What stays open
---------------

- The stages up to the route ran at earlier commits whose keys equal this run's (``runs/24``), and the ECO rounds ran
  in the same clone one after another; no single ``make signoff`` from an empty build folder has run on this flow.
- The ECO's antenna rounds route again when ``repair_antennas`` finds nothing: the second and third rounds here did.
- The 1.3 scale of the estimates and the 20% capacitance margin were each set from one route.
- Hold at the fast corner is +0.030 ns, the ECO's hold margin.
- The cell density bar after placement is 72%, not the 70% asked for (``runs/20``); the block has 78,509 logic cells
  against about 31,000 in the requirements (``doc/spec.rst``, section Sizing); there is no capture-mode SDC; the SPEF
  is one corner.
