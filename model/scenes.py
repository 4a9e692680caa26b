# Spectra and stimulus for the ddm cases

import random

from ddm_model import (BINS, MAGNITUDE_LIMIT, CTRL, THRESHOLD, TX_OFFSET, GUARD_OFFSET, COMMIT,
                       APB_RESET, WRITE, READ, ApbOp, Stim, covered_bins, score_gate)

RESET_LINES = 8
APB_RESET_PCLK = 4
COMMIT_MARGIN = 100


def pack_channels(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def noise_word(rng, level):
    return pack_channels([rng.randint(-level, level) for _ in range(8)])


def level_word(rng, level, mag_shift, noise):
    """A bin whose magnitude after MAG_SHIFT is close to level."""
    amplitude = min(32767, ((level << mag_shift) + 2) // 4)
    values = []
    for _ in range(4):
        sign = rng.choice((1, -1))
        small = rng.randint(-noise, noise)
        if rng.random() < 0.5:
            values += [sign * amplitude, small]
        else:
            values += [small, sign * amplitude]
    return pack_channels(values)


def exact_word(level):
    """A bin of exactly level at MAG_SHIFT 0 (level divisible by four)."""
    assert level % 4 == 0
    return pack_channels([level // 4, 0] * 4)


def target_levels(targets, tx_off):
    levels = [0] * BINS
    for shift, level in targets:
        for offset in tx_off:
            levels[(shift + offset) % BINS] += level
    return levels


def cluster_levels(clusters, tx_off, move):
    """Levels of clusters given as (shifts, levels, winner), moved by move shifts."""
    targets = [((shift + move) % BINS, level)
               for shifts, levels, _ in clusters for shift, level in zip(shifts, levels)]
    return target_levels(targets, tx_off)


def class_levels(scores, tx_off, guard_off):
    """Levels that make every shift k score scores[k % 32] (multiples of 60) with quarter-spectrum offsets."""
    # Shifts k, k + 32, k + 64 and k + 96 cover the same bins, and the guard tap of each lands on
    # the partner class (k + 16) % 32, so each pair of classes is one 2x2 system.
    classes = BINS // 4
    assert sorted(offset % classes for offset in tx_off) == [0] * 4 and len(set(tx_off)) == 4
    assert guard_off[0] % classes == classes // 2 and len(scores) == classes
    levels = []
    for position in range(classes):
        total = 4 * scores[position] + scores[(position + classes // 2) % classes]
        assert total % 60 == 0, "class %d: no level divisible by four" % position
        levels.append(total // 15)
    assert all(0 < level <= MAGNITUDE_LIMIT - 3 for level in levels), "class level out of range"
    return [levels[position % classes] for position in range(BINS)]


def spectrum(rng, levels, mag_shift, noise):
    return [level_word(rng, level, mag_shift, noise) if level else noise_word(rng, noise)
            for level in levels]


def exact_spectrum(levels):
    return [exact_word(level) for level in levels]


def quiet_scene(rng, config, noise, attempts=200):
    """A gate of noise in which no shift passes the threshold."""
    for _ in range(attempts):
        words = [noise_word(rng, noise) for _ in range(BINS)]
        result = score_gate(words, [config.mag_shift] * BINS, config)
        if not result.targets:
            return words, result
    raise RuntimeError("no quiet scene")


def random_scene(rng, config, count, low, high, noise):
    """Targets at random shifts, overlaps allowed; the resolver decides."""
    targets = [(rng.randrange(BINS), rng.randint(low, high)) for _ in range(count)]
    words = spectrum(rng, target_levels(targets, config.tx_off), config.mag_shift, noise)
    return words, score_gate(words, [config.mag_shift] * BINS, config)


def target_scene(rng, config, count, low, high, noise, attempts=2000):
    """A gate with exactly count separate targets that the resolver keeps."""
    for _ in range(attempts):
        shifts = []
        used = set()
        for _ in range(count * 20):
            shift = rng.randrange(BINS)
            bins = covered_bins(shift, config.tx_off)
            if not bins & used:
                shifts.append(shift)
                used |= bins
            if len(shifts) == count:
                break
        if len(shifts) < count:
            continue
        targets = [(shift, rng.randint(low, high)) for shift in shifts]
        words = spectrum(rng, target_levels(targets, config.tx_off), config.mag_shift, noise)
        result = score_gate(words, [config.mag_shift] * BINS, config)
        if sorted(shift for shift, _ in result.targets) == sorted(shifts):
            return words, result
    raise RuntimeError("no scene with %d targets" % count)


class Case:
    def __init__(self, name, seed, purpose, exact=True, workload=False):
        self.name = name
        self.rng = random.Random(seed)
        self.purpose = purpose
        self.exact = exact
        self.workload = workload
        self.stim = []
        self.ops = []
        self.ready_low = []
        self.checks = []
        self.planned = []

    @property
    def now(self):
        return len(self.stim)

    def idle(self, cycles, rst_n=1):
        for _ in range(cycles):
            self.stim.append(Stim(rst_n=rst_n))

    def until(self, cycle):
        assert cycle >= self.now, "%s: stimulus already at %d, asked for %d" % (self.name, self.now, cycle)
        self.idle(cycle - self.now)

    def beat(self, word, sof=0, rst_n=1):
        self.stim.append(Stim(rst_n=rst_n, in_valid=1, in_sof=sof, in_data=word))

    def gate(self, words, sof=False, planned=None, gap_at=None, gap=0):
        """Send a gate's beats; planned is its target count when the gate completes."""
        for position, word in enumerate(words):
            if position == gap_at:
                self.idle(gap)
            self.beat(word, sof=int(sof and position == 0))
        if len(words) == BINS:
            self.planned.append(planned)

    def apb(self, start, address, data=0, kind=READ, exact=True, error=None, note=""):
        op = ApbOp(start=start, address=address, data=data, kind=kind, exact=exact, note=note)
        op.expect_error = error
        self.ops.append(op)
        return op

    def write(self, start, address, data, **options):
        return self.apb(start, address, data, kind=WRITE, **options)

    def read(self, start, address, **options):
        return self.apb(start, address, 0, kind=READ, **options)

    def apb_reset(self, start, pclk_cycles):
        """Pulse presetn; an operation given the same start has its setup phase in the first pclk cycle after it."""
        self.apb(start, 0, pclk_cycles, kind=APB_RESET)
        return start

    def power_up(self):
        self.idle(RESET_LINES, rst_n=0)
        self.apb_reset(0, APB_RESET_PCLK)

    def configure(self, start, config, spacing=10):
        """Write the configuration and request a commit; returns the earliest in_sof."""
        values = (
            (CTRL, config.enable | config.mag_shift << 4),
            (THRESHOLD, config.threshold),
            (TX_OFFSET, sum(o << (8 * t) for t, o in enumerate(config.tx_off))),
            (GUARD_OFFSET, sum(o << (8 * g) for g, o in enumerate(config.guard_off))),
            (COMMIT, 1),
        )
        for number, (address, value) in enumerate(values):
            self.write(start + number * spacing, address, value, error=0, note="configuration %#x" % address)
        return start + 4 * spacing + COMMIT_MARGIN

    def hold_ready_low(self, first, last):
        self.ready_low.append((first, last, 0))

    def release_ready(self, first, last):
        """Raise out_ready over a range that hold_ready_low covers."""
        self.ready_low.append((first, last, 1))

    def finish(self, tail):
        last_op = max(op.start for op in self.ops)
        self.idle(max(tail, last_op + 200 - self.now))
        for first, last, level in self.ready_low:
            for cycle in range(first, min(last + 1, self.now)):
                self.stim[cycle].out_ready = level
        self.ops.sort(key=lambda op: op.start)
