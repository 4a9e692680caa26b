#!/usr/bin/env python3
# Test-case generator for ddm

import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ddm_model import (APB_RESET, BINS, COMMIT, CORE_REGISTERS, IRQ_STATUS, LONG_DELAYS, READ,
                       READ_IGNORE, READ_SET, SHORT_DELAYS, WRITE, simulate)
import cases

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FLAG_EXACT = 1
FLAG_WORKLOAD = 2
FLAG_GATES = 4
QUIET = 64
READ_CASES = ("workload", "backpressure", "stall")

# A transfer starts within one pclk period of its start cycle, and a core read takes between the
# short and the long core access.
START_SPREAD = 3
SET_LIMIT = 32


def stim_line(line):
    value = (line.rst_n << 131 | line.in_valid << 130 | line.in_sof << 129
             | line.out_ready << 128 | line.in_data)
    return "%033x" % value


def apb_line(op, result, allowed=None):
    if op.kind == APB_RESET:
        data, error = op.data, 0
    elif op.kind == WRITE:
        data, error = op.data, result.result_error
    elif op.kind == READ_SET:
        data, error = sum(1 << value for value in allowed), result.result_error
    else:
        data, error = result.result_data, result.result_error
    kind = op.kind
    if not op.exact:
        error = 15
        if kind == READ:
            kind = READ_IGNORE
    if op.expect_error is not None:
        assert op.expect_error in (15, error), "%s: pslverr %d, case expects %d (%s)" % (
            op.note, error, op.expect_error, hex(op.address))
        error = op.expect_error
    value = op.start << 72 | op.address << 60 | (data & 0xFFFFFFFF) << 28 | kind << 24 | error << 20
    return "%026x" % value


def expect_line(transfer):
    cycle, last, data = transfer
    return "%041x" % (cycle << 132 | last << 128 | data)


def read_lines(model):
    """Read port of the spectra buffer, one line for each cycle with a request or a returned word."""
    ports = {}
    for cycle, entry in enumerate(model.buffer_trace):
        read = entry[1] if entry else None
        if read is None:
            continue
        _, slot, position, grant, word = read
        port = ports.setdefault(cycle, {"valid": 0, "grant": 0, "slot": 0, "bin": 0, "data_valid": 0, "data": 0})
        port.update(valid=1, grant=int(grant), slot=slot, bin=position)

        # Return the word two cycles after the grant unless a core reset clears the capture
        if grant and not model.reset_at(cycle + 1) and not model.reset_at(cycle + 2):
            assert word is not None, "read of an unwritten buffer word in cycle %d" % cycle
            port = ports.setdefault(cycle + 2, {"valid": 0, "grant": 0, "slot": 0, "bin": 0, "data_valid": 0,
                                                "data": 0})
            port.update(data_valid=1, data=word)
    lines = []
    for cycle in sorted(ports):
        port = ports[cycle]
        value = (cycle << 144 | port["valid"] << 142 | port["grant"] << 141 | port["data_valid"] << 140
                 | port["slot"] << 136 | port["bin"] << 128 | port["data"])
        lines.append("%044x" % value)
    return lines


def stimulus_gates(stim):
    """Gate ends as the testbench finds them, counting frames from the first in_sof after reset."""
    ends = []
    age = 0
    frame = -1
    gate = 0
    position = 0
    started = False
    for cycle, line in enumerate(stim):
        if not line.rst_n:
            age = 0
            frame = -1
            started = False
            continue
        age = min(age + 1, 3)
        if age < 3 or not line.in_valid:
            continue
        if line.in_sof:
            frame = (frame + 1) % 65536
            gate = 0
            position = 0
            started = True
        if not started:
            continue
        if position == BINS - 1:
            ends.append((frame, gate, cycle))
            gate = (gate + 1) % 1024
            position = 0
        else:
            position += 1
    return ends


def gates_follow_stimulus(case, model):
    """True when the stimulus alone names every gate, once, with the model's last-beat cycle."""
    ends = stimulus_gates(case.stim)
    unique = len({(frame, gate) for frame, gate, _ in ends}) == len(ends)
    return unique and ends == [(gate.frame, gate.number, gate.last_cycle) for gate in model.gates]


def apb_results(case, model):
    return [(op.kind, op.address, result.result_data, result.result_error)
            for op, result in zip(case.ops, model.ops) if op.exact and op.kind not in (APB_RESET, READ_SET)]


def status_sets(case, model):
    """Values that each set read may return, by operation index."""
    sets = {}
    for index, (op, result) in enumerate(zip(case.ops, model.ops)):
        if op.kind != READ_SET:
            continue
        if op.address not in CORE_REGISTERS:
            raise RuntimeError("%s: %s is a set read of a register without a snapshot" % (case.name, op.note))
        if result.effective != op.start:
            raise RuntimeError("%s: %s starts at %d behind another operation, not at %d"
                               % (case.name, op.note, result.effective, op.start))
        # Demand that every value held up to the latest end is also held between the latest start
        # and the earliest end, so that any transfer passes through all of them
        slot = CORE_REGISTERS.index(op.address)
        trace = [values[slot] for values in model.status_trace]
        outer = set(trace[op.start:op.start + START_SPREAD + LONG_DELAYS["core_access"] + 1])
        inner = set(trace[op.start + START_SPREAD:op.start + SHORT_DELAYS["core_access"] + 1])
        if outer != inner:
            raise RuntimeError("%s: %s at %d may see %s, but every transfer passes only %s"
                               % (case.name, op.note, op.start, sorted(outer), sorted(inner)))
        if max(outer) >= SET_LIMIT:
            raise RuntimeError("%s: %s may read %#x, beyond the set's %d values"
                               % (case.name, op.note, max(outer), SET_LIMIT))
        if result.result_error:
            raise RuntimeError("%s: %s ends with pslverr" % (case.name, op.note))
        sets[index] = sorted(outer)
    return sets


def check_latency_independence(case, model):
    """Rerun with short and long crossing latencies and demand the same outputs."""
    for delays in (SHORT_DELAYS, LONG_DELAYS):
        other = simulate(case.stim, case.ops, delays)
        if case.exact:
            same = other.transfers == model.transfers
        else:
            same = [t[1:] for t in other.transfers] == [t[1:] for t in model.transfers]
        if not same:
            first = next((i for i, (a, b) in enumerate(zip(model.transfers, other.transfers)) if a != b),
                         min(len(model.transfers), len(other.transfers)))
            raise RuntimeError("%s: outputs depend on crossing latency (transfer %d)" % (case.name, first))
        for index, (a, b) in enumerate(zip(apb_results(case, model), apb_results(case, other))):
            if a != b:
                raise RuntimeError("%s: APB result %d depends on crossing latency: %s against %s"
                                   % (case.name, index, a, b))
        if status_sets(case, other) != status_sets(case, model):
            raise RuntimeError("%s: the values of a set-checked read depend on crossing latency" % case.name)


def check_plan(case, model):
    if len(model.gates) != len(case.planned):
        raise RuntimeError("%s: %d gates completed, %d planned" % (case.name, len(model.gates), len(case.planned)))
    for gate, planned in zip(model.gates, case.planned):
        if planned is not None and len(gate.result.targets) != planned:
            raise RuntimeError("%s: gate %d of frame %d has %d targets, planned %d" % (
                case.name, gate.number, gate.frame, len(gate.result.targets), planned))
    entered = set()
    for cycle, name, value in model.events:
        if name == "enter":
            entered.add(value)
        if name == "retire" and value not in entered:
            raise RuntimeError("%s: gate %d retired before it was entered" % (case.name, value))
    for index, dropped in model.retired_records:
        if not dropped:
            raise RuntimeError("%s: gate %d retired with no record left to drop" % (case.name, index))


def check_margins(case, model):
    """Keep commits and status reads away from the cycles where crossing latency matters."""
    events = {}
    for cycle, name, _ in model.events:
        events.setdefault(name, []).append(cycle)
    sofs = [cycle for cycle, line in enumerate(case.stim) if line.in_valid and line.in_sof]
    resets = [cycle for cycle in range(1, case.now) if case.stim[cycle].rst_n != case.stim[cycle - 1].rst_n]

    def near(cycles, first, last):
        return [cycle for cycle in cycles if first <= cycle <= last]

    for request in events.get("commit_request", []):
        if near(events.get("commit_done", []) + events.get("load", []), request - QUIET, request):
            raise RuntimeError("%s: commit at %d within %d cycles of a load event" % (case.name, request, QUIET))
        if near(sofs, request, request + QUIET):
            raise RuntimeError("%s: in_sof within %d cycles after the commit at %d" % (case.name, QUIET, request))
    core_events = sum((events.get(name, []) for name in ("frame_done", "retire", "commit_done")), [])
    for op, result in zip(case.ops, model.ops):
        if not op.exact or op.kind not in (READ, READ_IGNORE):
            continue
        start = result.effective
        if op.address in CORE_REGISTERS:
            slot = CORE_REGISTERS.index(op.address)
            window = model.status_trace[max(0, start - QUIET):start + QUIET]
            if len({values[slot] for values in window}) > 1:
                raise RuntimeError("%s: %s at %d reads a register that changes within %d cycles"
                                   % (case.name, op.note or hex(op.address), start, QUIET))
        if op.address == IRQ_STATUS and near(core_events, start - QUIET, start + QUIET):
            raise RuntimeError("%s: IRQ_STATUS read at %d near a core event" % (case.name, start))
        if op.address == COMMIT and near(events.get("commit_done", []) + resets, start - 2 * QUIET, start + QUIET):
            raise RuntimeError("%s: COMMIT read at %d near a commit or reset edge" % (case.name, start))


def figures(model):
    first_header = {}
    last_word = {}
    records = 0
    gates = {(gate.frame, gate.number): gate for gate in model.gates}
    header_next = True
    for cycle, last, data in model.transfers:
        if header_next:
            key = (data >> 112 & 0xFFFF, data >> 96 & 0x3FF)
            first_header.setdefault(key, cycle)
            records += 1
            current = key
        if last:
            last_word[current] = cycle
        header_next = bool(last)
    with_records = [gates[key] for key in first_header]
    latency = max(first_header[(g.frame, g.number)] - g.last_cycle for g in with_records)
    ends = sorted(last_word.values())
    gate_cycles = (ends[-1] - ends[0]) / (len(ends) - 1)
    return {
        "gate_cycles": gate_cycles,
        "targets_per_gate": records / len(with_records),
        "latency_cycles": latency,
    }


def write_case(case, model):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    gates = gates_follow_stimulus(case, model)
    if case.workload and not gates:
        raise RuntimeError("%s: the gates of the model differ from those the stimulus gives" % case.name)
    flags = ((FLAG_EXACT if case.exact else 0) | (FLAG_WORKLOAD if case.workload else 0)
             | (FLAG_GATES if gates else 0))
    stim = [stim_line(line) for line in case.stim]
    sets = status_sets(case, model)
    apb = [apb_line(op, result, sets.get(index)) for index, (op, result) in enumerate(zip(case.ops, model.ops))]
    expect = [expect_line(transfer) for transfer in model.transfers]
    meta = ["%08x" % value for value in (len(stim), len(apb), len(expect), flags)]
    files = [("meta", meta), ("stim", stim), ("apb", apb), ("expect", expect)]
    if case.name in READ_CASES:
        files.append(("reads", read_lines(model)))
    for name, lines in files:
        (folder / (name + ".hex")).write_text("\n".join(lines) + "\n")
    return flags


def spectra_buffer_lines(models):
    ops = []
    expect = []
    for model in models:
        trace = model.buffer_trace
        active = [cycle for cycle, entry in enumerate(trace) if entry and (entry[0] or entry[1])]
        memory = {}
        returns = {}
        for cycle in range(active[0], active[-1] + 3):
            entry = trace[cycle] if cycle < len(trace) else None
            write, read = entry if entry else (None, None)
            value = 0
            grant = 0
            if read is not None and read[0] == "bin":
                _, slot, position, grant, word = read
                value |= 1 << 11 | slot << 7 | position
                if grant:
                    assert memory[(slot, position)] == word, "buffer trace disagrees with the model"
                    returns[cycle + 2] = word
            if write is not None:
                slot, position, data = write
                value |= 1 << 151 | slot << 147 | position << 140 | data << 12
                memory[(slot, position)] = data
            ops.append("%038x" % value)
            expected = int(grant) << 129
            data = returns.pop(cycle, None)
            if data is not None:
                expected |= 1 << 128 | data
            expect.append("%033x" % expected)
    return ops, expect


def write_spectra_buffer(models):
    ops, expect = spectra_buffer_lines(models)
    folder = CASES / "spectra_buffer"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ops.hex").write_text("\n".join(ops) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")
    (folder / "meta.hex").write_text("%08x\n" % len(ops))
    return len(ops)


def main():
    started = time.time()
    models = {}
    for build in cases.ALL:
        case = build()
        print("case %-14s building %d cycles, %d APB operations" % (case.name, case.now, len(case.ops)), flush=True)
        model = simulate(case.stim, case.ops)
        check_margins(case, model)
        check_plan(case, model)
        for check in case.checks:
            check(model)
        check_latency_independence(case, model)
        flags = write_case(case, model)
        models[case.name] = model
        line = "case %-14s %6d cycles %5d words %3d gates" % (
            case.name, case.now, len(model.transfers), len(model.gates))
        if flags & FLAG_GATES:
            line += "  gates from the stimulus"
        if case.workload:
            numbers = figures(model)
            line += "  gate_cycles %.2f targets_per_gate %.2f latency_cycles %d" % (
                numbers["gate_cycles"], numbers["targets_per_gate"], numbers["latency_cycles"])
        print(line, flush=True)
    lines = write_spectra_buffer([models[name] for name in ("workload", "stall") if name in models])
    print("spectra_buffer %d cycles" % lines)
    print("generated %d cases in %.1f s" % (len(models) + 1, time.time() - started))


if __name__ == "__main__":
    main()
