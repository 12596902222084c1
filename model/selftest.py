#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bpu_model as bm  # noqa: E402
import scenarios as sc  # noqa: E402

failures = []


def check(condition, text):
    print("  %s  %s" % ("ok  " if condition else "FAIL", text), flush=True)
    if not condition:
        failures.append(text)


def unpack(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


# folds, path bits and indices against their bit-level definitions
def bit_fold(history, length, width):
    value = 0
    for i in range(length):
        value ^= ((history >> i) & 1) << (i % width)
    return value


def address_bit(pc, x):
    return (pc >> (x - 5)) & 1


def address_field(pc, high, low):
    return sum(address_bit(pc, x) << (x - low) for x in range(low, high + 1))


def test_history():
    print("history and folds", flush=True)
    rng = random.Random(1)
    history = rng.getrandbits(bm.SPEC_HISTORY_BITS)
    folds = bm.fold_all(history)
    mismatches = 0
    for step in range(3000):
        pc = rng.getrandbits(43)
        folds = bm.fold_shift(folds, history, bm.path_bits(pc))
        history = bm.shift_history(history, pc)
        if folds != bm.fold_all(history):
            mismatches += 1
        if step % 500 == 0:
            reference = tuple(bit_fold(history, length, width) for length, width in bm.FOLD_SPECS)
            if reference != folds:
                mismatches += 1
    check(mismatches == 0, "incremental folds equal the definition over 3000 shifts")

    lengths = [bm.weight_history_length(t) for t in range(32)]
    check(lengths == [0, 2, 2, 4, 6, 10, 16, 22, 28, 38, 46, 58, 70, 82, 96, 112, 128, 146, 164, 184, 206, 228,
                      250, 276, 300, 328, 356, 384, 414, 446, 478, 512], "weight history lengths")

    errors = 0
    for _ in range(500):
        pc = rng.getrandbits(43)
        p0 = 0
        p1 = 0
        for x in (5, 7, 9, 11, 13, 15):
            p0 ^= address_bit(pc, x)
        for x in (6, 8, 10, 12, 14, 16):
            p1 ^= address_bit(pc, x)
        errors += bm.path_bits(pc) != (p0 | p1 << 1)
        folds = tuple(rng.getrandbits(width) for _, width in bm.FOLD_SPECS)
        indices = bm.Indices(pc, folds)
        for t in range(32):
            high = address_field(pc, 20, 13)
            r = t % 8
            rotated = ((high << r) | (high >> (8 - r))) & 0xFF
            errors += indices.weight[t] != (folds[t] & 0xFF) ^ address_field(pc, 12, 5) ^ rotated
        for k in range(4):
            f = folds[32 + k]
            errors += indices.tag_set[k] != (f & 0x1FF) ^ address_field(pc, 13, 5) ^ address_field(pc, 40, 32)
            errors += indices.tag[k] != (f >> 9) ^ address_field(pc, 31, 23)
        errors += indices.bimodal_bank != address_bit(pc, 5)
        errors += indices.bimodal_row != address_field(pc, 13, 6)
        errors += indices.bimodal_block != address_field(pc, 15, 14)
        errors += indices.chooser_row != address_field(pc, 10, 5)
    check(errors == 0, "path bits and index hashes match byte address bits")

    errors = 0
    for _ in range(200):
        history = rng.getrandbits(bm.SPEC_HISTORY_BITS)
        count = rng.randrange(8)
        rewound = bm.rewind_history(history, count)
        for i in range(bm.SPEC_HISTORY_BITS):
            source = i + 2 * count
            expected = (history >> source) & 1 if source < bm.SPEC_HISTORY_BITS else 0
            errors += ((rewound >> i) & 1) != expected
        checkpoint = rng.getrandbits(512)
        pc = rng.getrandbits(43)
        repaired = bm.repair_history(checkpoint, pc)
        errors += (repaired & 3) != bm.path_bits(pc)
        errors += ((repaired >> 2) & ((1 << 510) - 1)) != (checkpoint & ((1 << 510) - 1))
        errors += ((repaired >> 512) & 3) != (checkpoint >> 510)
        errors += (repaired >> 514) != 0
    check(errors == 0, "rewind and repair reloads follow the bit rules")


# row modify rules
def command_for(meta_bytes, taken, branch=None, pc=0x123456789, history=0):
    meta = sum(b << (8 * s) for s, b in enumerate(meta_bytes))
    if branch is None:
        branch = (1 << len(meta_bytes)) - 1
    return bm.decode_update(pc, history, branch, taken, meta)


def test_modify():
    print("update decode and row modify", flush=True)
    mb = bm.meta_byte

    # one allocation per table, lowest slot
    commands = command_for([mb(0, 1, 1, 1, 0, 0), mb(0, 1, 1, 1, 0, 0), mb(1, 1, 1, 1, 0, 0),
                            mb(1, 0, 0, 0, 0, 0)], taken=0b1000)
    check(commands[0].alloc == (0, 0) and commands[1].alloc == (2, 0),
          "one allocation per tagged table, for the lowest slot that asks")
    check(commands[0].count == {2: -1, 3: 1} and commands[1].count == {},
          "counter changes go to the provider's table, allocations to the next")

    # codes 5 to 7
    commands = command_for([mb(5, 1, 0, 1, 0, 0), mb(6, 0, 1, 1, 1, 0), mb(7, 1, 1, 0, 0, 1)], taken=0)
    tagged = [c for c in commands[:4] if c is not None and any(s[0] == "tagged" for s in c.srams)]
    check(not tagged and commands[bm.BIMODAL_BUFFER] is None, "provider codes 5 to 7 make no tagged or bimodal change")
    check(commands[0] is not None and commands[0].train == 0b011, "codes 5 to 7 still train weights")

    # bimodal and chooser commands go to separate buffers
    commands = command_for([mb(0, 1, 1, 1, 0, 0)], taken=0)
    bimodal = commands[bm.BIMODAL_BUFFER]
    check(bimodal is not None and bimodal.srams == (("bimodal", bimodal.bimodal_bank),)
          and commands[bm.CHOOSER_BUFFER] is None, "a bimodal change alone sends only a bimodal command")
    commands = command_for([mb(4, 1, 1, 0, 0, 0)], taken=0)
    chooser = commands[bm.CHOOSER_BUFFER]
    check(chooser is not None and chooser.srams == (("chooser",),) and commands[bm.BIMODAL_BUFFER] is None,
          "chooser training alone sends only a chooser command")

    # allocation against the row as read
    command = bm.PartitionCommand()
    command.tag = 0x55
    command.alloc = (3, 1)
    row = ((0x55, 3, 2, 1), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0))
    check(bm.modify_tagged(row, command)[0] == (0x55, 3, 3, 1), "allocation of a present tag and slot moves its counter")
    row = ((1, 0, 5, 1), (2, 0, 5, 0), (3, 0, 5, 0), (4, 0, 5, 1))
    new = bm.modify_tagged(row, command)
    check(new[1] == (0x55, 3, 4, 0) and new[2] == row[2], "allocation takes the lowest way whose useful bit is 0")
    row = ((1, 0, 5, 1), (2, 0, 5, 1), (3, 0, 5, 1), (4, 0, 5, 1))
    new = bm.modify_tagged(row, command)
    check([e[3] for e in new] == [0, 0, 0, 0] and [e[:3] for e in new] == [e[:3] for e in row],
          "with four useful ways the useful bits clear and nothing is allocated")
    command.count = {1: -1}
    command.useful = {1: 1}
    row = ((0x55, 1, 0, 0), (0x55, 1, 6, 0), (9, 2, 5, 1), (9, 3, 5, 1))
    new = bm.modify_tagged(row, command)
    check(new[0] == (0x55, 3, 4, 0) and new[1] == row[1],
          "counter and useful changes apply first, allocation uses the useful bits as read")
    command.count = {}
    command.useful = {}
    command.alloc = (0, 0)
    first = bm.modify_tagged(((0, 0, 0, 0),) * 4, command)
    second = bm.modify_tagged(first, command)
    check(first[0] == (0x55, 0, 3, 0) and second[0] == (0x55, 0, 2, 0) and second[1:] == first[1:],
          "two allocations of one tag and slot make no duplicate")

    # clamps
    check(bm.modify_weights((127, -128, 5, 0, 0, 0, 0, 0), 0b111, 0b001)[:3] == (127, -128, 4), "weights clamp")


# timing directly on the model
def idle_inputs(**fields):
    inputs = {"rst_n": 1, "sensor_rst_n": 1}
    inputs.update(fields)
    return inputs


def start_model():
    model = bm.BpuModel()
    model.clock({})
    for _ in range(48):
        model.clock({})
    first_high = model.cycle + 1
    cycle = None
    while True:
        out = model.outputs()
        if out["req_ready"]:
            cycle = model.cycle
            break
        model.clock(idle_inputs())
    return model, first_high, cycle


def test_timing():
    print("cycle timing", flush=True)
    model, first_high, ready = start_model()
    check(ready == first_high + 265, "ready first 1 in cycle e+265 (e = %d, ready in %d)" % (first_high, ready))

    # latency
    pc = 0x1234567
    model.clock(idle_inputs(req_valid=1, req_pc=pc))
    accept = model.cycle
    seen = None
    for _ in range(8):
        if model.outputs()["pred_valid"]:
            seen = model.cycle
            break
        model.clock(idle_inputs())
    check(seen == accept + 4, "pred_valid in cycle n+4 for a request accepted at edge n")

    # configuration effect
    model.clock(idle_inputs(req_valid=1, req_pc=pc))
    model.clock(idle_inputs(req_valid=1, req_pc=pc, upd_valid=1, upd_config=1, upd_pc=bm.CONFIG_MODE,
                            upd_history=1))
    for _ in range(3):
        model.clock(idle_inputs(req_valid=1, req_pc=pc))
    check(model.mode == 1, "chooser mode written at edge m+1")

    # repair: ready 0 in cycle m only
    model.clock(idle_inputs(upd_valid=1, upd_repair=1, upd_pc=pc, upd_history=12345))
    pattern = []
    for _ in range(3):
        pattern.append(model.outputs()["req_ready"])
        model.clock(idle_inputs())
    check(pattern == [0, 1, 1] and model.history == bm.repair_history(12345, pc),
          "repair: req_ready 0 in cycle m, history reloaded")

    # rewind alone and with an update
    for _ in range(6):
        model.clock(idle_inputs())
    before = model.history
    model.clock(idle_inputs(req_valid=1, req_rewind=1, req_rewind_count=3))
    pattern = []
    for _ in range(3):
        out = model.outputs()
        pattern.append((out["req_ready"], out["upd_ready"]))
        model.clock(idle_inputs())
    check(pattern == [(0, 0), (1, 1), (1, 1)] and model.history == before >> 6, "rewind reloads at edge n+1")
    before = model.history
    model.clock(idle_inputs(req_valid=1, req_rewind=1, req_rewind_count=2, upd_valid=1, upd_config=1,
                            upd_pc=bm.CONFIG_THETA, upd_history=50))
    pattern = []
    for _ in range(4):
        out = model.outputs()
        pattern.append((out["req_ready"], out["upd_ready"]))
        model.clock(idle_inputs())
    check(pattern == [(0, 0), (0, 0), (1, 1), (1, 1)] and model.history == before >> 4,
          "rewind with a packet at its edge reloads at edge n+2")


# the predictor learns the program
def test_learning():
    print("learning", flush=True)
    h = sc.Harness("learning", 5, retire_window=1000)
    sc.power_on(h)
    marks = []
    for i in range(12000):
        h.step("next" if i % 3 == 0 else None, "oldest")
        if i % 3000 == 2999:
            marks.append((h.branches, h.correct))
    rates = []
    previous = (0, 0)
    for branches, correct in marks:
        rates.append((correct - previous[1]) / max(1, branches - previous[0]))
        previous = (branches, correct)
    print("    accuracy by quarter: %s" % ", ".join("%.3f" % r for r in rates))
    check(rates[-1] > rates[0] and rates[-1] > 0.80, "predictor learns the synthetic program")


# generated traffic meets each run's intent
def stim_of(h):
    return [unpack(sc.STIM_FIELDS, w) for w in h.stim]


def expect_of(h):
    return [unpack(sc.EXPECT_FIELDS, w) for w in h.expect]


def low_runs(stim, pin):
    runs = []
    start = None
    for c, s in enumerate(stim):
        if not s[pin] and start is None:
            start = c
        if s[pin] and start is not None:
            runs.append((start, c - start))
            start = None
    return runs


def front_end_rules(h, stim, expect):
    """Count requests offered in a repair's cycle and after it before req_ready returned."""
    violations = 0
    waiting = False
    for c, (s, e) in enumerate(zip(stim, expect)):
        repair = s["upd_valid"] and s["upd_repair"] and not s["upd_config"]
        if waiting and e["req_ready"]:
            waiting = False
        if s["req_valid"] and (repair or waiting):
            violations += 1
        if repair and e["upd_ready"]:
            waiting = True
        elif repair:
            waiting = True
    return violations


def test_runs():
    print("runs", flush=True)
    total = 0
    for name, _, _ in sc.RUNS:
        start = time.time()
        h = sc.build(name)
        stim = stim_of(h)
        expect = expect_of(h)
        total += len(stim)
        print("  %s: %d cycles, %.1f s" % (name, len(stim), time.time() - start), flush=True)
        check(all(e["check_ready"] for e in expect[2:]) and all(e["check_pred"] for e in expect[2:]),
              "%s: outputs checked from cycle 2" % name)
        violations = front_end_rules(h, stim, expect)
        deliberate = name in ("repair", "rewind")
        check(violations == 0 or deliberate, "%s: no request offered around a repair (%d)" % (name, violations))
        core = low_runs(stim, "rst_n")
        sensor = low_runs(stim, "sensor_rst_n")
        check(all(length == 48 for _, length in core + sensor), "%s: every reset is 48 cycles" % name)
        if len(core) == 1:
            errors, checked = schedule_errors(h)
            check(errors == 0, "%s: %d buffer head schedules replayed, %d differ" % (name, checked, errors))
        globals()["check_" + name](h, stim, expect, core, sensor)
    check(total <= 25500, "total %d cycles within the budget" % total)


def window_figures(stim, expect, mark):
    cycles = requests = new_updates = refused = accepted = 0
    previous_pending = False
    for s, e in zip(stim, expect):
        offered = s["upd_valid"]
        if s["mark"] == mark:
            cycles += 1
            requests += s["req_valid"]
            new_updates += offered and not previous_pending
            refused += offered and not e["upd_ready"]
            accepted += s["req_valid"] and e["req_ready"]
        previous_pending = offered and not e["upd_ready"]
    return cycles, requests, new_updates, refused, accepted


def check_workload(h, stim, expect, core, sensor):
    cycles, requests, new_updates, refused, _ = window_figures(stim, expect, 4)
    check(cycles >= 2000, "workload: %d measured cycles" % cycles)
    check(requests * 4 == cycles * 3, "workload: requests offered in %.2f%% of cycles" % (100.0 * requests / cycles))
    check(new_updates * 10 == cycles, "workload: new updates offered in %.2f%% of cycles" % (100.0 * new_updates / cycles))
    check(refused == 0, "workload: %d refused update cycles in mark 4 (lowest avail %d, longest age %d)"
          % (refused, h.min_avail, h.max_age))
    full = window_figures(stim, expect, 1)
    check(full[0] >= 200 and full[1] * 4 == full[0] * 3, "workload: full-load window of %d cycles" % full[0])
    idle = window_figures(stim, expect, 2)
    check(idle[0] >= 200 and idle[1] == 0 and idle[2] == 0, "workload: idle window of %d cycles" % idle[0])
    b2b = window_figures(stim, expect, 3)
    check(b2b[0] >= 200 and b2b[1] == b2b[0] and b2b[4] == b2b[0],
          "workload: back-to-back window of %d cycles, %d accepted" % (b2b[0], b2b[4]))
    marks = [s["mark"] for s in stim]
    first_idle = marks.index(2)
    check(all(not s["upd_valid"] and not s["req_valid"] for s in stim[first_idle - 100:first_idle]),
          "workload: 100 cycles of drain before the idle window")
    check(h.lost == 0, "workload: every request predicted with latency 5")


def check_reset_core(h, stim, expect, core, sensor):
    check(len(core) == 3 and len(sensor) == 1, "reset_core: two core resets alone after power-on")
    check(any("first ready cycle" in n for n in h.notes), "reset_core: access in the first ready cycle")
    check(any("buffer levels" in n for n in h.notes), "reset_core: reset during buffer drain")
    start, _ = core[1]
    check(any(s["req_valid"] for s in stim[start - 4:start]) and any(s["upd_valid"] for s in stim[start - 8:start]),
          "reset_core: traffic in flight at the first reset")


def check_reset_sensor(h, stim, expect, core, sensor):
    check(len(core) == 1 and len(sensor) == 3, "reset_sensor: two sensor resets alone")
    enabled = [c for c, s in enumerate(stim) if s["upd_valid"] and s["upd_config"] and s["upd_pc"] == 0
               and s["upd_history"] & 1]
    check(enabled and enabled[0] < sensor[1][0], "reset_sensor: sensor enabled before the reset")
    during = [e["pred_valid"] for e in expect[sensor[1][0]:sensor[1][0] + 48]]
    check(sum(during) > 10, "reset_sensor: predictions continue during the sensor reset")


def check_reset_both(h, stim, expect, core, sensor):
    pairs = [(a, b) for a, b in zip(core, sensor)]
    check(len(core) == 9 and all(a == b for a, b in pairs), "reset_both: both resets together, 8 times")
    residues = sorted(start % 8 for start, _ in core[1:])
    check(residues == list(range(8)), "reset_both: starts at every core cycle modulo 8")
    trims = 0
    for start, _ in core[1:]:
        trims += any(s["upd_valid"] and s["upd_config"] and s["upd_pc"] == 0 for s in stim[start - 24:start])
    check(trims == 8, "reset_both: a trim write within 24 cycles before each reset")


def check_repair(h, stim, expect, core, sensor):
    check(h.repairs >= 14, "repair: %d repairs" % h.repairs)
    check(h.meetings.get("request+repair", 0) >= 7,
          "repair: %d requests accepted at a repair's edge" % h.meetings.get("request+repair", 0))


def check_rewind(h, stim, expect, core, sensor):
    counts = set()
    for s, e in zip(stim, expect):
        if s["req_valid"] and s["req_rewind"] and e["req_ready"]:
            counts.add(s["req_rewind_count"])
    check(counts == set(range(8)), "rewind: counts 0 to 7 accepted")
    for key in ("rewind+repair", "rewind+update", "rewind+config"):
        check(h.meetings.get(key, 0) >= 3, "rewind: %s at one edge %d times" % (key, h.meetings.get(key, 0)))
    accepted = [c for c, (s, e) in enumerate(zip(stim, expect)) if s["req_valid"] and s["req_rewind"] and e["req_ready"]]
    gaps = [b - a for a, b in zip(accepted, accepted[1:])]
    check(gaps.count(2) >= 4, "rewind: back-to-back rewinds")


def check_saturate(h, stim, expect, core, sensor):
    check(len(h.notes) == 2, "saturate: weights, counters, bimodal and chooser reached both limits")
    metas = [(e["pred_meta"], c) for c, e in enumerate(expect) if e["pred_valid"]]
    up_end, down_end = h.note_cycles
    up = [m for m, c in metas if up_end - 20 < c < up_end]
    down = [m for m, c in metas if down_end - 20 < c < down_end]
    check(up and all(m & 0x60 == 0x20 for m in up), "saturate: sum 4064 reads back positive and strong")
    check(down and all(m & 0x60 == 0x00 for m in down), "saturate: sum -4096 reads back negative and strong")


def check_backpressure(h, stim, expect, core, sensor):
    check(h.min_avail <= 4 and h.throttle_cycles > 0, "backpressure: half-full throttle reached (min avail %d)"
          % h.min_avail)
    check(h.age_throttle_cycles > 0, "backpressure: age throttle reached (max age %d)" % h.max_age)
    check(h.repairs == 1 and h.max_repair_wait <= 40, "backpressure: repair waited %d cycles" % h.max_repair_wait)


def check_config(h, stim, expect, core, sensor):
    bursts = set()
    for c in range(len(stim) - 2):
        window = stim[c:c + 3]
        if all(s["upd_valid"] and s["upd_config"] and s["upd_pc"] == 0 for s in window):
            if not (stim[c - 1]["upd_valid"] and stim[c - 1]["upd_config"] and stim[c - 1]["upd_pc"] == 0):
                bursts.add(c % 8)
    check(bursts == set(range(8)), "config: back-to-back sensor_control writes at eight phases")
    addresses = set(s["upd_pc"] for s in stim if s["upd_valid"] and s["upd_config"])
    check({0, 1, 2} <= addresses, "config: theta, chooser mode and sensor_control written")


def check_alias(h, stim, expect, core, sensor):
    writes = [cycle for _, kind, b, cycle, *_ in h.events if kind == "write" and b == 0]
    lookups = [edge for edge, *_ in h.request_edges]
    offsets = set()
    for w in writes:
        for n in lookups:
            if -4 <= n - w <= 4:
                offsets.add(n - w)
    check({-2, -1, 1, 2, 3} <= offsets, "alias: lookups read around writes at offsets %s" % sorted(offsets))


def schedule_errors(h):
    """Replay every buffer's head schedule from the lookups and command entries alone."""
    busy = {}
    for edge, banks, bimodal_bank in h.request_edges:
        for k in range(4):
            busy.setdefault(edge, set()).update({("weights", k), ("tagged", k, banks[k])})
        busy.setdefault(edge + 1, set()).add(("bimodal", bimodal_bank))
        busy.setdefault(edge + 2, set()).add(("chooser",))

    def idle(cycle, srams):
        return not any(s in busy.get(cycle, ()) for s in srams)

    errors = 0
    checked = 0
    for b in range(bm.BUFFERS):
        entries = [e for e in h.events if e[1] == "enter" and e[2] == b]
        reads = [e for e in h.events if e[1] == "read" and e[2] == b]
        writes = [e for e in h.events if e[1] == "write" and e[2] == b]
        previous_write = -1
        for entry, read, write in zip(entries, reads, writes):
            srams = entry[4]
            cycle = max(entry[3], previous_write + 1)
            while not idle(cycle, srams):
                cycle += 1
            errors += cycle != read[3]
            cycle = read[3] + 2
            while not idle(cycle, srams):
                cycle += 1
            errors += cycle != write[3]
            previous_write = write[3]
            checked += 1
    return errors, checked


def check_random(h, stim, expect, core, sensor):
    check(h.repairs > 5 and h.rewinds > 5 and h.configs > 5,
          "random: %d repairs, %d rewinds, %d packets" % (h.repairs, h.rewinds, h.configs))


def main():
    start = time.time()
    test_history()
    test_modify()
    test_timing()
    test_learning()
    test_runs()
    print("self-test %s in %.1f s" % ("FAILED" if failures else "passed", time.time() - start))
    for text in failures:
        print("  failed: " + text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
