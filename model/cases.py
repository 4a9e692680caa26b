# Bench cases for ddm

from dataclasses import replace

from ddm_model import (BINS, COMMIT, CORE_STATUS, CTRL, FRAME_COUNT, FRAME_NUMBER, FRAME_START,
                       GATE_INDEX, GUARD_OFFSET, ID, IRQ_ENABLE, IRQ_STATUS, LIST_HI, LIST_LO,
                       LIST_SEQ, READ_SET, RETIRED_COUNT, STRAY_COUNT, THRESHOLD, TX_OFFSET, WRITE_SEQ,
                       Config, covered_bins, resolve_per_bin, score_gate)
from scenes import (Case, class_levels, cluster_levels, exact_spectrum, noise_word, quiet_scene,
                    random_scene, target_levels, target_scene)

GATE = BINS
FIRST_ENTER = 127 + 137
RELOAD = 90

FRAME_DONE_BIT = 1
FIRST_ACCESS = 40

WORKLOAD_CONFIG = Config(enable=1, mag_shift=1, threshold=20, tx_off=(0, 17, 45, 82), guard_off=(9, 0, 0, 0))


def frame(case, config, counts, sof=True, low=700, high=2400, noise=10):
    """Send back-to-back gates with the given target counts."""
    for number, count in enumerate(counts):
        if count:
            words, _ = target_scene(case.rng, config, count, low, high, noise)
        else:
            words, _ = quiet_scene(case.rng, config, noise)
        case.gate(words, sof=sof and number == 0, planned=count)


def next_commit(sof):
    """First cycle for the next commit after a frame that starts at sof."""
    return sof + FIRST_ENTER + RELOAD


def status_reads(case, start, addresses, spacing=40):
    for number, address in enumerate(addresses):
        case.read(start + number * spacing, address, note="status %#x" % address)
    return start + len(addresses) * spacing


def expect_read(case, op, value):
    def check(model):
        result = model.ops[case.ops.index(op)]
        if result.result_data != value:
            raise RuntimeError("%s: %s reads %#x, planned %#x" % (case.name, op.note, result.result_data, value))
    case.checks.append(check)


def expect_error(case, op, error):
    op.expect_error = error
    return op


def workload():
    case = Case("workload", 101, "Back-to-back gates with eight targets each and no backpressure; "
                "gives the gate_cycles, targets_per_gate and latency_cycles figures", workload=True)
    case.power_up()
    sof = case.configure(FIRST_ACCESS, WORKLOAD_CONFIG)
    case.until(sof)
    frame(case, WORKLOAD_CONFIG, [8] * 25, low=700, high=2400, noise=12)
    end = case.now
    expect_read(case, case.read(end + 300, WRITE_SEQ, note="write sequence"), 200)
    expect_read(case, case.read(end + 340, GATE_INDEX, note="gate index"), 25)
    case.read(end + 380, CORE_STATUS, note="core status")
    case.finish(440)
    return case


def backpressure():
    case = Case("backpressure", 202, "out_ready low until extraction lags fifteen gates and lagging "
                "gates are retired, one with a record in the engine, a commit loaded during the lag, "
                "five-gate frames, header noise estimates that differ gate to gate")
    config = Config(enable=1, mag_shift=1, threshold=64, tx_off=(0, 23, 51, 90), guard_off=(11, 0, 0, 0))
    moved = Config(enable=1, mag_shift=1, threshold=64, tx_off=(3, 30, 61, 99), guard_off=(17, 0, 0, 0))
    case.power_up()
    sof = case.configure(FIRST_ACCESS, config)
    case.until(sof)

    # The second frame loads new offsets while extraction is stalled in the first
    case.configure(next_commit(sof), moved)
    for number in range(25):
        count = case.rng.randint(2, 6)
        noise = case.rng.choice((3, 8, 16, 30))
        scene = config if number < 5 else moved
        words, _ = target_scene(case.rng, scene, count, 300 + 100 * number, 900 + 120 * number, noise)
        case.gate(words, sof=number % 5 == 0, planned=count)
    stall = sof + 127 + 150
    case.hold_ready_low(stall, stall + 16 * GATE)

    # Let one record start just before gate 1 is retired, so the record drains whole
    retire = sof + 16 * GATE + 1
    case.release_ready(retire - 4, retire - 1)
    for cycle in range(stall + 16 * GATE, stall + 21 * GATE):
        if case.rng.random() < 0.6:
            case.hold_ready_low(cycle, cycle)
    end = case.now
    case.idle(900)
    start = status_reads(case, end + 700, (RETIRED_COUNT, WRITE_SEQ, FRAME_NUMBER, FRAME_START, FRAME_COUNT))
    case.read(start, IRQ_STATUS, note="interrupt status")
    case.write(start + 40, IRQ_STATUS, 0xF)
    expect_read(case, case.read(start + 80, IRQ_STATUS, note="cleared status"), 0)

    def retired(model):
        if not model.retired_records:
            raise RuntimeError("backpressure: no gate retired")
        retires = {value: cycle for cycle, name, value in model.events if name == "retire"}
        finishes = {value: cycle for cycle, name, value in model.events if name == "finish"}
        entries = {value: cycle for cycle, name, value in model.events if name == "enter"}
        if finishes[1] <= retires[1]:
            raise RuntimeError("backpressure: gate 1 is retired with no record in the engine")
        done = {gate.index: gate.last_cycle + 136 for gate in model.gates}
        if not (model.gates[5].mark and entries[4] > done[5] and entries[5] > done[6]):
            raise RuntimeError("backpressure: the marked gate 5 does not wait in the gate table")
    case.checks.append(retired)
    case.finish(200)
    return case


def core_reset():
    case = Case("core_reset", 303, "rst_n alone in mid-traffic with records in flight and a staged "
                "commit, a beat and APB accesses in the first cycle after the reset, then a new commit, "
                "and rst_n again while a status read and a list read wait for the core")
    first = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 19, 53, 88), guard_off=(7, 0, 0, 0))
    second = Config(enable=1, mag_shift=2, threshold=40, tx_off=(3, 30, 64, 101), guard_off=(15, 0, 0, 0))
    third = Config(enable=1, mag_shift=1, threshold=56, tx_off=(0, 26, 61, 95), guard_off=(13, 0, 0, 0))
    case.power_up()
    sof = case.configure(FIRST_ACCESS, first)
    case.until(sof)
    frame(case, first, [5, 6, 4, 6])
    case.configure(next_commit(sof), second)

    # Stop in gate 4 at bin 60 with the FIFO full
    words, _ = target_scene(case.rng, first, 5, 700, 2400, 10)
    case.gate(words[:60])
    reset = case.now
    case.hold_ready_low(reset - 60, reset)
    for position in range(60, 80):
        case.beat(words[position], rst_n=0 if position < 68 else 1)
    rise = reset + 8
    ready = rise + 2

    # Read while the core is out of reset but CORE_READY is still low (until about line rise + 9)
    expect_error(case, case.read(rise + 6, FRAME_NUMBER, note="status before CORE_READY rises"), 1)
    case.read(rise + 6, ID, note="identification after core reset")
    expect_read(case, case.read(rise + 40, FRAME_NUMBER, note="status once the core is ready"), 0)
    expect_read(case, case.read(ready + 150, COMMIT, note="commit after reset"), 2)
    expect_read(case, case.read(ready + 190, STRAY_COUNT, note="strays after reset"), 10)
    status_reads(case, ready + 230, (WRITE_SEQ, GATE_INDEX, CORE_STATUS, FRAME_NUMBER))
    sof = case.configure(ready + 420, third)
    case.until(sof)
    frame(case, third, [6, 3, 7, 5])
    frame(case, third, [4])
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (FRAME_NUMBER, FRAME_START, FRAME_COUNT, WRITE_SEQ))

    # Reads still waiting for the core when rst_n falls
    cut = end + 560
    expect_error(case, case.read(cut - 2, FRAME_NUMBER, note="status read cut by a core reset"), 1)
    case.until(cut)
    case.idle(8, rst_n=0)
    cut += 200
    case.write(cut - 40, LIST_SEQ, 0)
    expect_error(case, case.read(cut - 2, LIST_LO, note="list read cut by a core reset"), 1)
    case.until(cut)
    case.idle(8, rst_n=0)
    case.finish(100)
    return case


def apb_reset():
    case = Case("apb_reset", 404, "presetn alone in mid-traffic and while a commit is pending, "
                "accesses right after presetn ends, records keep flowing")
    first = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 22, 57, 93), guard_off=(10, 0, 0, 0))
    second = Config(enable=1, mag_shift=0, threshold=52, tx_off=(1, 27, 66, 104), guard_off=(14, 0, 0, 0))
    case.power_up()
    sof = case.configure(FIRST_ACCESS, first)
    case.until(sof)
    frame(case, first, [4, 6, 5, 3, 6, 4, 5, 6])
    case.write(450, IRQ_ENABLE, 0x5)
    case.write(470, LIST_SEQ, 0x1234)
    expect_read(case, case.read(490, IRQ_ENABLE, note="interrupt enable"), 0x5)

    # Reset the APB side in mid-traffic, with accesses queued behind the release
    after = case.apb_reset(600, 6)
    expect_read(case, case.read(after, ID, note="identification after presetn"), 0x44444D01)
    expect_read(case, case.read(after, STRAY_COUNT, note="core status after presetn"), 0)
    expect_read(case, case.read(640, IRQ_ENABLE, note="interrupt enable after presetn"), 0)
    expect_read(case, case.read(670, LIST_SEQ, note="list sequence after presetn"), 0)
    expect_read(case, case.read(700, IRQ_STATUS, note="interrupt status after presetn"), 0)
    expect_read(case, case.read(710, TX_OFFSET, note="configuration kept through presetn"), 0x5D391600)

    # Reset the APB side while a commit waits for in_sof
    commit = 760
    case.configure(commit - 40, second)
    after = case.apb_reset(commit + 60, 6)
    expect_error(case, case.write(after, CTRL, 0x21, note="configuration write while the load runs"), 1)
    expect_read(case, case.read(commit + 100, COMMIT, note="pending after presetn"), 3)
    expect_error(case, case.write(commit + 140, THRESHOLD, 0x10, note="threshold write while loading"), 1)
    expect_error(case, case.write(commit + 170, COMMIT, 1, note="commit while loading"), 1)
    expect_read(case, case.read(commit + 200, THRESHOLD, note="threshold unchanged"), second.threshold)
    sof = case.now
    frame(case, second, [5, 4, 6, 5])
    done = sof + FIRST_ENTER + 150
    expect_read(case, case.read(done, COMMIT, note="commit finished"), 2)
    expect_error(case, case.write(done + 40, THRESHOLD, 0x30, note="write after the load"), 0)
    expect_read(case, case.read(done + 80, THRESHOLD, note="threshold written"), 0x30)
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (FRAME_NUMBER, FRAME_START, FRAME_COUNT, WRITE_SEQ))
    case.finish(100)
    return case


def list_reset():
    case = Case("list_reset", 1313, "LIST_HI and LIST_SEQ cleared by presetn while the core side keeps "
                "the result of the last list read")
    config = Config(enable=1, mag_shift=1, threshold=40, tx_off=(0, 23, 61, 97), guard_off=(11, 0, 0, 0))
    case.power_up()
    sof = case.configure(FIRST_ACCESS, config)
    case.until(sof)
    frame(case, config, [3, 5, 4])
    end = case.now
    case.idle(400)
    start = status_reads(case, end + 300, (FRAME_NUMBER, FRAME_START, FRAME_COUNT, WRITE_SEQ))

    # Latch a descriptor of the second gate, whose buffer slot sets bits 47:32, then reset the APB side
    first = case.planned[0]
    case.write(start + 20, LIST_SEQ, first)
    expect_error(case, case.read(start + 40, LIST_LO, note="entry %d before presetn" % first), 0)
    high = case.read(start + 80, LIST_HI, note="entry %d high before presetn" % first)
    after = case.apb_reset(start + 120, 6)
    expect_read(case, case.read(after, LIST_HI, note="list high after presetn"), 0)
    expect_read(case, case.read(start + 160, LIST_SEQ, note="list sequence after presetn"), 0)

    # Latch again after the reset, from the newest entry
    newest = sum(case.planned) - 1
    case.write(start + 200, LIST_SEQ, newest)
    expect_error(case, case.read(start + 220, LIST_LO, note="newest entry after presetn"), 0)
    case.read(start + 260, LIST_HI, note="newest entry high after presetn")

    def high_latched(model):
        if model.ops[case.ops.index(high)].result_data == 0:
            raise RuntimeError("%s: %s reads 0, so the read after presetn cannot tell a kept value from "
                               "the reset value" % (case.name, high.note))
    case.checks.append(high_latched)
    case.finish(100)
    return case


def frames():
    case = Case("frames", 505, "in_sof in mid-gate with the gate index reused, stray beats while "
                "disabled and while an enable waits, one-gate and five-gate frames back to back")
    config = Config(enable=1, mag_shift=1, threshold=80, tx_off=(0, 18, 47, 86), guard_off=(8, 0, 0, 0))
    case.power_up()

    # Strays before any commit, one of them with in_sof
    case.until(20)
    for position in range(10):
        case.beat(noise_word(case.rng, 50), sof=int(position == 5))
    sof = case.configure(60, config)

    # Strays while the enable waits for in_sof
    case.until(150)
    for position in range(10):
        case.beat(noise_word(case.rng, 50))
    case.until(sof)
    expect_read(case, case.read(sof + 140, STRAY_COUNT, note="strays"), 20)
    words, _ = target_scene(case.rng, config, 4, 700, 2400, 10)
    case.gate(words, sof=True, planned=4)
    words, _ = target_scene(case.rng, config, 6, 700, 2400, 10)
    case.gate(words, planned=6, gap_at=40, gap=5)
    frame(case, config, [3, 8, 5], sof=False)

    # Abandon gate 1 of the next frame at bin 60
    frame(case, config, [5])
    words, _ = target_scene(case.rng, config, 7, 700, 2400, 10)
    case.gate(words[:60])
    frame(case, config, [6, 2])

    # One-gate frames back to back
    for count in (3, 8, 1, 5):
        frame(case, config, [count])

    # Five-gate frames
    frame(case, config, [2, 6, 4, 7, 3])
    frame(case, config, [5, 0, 8, 4, 6])
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (FRAME_NUMBER, FRAME_START, FRAME_COUNT, GATE_INDEX, WRITE_SEQ, STRAY_COUNT))
    case.finish(100)
    return case


def resolver_scene_three(config, offset):
    """Candidates B (10), C (30) and A (70) with C sharing a bin with each."""
    levels = target_levels([((10 + offset) % BINS, 1600), ((30 + offset) % BINS, 1200),
                            ((70 + offset) % BINS, 1000)], config.tx_off)
    return exact_spectrum(levels)


def resolver_scene_ghosts(rng, config, offset, attempts=5000):
    """One strong target whose ghosts come first and seven weaker real targets."""
    strong = 100
    for _ in range(attempts):
        shifts = [strong]
        used = covered_bins(strong, config.tx_off)
        while len(shifts) < 8:
            shift = rng.randrange(BINS)
            bins = covered_bins(shift, config.tx_off)
            if not bins & used:
                shifts.append(shift)
                used |= bins
        targets = [(strong, 4000)] + [(shift, 4 * rng.randint(110, 300)) for shift in shifts[1:]]
        targets = [((shift + offset) % BINS, level) for shift, level in targets]
        words = exact_spectrum(target_levels(targets, config.tx_off))
        result = score_gate(words, [0] * BINS, config)
        kept = sorted(shift for shift, _ in result.targets)
        ghosts = [shift for shift, score in result.candidates
                  if score > min(level for _, level in targets) * 4 and shift not in kept]
        if kept == sorted(shift for shift, _ in targets) and len(ghosts) >= 7:
            return words
    raise RuntimeError("no ghost scene")


def resolver_scene_five(offset):
    targets = [((shift + offset) % BINS, 1000) for shift in (0, 4, 8, 12)] + [((15 + offset) % BINS, 200)]
    config_offsets = (0, 21, 42, 63)
    return exact_spectrum(target_levels(targets, config_offsets))


# Offsets a quarter spectrum apart, so that 32 shifts can be kept at once
CLASS_CONFIG = Config(enable=1, mag_shift=0, threshold=32, tx_off=(0, 32, 64, 96), guard_off=(16, 0, 0, 0))
CLASS_TOP = (816, 800, 790, 780, 780, 770, 760, 760)
CLASS_RAISE = 240


def class_scene(rng, order, evicted=()):
    """32 kept shifts, with the CLASS_TOP scores on the classes of order."""
    scores = [60 * rng.randint(620, 740) for _ in range(BINS // 4)]
    for position, value in zip(order, CLASS_TOP):
        scores[position] = 60 * value
    levels = class_levels(scores, CLASS_CONFIG.tx_off, CLASS_CONFIG.guard_off)

    # Raise the guard bin of an evicted class's first shift only, so that the shift 32 above it
    # scores higher, takes its four bins once the kept set is full and refills the same entry.
    for position in evicted:
        levels[position + CLASS_CONFIG.guard_off[0]] += CLASS_RAISE
    return exact_spectrum(levels)


def refilled(position, evicted):
    return position + 32 * (position in evicted)


# Transmit offsets with one pair one bin apart and one pair two bins apart, in three placements:
# both inside the spectrum, the two-bin pair across the 127/0 wrap (126 and 0), and the one-bin
# pair across it (127 and 0). The pairs sit on tap indices in both orders.
FORWARD_CONFIGS = (
    Config(enable=1, mag_shift=0, threshold=120, tx_off=(52, 5, 50, 6), guard_off=(90, 0, 0, 0)),
    Config(enable=1, mag_shift=0, threshold=120, tx_off=(0, 41, 126, 40), guard_off=(80, 0, 0, 0)),
    Config(enable=1, mag_shift=0, threshold=120, tx_off=(0, 30, 127, 32), guard_off=(70, 0, 0, 0)),
)
FORWARD_MOVES = (52, 53, 50)

# Clusters of candidates on consecutive shifts as (shifts, levels, winner). Shifts one apart meet
# only through the one-bin pair and shifts two apart only through the two-bin pair, and no two
# clusters share a bin, so every shift in the table is a candidate and nothing else is.
# A level L scores 3L plus the sum of the cluster's levels, so equal levels score equal.
# Each scene ends with a cluster at shift 127, and its move places the second cluster at shift 0.
# Shift 127 scores at least as much as the winner among shifts 0 and 1 of the moved scene, on a bin
# that both take, so that a gate start that sees the previous gate's bins loses that winner.
FORWARD_CLUSTERS = (
    (
        ((126, 127), (1200, 2000), 127),
        ((76, 77, 78), (1200, 1600, 1400), 77),
        ((68, 69), (1600, 1200), 68),
        ((13, 14), (1400, 1400), 13),
        ((8, 10), (1600, 1200), 8),
        ((2, 4), (1200, 1600), 4),
        ((17, 19), (1400, 1400), 17),
    ),
    (
        ((125, 126, 127), (1600, 1200, 1400), 125),
        ((75, 76), (1200, 1600), 76),
        ((15, 16), (1600, 1200), 15),
        ((66, 67), (1400, 1400), 66),
        ((10, 12), (1600, 1200), 10),
        ((89, 91), (1200, 1600), 91),
        ((70, 72), (1400, 1400), 70),
    ),
    (
        ((125, 127), (1200, 1600), 127),
        ((78, 79), (1600, 1200), 78),
        ((104, 105), (1200, 1600), 105),
        ((52, 53), (1400, 1400), 52),
        ((113, 115), (1600, 1200), 113),
        ((24, 26), (1400, 1400), 24),
        ((3, 4, 5), (1400, 1400, 1400), 3),
    ),
)


def forward_scene(config, clusters, move):
    return exact_spectrum(cluster_levels(clusters, config.tx_off, move))


def check_forward_gate(name, gate, clusters, move):
    """Demand exactly the cluster shifts as candidates and the planned winners as targets."""
    result = gate.result
    moved = [[(shift + move) % BINS for shift in shifts] for shifts, _, _ in clusters]
    if sorted(shift for shift, _ in result.candidates) != sorted(sum(moved, [])):
        raise RuntimeError("%s: forwarding gate %d has candidates %s" % (name, gate.number, result.candidates))
    scores = dict(result.candidates)
    for shifts, (_, levels, _) in zip(moved, clusters):
        if len(set(levels)) == 1 and len({scores[shift] for shift in shifts}) != 1:
            raise RuntimeError("%s: forwarding gate %d scores %s unequal" % (name, gate.number, shifts))
    winners = sorted((winner + move) % BINS for _, _, winner in clusters)
    if sorted(shift for shift, _ in result.targets) != winners:
        raise RuntimeError("%s: forwarding gate %d gives targets %s, planned %s"
                           % (name, gate.number, result.targets, winners))


# Triples (owner, loser, reader), one for each tap t. The loser fails tap t on a bin that the
# owner took earlier, and the reader meets that bin through a third tap at least three shifts
# after the loser, so it compares with the table and not with a forwarded write. The loser's
# score lies below the other two, so a loser whose failed write still reached the table would
# let the reader past the owner, or leave the owner kept once the reader takes the bin.
LOSS_CONFIG = Config(enable=1, mag_shift=0, threshold=167, tx_off=(0, 20, 50, 90), guard_off=(72, 0, 0, 0))
LOSS_TRIPLES = ((34, 54, 92), (5, 35, 55), (29, 69, 99), (18, 76, 116))
LOSS_LEVELS = ((1100, 640, 840), (1040, 620, 880), (1000, 600, 800), (960, 560, 760))


def loss_scene(reader_wins):
    """The loss triples, with the owner stronger than the reader or the reader stronger than the owner."""
    targets = []
    for shifts, (owner, loser, reader) in zip(LOSS_TRIPLES, LOSS_LEVELS):
        if reader_wins:
            owner, reader = reader, owner
        targets += zip(shifts, (owner, loser, reader))
    return exact_spectrum(target_levels(targets, LOSS_CONFIG.tx_off))


def check_loss_gate(name, gate, reader_wins):
    """Demand exactly the triple shifts as candidates and the owners, or the readers, as targets."""
    result = gate.result
    shifts = sorted(sum(LOSS_TRIPLES, ()))
    if sorted(shift for shift, _ in result.candidates) != shifts:
        raise RuntimeError("%s: loss gate %d has candidates %s" % (name, gate.number, result.candidates))
    winners = sorted(triple[2 if reader_wins else 0] for triple in LOSS_TRIPLES)
    if sorted(shift for shift, _ in result.targets) != winners:
        raise RuntimeError("%s: loss gate %d gives targets %s, planned %s"
                           % (name, gate.number, result.targets, winners))


def resolver():
    case = Case("resolver", 606, "resolver scenes with shared bins in two Doppler positions each, "
                "a gate with more than sixteen candidates, full kept sets with equal scores "
                "and refilled entries, candidates on consecutive shifts that meet through "
                "offsets one and two bins apart, and bins that a weaker candidate fails to take "
                "and a later candidate reads")
    three = Config(enable=1, mag_shift=0, threshold=255, tx_off=(0, 20, 50, 90), guard_off=(3, 0, 0, 0))
    ghosts = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 24, 56, 96), guard_off=(12, 0, 0, 0))
    five = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 21, 42, 63), guard_off=(84, 0, 0, 0))
    case.power_up()

    sof = case.configure(FIRST_ACCESS, three)
    case.until(sof)
    for number, offset in enumerate((0, 100)):
        case.gate(resolver_scene_three(three, offset), sof=number == 0, planned=1)

    sof = case.configure(next_commit(sof), ghosts)
    case.until(sof)
    for number, offset in enumerate((0, 64)):
        case.gate(resolver_scene_ghosts(case.rng, ghosts, offset), sof=number == 0, planned=8)

    sof = case.configure(next_commit(sof), five)
    case.until(sof)
    for number, offset in enumerate((0, 37)):
        case.gate(resolver_scene_five(offset), sof=number == 0, planned=5)
    dense = exact_spectrum([4 * case.rng.randint(100, 1000) if case.rng.random() < 0.3 else 0
                            for _ in range(BINS)])
    case.gate(dense, planned=None)

    # Full kept sets, the strongest eight in one selection group each, then spread with refills
    orders = [(28, 26, 24, 25, 29, 27, 30, 31)]
    orders += [tuple(case.rng.sample(range(8 * group, 8 * group + 8), 8)) for group in range(3)]
    spread = (9, 26, 2, 29, 19, 12, 30, 23)
    evicted = (9, 26, 29, 5, 17, 12)
    sof = case.configure(next_commit(sof), CLASS_CONFIG)
    case.until(sof)
    for number, order in enumerate(orders):
        case.gate(class_scene(case.rng, order), sof=number == 0, planned=8)
    case.gate(class_scene(case.rng, spread, evicted), planned=8)

    # Forwarding frames, each scene followed at once by itself moved
    forward_gates = []
    for config, move, clusters in zip(FORWARD_CONFIGS, FORWARD_MOVES, FORWARD_CLUSTERS):
        sof = max(case.configure(next_commit(sof), config), case.now)
        case.until(sof)
        for number, offset in enumerate((0, move)):
            forward_gates.append((clusters, offset))
            case.gate(forward_scene(config, clusters, offset), sof=number == 0, planned=len(clusters))

    # Bins lost by one candidate and read by a later one, first held by the owner, then taken by the reader
    sof = max(case.configure(next_commit(sof), LOSS_CONFIG), case.now)
    case.until(sof)
    for reader_wins in (False, True):
        case.gate(loss_scene(reader_wins), sof=not reader_wins, planned=len(LOSS_TRIPLES))

    def check(model):
        for gate in model.gates[:2]:
            shifts = [shift for shift, _ in gate.result.targets]
            wanted = [(10 + 100 * gate.number) % BINS]
            if shifts != wanted:
                raise RuntimeError("resolver: three-candidate scene gives %s" % shifts)
        for gate in model.gates[4:6]:
            shifts = sorted(shift for shift, _ in gate.result.targets)
            offset = 37 * (gate.number)
            wanted = sorted((shift + offset) % BINS for shift in (0, 4, 8, 12, 15))
            if shifts != wanted:
                raise RuntimeError("resolver: five-target scene gives %s" % shifts)
        if len(model.gates[6].result.candidates) <= 16:
            raise RuntimeError("resolver: dense gate has %d candidates" % len(model.gates[6].result.candidates))
        for gate, order in zip(model.gates[7:], orders + [spread]):
            result = gate.result
            moved = evicted if order is spread else ()
            kept = sorted(shift for shift, _ in resolve_per_bin(result.candidates, CLASS_CONFIG.tx_off))
            if kept != sorted(refilled(position, moved) for position in range(32)):
                raise RuntimeError("resolver: full set keeps %s" % kept)
            ranked = sorted((-value, refilled(position, moved)) for value, position in zip(CLASS_TOP, order))
            if [shift for shift, _ in result.targets] != [shift for _, shift in ranked]:
                raise RuntimeError("resolver: full set gives targets %s" % result.targets)
            if result.noise < 0x3000:
                raise RuntimeError("resolver: full-set noise %#x lacks bits 12 and 13" % result.noise)
        for gate, (clusters, move) in zip(model.gates[12:18], forward_gates):
            check_forward_gate("resolver", gate, clusters, move)
        for gate, reader_wins in zip(model.gates[18:], (False, True)):
            check_loss_gate("resolver", gate, reader_wins)
    case.checks.append(check)
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (WRITE_SEQ, FRAME_NUMBER, FRAME_COUNT))
    case.finish(100)
    return case


def commit():
    case = Case("commit", 707, "commits between back-to-back frames with and without backpressure, "
                "old offsets kept for the old frame's last gate, a commit whose frame has no targets, "
                "a disabling commit")
    old = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 21, 42, 63), guard_off=(84, 0, 0, 0))
    new = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 20, 40, 60), guard_off=(10, 0, 0, 0))
    blind = Config(enable=1, mag_shift=1, threshold=255, tx_off=(0, 20, 40, 60), guard_off=(10, 0, 0, 0))
    lower = Config(enable=1, mag_shift=2, threshold=40, tx_off=(0, 33, 61, 100), guard_off=(17, 0, 0, 0))
    moved = Config(enable=1, mag_shift=1, threshold=48, tx_off=(5, 30, 77, 120), guard_off=(50, 0, 0, 0))
    off = Config(enable=0, mag_shift=0, threshold=48, tx_off=(5, 30, 77, 120), guard_off=(50, 0, 0, 0))
    again = Config(enable=1, mag_shift=1, threshold=44, tx_off=(2, 25, 70, 111), guard_off=(40, 0, 0, 0))
    case.power_up()

    # Old offsets up to the last gate of the frame
    sof = case.configure(FIRST_ACCESS, old)
    case.until(sof)
    frame(case, old, [5, 3, 6], low=500, high=1500)
    case.gate(exact_spectrum(target_levels([(106, 1000)], old.tx_off)), planned=1)
    case.configure(next_commit(sof), new)
    sof = case.now
    frame(case, new, [6, 4, 7, 5])

    # A frame without targets
    case.configure(next_commit(sof), blind)
    sof = case.now
    frame(case, blind, [0, 0, 0, 0])

    # Lower threshold with backpressure across the next commit
    case.configure(next_commit(sof), lower)
    sof = case.now
    frame(case, lower, [7, 8, 6, 8])
    case.hold_ready_low(sof + 300, sof + 600)
    for cycle in range(sof + 600, sof + 1100):
        if case.rng.random() < 0.5:
            case.hold_ready_low(cycle, cycle)
    case.configure(next_commit(sof), moved)
    sof = case.now
    frame(case, moved, [5, 6, 4, 6, 3])

    # Disable, then enable again
    case.configure(sof + 420, off)
    stray = case.now
    for position in range(20):
        case.beat(noise_word(case.rng, 40), sof=int(position == 0))
    case.idle(500)
    quiet = case.now - 150
    expect_read(case, case.read(quiet, CORE_STATUS, note="disabled"), 0)
    expect_read(case, case.read(quiet + 40, COMMIT, note="disabling commit finished"), 2)
    expect_read(case, case.read(quiet + 80, STRAY_COUNT, note="strays after disabling"), 20)
    status_reads(case, quiet + 120, (FRAME_NUMBER, FRAME_START, FRAME_COUNT, GATE_INDEX))
    sof = case.configure(case.now + 100, again)
    case.until(sof)
    frame(case, again, [4, 6])
    case.idle(300)

    def check(model):
        last_old = model.gates[3].result
        if [(shift, score) for shift, score in last_old.candidates if shift == 127] != [(127, 3000)]:
            raise RuntimeError("commit: shift 127 of the old frame does not score 3000")
        if last_old.targets != [(106, 4000)]:
            raise RuntimeError("commit: old frame's last gate gives %s" % last_old.targets)
    case.checks.append(check)
    case.finish(100)
    return case


def host():
    case = Case("host", 808, "register reads and writes, list reads of a whole frame, overwritten and "
                "unwritten list entries, interrupt status and enable, pslverr cases")
    config = Config(enable=1, mag_shift=1, threshold=40, tx_off=(0, 29, 58, 99), guard_off=(14, 0, 0, 0))
    case.power_up()

    # Register fields and error responses
    expect_read(case, case.read(50, ID, note="identification"), 0x44444D01)
    case.write(70, CTRL, 0xFFFFFFFF)
    case.write(80, THRESHOLD, 0x1FF)
    case.write(90, TX_OFFSET, 0xFFFFFFFF)
    case.write(100, GUARD_OFFSET, 0xFFFFFFFF)
    expect_read(case, case.read(110, CTRL, note="control fields"), 0xF1)
    expect_read(case, case.read(120, THRESHOLD, note="threshold field"), 0xFF)
    expect_read(case, case.read(130, TX_OFFSET, note="offset fields"), 0x7F7F7F7F)
    expect_read(case, case.read(140, GUARD_OFFSET, note="guard fields"), 0x7F)
    expect_read(case, case.read(150, 0x04C, note="unmapped read"), 0)
    expect_error(case, case.read(160, 0x800, note="unmapped read high"), 1)
    expect_error(case, case.write(170, 0x100, 0x1, note="unmapped write"), 1)
    expect_error(case, case.write(180, ID, 0x1, note="identification write"), 1)
    expect_error(case, case.write(190, FRAME_COUNT, 0x1, note="status write"), 1)
    expect_error(case, case.write(230, LIST_HI, 0x1, note="list high write"), 1)
    expect_error(case, case.write(240, LIST_LO, 0x1, note="list low write"), 1)
    expect_read(case, case.read(250, IRQ_STATUS, note="interrupt status at start"), 0)
    case.write(260, IRQ_ENABLE, 0xF)
    expect_read(case, case.read(270, IRQ_ENABLE, note="interrupt enable"), 0xF)
    expect_read(case, case.read(280, COMMIT, note="commit idle"), 2)

    # Commit with refused writes while it is pending
    sof = case.configure(330, config)
    commit = sof - 100
    expect_read(case, case.read(commit + 10, COMMIT, note="commit pending"), 3)
    expect_error(case, case.write(commit + 20, THRESHOLD, 0x11, note="write while pending"), 1)
    expect_error(case, case.write(commit + 30, COMMIT, 1, note="commit while pending"), 1)
    expect_read(case, case.read(commit + 40, THRESHOLD, note="threshold kept"), config.threshold)
    case.until(sof)
    frame(case, config, [5, 3, 6])
    second = case.now
    frame(case, config, [8] * 33)

    # Whole first frame through the list registers
    closed = second + 127 + 136
    start = status_reads(case, closed + 100, (FRAME_NUMBER, FRAME_START, FRAME_COUNT))
    case.write(start, LIST_SEQ, 0)
    for number in range(14):
        case.read(start + 20 + 60 * number, LIST_LO, note="list low %d" % number)
        case.read(start + 60 + 60 * number, LIST_HI, note="list high %d" % number)
    start += 20 + 60 * 14
    expect_read(case, case.read(start, LIST_SEQ, note="list sequence after the frame"), 14)

    # Interrupt status and clear
    case.read(start + 20, IRQ_STATUS, note="interrupt status")
    case.write(start + 40, IRQ_STATUS, FRAME_DONE_BIT)
    case.read(start + 60, IRQ_STATUS, note="interrupt status after clear")

    # An entry not yet written
    case.write(start + 100, LIST_SEQ, 1000)
    expect_error(case, case.read(start + 120, LIST_LO, note="unwritten entry"), 1)
    expect_read(case, case.read(start + 160, LIST_SEQ, note="list sequence kept"), 1000)

    # An overwritten entry, then the newest one
    end = case.now
    case.write(end + 300, LIST_SEQ, 2)
    expect_error(case, case.read(end + 320, LIST_LO, note="overwritten entry"), 1)
    case.read(end + 360, IRQ_STATUS, note="interrupt status after overrun")
    case.write(end + 380, LIST_SEQ, 277)
    expect_error(case, case.read(end + 400, LIST_LO, note="newest entry"), 0)
    case.read(end + 440, LIST_HI, note="newest entry high")
    status_reads(case, end + 480, (WRITE_SEQ, GATE_INDEX, STRAY_COUNT, RETIRED_COUNT, CORE_STATUS))
    case.idle(end + 700 - case.now)
    frame(case, config, [2])
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (FRAME_NUMBER, FRAME_START, FRAME_COUNT))
    case.finish(100)
    return case


def stall():
    case = Case("stall", 909, "back-to-back gates with eight targets and out_ready low from cycle 150 "
                "to 450 after one gate; the lag must shrink")
    case.power_up()
    sof = case.configure(FIRST_ACCESS, WORKLOAD_CONFIG)
    case.until(sof)
    frame(case, WORKLOAD_CONFIG, [8] * 14, low=700, high=2400, noise=12)
    last = sof + 2 * GATE + 127
    case.hold_ready_low(last + 150, last + 450)

    def check(model):
        first = {}
        header_next = True
        for cycle, end, data in model.transfers:
            if header_next:
                first.setdefault(data >> 96 & 0x3FF, cycle)
            header_next = bool(end)
        latency = [first[gate.number] - gate.last_cycle for gate in model.gates]
        if max(latency) <= 160 or max(latency[6:]) > 160:
            raise RuntimeError("stall: latencies %s" % latency)
    case.checks.append(check)
    end = case.now
    case.idle(400)
    status_reads(case, end + 300, (WRITE_SEQ, RETIRED_COUNT))
    case.finish(100)
    return case


def random_config(rng, adjacent=False):
    while True:
        if adjacent:
            base = rng.randrange(BINS)
            offsets = [base, (base + 1) % BINS] + rng.sample(range(BINS), 2)
        else:
            offsets = rng.sample(range(BINS), 4)
        if len(set(offsets)) == 4:
            break
    rng.shuffle(offsets)
    return Config(enable=1, mag_shift=rng.randint(0, 3), threshold=rng.randint(32, 80),
                  tx_off=tuple(offsets), guard_off=(rng.randrange(BINS), 0, 0, 0))


def random_case():
    case = Case("random", 1010, "random scenes, offsets, thresholds and out_ready patterns")
    case.power_up()
    start = FIRST_ACCESS
    for number in range(3):
        config = random_config(case.rng, adjacent=number == 1)
        sof = max(case.configure(start, config), case.now)
        case.until(sof)
        for gate in range(case.rng.randint(5, 7)):
            count = case.rng.randint(0, 12)
            words, _ = random_scene(case.rng, config, count, 300, 4000, case.rng.choice((4, 10, 30)))
            case.gate(words, sof=gate == 0)
        start = next_commit(sof) + 100
    end = case.now
    cycle = 400
    while cycle < end + 200:
        length = case.rng.randint(1, 60)
        if case.rng.random() < 0.3:
            case.hold_ready_low(cycle, cycle + length - 1)
        cycle += length
    case.idle(600)
    status_reads(case, end + 500, (WRITE_SEQ, FRAME_NUMBER, FRAME_START, FRAME_COUNT, RETIRED_COUNT))
    case.finish(100)
    return case


# Cycles from the start of a CORE_STATUS read to the in_sof beat that loads a disabling commit
SNAPSHOT_LEADS = (6, 7, 8)


def snapshot():
    case = Case("snapshot", 1111, "CORE_STATUS reads across the in_sof beat that loads a disabling commit "
                "with the pipeline empty, each checked against the values the register passes through")
    on = Config(enable=1, mag_shift=1, threshold=64, tx_off=(0, 25, 58, 97), guard_off=(12, 0, 0, 0))
    off = replace(on, enable=0)
    case.power_up()
    start = FIRST_ACCESS
    reads = []
    for lead in SNAPSHOT_LEADS:
        # Enable for one gate and let it leave extraction
        sof = max(case.configure(start, on), case.now)
        case.until(sof)
        frame(case, on, [3])

        # Disable with the pipeline empty, with the read in flight at the load
        sof = case.configure(case.now + 200, off)
        op = case.apb(sof - lead, CORE_STATUS, kind=READ_SET, note="core status %d cycles before the load" % lead)
        reads.append((op, sof))
        case.until(sof)
        case.beat(noise_word(case.rng, 40), sof=1)
        case.idle(200)
        start = case.now

    def check(model):
        loads = [cycle for cycle, name, value in model.events if name == "load" and value == 0]
        empty = {cycle for cycle, name, _ in model.events if name == "commit_done"}
        for (op, sof), load in zip(reads, loads):
            if load != sof + 1 or load + 1 not in empty:
                raise RuntimeError("snapshot: the disabling commit at in_sof %d is not acknowledged at once" % sof)
    case.checks.append(check)
    expect_read(case, case.read(case.now, STRAY_COUNT, note="strays"), len(SNAPSHOT_LEADS))
    case.finish(100)
    return case


ALL = [workload, backpressure, core_reset, apb_reset, frames, resolver, commit, host, stall, random_case, snapshot,
       list_reset]
