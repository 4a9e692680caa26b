=======================
Inhambane-DDM interface
=======================

``ddm`` takes a valid-only stream of range-Doppler spectra on its west edge and sends one record of five words for each detected target on a valid/ready stream on its east edge. You configure it and read its detection list over APB3 on the south edge. This document gives what is seen at those ports and registers. The internal rules behind them are in the specification (``doc/spec.rst``).

Cycle numbers count ``clk`` cycles. Cycle 0 of a gate is the cycle in which its last beat (bin 127) is on the input port. All ports are sampled and driven on the rising edge of their clock.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 8 50

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 115.2 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, released on ``clk``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - Beat valid
   * - ``in_sof``
     - in
     - 1
     - ``clk``
     - west
     - Frame start, high with bin 0 of a frame's first gate
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - west
     - One Doppler bin of four receive channels
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - Sink ready
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - Word valid
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - Fifth word of a record
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - east
     - Record word
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low, released on ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - south
     - Byte address within the block's window
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - Read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer refused, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - south
     - Interrupt, active-high level
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Test mode, bypasses the reset synchronizers, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - north
     - Scan chain outputs, low until the chains are stitched

In functional mode you must hold ``scan_en`` and ``test_mode`` low. In shift mode both are high and ``clk`` and ``pclk`` run at 25 MHz. In capture mode ``scan_en`` is low, ``test_mode`` high, and the tester pulses ``clk`` and ``pclk`` at 25 MHz in separate capture cycles. The outputs to the target stream and the APB leave from flip-flops, and ``out_ready`` only enables the output register.

Clocks and resets
=================

``clk`` runs at 115.2 MHz and ``pclk`` at 50 MHz, and the two are asynchronous. Each reset can be asserted at any time and alone. Its release is synchronized in its own domain, so the logic behind it leaves reset at the second rising edge of its clock after the reset input rises. No port accepts a transfer while the logic behind it is in reset. Cycle counts through a crossing in this document take each two-flop synchronizer to pass a level at the second edge of its clock strictly after the level changes: an edge at the same instant as the change does not take it, as when both clocks come from one source. A synchronizer that resolves late adds one cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Cleared
     - Every core register. The core's configuration copies become zero with ``ENABLE`` 0, and the counters, gate index, frame number, write sequence and FIFO are cleared. A commit pending at the APB side is cancelled.
     - The APB interface, ``LIST_SEQ``, ``LIST_HI``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the commit request.
   * - Kept
     - The APB side, including the configuration registers and ``IRQ_STATUS``.
     - The configuration registers and the whole core. Records keep flowing, and a load in progress finishes.
   * - While low
     - Beats are dropped and not counted, and ``out_valid`` is low. APB accesses that need the core end at once with ``pslverr``.
     - No transfer completes. ``pready`` is low, ``prdata`` is 0, ``pslverr`` is 0 and ``irq`` is low.
   * - First access
     - If ``rst_n`` rises in cycle n, the beat on the port in cycle n+2 is the first that the core can accept. APB accesses that need the core see ``CORE_READY`` 1 only some cycles later, after the crossing.
     - A transfer can start in any ``pclk`` cycle, also while ``presetn`` is low. It waits with ``pready`` low until the APB side has left reset and its synchronizers hold real samples, a few ``pclk`` cycles after ``presetn`` rises, and is then served normally. A transfer that the master holds across ``presetn`` is served after the release, like one that starts while ``presetn`` is low. A write in it may already have taken effect before the reset.
   * - Afterwards
     - The block is disabled. It waits for a commit and then for ``in_sof``.
     - ``COMMIT.PENDING`` stays 1 while a load that the core accepted before the reset is still running, and configuration writes and commits are refused until it ends. That load is not acknowledged.

A core reset cuts a record in flight. ``out_valid`` falls with ``rst_n``, and the words not yet sent are lost, so you should discard a record that has not ended with ``out_last`` when ``rst_n`` is asserted. A core reset also ends a core access that is waiting for the core with ``pslverr``.

An APB reset abandons a transfer in progress. Core events that occur while ``presetn`` is low, or whose crossing is under way when it falls, may be lost. Core events that occur before the seventh rising edge of ``pclk`` after ``presetn`` rises may also be lost, because the core drops its events until it sees the APB side ready. Later events set their status bits as usual. Core events whose crossing is under way when ``rst_n`` is asserted may be lost, because the core reset clears the core's event flags and requests.

Input stream
============

``in_data[32c+15:32c]`` is I and ``in_data[32c+31:32c+16]`` is Q of receive channel c (0 to 3), both 16-bit two's complement. A beat is a cycle with ``in_valid`` high, and ``in_sof`` is looked at only in a beat. A range gate is 128 beats, bins 0 to 127 in order, and a frame is a run of gates that begins with an ``in_sof`` beat. The stream has no ready, and the block never stalls it. Beats can come in every cycle, and ``in_valid`` can be low in any cycle.

While the block is enabled, each beat is the next bin of the current gate, and after bin 127 the next beat is bin 0 of the frame's next gate. An accepted beat with ``in_sof`` high starts a new frame. It is bin 0 of gate 0, the gate number in frame restarts at 0 and the frame number advances. A gate in progress at that beat is abandoned, its bins are not scored, and its gate index passes to the next gate. The block becomes enabled only at the ``in_sof`` beat that loads an enabling commit, so the stream is aligned from the first accepted beat.

A gate completes when its bin-127 beat is accepted, and the gate index (``GATE_INDEX``, 16 bits) and the gate number in frame (10 bits, wrapping) advance. The frame number (16 bits) is 0 for the first frame after a core reset and advances at each later frame start.

A core out of reset drops every beat while it is disabled. This includes the beats while an enabling commit waits for ``in_sof`` and the ``in_sof`` beat that loads a disabling commit. These are stray beats, and ``STRAY_COUNT`` counts them. Beats during a core reset are dropped without being counted. A dropped beat starts no frame, even with ``in_sof`` high.

Target stream
=============

Each target leaves as a record of five 128-bit words. The first is the header, and words 1 to 4 are the raw input words of bins (shift + TX_OFF[t]) mod 128 of the gate for t = 0 to 3, with the TX_OFF of the gate's frame. ``out_last`` is high with the fifth word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - 17:0
     - Score, signed
   * - 38:32
     - Shift
   * - 50:48
     - Target index, 0 for the strongest
   * - 51
     - Last target of the gate
   * - 77:64
     - Noise estimate
   * - 105:96
     - Gate number in frame
   * - 127:112
     - Frame number

All other header bits are 0. Gates leave in the order in which they completed, and the targets of a gate leave strongest first. A gate without targets sends nothing.

A transfer is a cycle in which ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high, it stays high and ``out_data`` and ``out_last`` hold until the transfer. ``out_valid`` does not depend on ``out_ready``, and ``out_ready`` can change in any cycle. ``out_valid`` can fall between two words of a record, so you must not expect a record in five consecutive cycles.

Without backpressure, the first header of a gate transfers in cycle 145, and the limit of the specification is 160. A gate's records follow one every five cycles, plus one cycle for each bin read that meets a write of the spectra buffer, and they all leave before the next gate's first header. The block therefore sustains one gate with up to eight targets, 40 words, every 128 cycles.

While ``out_ready`` is low, records wait and extraction falls behind the input. It can lag by up to fourteen completed gates. When bin 0 of the gate fifteen gates ahead of extraction's current gate is accepted, the current gate is retired. A record that has already started completes and is sent whole, each later record of that gate is dropped and counted in ``RETIRED_COUNT``, and a ``RETIRED`` event is raised. No record mixes two gates.

Register map
============

Registers are 32 bits wide at byte offsets of ``paddr[11:0]``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 12 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4444_4D01
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW config
     - none
     - [0] ``ENABLE``, [7:4] ``MAG_SHIFT``
   * - 0x008
     - ``THRESHOLD``
     - RW config
     - none
     - [7:0] ``THRESHOLD``, unsigned with 4 fraction bits
   * - 0x00C
     - ``TX_OFFSET``
     - RW config
     - none
     - [6:0] ``TX_OFF0``, [14:8] ``TX_OFF1``, [22:16] ``TX_OFF2``, [30:24] ``TX_OFF3``
   * - 0x010
     - ``GUARD_OFFSET``
     - RW config
     - none
     - [6:0] ``GUARD_OFF0``, [14:8] ``GUARD_OFF1``, [22:16] ``GUARD_OFF2``, [30:24] ``GUARD_OFF3``. Fields at or beyond ``GUARD_TAPS`` read 0 and ignore writes.
   * - 0x014
     - ``COMMIT``
     - RW
     - 0
     - Write [0] = 1 to request a commit. Read [0] ``PENDING``, [1] ``CORE_READY``.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``FRAME_DONE``, [1] ``COMMIT_DONE``, [2] ``RETIRED``, [3] ``LIST_OVERRUN``
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x020
     - ``FRAME_NUMBER``
     - RO core
     - 0
     - [15:0] number of the last closed frame
   * - 0x024
     - ``FRAME_START``
     - RO core
     - 0
     - [15:0] sequence of its first descriptor, or W at its close if it has none
   * - 0x028
     - ``FRAME_COUNT``
     - RO core
     - 0
     - [15:0] number of its descriptors
   * - 0x02C
     - ``WRITE_SEQ``
     - RO core
     - 0
     - [15:0] write sequence W, descriptors written since core reset
   * - 0x030
     - ``STRAY_COUNT``
     - RO core
     - 0
     - [15:0] stray beats, wrapping
   * - 0x034
     - ``RETIRED_COUNT``
     - RO core
     - 0
     - [15:0] retired records, wrapping
   * - 0x038
     - ``GATE_INDEX``
     - RO core
     - 0
     - [15:0] the input's gate index
   * - 0x03C
     - ``CORE_STATUS``
     - RO core
     - 0
     - [0] ``ENABLE`` as active in the core, [1] commit staged, from the core's acceptance of a commit until its acknowledge
   * - 0x040
     - ``LIST_SEQ``
     - RW
     - 0
     - [15:0] sequence of the next list read
   * - 0x044
     - ``LIST_LO``
     - RO core
     -
     - Reads descriptor ``LIST_SEQ`` and returns its bits 31:0 (section Host list reads)
   * - 0x048
     - ``LIST_HI``
     - RO
     - 0
     - [15:0] bits 47:32 of the last good ``LIST_LO`` read

The reset column gives the value after the reset of the register's own side, ``presetn`` for the APB registers and ``rst_n`` for the core registers. The configuration registers have no reset and are undefined until written. After ``presetn``, ``PENDING`` reads the core's commit-busy level, and ``CORE_READY`` follows the core.

The access rules are:

- A configuration write (``CTRL``, ``THRESHOLD``, ``TX_OFFSET``, ``GUARD_OFFSET``) while ``PENDING`` is 1 ends with ``pslverr`` and changes nothing. Configuration registers can be read at any time.
- A ``COMMIT`` write while ``PENDING`` is 1 or ``CORE_READY`` is 0 ends with ``pslverr``, whatever its data. Otherwise a write with bit 0 high requests a commit, and a write with bit 0 low does nothing.
- A write to a read-only register ends with ``pslverr`` and has no effect. An access to an unmapped offset, including any offset with ``paddr[1:0]`` not zero, ends with ``pslverr``, has no effect and reads 0.
- A read of an "RO core" register waits, with ``pready`` low, until the core has copied its live values into a snapshot, and then returns the addressed one. Each such read takes a new snapshot. While ``CORE_READY`` is 0 these reads end at once with ``pslverr`` and read 0, and a read that is waiting when the core enters reset ends the same way.
- An "RO core" read has at most 4 + floor(n x Tc / Tp) wait states, where Tc and Tp are the ``clk`` and ``pclk`` periods and n counts the ``clk`` cycles of the core side: 3 for a snapshot register, and 6 for ``LIST_LO`` plus up to 5 while the resolver and extraction use the detection-list port. With ``clk`` at 115.2 MHz and ``pclk`` at 50 MHz, a snapshot read has 4 or 5 wait states and a ``LIST_LO`` read 6 to 8. A read that starts right after a read of the same kind has ended (a snapshot register after a snapshot register, ``LIST_LO`` after ``LIST_LO``) waits for that read's handshake to return to idle, which can add up to floor(3 x Tc / Tp) more, one at 115.2 and 50 MHz, so at most 6 and 9.
- Transfers to the ``pclk``-side registers do not wait for the core. Their number of wait states is free, so you must wait for ``pready``.

Commit procedure
================

You change the configuration in these steps:

1. Read ``COMMIT`` until ``CORE_READY`` is 1 and ``PENDING`` is 0.
2. Write ``CTRL``, ``THRESHOLD``, ``TX_OFFSET`` and ``GUARD_OFFSET``. After power-up you must write all four, because they have no reset. The four transmit offsets must be distinct.
3. Write 1 to ``COMMIT``. ``PENDING`` rises.
4. Wait for ``COMMIT_DONE`` in ``IRQ_STATUS``, or for ``PENDING`` to fall. ``COMMIT_DONE`` is set in the ``pclk`` cycle in which ``PENDING`` falls.

The core stages the commit a few cycles after the ``COMMIT`` write and loads it at the next ``in_sof`` beat. An ``in_sof`` beat that comes 64 or more ``clk`` cycles after the ``COMMIT`` write has ended loads the commit. For one that comes sooner, the order is free, and the commit loads either at that beat or at the next one. A commit waits as long as the source sends no ``in_sof``, and only a core reset cancels it. A commit with ``ENABLE`` 0 made while the block is disabled loads at once.

The new configuration applies from the first gate of the frame that the loading beat starts, and every gate before it completes with the old one. ``COMMIT_DONE`` is set when the commit is acknowledged, which is when the first gate of the new configuration reaches extraction, with or without targets. A disabling commit is acknowledged once the gates before it have all left extraction. The full rules are in the specification, section Configuration and commit.

Host list reads
===============

The detection list is a ring of the last 256 target descriptors, written in gate order and, within a gate, strongest first. Each descriptor has a 16-bit sequence number, its place in the write sequence W since core reset. You read descriptors by sequence. Each good ``LIST_LO`` read returns bits 31:0, latches bits 47:32 into ``LIST_HI`` and advances ``LIST_SEQ`` by one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Descriptor bits
     - Field
   * - 17:0
     - Score, signed
   * - 24:18
     - Shift
   * - 27:25
     - Target index
   * - 28
     - Last target of the gate
   * - 38:29
     - Gate number in frame
   * - 42:39
     - Buffer slot
   * - 47:43
     - Frame number[4:0]

To read the frame that has just closed:

1. On ``FRAME_DONE``, read ``FRAME_NUMBER``, ``FRAME_START`` and ``FRAME_COUNT``, then ``FRAME_NUMBER`` again, and repeat if it changed, because another frame may close between the reads.
2. Write ``FRAME_START`` to ``LIST_SEQ``.
3. Read ``LIST_LO`` and then ``LIST_HI`` ``FRAME_COUNT`` times.

A ``LIST_LO`` read of sequence s is checked in the core, in the cycle in which the arbiter grants it, against d = (W - s) mod 65536.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - d
     - Entry
     - Outcome
   * - 1 to 256
     - Held
     - Data returned, ``LIST_HI`` latched, ``LIST_SEQ`` advanced
   * - 257 to 32768
     - Overwritten
     - ``pslverr``, ``LIST_OVERRUN`` set, ``LIST_SEQ`` kept
   * - 0, or above 32768
     - Not yet written
     - ``pslverr``, no flag, ``LIST_SEQ`` kept

An entry is overwritten by the 256th descriptor written after it. At eight targets per gate that takes 32 gates, which is 4,096 cycles or 35.6 us, so you must finish reading a frame within that time after its first descriptor.

A ``LIST_LO`` and ``LIST_HI`` pair takes about 200 ns (8 and 2 ``pclk`` cycles), slower than the 139 ns between descriptors at eight targets per gate. At that load the procedure therefore keeps the window only for frames of up to about 12 gates: such a frame closes about 13.3 us after its first descriptor, and reading it, with the four snapshot reads and 96 pairs, takes about 20 us more. For longer frames, read the descriptors as they are written: read ``WRITE_SEQ``, write it to ``LIST_SEQ``, and read the pairs from there, reading ``LIST_LO`` again whenever it ends with ``pslverr`` without ``LIST_OVERRUN``, because the entry is not yet written. Such a host reads about five descriptors in each gate's 1.11 us, so it keeps up with five targets per gate on average. At eight in every gate it falls behind by about 60 ns a descriptor, and after about 70 gates it lags by the ring's 35.6 us and meets an overwritten entry.

Interrupts
==========

``irq`` is the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, registered in the ``pclk`` domain: it is loaded from the two registers, so it follows them one ``pclk`` cycle later. For a write to either register, that is the edge that completes the write. Writing 1 to a status bit clears it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Set when
   * - ``FRAME_DONE``
     - A frame closes (``FRAME_NUMBER``, ``FRAME_START`` and ``FRAME_COUNT`` updated)
   * - ``COMMIT_DONE``
     - A commit is acknowledged
   * - ``RETIRED``
     - A lagging gate is retired
   * - ``LIST_OVERRUN``
     - A ``LIST_LO`` read finds an overwritten entry

A frame closes when the first gate of the next frame is resolved, or in the cycle after a disabling commit is acknowledged, and a frame in which no gate completed is not reported. A frame closed at a disabling commit's acknowledge is not closed again.

Events arrive through a crossing. ``FRAME_DONE`` and ``RETIRED`` are set at most 3 ``clk`` and 3 ``pclk`` cycles after the start of the core cycle in which the frame closes or the gate is retired, which is 86 ns at 115.2 and 50 MHz. A frame closed at a disabling commit's acknowledge closes in the cycle after the acknowledge, so its ``FRAME_DONE`` is set at most 4 ``clk`` and 3 ``pclk`` cycles (95 ns) after the start of the cycle of the acknowledge. ``COMMIT_DONE`` waits for the whole commit handshake. For a commit with ``ENABLE`` 1 it is set at most 6 ``clk`` and 6 ``pclk`` cycles (172 ns) after the start of the cycle in which extraction enters the marked gate, and for a commit with ``ENABLE`` 0 at most 5 ``clk`` and 6 ``pclk`` cycles (163 ns) after the start of the cycle of its acknowledge: the first cycle in which the pipeline is empty or, while the block is disabled, the cycle after the core accepts the commit. An event that comes less than 6 ``clk`` and 6 ``pclk`` cycles after one of its kind waits for that one's crossing, and it is then set at most 8 ``clk`` and 9 ``pclk`` cycles after the start of the cycle in which it occurs, for a frame the cycle in which it closes. ``LIST_OVERRUN`` is set in the cycle in which its read ends.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - Spectra buffer bank
     - Beat write and extraction bin read in one cycle
     - The write wins, and the read is retried in the next cycle. Within a gate a read waits one cycle at most, and a gate that ``in_sof`` abandons after an even bin can add one more cycle.
   * - Detection list port
     - Resolver write, extraction read and host read in one cycle
     - The resolver first, then extraction, then the host. A refused request is tried again in the next cycle.
   * - Detection list entry
     - Host read of an entry and the resolver's overwrite of it
     - The write goes first, and the read is checked a cycle later against the new W. It then finds the entry overwritten and ends with ``pslverr`` and ``LIST_OVERRUN``.
   * - Configuration registers
     - Configuration write while a commit is pending
     - Refused with ``pslverr``, nothing changes
   * - ``COMMIT``
     - Commit while one is pending or while the core is in reset
     - Refused with ``pslverr``. A ``COMMIT`` write in the two ``pclk`` cycles after ``rst_n`` falls, before ``CORE_READY`` reads 0, ends without ``pslverr``, and the core reset cancels the commit.
   * - Commit and ``in_sof``
     - ``COMMIT`` write less than 64 cycles before an ``in_sof`` beat
     - The order is free. The commit loads at that beat or at the next one.
   * - Record engine
     - Retirement of a lagging gate while one of its records is in progress
     - The record in progress completes whole. Later records of the gate are dropped and counted.
   * - Core registers
     - Any APB access while the core is in reset
     - Core accesses (``COMMIT`` writes and RO core reads) end at once with ``pslverr``. The configuration registers remain writable, and the other ``pclk``-side registers work as usual.
   * - Snapshot
     - A core value that changes while a read takes its snapshot
     - The order is free. The read returns the old or the new value.
   * - ``IRQ_STATUS`` bit
     - Event and write-1-to-clear in one ``pclk`` cycle
     - The event wins, and the bit stays set.

Memory map for the top
======================

The block decodes ``paddr[11:0]`` and takes a 4 KiB window, which the top places at any 4 KiB-aligned base by driving ``psel``. The registers occupy offsets 0x000 to 0x048, and the rest of the window is unmapped and ends with ``pslverr``. The interface is APB3 without ``pprot`` or ``pstrb``, so every write is a full 32-bit word. The SRAMs are not mapped, and the host reaches the detection list only through ``LIST_SEQ``, ``LIST_LO`` and ``LIST_HI``. ``irq`` is an active-high level in the ``pclk`` domain, and the top synchronizes it if it samples it on another clock.
