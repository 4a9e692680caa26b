# Reference model of ddm

from dataclasses import dataclass, field, replace

BINS = 128
GUARD_TAPS = 1
MAGNITUDE_LIMIT = 16383
SLOTS = 16
FIFO_DEPTH = 8
RECORD_WORDS = 5
RING_ENTRIES = 256
RETIRE_LAG = 15

# Cycle offsets from the last beat of a gate on the port
GATE_DONE_CYCLE = 136
FIRST_DESCRIPTOR_CYCLE = 138

# Crossing latencies in clk cycles.  They are not cycle exact, so the
# generator checks every case again with short and long latencies.
NOMINAL_DELAYS = {
    "commit_stage": 12,
    "commit_release": 12,
    "snapshot": 8,
    "list_request": 8,
    "pclk_access": 7,
    "core_access": 30,
    "core_ready": 7,
}
SHORT_DELAYS = {name: max(2, value // 3) for name, value in NOMINAL_DELAYS.items()}
LONG_DELAYS = {name: value * 3 for name, value in NOMINAL_DELAYS.items()}
LONG_DELAYS.update(pclk_access=10, core_access=45)

# CORE_READY follows the core's release from reset by a fixed count of pclk
# edges, so its spread is one pclk period either way of the nominal value.
SHORT_DELAYS.update(core_ready=5)
LONG_DELAYS.update(core_ready=10)
PCLK_NS = 20.0
CLK_NS = 8.68

ID_VALUE = 0x44444D01

# Register offsets
ID = 0x000
CTRL = 0x004
THRESHOLD = 0x008
TX_OFFSET = 0x00C
GUARD_OFFSET = 0x010
COMMIT = 0x014
IRQ_STATUS = 0x018
IRQ_ENABLE = 0x01C
FRAME_NUMBER = 0x020
FRAME_START = 0x024
FRAME_COUNT = 0x028
WRITE_SEQ = 0x02C
STRAY_COUNT = 0x030
RETIRED_COUNT = 0x034
GATE_INDEX = 0x038
CORE_STATUS = 0x03C
LIST_SEQ = 0x040
LIST_LO = 0x044
LIST_HI = 0x048

CONFIG_REGISTERS = (CTRL, THRESHOLD, TX_OFFSET, GUARD_OFFSET)
CORE_REGISTERS = (FRAME_NUMBER, FRAME_START, FRAME_COUNT, WRITE_SEQ, STRAY_COUNT,
                  RETIRED_COUNT, GATE_INDEX, CORE_STATUS)
READ_ONLY = (ID, LIST_LO, LIST_HI) + CORE_REGISTERS
MAPPED = CONFIG_REGISTERS + (COMMIT, IRQ_STATUS, IRQ_ENABLE, LIST_SEQ) + READ_ONLY

# Interrupt bits
FRAME_DONE = 1
COMMIT_DONE = 2
RETIRED = 4
LIST_OVERRUN = 8

# APB operation kinds
WRITE = 0
READ = 1
READ_IGNORE = 2
APB_RESET = 3
READ_SET = 4


# Arithmetic of the scoring path

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_magnitude(word, mag_shift):
    total = 0
    for channel in range(4):
        i = abs(signed16(word >> (32 * channel)))
        q = abs(signed16(word >> (32 * channel + 16)))
        total += max(i, q) + (min(i, q) >> 1)
    return min(total >> mag_shift, MAGNITUDE_LIMIT)


def gate_scores(magnitudes, tx_off, guard_off):
    scores = []
    for shift in range(BINS):
        tx_sum = sum(magnitudes[(shift + offset) % BINS] for offset in tx_off)
        guard_sum = sum(magnitudes[(shift + offset) % BINS] for offset in guard_off[:GUARD_TAPS])
        scores.append(tx_sum - guard_sum)
    return scores


def noise_estimate(magnitudes):
    return sum(magnitudes) >> 7


def gate_threshold(noise, threshold):
    return (noise * threshold) >> 4


def stronger(a, b):
    """True when candidate a = (shift, score) is stronger than b."""
    return a[1] > b[1] or (a[1] == b[1] and a[0] < b[0])


def covered_bins(shift, tx_off):
    return {(shift + offset) % BINS for offset in tx_off}


def resolve_per_bin(candidates, tx_off):
    """Bin-table resolver: candidates as (shift, score) in shift order."""
    best = [None] * BINS
    kept = {}
    for shift, score in candidates:
        taken = 0
        for offset in tx_off:
            position = (shift + offset) % BINS
            owner = best[position]
            if owner is None or score > owner[1]:
                if owner is not None:
                    kept.pop(owner[0], None)
                best[position] = (shift, score)
                taken += 1
        if taken == len(tx_off):
            kept[shift] = score
    return sorted(kept.items(), key=lambda item: (-item[1], item[0]))


def resolve_order_free(candidates, tx_off):
    """A candidate is a target when no stronger candidate shares a bin with it."""
    targets = []
    for candidate in candidates:
        bins = covered_bins(candidate[0], tx_off)
        if not any(stronger(other, candidate) and bins & covered_bins(other[0], tx_off)
                   for other in candidates if other is not candidate):
            targets.append(candidate)
    return sorted(targets, key=lambda item: (-item[1], item[0]))


@dataclass
class Config:
    enable: int = 0
    mag_shift: int = 0
    threshold: int = 0
    tx_off: tuple = (0, 0, 0, 0)
    guard_off: tuple = (0, 0, 0, 0)


@dataclass
class GateResult:
    magnitudes: list
    scores: list
    noise: int
    threshold: int
    candidates: list
    targets: list


def score_gate(words, mag_shifts, config):
    magnitudes = [beat_magnitude(word, shift) for word, shift in zip(words, mag_shifts)]
    scores = gate_scores(magnitudes, config.tx_off, config.guard_off)
    noise = noise_estimate(magnitudes)
    threshold = gate_threshold(noise, config.threshold)
    candidates = [(shift, score) for shift, score in enumerate(scores) if score > threshold]
    targets = resolve_per_bin(candidates, config.tx_off)[:8]
    return GateResult(magnitudes, scores, noise, threshold, candidates, targets)


# Word formats

def pack_descriptor(score, shift, index, last, gate_number, slot, frame):
    return ((score & 0x3FFFF)
            | shift << 18
            | index << 25
            | last << 28
            | gate_number << 29
            | slot << 39
            | (frame & 0x1F) << 43)


def unpack_descriptor(value):
    score = value & 0x3FFFF
    if score & 0x20000:
        score -= 0x40000
    return {
        "score": score,
        "shift": value >> 18 & 0x7F,
        "index": value >> 25 & 0x7,
        "last": value >> 28 & 1,
        "gate_number": value >> 29 & 0x3FF,
        "slot": value >> 39 & 0xF,
        "frame": value >> 43 & 0x1F,
    }


def header_word(descriptor, noise, gate_number, frame):
    fields = unpack_descriptor(descriptor)
    return ((fields["score"] & 0x3FFFF)
            | fields["shift"] << 32
            | fields["index"] << 48
            | fields["last"] << 51
            | noise << 64
            | gate_number << 96
            | (frame & 0xFFFF) << 112)


def bank_of(index, position):
    return 2 * (index & 1) + ((index >> 1 & 1) ^ (position & 1))


def decode_config(registers):
    ctrl = registers[CTRL]
    tx = registers[TX_OFFSET]
    guard = registers[GUARD_OFFSET]
    return Config(
        enable=ctrl & 1,
        mag_shift=ctrl >> 4 & 0xF,
        threshold=registers[THRESHOLD] & 0xFF,
        tx_off=tuple(tx >> (8 * t) & 0x7F for t in range(4)),
        guard_off=tuple(guard >> (8 * g) & 0x7F for g in range(4)),
    )


def register_mask(address):
    if address == CTRL:
        return 0xF1
    if address == THRESHOLD:
        return 0xFF
    if address == TX_OFFSET:
        return 0x7F7F7F7F
    if address == GUARD_OFFSET:
        return sum(0x7F << (8 * g) for g in range(GUARD_TAPS))
    return 0xFFFFFFFF


# Stimulus and results

@dataclass
class Stim:
    rst_n: int = 1
    in_valid: int = 0
    in_sof: int = 0
    out_ready: int = 1
    in_data: int = 0


@dataclass
class ApbOp:
    start: int
    address: int = 0
    data: int = 0
    kind: int = READ_IGNORE
    exact: bool = True
    note: str = ""
    result_data: int = 0
    result_error: int = 0
    effective: int = 0


@dataclass
class Gate:
    index: int
    frame: int
    number: int
    last_cycle: int
    mark: bool
    config: Config
    result: GateResult


@dataclass
class Record:
    gate: "Gate"
    descriptor: int
    words: list = field(default_factory=list)


class Ddm:
    def __init__(self, stim, ops, delays=None):
        self.delays = dict(NOMINAL_DELAYS if delays is None else delays)
        self.stim = stim
        self.ops = [replace(op) for op in ops]
        assert all(a.start <= b.start for a, b in zip(self.ops, self.ops[1:])), "APB operations out of order"

        self.transfers = []
        self.gates = []
        self.buffer_trace = []
        self.events = []
        self.retired_records = []
        self.records = []
        self.snapshots = {}
        self.commit_accepts = {}
        self.status_trace = []
        self.apb_reset_state()
        self.registers = {CTRL: None, THRESHOLD: None, TX_OFFSET: None, GUARD_OFFSET: None}

        # Memory contents survive both resets
        self.buffer = {}
        self.ring = [0] * RING_ENTRIES
        self.core_reset()

    # Reset states

    def apb_reset_state(self):
        self.request = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.list_seq = 0
        self.list_hi = 0

    def core_reset(self):
        self.request = 0
        self.busy_until = None
        self.staged = None
        self.staged_loaded = False
        self.disable_waiting = False
        self.disable_cycle = 0
        self.config = Config()
        self.bin = 0
        self.gate_index = 0
        self.gate_number = 0
        self.frame = 0xFFFF
        self.words = []
        self.shifts = []
        self.mark_pending = False
        self.stray = 0
        self.schedule = {}
        self.write_seq = 0
        self.gate_table = [None] * SLOTS
        self.open_frame = None
        self.frame_number = 0
        self.frame_start = 0
        self.frame_count = 0
        self.retired = 0
        self.list_queue = []
        self.current = 0
        self.active = False
        self.entry = None
        self.count = 0
        self.fetch = 0
        self.issue = 0
        self.extract_tx = (0, 0, 0, 0)
        self.descriptor_state = "EMPTY"
        self.descriptor = None
        self.engine = None
        self.engine_tap = 0
        self.fill = 0
        self.fifo = []
        self.pushes = {}
        self.out_valid = 0
        self.out_last = 0
        self.out_data = 0

    # State queries

    def core_ready(self, cycle):
        """CORE_READY as the APB side sees it: it rises a crossing delay after the core leaves reset."""
        first = max(0, cycle - 2 - self.delays["core_ready"])
        return all(self.stim[c].rst_n for c in range(first, min(cycle + 1, len(self.stim))))

    def reset_at(self, cycle):
        return any(self.stim[c].rst_n == 0 for c in range(max(0, cycle - 2), cycle + 1)
                   if c < len(self.stim))

    def busy(self, cycle):
        return self.staged is not None or (self.busy_until is not None and cycle < self.busy_until)

    def pending(self, cycle):
        return bool(self.request) or self.busy(cycle)

    def event(self, cycle, name, value=0):
        self.events.append((cycle, name, value))

    def raise_irq(self, bit):
        self.irq_status |= bit

    # Run

    def run(self):
        apb_free = 0
        for op in self.ops:
            op.effective = max(op.start, apb_free)
            apb_free = op.effective + self.op_cycles(op)
        self.ops_by_cycle = {}
        for op in self.ops:
            self.ops_by_cycle.setdefault(op.effective, []).append(op)

        for cycle in range(len(self.stim)):
            self.step(cycle)
        return self

    def op_cycles(self, op):
        if op.kind == APB_RESET:
            return int(op.data * PCLK_NS / CLK_NS) + 4
        if op.kind != WRITE and (op.address in CORE_REGISTERS or op.address == LIST_LO):
            return self.delays["core_access"]
        return self.delays["pclk_access"]

    def step(self, cycle):
        self.core_step(cycle)
        self.status_trace.append(self.status_tuple())

    def status_tuple(self):
        return tuple(self.status_value(address) for address in CORE_REGISTERS)

    def core_step(self, cycle):
        line = self.stim[cycle]

        # Hold the core in reset through the synchronizer
        if self.reset_at(cycle):
            self.core_reset()
            self.buffer_trace.append(None)
            for op in self.ops_by_cycle.get(cycle, []):
                self.apb_access(op, cycle)
            return

        for op in self.ops_by_cycle.get(cycle, []):
            self.apb_access(op, cycle)

        x_start = self.current
        active_start = self.active
        index_start = self.gate_index
        w_start = self.write_seq

        # Input stage
        write = None
        retire = False
        beat = self.stim[cycle - 1] if cycle > 0 else None
        if beat is not None and beat.in_valid and not self.reset_at(cycle - 1):
            write, retire = self.input_beat(cycle, beat, x_start)

        # Resolver writes in this cycle
        resolver_write = any(kind == "descriptor" for kind, _ in self.schedule.get(cycle, []))

        # Extraction
        read, fetched = self.extract(cycle, write, retire, resolver_write, w_start)

        # Spectra buffer trace and write
        self.buffer_trace.append((write, read))
        if write is not None:
            self.buffer[(write[0], write[1])] = write[2]

        # Host list read arbitration
        self.host_list(cycle, resolver_write or fetched)

        # Gate done and descriptor writes
        for kind, item in self.schedule.pop(cycle, []):
            if kind == "gate_done":
                self.gate_done(cycle, item)
            else:
                self.ring[self.write_seq % RING_ENTRIES] = item
                self.write_seq = (self.write_seq + 1) & 0xFFFF

        # Output register
        self.output(cycle, line)

        # Acknowledge a disabling commit once the pipeline is empty
        if (self.disable_waiting and cycle > self.disable_cycle
                and x_start == index_start and not active_start):
            self.disable_waiting = False
            self.commit_done(cycle)
            if self.open_frame is not None:
                self.close_frame(cycle, w_start)

        # Core side of the commit and status snapshots
        self.core_requests(cycle)

    # Input stage

    def input_beat(self, cycle, beat, x_start):
        staged = self.staged if self.staged is not None and not self.staged_loaded else None
        if beat.in_sof and staged is not None:
            self.staged_loaded = True
            self.config = replace(staged)
            if not staged.enable:
                self.stray = (self.stray + 1) & 0xFFFF
                self.bin = 0
                self.words = []
                self.shifts = []
                self.disable_waiting = True
                self.disable_cycle = cycle
                self.event(cycle, "load", 0)
                return None, False
            self.mark_pending = True
            self.event(cycle, "load", 1)
        elif not self.config.enable:
            self.stray = (self.stray + 1) & 0xFFFF
            return None, False

        if beat.in_sof:
            self.frame = (self.frame + 1) & 0xFFFF
            self.gate_number = 0
            self.bin = 0
            self.words = []
            self.shifts = []

        retire = False
        if self.bin == 0:
            lag = (self.gate_index - x_start) & 0xFFFF
            retire = lag >= RETIRE_LAG

        slot = self.gate_index & 0xF
        write = (slot, self.bin, beat.in_data)
        self.words.append(beat.in_data)
        self.shifts.append(self.config.mag_shift)

        if self.bin == BINS - 1:
            self.complete_gate(cycle - 1)
            self.bin = 0
        else:
            self.bin += 1
        return write, retire

    def complete_gate(self, last_cycle):
        result = score_gate(self.words, self.shifts, self.config)
        gate = Gate(self.gate_index, self.frame, self.gate_number, last_cycle,
                    self.mark_pending, replace(self.config), result)
        self.gates.append(gate)
        self.mark_pending = False
        self.schedule.setdefault(last_cycle + GATE_DONE_CYCLE, []).append(("gate_done", gate))
        for i, (shift, score) in enumerate(result.targets):
            last = int(i == len(result.targets) - 1)
            descriptor = pack_descriptor(score, shift, i, last, gate.number, gate.index & 0xF, gate.frame)
            self.schedule.setdefault(last_cycle + FIRST_DESCRIPTOR_CYCLE + 2 * i, []).append(("descriptor", descriptor))
        self.gate_index = (self.gate_index + 1) & 0xFFFF
        self.gate_number = (self.gate_number + 1) & 0x3FF
        self.words = []
        self.shifts = []

    # Detection list and gate table

    def gate_done(self, cycle, gate):
        entry = {"gate": gate, "first": self.write_seq, "count": len(gate.result.targets)}
        self.gate_table[gate.index & 0xF] = entry
        if self.open_frame is not None and self.open_frame[0] != gate.frame:
            self.close_frame(cycle, self.write_seq)
        if self.open_frame is None:
            self.open_frame = (gate.frame, self.write_seq)

    def close_frame(self, cycle, write_seq):
        frame, start = self.open_frame
        self.frame_number = frame
        self.frame_start = start
        self.frame_count = (write_seq - start) & 0xFFFF
        self.open_frame = None
        self.raise_irq(FRAME_DONE)
        self.event(cycle, "frame_done", frame)

    def host_list(self, cycle, busy):
        if not self.list_queue or busy:
            return
        request, op = self.list_queue[0]
        if cycle < request:
            return
        self.list_queue.pop(0)
        distance = (self.write_seq - op.sequence) & 0xFFFF
        if 1 <= distance <= RING_ENTRIES:
            value = self.ring[op.sequence % RING_ENTRIES]
            op.result_data = value & 0xFFFFFFFF
            op.result_error = 0
            self.list_hi = value >> 32
            self.list_seq = (op.sequence + 1) & 0xFFFF
            self.event(cycle, "list_read", op.sequence)
        else:
            op.result_data = 0
            op.result_error = 1
            if RING_ENTRIES < distance <= 32768:
                self.raise_irq(LIST_OVERRUN)
                self.event(cycle, "list_overrun", op.sequence)

    # Extraction

    def extract(self, cycle, write, retire, resolver_write, w_start):
        read = None
        x = self.current

        # Enter the current gate
        if not self.active:
            entry = self.gate_table[x & 0xF]
            if entry is not None and entry["gate"].index == x:
                if entry["gate"].mark:
                    self.extract_tx = self.staged.tx_off
                    self.commit_done(cycle)
                if retire:
                    self.retire(cycle, entry["count"], entry["gate"])
                    self.current = (x + 1) & 0xFFFF
                    return None, False
                self.active = True
                self.entry = entry
                self.count = entry["count"]
                self.fetch = 0
                self.issue = 0
                self.event(cycle, "enter", x)
                if self.count == 0:
                    self.active = False
                    self.current = (x + 1) & 0xFFFF
                return None, False
            assert not retire, "retirement of a gate without a table entry"
            return None, False

        # Retire a lagging gate
        if retire:
            self.retire(cycle, self.count - self.issue, self.entry["gate"])
            self.count = self.issue
            self.descriptor_state = "EMPTY"
            self.descriptor = None

        # Header issue
        header = (self.descriptor_state == "FULL" and self.engine is None
                  and self.fill <= FIFO_DEPTH - RECORD_WORDS and not retire)

        # Descriptor fetch
        sequence = (self.entry["first"] + self.fetch) & 0xFFFF
        written = 1 <= ((w_start - sequence) & 0xFFFF) <= 32768
        fetch = (self.fetch < self.count and written and not resolver_write and not retire
                 and (self.descriptor_state == "EMPTY" or (self.descriptor_state == "FULL" and header)))

        # Bin read
        engine_start = self.engine
        finished = False
        if engine_start is not None:
            position = (unpack_descriptor(engine_start.descriptor)["shift"] + self.extract_tx[self.engine_tap]) % BINS
            slot = x & 0xF
            granted = write is None or bank_of(write[0], write[1]) != bank_of(slot, position)
            word = self.buffer.get((slot, position)) if granted else None
            read = ("bin", slot, position, granted, word)
            if granted:
                engine_start.words.append(word)
                self.push(cycle + 2, word, self.engine_tap == 3)
                self.engine_tap += 1
                if self.engine_tap == 4:
                    self.engine = None
                    finished = self.issue == self.count
        elif retire:
            finished = True

        if self.descriptor_state == "PENDING":
            self.descriptor_state = "FULL"

        if header:
            gate = self.entry["gate"]
            word = header_word(self.descriptor, gate.result.noise, gate.number, gate.frame)
            self.engine = Record(gate, self.descriptor, [word])
            self.records.append(self.engine)
            self.engine_tap = 0
            self.push(cycle + 2, word, False)
            self.fill += RECORD_WORDS
            self.issue += 1
            self.descriptor_state = "EMPTY"
            self.descriptor = None
            self.event(cycle, "header", x)

        if fetch:
            self.descriptor = self.ring[sequence % RING_ENTRIES]
            self.descriptor_state = "PENDING"
            self.fetch += 1

        if finished:
            self.active = False
            self.current = (x + 1) & 0xFFFF
            self.event(cycle, "finish", x)
        return read, fetch

    def retire(self, cycle, dropped, gate):
        self.retired = (self.retired + dropped) & 0xFFFF
        self.raise_irq(RETIRED)
        self.event(cycle, "retire", gate.index)
        self.retired_records.append((gate.index, dropped))

    def push(self, cycle, word, last):
        assert cycle not in self.pushes, "two FIFO pushes in one cycle"
        self.pushes[cycle] = (word, int(last))

    def output(self, cycle, line):
        if self.out_valid and line.out_ready:
            self.transfers.append((cycle, self.out_last, self.out_data))
        if not self.out_valid or line.out_ready:
            if self.fifo:
                self.out_data, self.out_last = self.fifo.pop(0)
                self.out_valid = 1
                self.fill -= 1
            else:
                self.out_valid = 0
        pushed = self.pushes.pop(cycle, None)
        if pushed is not None:
            self.fifo.append(pushed)
            assert len(self.fifo) <= FIFO_DEPTH, "FIFO overflow"

    # Commit

    def commit_done(self, cycle):
        self.staged = None
        self.staged_loaded = False
        self.busy_until = cycle + self.delays["commit_release"]
        if self.request:
            self.raise_irq(COMMIT_DONE)
        self.request = 0
        self.event(cycle, "commit_done")

    def core_requests(self, cycle):
        accept = self.commit_accepts.pop(cycle, None)
        if accept is not None and self.request and self.staged is None:
            self.staged = decode_config(accept)
            self.staged_loaded = False
            self.busy_until = None
            self.event(cycle, "staged", self.staged.enable)
            if not self.config.enable and not self.staged.enable:
                self.config = replace(self.staged)
                self.commit_done(cycle)
        for op in self.snapshots.pop(cycle, []):
            op.result_data = self.status_value(op.address)
            op.result_error = 0

    def status_value(self, address):
        values = {
            FRAME_NUMBER: self.frame_number,
            FRAME_START: self.frame_start,
            FRAME_COUNT: self.frame_count,
            WRITE_SEQ: self.write_seq,
            STRAY_COUNT: self.stray,
            RETIRED_COUNT: self.retired,
            GATE_INDEX: self.gate_index,
            CORE_STATUS: self.config.enable | (int(self.staged is not None) << 1),
        }
        return values[address]

    # APB side

    def apb_access(self, op, cycle):
        op.result_data = 0
        op.result_error = 0
        address = op.address
        if op.kind == APB_RESET:
            self.apb_reset_state()
            return
        if op.kind == WRITE:
            self.apb_write(op, cycle, address)
        else:
            self.apb_read(op, cycle, address)

    def apb_write(self, op, cycle, address):
        if address not in MAPPED or address in READ_ONLY:
            op.result_error = 1
        elif address in CONFIG_REGISTERS:
            if self.pending(cycle):
                op.result_error = 1
            else:
                self.registers[address] = op.data & register_mask(address)
        elif address == COMMIT:
            if self.pending(cycle) or not self.core_ready(cycle):
                op.result_error = 1
            elif op.data & 1:
                self.request = 1
                snapshot = dict(self.registers)
                assert None not in snapshot.values(), "commit of unwritten configuration"
                self.commit_accepts[cycle + self.delays["commit_stage"]] = snapshot
                self.event(cycle, "commit_request")
        elif address == IRQ_STATUS:
            self.irq_status &= ~op.data & 0xF
        elif address == IRQ_ENABLE:
            self.irq_enable = op.data & 0xF
        elif address == LIST_SEQ:
            self.list_seq = op.data & 0xFFFF

    def apb_read(self, op, cycle, address):
        if address not in MAPPED:
            op.result_error = 1
        elif address == ID:
            op.result_data = ID_VALUE
        elif address in CONFIG_REGISTERS:
            value = self.registers[address]
            op.result_data = 0 if value is None else value
        elif address == COMMIT:
            op.result_data = int(bool(self.pending(cycle))) | (int(self.core_ready(cycle)) << 1)
        elif address == IRQ_STATUS:
            op.result_data = self.irq_status
        elif address == IRQ_ENABLE:
            op.result_data = self.irq_enable
        elif address == LIST_SEQ:
            op.result_data = self.list_seq
        elif address == LIST_HI:
            op.result_data = self.list_hi
        elif not self.core_ready(cycle):
            op.result_error = 1
        elif any(self.reset_at(c) for c in range(cycle, cycle + self.delays["snapshot"] + 1)):
            op.result_error = 1
        elif address == LIST_LO:
            op.sequence = self.list_seq
            self.list_queue.append((cycle + self.delays["list_request"], op))
        else:
            self.snapshots.setdefault(cycle + self.delays["snapshot"], []).append(op)


def simulate(stim, ops, delays=None):
    return Ddm(stim, ops, delays).run()
