===========================
Inhambane-DDM specification
===========================

Inhambane-DDM separates the four transmitters of a Doppler-division MIMO radar in the corner-radar processor. The transmitters send at once with unequal Doppler offsets, so each target lands on four bins of the Doppler spectrum of its range gate while the guard bins stay empty. The block takes the range-Doppler spectra of four receive channels, scores each cyclic shift of each gate's spectrum against the offset pattern, keeps the shifts that pass a noise-scaled threshold and share no bin with a stronger one, and sends the sixteen virtual-channel values of each target to the angle processor. It accepts one range gate every 128 cycles and reports up to eight targets per gate.

The block is one flat level and top module, ``ddm``, on IHP SG13G2 with nine single-port SRAM macros. It runs at 115.2 MHz on ``clk``, twice the 57.6 MS/s ADC rate, and is configured and read over APB3 at 50 MHz on ``pclk``. Ports, registers and record formats are given in the interface specification (``doc/interface.rst``). The reference model in ``model/`` follows this document cycle for cycle, and the testbench compares the RTL with it.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Unit
     - Module
     - Function
   * - Input
     - ``ddm_input``
     - Port registers, bin counter, gate index, gate and frame numbers, frame alignment, stray-beat count, load marks, retirement trigger, spectra buffer writes
   * - Magnitude
     - ``ddm_magnitude``
     - Non-coherent magnitude of the four channels and the gate sum
   * - Spectrum array
     - ``ddm_spectrum_array``
     - Two halves of 128 x 14 flip-flops, written alternately by gate, with a 2:1 select per bin
   * - Matcher
     - ``ddm_matcher``
     - One cyclic shift scored per cycle
   * - Peak
     - ``ddm_peak``
     - Noise estimate, threshold and candidate compare
   * - Resolver
     - ``ddm_resolver``
     - Conflict resolution and the eight strongest targets of each gate
   * - Spectra buffer
     - ``ddm_spectra_buffer``
     - Eight 512x64 macros in four banks, write priority, bank select and read capture
   * - Detection list
     - ``ddm_detection_list``
     - One 256x48 macro as a descriptor ring, its arbiter, the write sequence, the gate table and the frame snapshot
   * - Extraction
     - ``ddm_extract``
     - Record assembly, output FIFO and output register
   * - Host interface
     - ``ddm_apb``
     - APB3 slave, registers in the ``pclk`` domain and the crossings to the core

SRAMs, clock gates, synchronizers and reset synchronizers are placed behind the wrappers ``ddm_sram_512x64``, ``ddm_sram_256x48``, ``ddm_clock_gate``, ``ddm_sync`` and ``ddm_reset_sync``. The SRAM wrappers tie ``A_DLY`` high, the BIST pins low and the bit mask high.

Each beat is registered at the port and written into the spectra buffer in that port-register cycle. The magnitude stage reduces it to one value per bin. Each channel gives max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1), with \|-32768\| taken as 32768, and the sum of the four channels is shifted right by ``MAG_SHIFT`` and saturated at 16383. The gate sum adds the 128 values of a gate and restarts at each bin 0, so an abandoned gate leaves nothing in it.

The spectrum array holds two halves, and the gate index selects the half that a gate is written into. While one gate fills one half, the matcher scores the previous gate from the other. For shift k the score is the sum of the four transmit taps M[(k + TX_OFF[t]) mod 128] less the ``GUARD_TAPS`` guard taps M[(k + GUARD_OFF[g]) mod 128], where M is the scored half. Scores are signed 18-bit values. The peak stage forms the noise estimate gate_sum >> 7 (14 bits) and the threshold (noise x THRESHOLD) >> 4, and shift k is a candidate when its score is greater than the threshold.

The scored half is chosen once per bin by the 2:1 select, and the matcher reads that 1,792-bit view through 4 + ``GUARD_TAPS`` selects of 128 ways and 14 bits. Each select has two registered stages, an adder stage follows, and the peak stage registers the compare. This is a fixed-latency pipeline in the manner of the registered comparator levels in *Analizador Lógico de 100MHz utilizando FPGA*, section Trigger. Nothing in it stalls, and the shifts of a gate leave it one per cycle.

Gate n is scored from its half in cycles 4 to 131 of its timeline. When gates come back to back, gate n+2 writes its bin 0 into the same half at the end of cycle 132, one cycle after the last read. No cycle can be added between the array write and the first score read for that reason, and work that needs the noise estimate is placed after the read, in the pipeline.

Gate timeline
=============

Cycle 0 is the cycle in which the gate's last beat (bin 127) is on the input port. A beat on the port in cycle c is in the port register in cycle c+1. The table gives the steps of one gate that extraction is waiting for, without backpressure.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycle
   * - Last beat on the input port
     - 0
   * - Port register, bin 127 written to the spectra buffer, first magnitude stage
     - 1
   * - Second magnitude stage
     - 2
   * - Bin 127 written to the array (end of cycle), gate sum valid, matcher start, noise and threshold formed
     - 3
   * - Shift k read from the array
     - 4 + k
   * - Score of shift k, compared with its bins in the resolver
     - 7 + k
   * - Candidate of shift k at the resolver
     - 8 + k
   * - Shift 127 at the resolver, kept set copied to the holding set
     - 135
   * - Gate done with the target count, gate-table entry written
     - 136
   * - Extraction enters the gate
     - 137
   * - Descriptor i written to the detection list
     - 138 + 2i
   * - First descriptor fetched
     - 139
   * - First header issued
     - 141
   * - Header word pushed into the FIFO (end of cycle)
     - 143
   * - Header word loaded into the output register (end of cycle)
     - 144
   * - First header transfer
     - 145
   * - Limit of the specification
     - 160

The first header transfer follows from the extraction rules (section Extraction) in these steps:

1. The gate-table entry is written in cycle 136, so extraction finds it and enters the gate in cycle 137.
2. Descriptor 0 is written in cycle 138, and the write sequence W advances at the end of that cycle. A fetch in cycle 138 is refused, because the resolver writes in that cycle and the descriptor's sequence is not yet below W. The fetch issues in cycle 139.
3. The detection list registers the descriptor at the end of cycle 140, and the descriptor register is full in cycle 141, when the header issues.
4. The header word enters the FIFO at the end of cycle 143, two cycles after its issue, and the output register loads it at the end of cycle 144.
5. The header is on ``out_data`` in cycle 145 and transfers there with ``out_ready`` high.

The margin against the limit of 160 cycles is 15 cycles. Bank conflicts do not move the first header, because the header reads no bin.

The engine reads a record's four bins in the four cycles after its header, and the next header issues in the cycle after the last bin read. Without conflicts a record therefore leaves every five cycles, and the eight records of a gate transfer in cycles 145 to 184. A bin read of gate n is refused when gate n+2 writes a bin of the other parity in the same cycle, which happens in one cycle of two, and the read then waits one cycle (section Spectra buffer). A record therefore takes at most nine cycles. The last bin read of eight records is granted by cycle 212, and the last word leaves by cycle 216, well before the next gate's first header in cycle 273. The reference model applies the same waits, so the testbench compares the cycle of each output word.

The throughput is one range gate every 128 cycles with up to eight targets, which is 40 output words in 128 cycles. The workload run of the testbench measures it as ``gate_cycles``, ``targets_per_gate`` and ``latency_cycles``.

The read-port build of the testbench (``make read-port``) checks this timeline in the full block. It compares every read request of the spectra buffer, its grant and its returned word with the reference model in every cycle, and the cycle of each gate's first header. A read or a header moved by one cycle fails it (``make bad-bench``). The figures below come from ``make ci`` on a clean clone of ``15ed508``, and ``make signoff`` of release 1.0 gave the same in its record (``runs/28-release-run-with-fixed-antenna-rounds.rst``): 2,116 read requests and the first headers of 62 gates compared, latency 145 to 2,076 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Read requests compared (granted, refused)
     - Gates with the first header compared
     - Latency to the first header
   * - ``workload``
     - 1,078 (800, 278)
     - 25 of 25
     - 145 to 145 cycles
   * - ``backpressure``
     - 464 (400, 64)
     - 23 of 25
     - 145 to 2,076 cycles
   * - ``stall``
     - 574 (448, 126)
     - 14 of 14
     - 145 to 372 cycles

Under backpressure and input stalls the latency grows by the cycles that the sink or the source withholds, and the model's cycles grow with it. In the backpressure run, 23 of the 25 gates of the stimulus sent a first header, and each of those was compared.

Memories
========

Spectra buffer
--------------

The spectra buffer keeps the raw input words of sixteen gates for extraction, 2,048 words of 128 bits in eight 512x64 macros. Bank b is a pair of macros, ``u_bank<b>_low`` for bits 63:0 and ``u_bank<b>_high`` for bits 127:64. Locations follow the free-running gate index i, which counts the completed gates since core reset and which ``in_sof`` never resets. A gate abandoned by ``in_sof`` leaves its index to the next gate. For gate index i and bin n the mapping is:

- half = i[0], so consecutive gates alternate halves,
- slot = i[3:0], one of sixteen,
- bank = {i[0], i[1] XOR n[0]}, which is bank number 2 i[0] + (i[1] XOR n[0]),
- macro address = {i[3:2], n[6:0]}.

Consecutive beats of a gate alternate between the two banks of its half. Two gates of a half that differ only in i[1] share the 128 addresses {i[3:2], n} of each bank, one with the even bins and the other with the odd bins, so the 512 words of each bank are all used.

The XOR keeps a read's wait to one cycle whatever extraction's lag. With the bank taken from i[1] alone, gate n+4 writes the bank of gate n in all 128 cycles of its gate. After a single output stall, extraction would then wait a whole gate for every bin and never regain the lost gates. With the XOR, a write blocks a given read for one cycle at most. The cost is that gate n's reads now meet gate n+2's writes on one bin parity in two, which the gate timeline includes.

The buffer has a write port and a read port in front of the single-port macros. A write happens in the port-register cycle of its beat. A requester presents (gate index, bin) in cycle z, and the grant is combinational. When the write of cycle z goes to the same bank, the write wins and the read is not granted, and the requester retries in a later cycle, normally z+1. A granted read's word passes the four-way bank select, which the registered bank bits of the read drive, and is captured at the end of z+1, so it is available in cycle z+2. The macro access and the bank select share cycle z+1 (section Timing budgets).

Within a gate the writes alternate banks, so a refused read is granted in the next cycle. A gate that ``in_sof`` abandons after an even bin restarts with bin 0 in the same bank, and each such restart can hold a read for one more cycle.

Detection list
--------------

The detection list is one 256x48 macro used as a ring of target descriptors.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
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
     - Buffer slot (gate index[3:0])
   * - 47:43
     - Frame number[4:0]

The write sequence W is a 16-bit count of the descriptors written since core reset. The descriptor with sequence s goes to entry s[7:0], and W advances at the end of its write cycle. The resolver writes descriptor i of a gate in cycle 138 + 2i of the gate.

The macro has a single port, and the arbiter gives each cycle to the resolver's write, then to an extraction read, then to a host read. A granted read presents its address in cycle x, and its data is registered at the end of x+1. A host read that loses to a resolver write is checked in the next cycle against the new W.

Extraction fetches a descriptor only once it is written, which is when (W - s) mod 65536 lies between 1 and 32768. Extraction cannot meet an overwritten descriptor, because retirement (section Extraction) leaves at most fifteen gates, or 120 descriptors, outstanding against 256 entries. The host can fall behind without limit. It reads descriptors by sequence through ``LIST_SEQ``, each read is checked against W, and a read of an overwritten entry ends with ``pslverr`` and sets ``LIST_OVERRUN``. The ranges of that check are given in the interface specification, section Host list reads.

Gate table and frame snapshot
-----------------------------

The gate table has sixteen entries, one per buffer slot. In the gate-done cycle (136) the resolver side writes the entry of the gate's slot with the gate index (16 bits), frame number (16), gate number in frame (10), noise estimate (14), target count (4), first sequence (W in that cycle) and the load mark. Extraction enters each gate from its entry and consumes it. Every gate therefore passes extraction in order, with or without targets, and brings its load mark there. The peak stage holds a gate's noise estimate only while that gate is scored, so the header takes the estimate from the entry. An entry is written again sixteen gates later, when extraction has finished or retired its gate.

When gate done occurs for a gate whose frame number differs from that of the previous gate done, the previous frame is closed. ``FRAME_NUMBER``, ``FRAME_START`` (sequence of its first descriptor, or W at its close if it has none) and ``FRAME_COUNT`` (number of its descriptors) are updated, and a ``FRAME_DONE`` event is raised. The frame before a disabling load is closed in the cycle after that disabling commit is acknowledged. A frame closed at a disabling commit's acknowledge is not closed again, so the first gate done after a new enabling commit closes nothing. A frame in which no gate completes is never closed. Before the first frame closes, the three registers read 0.

Resolver
========

Candidate k covers the bins (k + TX_OFF[t]) mod 128 for t = 0 to 3. Shifts j and k share a bin when (j - k) mod 128 equals (TX_OFF[a] - TX_OFF[b]) mod 128 for some taps a and b. A candidate is stronger than another when its score is higher, or when the scores are equal and its shift is lower.

A candidate is a target when no stronger candidate of its gate shares a bin with it, whether or not that stronger candidate is itself a target. The gate reports its eight strongest targets, so the target count is min(8, number of targets). They are written strongest first, with target index 0 to count - 1 and the last-of-gate flag on the last. The result is exact for any scene, and no list bound applies.

The resolver takes the candidates in shift order, one per cycle, and keeps two structures:

- a bin table with, for each of the 128 bins, a valid bit, the best score seen on the bin in this gate and its owner shift,
- a kept set of up to 32 entries (shift, score).

For candidate k with score s, tap t is taken when the bin (k + TX_OFF[t]) mod 128 is not valid or s is greater than its best score. An equal score does not take a bin, because the owner arrived earlier with a lower shift and is stronger. Each taken tap writes (s, k) into its bin and removes the previous owner from the kept set if it is there. The candidate enters the kept set when it takes all four taps. A shift that is not a candidate changes nothing.

After shift 127 the kept set holds the targets and nothing else. A candidate that fails to take a tap shares that bin with an earlier, stronger candidate. A kept candidate that loses a bin shares it with a later, stronger candidate. A candidate that holds its four bins to the end is the strongest candidate on each of them, so no stronger candidate shares a bin with it.

Kept entries cannot share a bin, because a candidate that takes a bin removes its previous owner. Each entry covers four distinct bins, so at most 128 / 4 = 32 entries can be kept at once, and the 32-entry set cannot overflow in any scene.

Each candidate updates the table and the kept set in its own cycle, and the next shift follows in the next cycle. The table and the two sets are wide, so every decision that reaches them is made one cycle before it is used:

- In the cycle of shift k the table is read for the bins of shift k+2. Where two offsets differ by two (TX_OFF[b] = TX_OFF[a] + 2 mod 128), the value that shift k writes is forwarded into that read, because the table still holds the old value.
- In the same cycle the score of shift k+1 arrives from the matcher and is compared with its bins. Where two offsets differ by one, the value that shift k writes is forwarded in the same way. The registered result gives the taps that shift k+1 takes if it is a candidate, and the candidate flag from the peak stage qualifies it in the next cycle.
- The kept slot that holds the owner of each bin of shift k+1, and the lowest free slot, are also found in the cycle of shift k, from the set as shift k leaves it.

The edge that closes shift 127 copies the kept set into a holding set and clears both the kept set and the valid bits of the table, so the next gate's shift 0 finds them empty and can follow in the next cycle. The reads for shifts 0 and 1 of a gate are made before that edge and still see the previous gate, so they are discarded. A candidate at shift 0 takes all four of its bins, and shift 1 sees only what shift 0 writes.

The taps, each group of 32 bins of the table and each group of eight slots of the kept and holding sets have their own copies of the registers that drive them (the pass flag of the peak stage, the last-shift flag, the compare result and the candidate), so that the fan-out of each copy stays inside its group. All copies load in the same cycle from the same input. Each is a register of its own with a keep attribute, because synthesis would otherwise merge registers that have the same input.

A two-cycle step selects from the holding set in score order. The first cycle finds the strongest entry of each group of eight, and the second moves the strongest group winner into the descriptor register and clears it in the holding set. Gate done is raised in cycle 136 with the target count, also for a gate without targets, and descriptor i is written in cycle 138 + 2i. Equal scores leave lower shift first.

The resolver loads its TX_OFF copy with shift 0 of a marked gate (section Configuration and commit). The last shifts of the previous gate reach it up to cycle 135 of that gate and are resolved with the previous frame's offsets. The bin addresses and the pairs of adjacent taps of a gate are set up one cycle earlier, in cycle 7, when the score of shift 0 arrives. They are formed from the staged offsets if the gate carries the load mark and from the copy otherwise, and both are already stable in that cycle.

Extraction
==========

Extraction turns each descriptor into a record of five words, a header and the four raw bins (shift + TX_OFF[t]) mod 128 of the gate (formats in the interface specification, section Target stream). Its registers are the current gate x (16-bit gate index, 0 after reset), an active flag, the target count, the next record to fetch (rd) and the next record to issue (rh), the gate's TX_OFF copy, a descriptor register (empty, pending or full), the record engine (busy, next transmitter t from 0 to 3, its descriptor), a fill count, an eight-word FIFO and the output register. Each rule reads register values at the start of a cycle and updates them at its end.

1. Entry. When extraction is not active and the gate-table entry of slot x[3:0] holds gate index x, extraction becomes active, takes the target count and clears rd and rh. If the entry carries the load mark, extraction loads TX_OFF from the staging copy and acknowledges the commit. A gate with no targets is finished in the same cycle (x advances by one and extraction stays inactive).
2. Descriptor fetch. A descriptor is read when extraction is active, rd is below the count, the sequence first + rd is written (section Detection list), the descriptor register is empty or is full with a header issuing in this cycle, the resolver does not write in this cycle and no retirement happens. rd advances and the register becomes pending, then full at the end of the next cycle.
3. Header issue. When the descriptor register is full, the engine is free, the fill count is at most 3 and no retirement happens, the header word is formed. The engine takes the descriptor with t = 0, the register becomes empty (pending if a fetch issues in the same cycle), the fill count rises by 5 and rh advances.
4. Bin read. A busy engine requests bin (shift + TX_OFF[t]) mod 128 of the gate's slot. A refused read is retried in the next cycle. A granted read advances t, and after t = 3 the engine is free. If rh then equals the count, the gate is finished (x advances, extraction inactive), and the next gate can be entered in the next cycle.
5. FIFO. A header issued or bin read granted in cycle w pushes its word into the FIFO at the end of cycle w+2, in order, at most one word per cycle. The fifth word of a record carries ``out_last``.
6. Output register. At the end of each cycle in which ``out_valid`` is low or ``out_ready`` is high, the output register loads the FIFO head if the FIFO was not empty at the start of the cycle (pop, fill count less 1), and otherwise ``out_valid`` falls.
7. Retirement. When the input stage triggers retirement of gate x, each record of gate x whose header has not issued is dropped and added to ``RETIRED_COUNT`` (16 bits, wrapping), and a ``RETIRED`` event is raised. A pending or full descriptor is discarded, and no fetch or header issues in that cycle. A record already in the engine completes its bin reads and is sent whole. The gate is finished when that record completes, or at once if the engine is free. A gate that extraction has not entered yet is retired the same way.
8. Pipeline empty. The pipeline is empty when x equals the input's gate index and extraction is not active.

The fill count reserves FIFO space at header issue. At most 3 + 5 = 8 words are reserved, which is the FIFO depth, so the engine does not wait for the FIFO in mid-record.

The input stage triggers retirement in the port-register cycle of each accepted bin-0 beat. For a beat of gate index i, gate x is retired when (i - x) mod 65536 is 15 or more and x is not finished. Extraction can therefore lag by fourteen completed gates, x+1 to x+14, and gate x is retired when gate x+15 begins. The bound follows from the slot reuse:

- gate x's slot, x[3:0], is written again by gate x+16, whose first beat comes at least 128 cycles after bin 0 of gate x+15,
- the record in the engine at retirement needs at most four more bin reads,
- gate x+15 writes the other half of the buffer, so no write can refuse those reads, and the record is complete within four cycles,
- a bound of sixteen would retire gate x in the very cycle in which gate x+16 writes its bin 0 into gate x's slot, and the record in the engine could read a bin of the new gate.

No record mixes two gates, and at least 124 cycles remain before the slot is written again. The gate table entry of slot x is written again only at gate x+16's gate done, long after retirement.

Configuration and commit
========================

The configuration fields are ``ENABLE`` (1 bit), ``MAG_SHIFT`` (4), ``THRESHOLD`` (8), ``TX_OFF[0..3]`` (7 bits each) and ``GUARD_OFF[0..GUARD_TAPS-1]`` (7 bits each). The four transmit offsets must be distinct. The block does not check them, and the records of a frame with two equal offsets are not specified. The host writes the fields into ``pclk``-domain registers, which have no reset, and then requests a commit. When the core accepts the request, it copies the registers into a core-side staging copy, and the commit is staged. Each stage then loads its own copy from the staging copy at the gate where the new configuration begins.

Every gate is processed with the configuration of its frame, the one loaded at the ``in_sof`` beat that started the frame. This holds for the resolver's offsets during the last shifts of a gate and for extraction's bin addresses, even while the next frame is already being received or scored with a new configuration.

A staged commit is loaded by the input stage at the next ``in_sof`` beat, in that beat's port-register cycle. The one exception is a commit with ``ENABLE`` 0 staged while the block is disabled, which loads at once. With ``ENABLE`` 1 in the staging copy, the beat starts a frame with the new configuration, and the first gate that then completes carries a load mark down the pipeline. If ``in_sof`` abandons that frame before any of its gates completes, the mark passes to the first gate that does complete. The mark travels with shift 0 through the scoring stages and with the gate-table entry to extraction, and each stage switches when the marked gate reaches it.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Stage
     - Fields
     - Loads at
   * - Input and magnitude
     - ``ENABLE``, ``MAG_SHIFT``
     - The loading ``in_sof`` beat, in its port-register cycle
   * - Matcher
     - ``TX_OFF``, ``GUARD_OFF``
     - Start of the marked gate (cycle 3)
   * - Peak
     - ``THRESHOLD``
     - Gate sum of the marked gate (cycle 3)
   * - Resolver
     - ``TX_OFF``
     - Shift 0 of the marked gate (cycle 8)
   * - Extraction
     - ``TX_OFF``
     - Entry of the marked gate (rule 1)

The commit is acknowledged (``COMMIT_DONE``) by these rules:

- A staged commit with ``ENABLE`` 1 is acknowledged when extraction enters the marked gate, whether or not that gate has targets. This applies while the block is enabled and while it is disabled, and in both cases the commit waits for the next ``in_sof`` beat.
- A staged commit with ``ENABLE`` 0 while the block is enabled (a disabling commit) is loaded at the next ``in_sof`` beat. That beat is dropped, the block is disabled from it, and a gate in progress is abandoned. The commit is acknowledged when the pipeline is empty, that is when every gate completed before the load has passed extraction (rule 8).
- A staged commit with ``ENABLE`` 0 while the block is disabled is loaded and acknowledged at once. The pipeline is already empty, because the disabling commit before it was acknowledged only when empty.

While a commit is pending, the APB side refuses configuration writes and new commits. The core exports a commit-busy level that ``presetn`` does not clear, set from the cycle in which it accepts a commit until its handshake returns to idle, and ``COMMIT.PENDING`` is the request or this level. After an APB reset, configuration writes and commits are therefore refused until the running load has finished. If the request falls while the core is loading, the core finishes that load and returns to idle without an acknowledge, so a new request is always a new commit. The configuration data registers are left out of ``presetn`` to avoid a core copy that races the reset reading values in transition.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``clk``
     - 8.68 ns (115.2 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``func``
   * - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``func``
   * - ``clk``
     - 40 ns (25 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``shift``
   * - ``pclk``
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``shift``
   * - ``clk``
     - 40 ns (25 MHz)
     - 0.26 ns
     - 0.05 ns
     - ``capture``
   * - ``pclk``
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns
     - ``capture``

``clk`` and ``pclk`` are asynchronous, and all flip-flops are clocked on the rising edge. Timing holds at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also met at the fast corner.

Both resets are active low, asserted asynchronously and released through a two-flop ``ddm_reset_sync`` in their own domain, so the logic behind each leaves reset at the second rising edge of its clock after the reset input rises. In ``test_mode`` the reset synchronizers are bypassed from their ports. What a reset of one domain alone does at the ports is given in the interface specification, section Clocks and resets.

Five kinds of request cross between the domains, each as a four-phase level handshake through ``ddm_sync`` two-flop synchronizers:

- the commit, requested from ``pclk`` and answered with the core's busy and acknowledge levels,
- status snapshots, in which the core copies its live values into a register held while its acknowledge is high,
- host list reads, with ``LIST_SEQ`` held stable while the request is high,
- core events (frame done, retired), each held in a core-side flag until its handshake completes,
- the ``CORE_READY`` level from the core to ``pclk``.

The data of each crossing is held stable while its request or acknowledge is high. Each side, after its own reset, waits to see the other side's level low before it responds to it, so a reset of either side alone leaves both in a consistent state. Each crossing is bounded in both directions with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (8.68 ns) and ``set_false_path -hold``. The bound is sound because the data is stable for at least two destination cycles before it is sampled.

Scan
====

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz. In the ``capture`` mode ``scan_en`` is low and ``test_mode`` high, and the tester pulses ``clk`` and ``pclk`` at 25 MHz in separate capture cycles. The locked limits give the ``func`` and ``shift`` modes; ``signoff/ddm.toml`` gives the ``capture`` mode the ``shift`` mode's clock and port limits. A chain that changes clock domain does so through a lockup latch, and no chain ends on the first stage of a synchronizer. The scan ports exist in the RTL, with the outputs tied low until the flow stitches the chains.

Clock gating is kept under scan. The clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on ``SCE``. The cell comes in one size, and the kit's fanout limit of eight binds on clocks, so no gate drives more than eight sinks. The spectrum array has two gates per bin row of each half, seven flip-flops each, which is 512 gates for its 3,584 flip-flops.

The flow stitches the chains by location after global placement. The scan flip-flops are ordered along a serpentine of 40 um bands, the 150 or so ``pclk`` flip-flops of the APB side first, and the order is cut into eight chains of equal length. The final netlist of the release run (``runs/28-release-run-with-fixed-antenna-rounds.rst``) has 14,418 scan flip-flops, which with the lockup latch make chains of 1,802 and 1,803 cells. Only chain 0 changes clock, from ``pclk`` to ``clk``, and an ``sg13g2_dllrq_1`` latch that is open while ``pclk`` is low holds its data across the change.

Clock tree
==========

Each clock enters at its port and is built by the tree builder in a tree of its own, with sink clustering. The settings for ``clk`` are in the flow's configuration:

- Leaves of at most eight sinks (``CTS_CLUSTER_SIZE``), because the kit's fanout limit of eight applies to clock nets too. Each clock gate already drives at most eight flip-flops.
- Leaf clusters of at most 40 um across (``CTS_CLUSTER_DIAMETER``). Leaves of 60 um, which the signal route lengthened, reached 194 ps of clock slew at the typical corner (``runs/16-full-signoff-verdict.rst``), above the 150 ps allowed.
- Trunk buffers every 300 um at most (``CTS_BUF_DISTANCE``). A 100 um spacing gave 20 stages of ``sg13g2_buf_16`` across the 3.3 mm die, 3.7 ns of insertion delay and 1.35 ns of skew.
- The SRAM clock pins must arrive earlier than the read capture registers, which gives the 6.4 ns macro read more of the cycle and adds hold margin at the SRAM inputs. In the release run (``make measure`` on the hand-off SPEF, slow corner, ``runs/28-release-run-with-fixed-antenna-rounds.rst``), the spectra SRAM clock pins are at 2.162 to 2.530 ns and the read capture registers at 2.706 to 3.099 ns (mean 2.985 ns).
- After the tree, the flow reads the constraints again with the built tree, so that the port budgets count from the mean clock arrival, and repairs setup and hold.

Floorplan
=========

Die
---

The core is 3,304.32 x 1,651.86 um in a die of 3,339.32 x 1,686.86 um (5,632,965 um2), with the core 17.5 um inside each edge (``CORE_MARGIN``). The outline was sized at the RTL freeze and is fixed since then (``DDM_CORE_WIDTH`` and ``DDM_CORE_HEIGHT`` in ``flow/config.mk``), so that cell growth after the freeze raises the utilization and does not move the macros or pins. It is the synthesized standard-cell area of the frozen netlist, with each flip-flop counted at the size of its scan twin and the tie cells at their final count, plus 1,271,670 um2 of macros, divided by a starting utilization of 0.53. The outline is a 2:1 rectangle with its long side west to east, so its height is the square root of half the core area, rounded to the 3.78 um rows, and its width is the area over the height, rounded to the 0.48 um sites.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - 512x64 macro, 784.48 x 191.34 um, eight of them
     - 8 x 150,102 = 1,200,819 um2
   * - 256x48 macro, 596.48 x 118.78 um, one
     - 70,850 um2
   * - Macros
     - 1,271,670 um2
   * - Core, 3,304.32 x 1,651.86 um
     - 5,458,274 um2
   * - Cells and macros at 0.53 of the core
     - 2,892,885 um2, of which about 1,621,000 um2 are cells
   * - Height, sqrt(5,458,274 / 2) = 1,652.0 um on the 3.78 um rows, 437 rows
     - 1,651.86 um
   * - Width, 5,458,274 / 1,651.86 um on the 0.48 um sites, 6,884 sites
     - 3,304.32 um

In the release run the core is at 62.3% (50.9% outside the macros, ``runs/28-release-run-with-fixed-antenna-rounds.rst``).

Macro field
-----------

The spectra buffer is a field of two columns and four rows in the north-east of the core. Its top row stands just below the core's north edge, where the macros' backs face out and carry no pins, and its east column stands 160 um west of the core's east edge (``DDM_EAST_STRIP``). The west column holds half 0 (banks 0 and 1), and the east column holds half 1 (banks 2 and 3). From north to south the rows are:

1. bits 63:0 of banks 0 and 2, orientation R0, pins facing south,
2. channel A,
3. bits 63:0 of banks 1 and 3, orientation MX, pins facing north,
4. a gap with a placement blockage where the macro backs meet,
5. bits 127:64 of banks 0 and 2, R0,
6. channel B,
7. bits 127:64 of banks 1 and 3, MX.

Each channel holds every pin of one bit half for all four banks, so the four-way select of each bit stays within one channel. The read capture registers and their selects sit in the channels, each moved after global placement to the middle of the four macro pins that feed it. The write bus enters the channels from the west and the selected read data leaves them to the east, so neither bus has to cross a macro, where only Metal5 is free. Soft blockages keep the global placer out of the two channels, which legalization may still use for the capture cells and repair buffers.

Every macro has a 10 um halo (``DDM_HALO``), and the columns stand 20 um apart. The flow sets the channels to 150 um (``DDM_CHANNEL``) and snaps each macro to the 0.48 um sites and the 3.78 um rows, so in the block the channels are 148.86 um and the gap at the macro backs 20.34 um (``runs/29-port-behaviour-and-floorplan-documents.rst``). The field is 2 x 784.48 + 20 = 1,588.96 um wide and 4 x 191.34 + 2 x 148.86 + 20.34 = 1,083.42 um tall, from y = 578.34 um to 1,661.76 um in the die, 7.6 um below the core's north edge. Of the 3,304.32 um core width, the field and the east strip leave 1,555.4 um to the west region, and 560.8 um of the core's height lie south of the field for the detection-list macro and the APB logic.

At the busiest cross-section, just east of the capture registers, a channel carries about 280 nets: 64 write-data bits, 128 read-data bits from the two macros of one column, the 64 selected bits, and the addresses and controls. A 148.86 um channel has 354 horizontal tracks on each of Metal3 and Metal5 at the 0.42 um pitch, 708 in all, less the tracks under the Metal5 supply straps.

Other regions
-------------

The detection-list macro is centred under the field with its pins facing south, 40 um below the field's south row (twice the halo and 20 um), from y = 419.58 um to 538.36 um in the die. The flow sets no region for the logic: timing- and routability-driven global placement puts it, and afterwards the flow moves only the read capture cells, the drivers of single macro inputs and the tie cells of the macro pins, each next to its macro pins. In the placement of the release (the placement stage key ``90f86035a0fd61b2`` of ``runs/28-release-run-with-fixed-antenna-rounds.rst``, read in ``runs/29-port-behaviour-and-floorplan-documents.rst``):

- the spectrum array and the matcher fill the west end of the core, x below about 550 um, and the resolver lies between them and the field,
- the magnitude and peak stages lie west of the field's west column and south of it,
- the APB logic and the input stage's control lie between the detection-list macro and the south edge, with the list's arbiter and gate table and extraction's control east of them,
- extraction's output registers line the east strip,
- the input stream's port registers are not at the west edge: ``in_valid`` and ``in_sof`` are registered with the input stage's control near the south edge, about 2.2 mm east of their pins, and the 128 data registers spread from the west edge to about x = 1,700 um, half of them west of x = 790 um.

Pins
----

Each edge carries one interface. The pins of an edge are spread evenly over the core's span in the order of the table, on the layer's tracks, from south to north on the west and east edges and from west to east on the south and north edges. The north pins use only the span west of the field, which stands against that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 52 8 10 20

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch
   * - West
     - ``in_valid``, ``in_sof``, ``in_data[63:0]``, ``clk``, ``rst_n``, ``in_data[127:64]``
     - 132
     - Metal3
     - 12.5 um over 1,651.86 um
   * - East
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data[127:0]``
     - 131
     - Metal3
     - 12.6 um over 1,651.86 um
   * - South
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pclk``, ``presetn``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - 84
     - Metal2
     - 39.3 um over 3,304.32 um
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal2
     - 85.3 um over 1,535.36 um

Pins are spread along their edge at 10 um pitch or more, and the flow warns below that. The 132 west pins need 1,320 um at 10 um, which the 1,651.86 um core height covers.

Power grid
==========

The standard-cell rails are on Metal1. Metal5 straps run west to east across the core and over every SRAM, where they cross the macros' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). On the 512x64 macro, 64 of the 68 ``VDD!`` stripes cover only the 38.8 um band along the pin edge and ``VDDARRAY!`` covers the rest, so VDD straps must cross both bands on every macro row. TopMetal1 straps run north to south, and TopMetal2 straps run west to east and are the block's supply pins, joined to the chip's grid.

Signals route on Metal1 to Metal5, and the supply uses Metal5 to TopMetal2. The static IR drop must stay within 3% of the supply on each rail (36 mV at 1.2 V), with the block fed at its TopMetal2 pins. The strap widths and pitches are set in the power-grid script and are held to that limit by the static IR-drop analysis of sign-off.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner
   * - Input port to first register
     - 8.68 - 3.5 input delay - 0.26 uncertainty = 4.92 ns
   * - ``out_ready`` to first register
     - 8.68 - 4.3 - 0.26 = 4.12 ns
   * - Output register to port
     - 8.68 - 4.3 output delay - 0.26 = 4.12 ns
   * - APB in and out
     - 20 - 9 - 0.6 = 10.4 ns
   * - SRAM read to capture register
     - 8.68 - 6.9 - 0.9 - 0.15 - 0.26 = 0.47 ns left
   * - Register to SRAM inputs
     - About 7 ns, with a hold requirement of 0.3 to 1.05 ns at the SRAM pins

The SRAM read path is the tightest in the block. The macro's clock to output is 6.42 to 6.56 ns in the slow Liberty over its load and slew range, and 6.9 ns with the 5% derate. The buffer, the wire and the four-way select take 0.9 ns, the capture register's setup 0.15 ns and the uncertainty 0.26 ns, which leaves about 0.4 ns. Nothing but the four-way select may sit between the macro outputs and the capture register. The SRAM clock pins are clocked earlier than the capture registers, which helps the read path and the hold at the SRAM inputs.

Port budgets count from the mean clock arrival. Placed timing at the slow corner, with scan flip-flops, clock gates, 5% OCV and the uncertainty, must be within 5% of the period before routing starts, which is a worst slack of -0.43 ns.

Sizing
======

The sizing parameter is ``GUARD_TAPS``, from 1 to 4, planned at 2. Each guard tap adds one 128-way 14-bit select with its pipeline, about 2,200 cells in the unit synthesis of the matcher (11,547, 13,759, 16,085 and 18,151 cells for one to four taps). ``GUARD_TAPS`` takes the value whose total cell count lies nearest 31,000, and throughput does not depend on the choice. The first synthesis of the whole block gives 77,910 logic cells with one guard tap, above 31,000 for every value, so ``GUARD_TAPS`` is 1. The exact resolver takes 36,803 of them. The counts per unit are recorded in ``runs/``.

The planned size of the block is therefore about 78,000 logic cells at one guard tap, because of the exact resolver. Synthesis of the RTL with the resolver's per-group candidate copies (``make synth`` at ``f792ebb``) gives 78,518 logic cells, which are the 94,731 cells less 16,179 buffers and 34 tie cells, and 37,391 of them are in the resolver. The outline stays the one fixed at RTL freeze, a core of 3,304.32 x 1,651.86 um in a die of 3,339.32 x 1,686.86 um, so this netlist fills the core to 53.4%. In the release run (``runs/28-release-run-with-fixed-antenna-rounds.rst``) sign-off's size check counts 78,509 logic cells (94,722 cells less buffers and ties) in the final synthesis, at most 93,000.
