=========================
Integrating Inhambane-DDM
=========================

``ddm`` is a hard block for the chip's corner-radar processor on IHP SG13G2. It takes range-Doppler spectra on its west edge, sends target records on its east edge, and is configured and read over APB3 on its south edge. Its scan ports are on the north edge. The block is one flat level with nine SRAM macros, a fixed outline, and supply pins on TopMetal2 only. This guide gives what you need to place it, connect it, time it and drive it from software. The ports, registers and record formats are defined in full in ``doc/interface.rst``, and the internal rules in ``doc/spec.rst``.

Hand-off views
==============

``make views`` writes the views from the routed database into ``build/ddm/views``. Every file at the top of that folder is a view, and its ``work`` subfolder holds the records and logs of the checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``ddm.gds``
     - Layout of the block, with the standard cells and the 512x64 and 256x48 SRAM macros
   * - ``ddm.lef``
     - Abstract. Signal pins on the edges, obstructions over the whole outline on Metal1 to Metal5 and on the block's own straps on TopMetal1, ``VDD`` and ``VSS`` on TopMetal2, antenna figures on each signal pin
   * - ``ddm.v``
     - Netlist without supply pins, for timing
   * - ``ddm_pg.v``
     - Netlist with supply pins and every instance of the layout, for LVS
   * - ``ddm.spef``
     - Parasitics of the routed block, extracted with the kit's OpenRCX rules
   * - ``ddm_slow.lib``
     - Timing model at the slow corner (1.08 V, 125 C)
   * - ``ddm_typ.lib``
     - Timing model at the typical corner (1.20 V, 25 C)
   * - ``ddm_fast.lib``
     - Timing model at the fast corner (1.32 V, -40 C for the cells and -55 C for the macros)
   * - ``ddm_func.sdc``
     - Constraints of the functional mode
   * - ``ddm_shift.sdc``
     - Constraints of the scan shift mode
   * - ``ddm_capture.sdc``
     - Constraints of the scan capture mode

``ddm.v`` leaves out the fill and decap cells, which have no signal pins, and keeps the antenna diodes, whose pins load the routed nets and appear in the SPEF. ``ddm_pg.v`` holds every instance that has supply pins in the layout, the fill and decap cells among them, each with its ``VDD`` and ``VSS`` connections, so you compare it with ``ddm.gds`` in LVS. ``make views`` checks that it has as many instances of each cell as the routed database. The timing models are written with the functional constraints less the input driving cells, each in a session of its own corner, since a model written with several corners loaded takes the slow corner's delays. ``make views`` checks that every clock-to-output arc of the fast model is shorter than in the typical model, and there than in the slow model, and that the fast clock insertion is shorter than the slow. ``make views`` also checks that no view, and no cell of the GDS, names the withdrawn SRAM shape ``RM_IHPSG13_1P_1024x64_c2_bm_bist``.

Each signal pin of ``ddm.lef`` carries the antenna figures of what lies behind it, as the kit's SRAM abstracts do, so that your antenna check counts the block's side of each net: ``ANTENNAPARTIALMETALAREA`` for the block's own wire on the pin's net on each metal layer, ``ANTENNADIFFAREA`` for the drivers and antenna diodes on it, and ``ANTENNAGATEAREA`` (model ``OXIDE1``) for the cell inputs that it drives, the last two on the pin's layer. The wire areas are the whole net's metal on each layer, whether or not it joins the gates below that layer, so they err high: each segment counts with half a width of extension at both ends, each of the router's patches as the layer's minimum area, and the vias not at all. ``make views`` checks that every wired pin has a metal area on its layer, every input that drives a cell has a gate area that OpenROAD reads, and every output a diffusion area. The two inputs that drive nothing, ``pwdata[23]`` and ``pwdata[31]``, have none. The ``clk`` pin has 140.3 um2 of Metal3 behind it against a gate area of 1.45 um2 (``runs/26-capture-mode.rst``), so your wire to it must keep the ratio on Metal3 within the kit's limit with that area counted.

The three SDC files stand alone. Each holds the evaluated commands of its mode, with the port budgets as literal ``set_input_delay`` and ``set_output_delay`` commands and the reasons for the exceptions as comments, and sources no other file. You can time the block on its own by reading the kit's Liberty files, ``ddm.v``, ``ddm.spef`` and one SDC into OpenSTA. ``make views`` does exactly that for each mode and corner in a fresh ``sta`` session and compares the worst setup and hold slack with its own timing of the routed database, and it fails if they differ by more than 0.5 ps or if the file sets other constraints than the project's mode constraints.

The SPEF has one corner, because the kit's extraction rules have one process corner. You use the same ``ddm.spef`` with each of the three Liberty corners.

Outline and pins
================

The die is 3,339.32 x 1,686.86 um, as the abstract of the signed-off block of ``runs/25-third-eco-round-and-signoff-pass.rst`` has it, and the outline has been fixed since the RTL freeze (3,339 x 1,687 um in ``signoff/ddm.limits.toml``). The core sits 17.5 um inside each edge, and the long side runs west to east.

Each edge carries one interface. The pins of an edge are spread evenly over the core's span on the layer's tracks (on the north edge, over the span west of the spectra field), in the order of the table, from south to north on the west and east edges and from west to east on the south and north edges. Each pin is a 0.8 um by 0.2 um shape at the die edge, 0.8 um deep. The exact positions are in ``ddm.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Ports, in order
     - Pins
     - Layer
   * - West
     - ``in_valid``, ``in_sof``, ``in_data[63:0]``, ``clk``, ``rst_n``, ``in_data[127:64]``
     - 132
     - Metal3
   * - East
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data[127:0]``
     - 131
     - Metal3
   * - South
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pclk``, ``presetn``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - 84
     - Metal2
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal2

Signals inside the block route on Metal1 to Metal5. The abstract obstructs the whole outline on these layers, so you reach the signal pins from outside the outline on their own layer. Above Metal5 the abstract obstructs only what the block has there. Its TopMetal1 straps are obstructions at their exact size, and its TopMetal2 straps are the supply pins, with no obstruction around them. You can therefore route chip signals and your grid across the block on TopMetal1 between the block's straps and on TopMetal2 between its pins, at the layer's own spacing (1.64 um on TopMetal1, 2.0 um on TopMetal2). ``make views`` fails if an obstruction on either layer overlaps a pin or covers area where the block has no shape.

Supply
======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its pins are the TopMetal2 straps of its own grid, which run west to east across the whole width and reach both the west and the east edge. The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 16 32

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - TopMetal2
     - west to east
     - 2.2 um
     - 75.6 um
     - Block pins, ``VSS`` 2.0 um below ``VDD``
   * - TopMetal1
     - north to south
     - 2.2 um
     - 75.6 um
     - Straps joining TopMetal2 to Metal5 and Metal1
   * - Metal5
     - west to east
     - 2.0 um
     - 37.8 um
     - Straps over the core, and 12.0 um pitch over the SRAMs
   * - Metal1
     - west to east
     - 0.44 um
     - one row
     - Standard-cell rails

The abstract of the signed-off block of ``runs/25-third-eco-round-and-signoff-pass.rst`` has 22 straps of each net. The ``VSS`` straps span y = 31.4 + 75.6 k to 33.6 + 75.6 k um and the ``VDD`` straps y = 35.6 + 75.6 k to 37.8 + 75.6 k um, for k = 0 to 21. Your grid joins them on TopMetal2, the top layer of the kit. You can run your TopMetal2 straps at the same heights and widths up to the west and east edges of the block, so that they meet the block's straps end to end, or lay them over the block's straps across the outline. The block's TopMetal1 straps are obstructions, so your grid reaches the block on the TopMetal2 pins only.

The static IR drop must stay within 3% of the supply on each rail, 36 mV at 1.2 V, with the block fed at its TopMetal2 pins (``doc/spec.rst`` and ``signoff/ddm.limits.toml``). On the signed-off block sign-off gives a power of 165.8 mW and a worst static drop of 0.239% (2.86 mV on ``VSS``; ``runs/25-third-eco-round-and-signoff-pass.rst``). The budget counts from ideal supplies at the TopMetal2 pins, so the drop in your grid up to the block's edges comes on top of it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 18 18 14

   * - Port
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Reset
   * - ``clk``
     - func
     - 8.68 ns (115.2 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``rst_n``
   * - ``pclk``
     - func
     - 20 ns (50 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``presetn``
   * - ``clk``
     - shift
     - 40 ns (25 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``rst_n``
   * - ``pclk``
     - shift
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``presetn``
   * - ``clk``
     - capture
     - 40 ns (25 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``rst_n``
   * - ``pclk``
     - capture
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``presetn``

In the functional mode ``clk`` and ``pclk`` are asynchronous, and you need no phase or frequency relation between them. Every crossing passes a two-flop synchronizer or a word held stable by one, and the constraints bound each crossing to one ``clk`` period (8.68 ns) without clock latency and drop its hold check. In the shift mode both clocks run at 25 MHz with the same edges and are timed as related clocks, so you drive them from the same tester clock in phase. The capture mode times them the same way, with setup checks between them, but it drops the hold check on the functional data pins between the two clocks: your test program pulses ``clk`` and ``pclk`` in separate capture cycles, so that no flip-flop captures data that the other clock launched in the same cycle.

Both clocks enter at their ports and have trees of their own inside the block. The Liberty models give the insertion delay of each clock at each corner as its clock tree path. The port budgets count from the clock at the block's registers (section Port timing), so against the edge at the clock port they move by that insertion delay.

Both resets are active low. Each can be asserted at any time and alone, and its release is synchronized in its own domain, so the logic behind it leaves reset at the second rising edge of its clock after the reset input rises. The reset wires inside the block are bounded to 8.68 ns from the port and have no hold check, so each reset may come from any clock domain of the chip. In ``test_mode`` the reset synchronizers are bypassed, and the tester holds both resets static while it shifts and captures.

Memory map
==========

The block decodes ``paddr[11:0]`` and takes a 4 KiB window, which you place at any 4 KiB-aligned base of the APB by driving ``psel``. The registers occupy offsets 0x000 to 0x048. The rest of the window is unmapped, and an access there ends with ``pslverr``. The interface is APB3 without ``pprot`` or ``pstrb``, so every write is a full 32-bit word. The SRAMs are not mapped, and the host reaches the detection list only through ``LIST_SEQ``, ``LIST_LO`` and ``LIST_HI``.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. The reset column gives the value after the reset of the register's own side, ``presetn`` for the APB registers and ``rst_n`` for the core registers.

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
     - [6:0] ``GUARD_OFF0``, [14:8] ``GUARD_OFF1``, [22:16] ``GUARD_OFF2``, [30:24] ``GUARD_OFF3``, where fields at or beyond ``GUARD_TAPS`` read 0 and ignore writes
   * - 0x014
     - ``COMMIT``
     - RW
     - 0
     - Write [0] = 1 to request a commit. Read [0] ``PENDING``, [1] ``CORE_READY``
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
     - [15:0] sequence of that frame's first descriptor, or W at its close if it has none
   * - 0x028
     - ``FRAME_COUNT``
     - RO core
     - 0
     - [15:0] number of that frame's descriptors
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
     - none
     - Reads descriptor ``LIST_SEQ`` and returns its bits 31:0
   * - 0x048
     - ``LIST_HI``
     - RO
     - 0
     - [15:0] bits 47:32 of the last good ``LIST_LO`` read

A transfer to a ``pclk``-side register does not wait for the core. A read of an "RO core" register waits with ``pready`` low until the core has copied its live values into a snapshot, and each such read takes a new snapshot. With ``clk`` at 115.2 MHz and ``pclk`` at 50 MHz, a snapshot read has 4 or 5 wait states and a ``LIST_LO`` read 6 to 8, and one more (at most 6 and 9) when it starts right after a read of the same kind. The rule for other clock periods is in ``doc/interface.rst``, section Register map. The number of wait states of the other registers is free, so your APB master must wait for ``pready``.

Errors
------

The block ends these transfers with ``pslverr``, and apart from ``LIST_OVERRUN`` they change nothing:

- a write to ``CTRL``, ``THRESHOLD``, ``TX_OFFSET`` or ``GUARD_OFFSET`` while ``PENDING`` is 1,
- a write to ``COMMIT`` while ``PENDING`` is 1 or ``CORE_READY`` is 0, whatever its data,
- a write to a read-only register,
- an access to an unmapped offset, including any offset with ``paddr[1:0]`` not zero, which also reads 0,
- a read of an "RO core" register while ``CORE_READY`` is 0, or one that is waiting when the core enters reset, which also reads 0,
- a ``LIST_LO`` read of an entry that is overwritten or not yet written (section Detection list).

A ``COMMIT`` write with bit 0 low, while a commit is allowed, does nothing.

Configuration
-------------

You change the configuration in these steps:

1. Read ``COMMIT`` until ``CORE_READY`` is 1 and ``PENDING`` is 0.
2. Write ``CTRL``, ``THRESHOLD``, ``TX_OFFSET`` and ``GUARD_OFFSET``. The four transmit offsets must be distinct.
3. Write 1 to ``COMMIT``. ``PENDING`` rises.
4. Wait for ``COMMIT_DONE`` in ``IRQ_STATUS``, or for ``PENDING`` to fall. ``COMMIT_DONE`` is set in the ``pclk`` cycle in which ``PENDING`` falls.

The core loads the commit at the next ``in_sof`` beat of the input stream, and a commit waits for as long as the source sends no ``in_sof``. An ``in_sof`` beat 64 or more ``clk`` cycles after the ``COMMIT`` write has ended always loads it. The new configuration applies from the first gate of the frame that the loading beat starts.

Detection list
--------------

The detection list is a ring of the last 256 target descriptors of 48 bits, each with a 16-bit sequence number, its place in the write sequence W. Each good ``LIST_LO`` read returns bits 31:0, latches bits 47:32 into ``LIST_HI`` and advances ``LIST_SEQ`` by one. To read the frame that has just closed:

1. On ``FRAME_DONE``, read ``FRAME_NUMBER``, ``FRAME_START`` and ``FRAME_COUNT``, then ``FRAME_NUMBER`` again. Repeat if it changed, because another frame may have closed between the reads.
2. Write ``FRAME_START`` to ``LIST_SEQ``.
3. Read ``LIST_LO`` and then ``LIST_HI``, ``FRAME_COUNT`` times.

The core checks a ``LIST_LO`` read of sequence s against d = (W - s) mod 65536.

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

An entry is overwritten by the 256th descriptor written after it. At eight targets per gate that takes 32 gates, which is 4,096 ``clk`` cycles or 35.6 us, so you must finish reading a frame within that time after its first descriptor.

A ``LIST_LO`` and ``LIST_HI`` pair takes about 200 ns, slower than the 139 ns between descriptors at eight targets per gate, so at that load the procedure keeps the window only for frames of up to about 12 gates. For longer frames, read the descriptors as they are written: read ``WRITE_SEQ``, write it to ``LIST_SEQ``, and read the pairs from there, reading ``LIST_LO`` again whenever it ends with ``pslverr`` without ``LIST_OVERRUN``, because the entry is not yet written. Such a host keeps up with five targets per gate on average. At eight in every gate it falls behind by about 60 ns a descriptor, and after about 70 gates it meets an overwritten entry (``runs/29-port-behaviour-and-floorplan-documents.rst``).

The descriptor fields are given in ``doc/interface.rst``, section Host list reads.

Interrupt
---------

``irq`` is an active-high level, the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, registered in the ``pclk`` domain. You clear a status bit by writing 1 to it. If your interrupt controller samples ``irq`` on another clock, you synchronize it there.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Set when
   * - ``FRAME_DONE``
     - A frame closes, and ``FRAME_NUMBER``, ``FRAME_START`` and ``FRAME_COUNT`` are updated
   * - ``COMMIT_DONE``
     - A commit is acknowledged
   * - ``RETIRED``
     - A lagging gate is retired because the target stream was held back
   * - ``LIST_OVERRUN``
     - A ``LIST_LO`` read finds an overwritten entry

Events reach ``IRQ_STATUS`` through a crossing. ``FRAME_DONE`` and ``RETIRED`` are set at most 3 ``clk`` and 3 ``pclk`` cycles (86 ns) after the start of the core cycle in which they occur. A frame closed at a disabling commit's acknowledge closes in the cycle after it, so its ``FRAME_DONE`` comes at most 4 ``clk`` and 3 ``pclk`` cycles (95 ns) after the start of the acknowledge cycle. ``COMMIT_DONE`` is set at most 6 ``clk`` and 6 ``pclk`` cycles (172 ns) after the start of the acknowledge cycle of a commit with ``ENABLE`` 1, and at most 5 ``clk`` and 6 ``pclk`` cycles (163 ns) after that of a commit with ``ENABLE`` 0. ``irq`` follows one ``pclk`` cycle later. An event that follows one of its kind closely can take longer (``doc/interface.rst``, section Interrupts). An event and a write-1-to-clear of the same bit in one ``pclk`` cycle leave the bit set.

After a reset
-------------

What the host must do depends on which reset it saw.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What the host does
   * - Power-up, both resets
     - The configuration registers have no reset and are undefined. Write all four and commit, in the steps of section Configuration, and set ``IRQ_ENABLE`` for the interrupts you use.
   * - ``rst_n`` alone
     - The core is cleared and disabled, and a commit pending at the APB side is cancelled. The configuration registers keep their values. Wait for ``CORE_READY``, then commit again to enable the block, which then waits for ``in_sof``. The write sequence W, the frame number and the counters restart at 0, so sequences read before the reset no longer name the same descriptors. The sink of the target stream discards a record that had not ended with ``out_last``.
   * - ``presetn`` alone
     - ``LIST_SEQ``, ``LIST_HI``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the commit request are cleared, and the core keeps running. Set ``IRQ_ENABLE`` again, and write ``LIST_SEQ`` before the next list read. ``PENDING`` stays 1 while a load that the core accepted before the reset is still running, and that load is not acknowledged, so wait for ``PENDING`` to fall rather than for ``COMMIT_DONE``. Events during the reset, and those before the seventh rising edge of ``pclk`` after ``presetn`` rises, may be lost, so read ``FRAME_NUMBER`` to find out where the core is.

While ``presetn`` is low no transfer completes. A transfer may start while it is low, and it waits with ``pready`` low until the APB side has left reset, a few ``pclk`` cycles after ``presetn`` rises.

Port timing
===========

The constraints of every mode give each port an input or output delay, which is the time the chip outside the block takes. An input delay is the latest (max) and earliest (min) arrival at the port after the launching clock edge, and an output delay the time the chip needs after the port before its capturing edge. The delays count from the clock edge at one register inside the block, the one whose clock arrival lies nearest the mean arrival of its clock over the slow, typical and fast corners. The hand-off SDC names that register as ``-reference_pin``, so your budget starts where the block's registers see the clock and the block's insertion delay is already taken out.

.. list-table::
   :header-rows: 1
   :widths: 10 40 9 9 16 16

   * - Edge
     - Ports
     - Dir
     - Clock
     - func max / min
     - shift and capture max / min
   * - West
     - ``in_valid``, ``in_sof``, ``in_data``
     - in
     - ``clk``
     - 3.5 / 0.0 ns
     - 16.0 / 0.0 ns
   * - West
     - ``rst_n``
     - in
     - ``clk``
     - 0.0 ns, wire bound 8.68 ns
     - 16.0 / 0.0 ns
   * - East
     - ``out_valid``, ``out_last``, ``out_data``
     - out
     - ``clk``
     - 4.3 / 0.0 ns
     - 16.0 / 0.0 ns
   * - East
     - ``out_ready``
     - in
     - ``clk``
     - 4.3 / 0.0 ns
     - 16.0 / 0.0 ns
   * - South
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - ``pclk``
     - 9.0 / 0.0 ns
     - 16.0 / 0.0 ns
   * - South
     - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - out
     - ``pclk``
     - 9.0 / 0.0 ns
     - 16.0 / 0.0 ns
   * - South
     - ``presetn``
     - in
     - ``pclk``
     - 0.0 ns, wire bound 8.68 ns
     - 16.0 / 0.0 ns
   * - North
     - ``scan_in``
     - in
     - ``clk``
     - 3.472 / 0.0 ns
     - 16.0 / 0.0 ns
   * - North
     - ``scan_out``
     - out
     - ``clk``
     - 3.472 / 0.0 ns
     - 16.0 / 0.0 ns
   * - North
     - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - held at 0
     - shift: both held at 1; capture: ``scan_en`` held at 0, ``test_mode`` at 1

The scan ports have 40% of the ``clk`` period in the functional mode (3.472 ns) and every port has 40% of the 40 ns period in the shift and capture modes (16.0 ns). The constraints drive every input through an ``sg13g2_buf_4`` and load every output with 10 fF, and they apply 5% on-chip variation to cell and net delays (0.95 early, 1.05 late). If your drivers or loads differ, you check the ports again with your own.

The output registers sit next to their edges. The target stream leaves from the output register of ``ddm_extract`` in the strip along the east edge, and ``out_ready`` only enables that register. The APB outputs and ``irq`` leave from flip-flops of ``ddm_apb``, which is placed between the detection-list macro and the south edge. Each beat of the input stream is registered at the port in ``ddm_input``, but the flow sets no region for these registers: ``in_valid`` and ``in_sof`` are registered near the south edge, about 2.2 mm east of their pins, and the data registers spread over the west half of the core (``doc/spec.rst``, section Other regions), so the input wires cross the block within their budget. ``scan_in`` and ``scan_out`` reach the first and last flip-flop of their chain, which the flow picks by location anywhere in the core, so these wires can cross the block.

Timing with the views
=====================

The Liberty models are the block's timing for your chip-level analysis, one for each corner. The stand-alone SDC files with ``ddm.v`` and ``ddm.spef`` give you the block's own timing at any of the three corners, for example to check it with your own port drivers and loads.

The SPEF comes from the kit's nominal extraction rules. Sign-off extracts with the same rules and scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast corner, since the rules are nominal only. On the signed-off block of ``runs/25-third-eco-round-and-signoff-pass.rst``, the views' functional SDC with ``ddm.spef`` gives a worst setup slack of +0.475 ns at the slow corner, where sign-off gives +0.082 ns at its slow corner with maximum RC; the hold slack is +0.029 ns at the fast corner in both (``runs/26-capture-mode.rst``). Time the block at your slow corner with 12% more capacitance than ``ddm.spef`` holds, as sign-off does, or keep the difference as margin. The worst slack of the views you receive is in the run record of their database.

Scan
====

The block has full scan with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. To shift, you hold ``scan_en`` and ``test_mode`` high, keep both resets static and run ``clk`` and ``pclk`` at 25 MHz in phase. ``scan_en`` selects the scan input of every flip-flop and the scan enable of every clock gate (``sg13g2_slgcp_1``, ``scan_en`` on ``SCE``), so the clock gates stay open while you shift, and ``test_mode`` bypasses the reset synchronizers. In the functional mode you hold both low. To capture, you hold ``scan_en`` low and ``test_mode`` high, keep both resets static, and pulse ``clk`` and ``pclk`` at 25 MHz in separate capture cycles. The views constrain all three modes, and sign-off times each of them at every corner.

The flow stitches the chains by location after global placement. It orders the scan flip-flops along a serpentine of 40 um bands, the ``pclk`` flip-flops first, and cuts the order into eight chains of equal length. The final netlist of ``runs/25-third-eco-round-and-signoff-pass.rst`` has 14,418 scan flip-flops, which with the lockup latch make chains of 1,802 and 1,803 cells (``runs/26-capture-mode.rst``), and the scan shift simulation passes through all eight.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Input
     - Output
     - Clocks
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``pclk`` flip-flops, then the lockup latch ``scan_lockup_0``, then ``clk`` flip-flops
   * - 1 to 7
     - ``scan_in[c]``
     - ``scan_out[c]``
     - ``clk`` only

Only chain 0 changes clock. Its lockup latch is an ``sg13g2_dllrq_1`` whose enable is the ``pclk`` of the last ``pclk`` flip-flop, so the latch is open while ``pclk`` is low and holds the data across the change to ``clk``. No chain ends on the first stage of a synchronizer.
