#!/usr/bin/env python3
# Self-checks of the ddm model

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ddm_model import (BINS, COMMIT, CORE_STATUS, LIST_LO, LIST_SEQ, STRAY_COUNT, Config,
                       bank_of, beat_magnitude, header_word,
                       covered_bins, pack_descriptor, resolve_order_free, resolve_per_bin, score_gate,
                       simulate, unpack_descriptor)
from scenes import (Case, class_levels, exact_spectrum, noise_word, pack_channels, target_levels,
                    target_scene)
from cases import (FORWARD_CLUSTERS, FORWARD_CONFIGS, FORWARD_MOVES, LOSS_CONFIG, LOSS_TRIPLES,
                   forward_scene, loss_scene)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def one_target_case(name, seed, count=1, gates=1, ready=None):
    config = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 19, 53, 88), guard_off=(7, 0, 0, 0))
    case = Case(name, seed, "")
    case.power_up()
    sof = case.configure(20, config)
    case.until(sof)
    for number in range(gates):
        words, _ = target_scene(case.rng, config, count, 700, 2400, 10)
        case.gate(words, sof=number == 0, planned=count)
    if ready:
        case.hold_ready_low(*ready)
    case.finish(600)
    return case, simulate(case.stim, case.ops)


@test
def magnitude_arithmetic():
    assert beat_magnitude(pack_channels([-32768, 0] + [0] * 6), 0) == 16383
    assert beat_magnitude(pack_channels([-32768, 0] + [0] * 6), 1) == 16383
    assert beat_magnitude(pack_channels([-32768, 0] + [0] * 6), 2) == 8192
    assert beat_magnitude(pack_channels([100, -60] * 4), 0) == 4 * (100 + 30)
    assert beat_magnitude(pack_channels([-7, 7] * 4), 0) == 4 * (7 + 3)
    assert beat_magnitude(pack_channels([32767, 32767] * 4), 15) == (4 * (32767 + 16383)) >> 15
    assert beat_magnitude(pack_channels([4000, 0] * 4), 0) == 16000
    assert beat_magnitude(pack_channels([4096, 0] * 4), 0) == 16383


@test
def resolver_rules_agree():
    rng = random.Random(1)
    for _ in range(3000):
        offsets = rng.sample(range(BINS), 4)
        count = rng.choice((2, 8, 17, 40, 128))
        shifts = sorted(rng.sample(range(BINS), count))
        scores = [rng.choice((rng.randint(1, 40), rng.randint(1, 5000))) for _ in shifts]
        candidates = list(zip(shifts, scores))
        assert resolve_per_bin(candidates, offsets) == resolve_order_free(candidates, offsets)


@test
def resolver_kept_targets_share_no_bin():
    rng = random.Random(2)
    for _ in range(500):
        offsets = rng.sample(range(BINS), 4)
        candidates = [(shift, rng.randint(1, 100)) for shift in range(BINS)]
        kept = resolve_per_bin(candidates, offsets)
        assert len(kept) <= 32
        used = set()
        for shift, _ in kept:
            bins = {(shift + offset) % BINS for offset in offsets}
            assert not bins & used
            used |= bins


@test
def resolver_three_candidates():
    offsets = (0, 20, 50, 90)
    for move in (0, 100):
        candidates = sorted([((10 + move) % BINS, 150), ((30 + move) % BINS, 120), ((70 + move) % BINS, 100)])
        assert resolve_per_bin(candidates, offsets) == [((10 + move) % BINS, 150)]


@test
def resolver_five_targets():
    config = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 21, 42, 63), guard_off=(84, 0, 0, 0))
    for move in (0, 37):
        targets = [((shift + move) % BINS, 1000) for shift in (0, 4, 8, 12)] + [((15 + move) % BINS, 200)]
        result = score_gate(exact_spectrum(target_levels(targets, config.tx_off)), [0] * BINS, config)
        assert result.noise == 131 and result.threshold == 524
        assert sorted(result.targets) == sorted((shift, 4000 if level == 1000 else 800) for shift, level in targets)
        assert len(result.candidates) > 16


@test
def resolver_old_offsets_at_shift_127():
    old = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 21, 42, 63), guard_off=(84, 0, 0, 0))
    new = Config(enable=1, mag_shift=0, threshold=64, tx_off=(0, 20, 40, 60), guard_off=(84, 0, 0, 0))
    words = exact_spectrum(target_levels([(106, 1000)], old.tx_off))
    result = score_gate(words, [0] * BINS, old)
    assert (127, 3000) in result.candidates
    assert result.targets == [(106, 4000)]
    assert (127, 3000) in resolve_per_bin(result.candidates, new.tx_off)


def resolve_stale(candidates, tx_off, missed=(), previous=None, starts=()):
    """Bin-table resolver in which chosen forwards are lost.

    For (k, d) in missed, shift k compares with its bins as they stood before shift k - d wrote
    them and evicts the owner it sees there. The shifts in starts also see previous, the table
    that the last gate left, where this gate has not yet written.
    Returns the reported targets and the final table.
    """
    table = [None] * BINS
    before = [None] * BINS
    kept = {}
    for shift, score in candidates:
        taken = 0
        for offset in tx_off:
            position = (shift + offset) % BINS
            owner = table[position]
            if owner is not None and (shift, shift - owner[0]) in missed:
                owner = before[position]
            stale = owner is None and shift in starts
            if stale:
                owner = previous[position]
            if owner is None or score > owner[1]:
                if owner is not None and not stale:
                    kept.pop(owner[0], None)
                before[position] = table[position]
                table[position] = (shift, score)
                taken += 1
        if taken == len(tx_off):
            kept[shift] = score
    return sorted(kept.items(), key=lambda item: (-item[1], item[0]))[:8], table


def forward_gates():
    """The forwarding scenes of the resolver run, as (offsets, clusters, move, result) per gate."""
    for config, move, clusters in zip(FORWARD_CONFIGS, FORWARD_MOVES, FORWARD_CLUSTERS):
        for offset in (0, move):
            result = score_gate(forward_scene(config, clusters, offset), [0] * BINS, config)
            yield config.tx_off, clusters, offset, result


@test
def stale_resolver_without_faults_agrees():
    rng = random.Random(13)
    for _ in range(1000):
        offsets = rng.sample(range(BINS), 4)
        shifts = sorted(rng.sample(range(BINS), rng.choice((8, 40, 128))))
        candidates = [(shift, rng.randint(1, 50)) for shift in shifts]
        assert resolve_stale(candidates, offsets)[0] == resolve_per_bin(candidates, offsets)[:8]


@test
def forward_offsets_meet_one_and_two_bins_apart():
    for config in FORWARD_CONFIGS:
        steps = sorted((b - a) % BINS for a in config.tx_off for b in config.tx_off if a != b)
        assert steps.count(1) == 1 and steps.count(2) == 1 and 3 not in steps
    wrapped = [{(a, b) for a in config.tx_off for b in config.tx_off if (b - a) % BINS in (1, 2) and b < a}
               for config in FORWARD_CONFIGS]
    assert wrapped == [set(), {(126, 0)}, {(127, 0)}]


@test
def forward_scenes_give_the_planned_targets():
    for tx_off, clusters, move, result in forward_gates():
        moved = [[(shift + move) % BINS for shift in shifts] for shifts, _, _ in clusters]
        assert sorted(shift for shift, _ in result.candidates) == sorted(sum(moved, []))
        scores = dict(result.candidates)
        for shifts, (_, levels, _) in zip(moved, clusters):
            total = sum(levels)
            assert [scores[shift] for shift in shifts] == [3 * level + total for level in levels]
        winners = sorted((winner + move) % BINS for _, _, winner in clusters)
        assert sorted(shift for shift, _ in result.targets) == winners, (tx_off, move, result.targets)


@test
def forward_scenes_catch_every_missed_forward():
    for tx_off, clusters, move, result in forward_gates():
        for shifts, _, _ in clusters:
            moved = [(shift + move) % BINS for shift in shifts]
            changed = []
            for distance in (1, 2):
                missed = {(b, distance) for a in moved for b in moved if b - a == distance}
                if missed:
                    targets, _ = resolve_stale(result.candidates, tx_off, missed)
                    changed.append(targets != result.targets)

            # Check a pair for its own forward, and a chain of three for at least one of the two
            assert all(changed) if len(shifts) == 2 else any(changed), (tx_off, move, shifts, changed)


@test
def forward_scenes_catch_a_kept_gate_start():
    results = list(forward_gates())
    caught = []
    for (tx_off, _, first, earlier), (_, _, move, later) in zip(results[0::2], results[1::2]):
        assert first == 0 and move > 0
        _, table = resolve_stale(earlier.candidates, tx_off)
        for start in (0, 1):
            targets, _ = resolve_stale(later.candidates, tx_off, previous=table, starts={start})
            if targets != later.targets:
                caught.append((tx_off, start))
    assert [start for _, start in caught] == [1, 1, 0], caught


def resolve_lost(candidates, tx_off, faults=()):
    """Bin-table resolver in which a failed tap still writes its bin, for the (tap, bin) pairs in faults.

    The failed write evicts nothing and reaches the table one shift later, so the next two shifts
    still see the bin as it stood before it.
    """
    table = [None] * BINS
    before = [None] * BINS
    kept = {}
    for shift, score in candidates:
        taken = 0
        for tap, offset in enumerate(tx_off):
            position = (shift + offset) % BINS
            owner = table[position]
            if owner is not None and owner[2] and shift - owner[0] < 3:
                owner = before[position]
            if owner is None or score > owner[1]:
                if owner is not None:
                    kept.pop(owner[0], None)
                table[position] = (shift, score, False)
                taken += 1
            elif (tap, position) in faults:
                before[position] = owner
                table[position] = (shift, score, True)
        if taken == len(tx_off):
            kept[shift] = score
    return sorted(kept.items(), key=lambda item: (-item[1], item[0]))[:8]


def loss_gates():
    for reader_wins in (False, True):
        yield reader_wins, score_gate(loss_scene(reader_wins), [0] * BINS, LOSS_CONFIG)


@test
def lost_write_resolver_without_faults_agrees():
    rng = random.Random(14)
    for _ in range(1000):
        offsets = rng.sample(range(BINS), 4)
        shifts = sorted(rng.sample(range(BINS), rng.choice((8, 40, 128))))
        candidates = [(shift, rng.randint(1, 50)) for shift in shifts]
        assert resolve_lost(candidates, offsets) == resolve_per_bin(candidates, offsets)[:8]


@test
def loss_triples_meet_on_one_bin():
    tx_off = LOSS_CONFIG.tx_off
    for tap, (owner, loser, reader) in enumerate(LOSS_TRIPLES):
        lost = (loser + tx_off[tap]) % BINS
        owner_taps = [t for t, offset in enumerate(tx_off) if (owner + offset) % BINS == lost]
        reader_taps = [t for t, offset in enumerate(tx_off) if (reader + offset) % BINS == lost]
        assert len(owner_taps) == 1 and len(reader_taps) == 1
        assert len({tap, owner_taps[0], reader_taps[0]}) == 3, (tap, owner_taps, reader_taps)
        assert owner < loser and reader >= loser + 3
        assert len(covered_bins(owner, tx_off) & covered_bins(reader, tx_off)) == 1
    bins = [set().union(*(covered_bins(shift, tx_off) for shift in triple)) for triple in LOSS_TRIPLES]
    assert sum(len(group) for group in bins) == len(set().union(*bins))


@test
def loss_scenes_catch_every_lost_write():
    for reader_wins, result in loss_gates():
        shifts = sorted(sum(LOSS_TRIPLES, ()))
        assert sorted(shift for shift, _ in result.candidates) == shifts
        scores = dict(result.candidates)
        for owner, loser, reader in LOSS_TRIPLES:
            assert scores[loser] < min(scores[owner], scores[reader])
            assert (scores[reader] > scores[owner]) == reader_wins
        winners = sorted(triple[2 if reader_wins else 0] for triple in LOSS_TRIPLES)
        assert sorted(shift for shift, _ in result.targets) == winners
        assert resolve_lost(result.candidates, LOSS_CONFIG.tx_off) == result.targets
        for tap, (_, loser, _) in enumerate(LOSS_TRIPLES):
            fault = (tap, (loser + LOSS_CONFIG.tx_off[tap]) % BINS)
            targets = resolve_lost(result.candidates, LOSS_CONFIG.tx_off, {fault})
            assert targets != result.targets, (reader_wins, fault)


@test
def class_levels_give_their_scores():
    config = Config(enable=1, mag_shift=0, threshold=32, tx_off=(0, 32, 64, 96), guard_off=(16, 0, 0, 0))
    rng = random.Random(12)
    scores = [60 * rng.randint(620, 816) for _ in range(32)]
    result = score_gate(exact_spectrum(class_levels(scores, config.tx_off, config.guard_off)), [0] * BINS, config)
    assert result.scores == [scores[shift % 32] for shift in range(BINS)]
    assert len(result.candidates) == BINS
    kept = resolve_per_bin(result.candidates, config.tx_off)
    assert sorted(shift for shift, _ in kept) == list(range(32))
    assert kept[:8] == result.targets


@test
def descriptor_and_header_fields():
    descriptor = pack_descriptor(-5, 100, 7, 1, 1023, 15, 0x3F)
    fields = unpack_descriptor(descriptor)
    assert fields == {"score": -5, "shift": 100, "index": 7, "last": 1, "gate_number": 1023, "slot": 15, "frame": 0x1F}
    assert descriptor >> 48 == 0
    header = header_word(descriptor, 0x3FFF, 1023, 0xBEEF)
    assert header & 0x3FFFF == 0x3FFFB
    assert header >> 32 & 0x7F == 100 and header >> 48 & 7 == 7 and header >> 51 & 1 == 1
    assert header >> 64 & 0x3FFF == 0x3FFF and header >> 96 & 0x3FF == 1023 and header >> 112 == 0xBEEF
    assert header & ~((0x3FFFF) | 0x7F << 32 | 0xF << 48 | 0x3FFF << 64 | 0x3FF << 96 | 0xFFFF << 112) == 0


@test
def bank_mapping():
    for index in range(16):
        banks = [bank_of(index, position) for position in range(BINS)]
        assert all(a != b for a, b in zip(banks, banks[1:]))
        assert {bank >> 1 for bank in banks} == {index & 1}
        assert [bank_of(index + 4, position) for position in range(BINS)] == banks
        assert all(bank_of(index + 2, position) != bank for position, bank in enumerate(banks))


@test
def single_target_timeline():
    case, model = one_target_case("timeline", 3)
    gate = model.gates[0]
    assert [name for _, name, _ in model.events if name == "enter"] == ["enter"]
    enter = next(cycle for cycle, name, _ in model.events if name == "enter")
    header = next(cycle for cycle, name, _ in model.events if name == "header")
    assert enter == gate.last_cycle + 137
    assert header == gate.last_cycle + 141
    assert model.transfers[0][0] == gate.last_cycle + 145
    assert [t[0] - model.transfers[0][0] for t in model.transfers] == [0, 1, 2, 3, 4]
    assert [t[1] for t in model.transfers] == [0, 0, 0, 0, 1]
    shift = gate.result.targets[0][0]
    for t, word in enumerate(model.transfers[1:]):
        position = (shift + gate.config.tx_off[t]) % BINS
        assert word[2] == case.stim[gate.last_cycle - 127 + position].in_data


@test
def back_to_back_latency():
    case, model = one_target_case("latency", 4, count=8, gates=10)
    first = {}
    header_next = True
    for cycle, last, data in model.transfers:
        if header_next:
            first.setdefault(data >> 96 & 0x3FF, cycle)
        header_next = bool(last)
    assert len(model.transfers) == 10 * 8 * 5
    assert all(first[gate.number] - gate.last_cycle == 145 for gate in model.gates)


@test
def reads_retry_after_a_conflict():
    case, model = one_target_case("conflict", 5, count=8, gates=10)
    conflicts = 0
    for cycle, entry in enumerate(model.buffer_trace):
        if entry and entry[1] and entry[1][0] == "bin" and not entry[1][3]:
            conflicts += 1
            write = entry[0]
            assert bank_of(write[0], write[1]) == bank_of(entry[1][1], entry[1][2])
            following = model.buffer_trace[cycle + 1][1]
            assert following[:3] == entry[1][:3] and following[3]
    assert conflicts > 0


@test
def trace_holds_every_bin_read():
    case, model = one_target_case("trace", 5, count=8, gates=10)
    granted = [entry[1] for entry in model.buffer_trace if entry and entry[1] and entry[1][3]]
    assert len(granted) == 4 * len(model.records)
    words = [word for record in model.records for word in record.words[1:]]
    assert [read[4] for read in granted] == words


@test
def retirement_after_fifteen_gates():
    case, model = one_target_case("retire", 6, count=3, gates=24, ready=(400, 3200))
    assert model.retired_records
    for index, dropped in model.retired_records:
        assert 0 < dropped <= 3
    retired = sum(dropped for _, dropped in model.retired_records)
    records = len(model.transfers) // 5
    assert records + retired == 24 * 3
    lags = [value for cycle, name, value in model.events if name == "retire"]
    assert lags == sorted(lags)


@test
def backpressure_holds_order():
    case, model = one_target_case("order", 7, count=5, gates=8, ready=(420, 900))
    _, free = one_target_case("order", 7, count=5, gates=8)
    assert [t[1:] for t in model.transfers] == [t[1:] for t in free.transfers]
    for cycle, _, _ in model.transfers:
        assert case.stim[cycle].out_ready


@test
def core_reset_accepts_the_third_line():
    config = Config(enable=1, mag_shift=0, threshold=48, tx_off=(0, 19, 53, 88), guard_off=(7, 0, 0, 0))
    case = Case("reset", 8, "")
    case.power_up()
    case.until(100)
    case.idle(5, rst_n=0)
    rise = case.now
    for _ in range(6):
        case.beat(noise_word(case.rng, 5))
    case.read(rise + 200, STRAY_COUNT)
    case.finish(100)
    model = simulate(case.stim, case.ops)
    assert model.ops[-1].result_data == 4


@test
def list_read_classes():
    case, model = one_target_case("classes", 9, count=4, gates=3)
    base = len(case.stim)
    case.idle(400)
    for number, sequence in enumerate((0, 11, 12, 13, 0x9000)):
        case.write(base + 40 * number, LIST_SEQ, sequence)
        case.read(base + 40 * number + 10, LIST_LO)
    model = simulate(case.stim, case.ops)
    results = [(op.result_data, op.result_error) for op in model.ops if op.address == LIST_LO]
    assert results[0][1] == 0 and results[1][1] == 0
    assert results[2][1] == 1 and results[3][1] == 1 and results[4][1] == 1
    overruns = [value for _, name, value in model.events if name == "list_overrun"]
    assert overruns == [0x9000] and model.irq_status & 8
    assert results[0][0] == model.ring[0] & 0xFFFFFFFF
    assert model.list_seq == 0x9000 and model.list_hi == model.ring[11] >> 32


@test
def disabling_commit_waits_for_empty_pipeline():
    case = Case("disable", 10, "")
    config = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 19, 53, 88), guard_off=(7, 0, 0, 0))
    case.power_up()
    sof = case.configure(20, config)
    case.until(sof)
    for number in range(4):
        words, _ = target_scene(case.rng, config, 6, 700, 2400, 10)
        case.gate(words, sof=number == 0)
    case.configure(sof + 400, Config(enable=0, tx_off=(0, 1, 2, 3)))
    case.beat(noise_word(case.rng, 5), sof=1)
    case.idle(800)
    case.read(case.now - 100, CORE_STATUS)
    case.finish(100)
    model = simulate(case.stim, case.ops)
    done = [cycle for cycle, name, _ in model.events if name == "commit_done"]
    finish = [cycle for cycle, name, _ in model.events if name == "finish"]
    assert len(done) == 2 and done[1] == finish[-1] + 1
    assert model.ops[-1].result_data == 0
    assert [name for _, name, _ in model.events].count("frame_done") == 1


@test
def commit_refused_while_pending():
    case = Case("pending", 11, "")
    config = Config(enable=1, mag_shift=1, threshold=48, tx_off=(0, 19, 53, 88), guard_off=(7, 0, 0, 0))
    case.power_up()
    case.configure(20, config)
    case.write(70, COMMIT, 1)
    case.read(80, COMMIT)
    case.finish(100)
    model = simulate(case.stim, case.ops)
    assert model.ops[-2].result_error == 1
    assert model.ops[-1].result_data == 3


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
