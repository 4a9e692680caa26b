Read waits and event delays at other clock periods
==================================================

This record gives the count and the runs behind the corrections that ``doc/interface.rst``, ``doc/integration.rst``
and ``doc/spec.rst`` gained at the commit that adds it. No RTL, test, constraint or flow file changed.

What was wrong
--------------

``runs/29`` counted the crossings of ``rtl/ddm_apb.sv`` with each synchronizer passing a level "at the second edge of
its clock after the level changes", and its probe ran only at 115.2 and 50 MHz. Three figures of the documents did not
hold in general:

* The read-wait rule, 3 + ceil(n x Tc / Tp) wait states, plus one for a read right after one of its kind. A two-flop
  synchronizer takes a level at the first edge of its clock strictly after the change, so the n ``clk`` cycles of the
  core side take up to floor(n x Tc / Tp) + 1 ``pclk`` cycles, which is ceil(n x Tc / Tp) only when n x Tc / Tp is not
  an integer. A new request is raised only when the previous acknowledge has fallen and crossed back; the core drops
  ``status_ack`` and ``list_read_ack`` in the third ``clk`` cycle after the APB side drops its request, so the wait
  for the handshake to return to idle adds up to floor(3 x Tc / Tp) wait states, not one.
* ``FRAME_DONE`` of a frame closed at a disabling acknowledge. ``ddm_input`` registers ``frame_close`` from
  ``disable_done``, so the detection list closes the frame one ``clk`` cycle after the acknowledge; counted from the
  acknowledge, the bound is 4 ``clk`` and 3 ``pclk`` cycles (94.7 ns), not 3 and 3 (86.0 ns).
* ``COMMIT_DONE`` of a commit with ``ENABLE`` 1. ``ddm_extract`` registers ``load`` from the entry into the marked
  gate and ``ddm_input`` registers ``commit_done`` from it, so the handshake sees this acknowledge one ``clk`` cycle
  later than that of a commit with ``ENABLE`` 0: 6 ``clk`` and 6 ``pclk`` cycles (172.1 ns), not 5 and 6 (163.4 ns).

The count again
---------------

For a snapshot read with its setup sampled at ``pclk`` edge E1: ``status_request`` rises at E2, ``status_ack`` at
the third ``clk`` edge strictly after E2 (d after E2, 2 Tc < d <= 3 Tc), ``status_ack_sync`` at the second ``pclk``
edge strictly after that, and ``pready`` at the third, E(5 + floor(d / Tp)). The read ends one edge later, so it has
4 + floor(d / Tp) <= 4 + floor(3 x Tc / Tp) wait states. ``LIST_LO`` is the same with six ``clk`` edges
(two in the synchronizer, then ``list_request``, ``host_stage``, ``list_done`` and ``list_read_ack``), and up to five more
while the resolver's writes and extraction's fetches hold the list port. After a read, ``status_request`` falls with
``pready``; the acknowledge falls at the third ``clk`` edge strictly after (f after that edge, 2 Tc < f <= 3 Tc) and
its synchronized copy at the second ``pclk`` edge strictly after, and the next request, which waits for that copy to
read 0, rises floor(f / Tp) edges later than it would alone.

The event bounds are the sums of the hops, each at most three periods of the clock it enters: an event's core flag,
request and crossing (3 ``clk``, then 3 ``pclk`` to ``IRQ_STATUS``); a commit's acknowledge to the core's
``commit_ack`` (2 ``clk`` for ``ENABLE`` 0, 3 for ``ENABLE`` 1), then 3 ``pclk`` to ``commit_acknowledged``, 3 ``clk``
for the request to fall and ``commit_ack`` to follow, and 3 ``pclk`` to ``COMMIT_DONE``.

The probe
---------

A one-off Verilator bench (not committed), built like that of ``runs/29`` with the kit's SRAM models, ran the RTL at
38 clock pairs: both clocks at 25 MHz with common rising edges and at a 7 ns offset; ``clk`` at 40 MHz, at 19.99 ns
(50.03 MHz) and at 115.2 MHz against ``pclk`` at 50 MHz, and 115.2 against 10 MHz, each at five phases; and 16 pairs
drawn at random from 33 to 115.2 MHz for ``clk`` and 10 to 50 MHz for ``pclk``, each at a random phase. Its input was
the gates of ``tests/cases/workload`` repeated, with ``in_sof`` every fourth gate. In each pair it made 300 snapshot
reads and 300 ``LIST_LO`` reads after 30 to 39 idle ``pclk`` cycles (the idle count drawn at random, so that the two
clocks' phase at the read varies), then 300 pairs of each kind with zero, one and two idle cycles between the two reads
of a pair. A second run in each pair made 40 commits, alternately disabling and enabling, each at the next ``in_sof``
beat, and a third 40 commits in the order disable, commit again while disabled, enable. It measured each event from the
start of its core cycle (``disable_done``, ``load_idle``, the entry into a marked gate, the close) to the ``pclk``
edge that sets its bit. No gate was retired in these runs, so the bound of ``RETIRED``, unchanged, rests on the count
alone. It is zero-delay simulation, so its synchronizers never resolve late. No read or
event in any of the runs exceeded the bounds that the documents now state.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - ``clk`` / ``pclk`` period (ns)
     - Snapshot read, alone
     - Snapshot read right after one
     - ``LIST_LO``, alone
     - ``LIST_LO`` right after one
     - ``FRAME_DONE``, from a disabling acknowledge (ns)
     - ``COMMIT_DONE``, ``ENABLE`` 1 (ns)
   * - 8.68 / 20 (115.2 / 50 MHz)
     - 4 to 5 (bound 5)
     - 4 to 6 (6)
     - 6 to 8 (8)
     - 6 to 9 (9)
     - 94.7 (94.7)
     - 164.1 (172.1)
   * - 8.68 / 100
     - 4 (4)
     - 4 (4)
     - 4 (4)
     - 4 (4)
     - 333.4 (334.7)
     - 625.7 (652.1)
   * - 19.99 / 20
     - 5 to 6 (6)
     - 7 to 8 (8)
     - 8 to 14 (14)
     - 10 to 16 (16)
     - 139.9 (140.0)
     - 219.9 (239.9)
   * - 25 / 20
     - 6 to 7 (7)
     - 8 to 10 (10)
     - 10 to 17 (17)
     - 12 to 20 (20)
     - 159.8 (160.0)
     - 250.2 (270.0)
   * - 40 / 40, common edges and 7 ns apart
     - 6 to 7 (7)
     - 8 to 10 (10)
     - 9 to 15 (15)
     - 11 to 18 (18)
     - 280.0 (280.0)
     - 480.0 (480.0)

Bounds in brackets are those of the documents: 4 + floor(n x Tc / Tp) wait states with n = 3 and n = 6 + 5, plus
floor(3 x Tc / Tp) for a read right after one of its kind; 4 ``clk`` and 3 ``pclk`` cycles and 6 ``clk`` and
6 ``pclk`` cycles. With common edges at 25 MHz every event met its bound exactly: ``FRAME_DONE`` 240 ns after a gate
done's close and 280 ns after a disabling acknowledge, ``COMMIT_DONE`` 440 ns for ``ENABLE`` 0 and 480 ns for
``ENABLE`` 1. Of the 38 pairs, the alone read met its bound in 37 for snapshot registers and 34 for ``LIST_LO``, and the
read right after one in 35 and 27. A commit with ``ENABLE`` 0, and one made while the block was disabled, took at most
155.5 ns at 115.2 and 50 MHz against 163.4 ns.

A first draw of the bench read after a fixed 30 idle cycles. Its reads then locked to a few phases of the two clocks,
and at 115.2 and 50 MHz it never showed the sixth wait state of a snapshot read right after another, which the count
and ``runs/29``'s probe give; the random idle count above removed the lock.

The figures in the documents
----------------------------

Interface, Clocks and resets: a synchronizer takes a level at the second edge strictly after the change. Interface,
Register map: at most 4 + floor(n x Tc / Tp) wait states, up to floor(3 x Tc / Tp) more right after a read of the same
kind; at 115.2 and 50 MHz still 4 or 5 and 6 to 8, at most 6 and 9. Interface, Interrupts, and the integration guide,
Interrupt: a frame closed at a disabling acknowledge closes in the cycle after it, ``FRAME_DONE`` then at most 4 ``clk``
and 3 ``pclk`` cycles (95 ns) after the acknowledge; ``COMMIT_DONE`` at most 6 ``clk`` and 6 ``pclk`` cycles (172 ns)
after the entry into the marked gate for ``ENABLE`` 1, and 5 and 6 (163 ns) after the acknowledge for ``ENABLE`` 0.
Specification, Gate table: the frame before a disabling load closes in the cycle after the acknowledge. The integration
guide's Registers section keeps its figures at 115.2 and 50 MHz, which hold.
