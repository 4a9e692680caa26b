LIST_HI after an APB reset
==========================

This record gives the fault, the test and the runs behind ``dee8b4b``, which adds the ``list_reset`` run of
``ddm_tb`` and the CI step ``bad-list-high``. No RTL, constraint or flow file changed, and the eleven locked cases
are unchanged.

The fault
---------

Line 547 of ``rtl/ddm_apb.sv`` inverted, ``if (!(list_good)) begin``, latches ``LIST_HI`` from the core side's held
result word ``list_result_data[47:32]`` in every ``pclk`` cycle except the one in which a good ``LIST_LO`` read
ends. At ``b3e7dd1`` this copy passed every CI step. From the RTL, ``list_result_data`` takes ``list_data`` at each
list read's end, and ``ddm_detection_list`` updates ``list_data`` only on a good read, so the held word is always
the last good read's descriptor. The mutated ``LIST_HI`` therefore equals the right one from the first ``pclk`` edge
after the read, before any following transfer can sample it. It differs at the ports in two cases only:

* after a ``presetn`` pulse that follows a good read. ``presetn`` clears ``LIST_HI`` to its reset value 0
  (``doc/interface.rst``, Register map), the core side keeps its held word, and the mutated register takes that
  word again in the first cycle after the reset;
* before the first good read after power-up, where the held word has no reset value. Verilator's two-state runs
  start it at 0, which is also ``LIST_HI``'s reset value, so no bench run can show this case.

The ``apb_reset`` case pulses ``presetn`` only before any ``LIST_LO`` read, and the ``host`` case reads
``LIST_HI`` only right after good reads, so neither reached the first case.

The test
--------

The case ``list_reset`` (``model/cases.py``, written by ``python3 model/gen_cases.py``) sends one frame of three gates
with 3, 5 and 4 targets, reads the four frame registers, and then:

.. list-table::
   :header-rows: 1

   * - Operation
     - Result on the RTL at ``dee8b4b``
   * - ``LIST_SEQ`` = 3, ``LIST_LO`` (first descriptor of gate 1)
     - ``0x21381E7E``, no ``pslverr``
   * - ``LIST_HI``
     - ``0x0080`` (buffer slot 1); the generator stops if this reads 0
   * - ``presetn`` low for 6 ``pclk`` cycles, then ``LIST_HI``
     - ``0x0000``
   * - ``LIST_SEQ``
     - ``0x0000``
   * - ``LIST_SEQ`` = 11, ``LIST_LO`` (newest descriptor)
     - ``0x57A80B68``, no ``pslverr``
   * - ``LIST_HI``
     - ``0x0100`` (buffer slot 2)

The model gives every expected value, and the bench compares each read in full. ``design.json`` runs the case as
the twelfth run of the bench, the most that sign-off allows.

Runs
----

All at ``dee8b4b``'s content, on this machine:

.. code-block:: text

   signoff run signoff/ddm.toml --only lock,design,bench --out build/signoff/function
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 18 s
   figures: bench_gate_cycles=127.42 bench_targets_per_gate=8 bench_latency_cycles=145

   signoff run signoff/ddm.toml --only coverage,mutants -j 4 --out build/signoff/mutants
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 272 s
   lines_percent 99.50, branches_percent 99.10, mutants_percent 93.33, control_mutants_percent 100.0

   make bad-list-high
   BENCH FAIL apb 14: address 048 read expected 00000000 seen 00000080
   unit: ddm_tb caught the mutant

The mutated copy's bench binary, run by hand on every case, passes the other eleven runs and fails only
``list_reset``, at the ``LIST_HI`` read after ``presetn``. Coverage and the mutant figures of sign-off's draw are
those of the release run (``runs/28``): the draw has no mutant on this line, and survivors 5 and 11 stay.

A first version of the test added the same operations to the end of the ``apb_reset`` case. ``signoff lock`` failed
on it, because the eleven cases are locked files, so the operations moved to a case of their own.

Left unchecked
--------------

* The power-up case above: a bench run cannot show it, and sign-off's gate-level runs from random starts run the
  design's netlists, not this mutant.
* ``design.json`` is an input of the synthesis stage key, so from ``dee8b4b`` every stage key differs from the
  release keys of ``runs/28``, and a new ``make signoff`` rebuilds from synthesis. The RTL, constraint and flow files,
  and so the netlist's inputs, are those of the release; the flow was not run again for this change beyond CI's
  placement.
