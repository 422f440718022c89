#!/usr/bin/env python3
"""Write the testbench cases tests/cases/NAME/{stim.hex,expect.hex,meta.txt} from the reference model."""

import argparse
import difflib
import itertools
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frx_model as fm  # noqa: E402

TRAFFIC_START = 64
RESET_LINES = 8
VARIANTS = 12
LOCK_GAP = 30
# a STATUS read offered at an edge is taken within this many core cycles, even behind a poll of the bench
STATUS_SPAN = 16
# an egress stall longer than the 65,536 cycles after which a start stamp reads as young again
STALL_CYCLES = 70000


class Case:
    def __init__(self, name, seed, units=3):
        self.name = name
        self.seed = seed
        self.units = units
        self.rng = random.Random(seed)
        self.links = [dict() for _ in range(fm.PLANES)]
        self.eg_low = set()
        self.rst_low = set(range(RESET_LINES))
        self.csr = []
        self.axi_resets = []
        self.ctrl = fm.CTRL_RESET
        self.timeout = fm.TIMEOUT_RESET
        self.sent = {}
        self.first_sent = {}
        self.notes = []
        self.figures = []
        self.drain = 1000
        self.drain_ready_low = 0
        self.cycles = 0
        self.expect_lock_loss = True
        self.status_points = []
        self.informative_units = False

    # payloads and stripes

    def payload(self, seq, epoch=0):
        key = (seq & 0xFFFF, epoch)
        if key not in self.sent:
            rng = random.Random("%d-%d-%d" % (self.seed, key[0], key[1]))
            data = [[rng.randrange(256) for _ in range(fm.CELL_BYTES)] for _ in range(fm.DATA_PLANES)]
            self.sent[key] = fm.encode_cell(data)
        return self.sent[key]

    def put(self, plane, cycle, sos, data):
        assert cycle not in self.links[plane], "beat overlap on plane %d at %d" % (plane, cycle)
        self.links[plane][cycle] = (sos, data & 0xFFFFFFFF)
        self.cycles = max(self.cycles, cycle + 1)

    def stripe(self, plane, cycle, seq, epoch=0, fault=None):
        """Send one stripe from this cycle; returns the cycle after its last beat.

        fault: None, 'crc', 'plane', 'hdr' (header sequence bit error), 'cut' (spurious sos at a payload
        beat), 'miss' (nothing sent), 'reserved' (reserved bits set, still intact) or ('hdrxor', mask), a
        line error of the header sequence that the crc catches.
        """
        key = (seq & 0xFFFF, epoch)
        self.first_sent[key] = min(self.first_sent.get(key, cycle), cycle)
        if fault == "miss":
            return cycle + 10
        reserved = self.rng.randrange(1, 4096) if fault == "reserved" else 0
        header_plane = plane
        if fault == "plane":
            header_plane = (plane + self.rng.randrange(1, 16)) & 0xF
        beats = fm.stripe_beats(seq, header_plane, self.payload(seq, epoch)[plane], reserved,
                                self.rng.randrange(65536))
        sos = [1] + [0] * 9
        if fault == "crc":
            beats[1 + self.rng.randrange(8)] ^= 1 << self.rng.randrange(32)
        elif fault == "hdr":
            beats[0] ^= 1 << (16 + self.rng.randrange(16))
        elif isinstance(fault, tuple) and fault[0] == "hdrxor":
            beats[0] ^= fault[1] << 16
        elif fault == "cut":
            sos[self.rng.randrange(2, 9)] = 1
        for k in range(10):
            self.put(plane, cycle, sos[k], beats[k])
            cycle += 1
        return cycle

    def stream(self, plane, cycle, seq, count, epoch=0, faults=None, lock_gap=0, pauses=None):
        """lock_gap: idle cycles after the eighth stripe, so the pointers load before the next header.

        pauses: idle cycles before the stripe of the given index.
        """
        faults = faults or {}
        pauses = dict(pauses or {})
        pauses[8] = pauses.get(8, 0) + lock_gap
        for n in range(count):
            cycle += pauses.get(n, 0)
            s = (seq + n) & 0xFFFF
            self.stripe(plane, cycle, s, epoch, faults.get(s))
            cycle += 10
        return cycle

    def ready_low(self, first, length):
        self.eg_low.update(range(first, first + length))

    # stimulus file

    def stim_lines(self):
        lines = []
        for t in range(self.cycles):
            value = 0
            for p in range(fm.PLANES):
                beat = self.links[p].get(t)
                if beat is not None:
                    value |= ((2 | beat[0]) << 32 | beat[1]) << (34 * p)
            if t not in self.eg_low:
                value |= 1 << 340
            if t not in self.rst_low:
                value |= 1 << 341
            lines.append("%086x" % value)
        return lines

    def pins(self):
        for t in range(self.cycles):
            beats = [self.links[p].get(t) for p in range(fm.PLANES)]
            yield beats, int(t not in self.eg_low), int(t not in self.rst_low)

    # model runs

    def simulate(self, timing, units=None, literal_filing=False):
        rx = fm.Receiver(timing, self.units if units is None else units, literal_filing)
        if self.ctrl != fm.CTRL_RESET:
            rx.csr_write(16, 0x00, self.ctrl)
        if self.timeout != fm.TIMEOUT_RESET:
            rx.csr_write(20, 0x04, self.timeout)
        for cycle, addr, data in self.csr:
            rx.csr_write(cycle, addr, data)
        for cycle, length in self.axi_resets:
            rx.axi_reset(cycle, length)
        rx.status_seen = {}
        for t, pins in enumerate(self.pins()):
            rx.step(pins)
            if any(0 <= t - point < STATUS_SPAN for point in self.status_points):
                rx.status_seen[t] = status_word(rx)
        rx.idle(self.drain_ready_low, eg_ready=0)
        rx.idle(self.drain - self.drain_ready_low)
        return rx

    def truth(self, seq, cycle):
        """Payload of the latest cell with this sequence sent before the cycle."""
        best = None
        for (s, epoch), planes in self.sent.items():
            if s != seq:
                continue
            first = self.first_sent.get((s, epoch), 0)
            if first < cycle and (best is None or first > best[0]):
                best = (first, planes)
        return None if best is None else [best[1][p] for p in range(fm.DATA_PLANES)]


def status_word(rx):
    value = (int(rx.ptr_valid) << 31) | (int(rx.resync) << 30)
    for plane in rx.planes:
        if rx.enabled(plane.index):
            value |= plane.state << (2 * plane.index)
    return value


def gaps_explain_skipped(rx):
    """True when SKIPPED and RESYNC agree with the sequence gaps of the cells delivered since the last core reset."""
    cells = [c for c in rx.delivered if c.cycle >= rx.reset_end]
    skipped = 0
    jumps = 0
    for before, after in zip(cells, cells[1:]):
        gap = (after.seq - before.seq - 1) & 0xFFFF
        if gap:
            jumps += 1
            if not gap & 0x8000:
                skipped += gap
    return skipped == rx.counters["SKIPPED"] and jumps <= rx.counters["RESYNC"]


def merge(runs):
    """Align the delivered cells of every run; returns entries in delivery order."""
    merged = []
    for index, rx in enumerate(runs):
        cells = rx.delivered
        if not merged:
            merged = [{"seq": c.seq, "cells": {index: c}} for c in cells]
            continue
        keys_a = [e["seq"] for e in merged]
        keys_b = [c.seq for c in cells]
        matcher = difflib.SequenceMatcher(None, keys_a, keys_b, autojunk=False)
        out = []
        for tag, a0, a1, b0, b1 in matcher.get_opcodes():
            if tag == "equal":
                for k in range(a1 - a0):
                    entry = merged[a0 + k]
                    entry["cells"][index] = cells[b0 + k]
                    out.append(entry)
            else:
                out.extend(merged[a0:a1])
                out.extend({"seq": c.seq, "cells": {index: c}} for c in cells[b0:b1])
        merged = out
    return merged


def expect_line(status, lost, seq, lanes):
    value = (status << 1558) | (int(lost) << 1557) | (seq << 1536)
    for lane in range(fm.DATA_PLANES):
        for n in range(fm.CELL_BYTES):
            value |= lanes[lane][n] << (256 * lane + 8 * n)
    return "%0390x" % value


def build(case, out_dir, variants=VARIANTS):
    timings = fm.Timing.variants(variants, case.seed)
    runs = [case.simulate(t) for t in timings]
    merged = merge(runs)

    problems = []
    lines = []
    counts = {0: 0, 1: 0, 2: 0, 3: 0}
    for entry in merged:
        cells = entry["cells"]
        present = len(cells) == len(runs)
        losts = {c.lost for c in cells.values()}
        good = [c for c in cells.values() if not c.lost]
        reference = cells.get(0) or next(iter(cells.values()))
        truth = case.truth(entry["seq"], reference.release_cycle)
        for c in good:
            if truth is not None and c.lanes != truth:
                problems.append("seq %04x delivered with wrong data (release %d)" % (c.seq, c.release_cycle))
            if c.lanes != good[0].lanes:
                problems.append("seq %04x data differs between runs" % c.seq)
        if not present:
            status = 3
        elif len(losts) > 1:
            status = 2
        else:
            status = 1 if losts == {True} else 0
        counts[status] += 1
        if status == 1:
            lanes = [[0] * fm.CELL_BYTES for _ in range(fm.DATA_PLANES)]
        elif good:
            lanes = good[0].lanes
        elif truth is not None:
            lanes = truth
        else:
            lanes = [[0] * fm.CELL_BYTES for _ in range(fm.DATA_PLANES)]
        lines.append(expect_line(status, reference.lost, entry["seq"], lanes))

    counters = {}
    for name in runs[0].counters:
        values = {rx.counters[name] for rx in runs}
        counters[name] = str(values.pop()) if len(values) == 1 else "any"

    if case.informative_units:
        for units in (2, 4):
            rx = case.simulate(timings[0], units=units)
            case.notes.append("lost_units%d %d" % (units, rx.counters["LOST"]))

    hazards = []
    for index in (0, 1):
        if not any(e[1] == "unwritten_valid" for e in runs[index].events):
            continue
        literal = case.simulate(timings[index], literal_filing=True)
        fixed = {(c.seq, c.release_cycle): c for c in runs[index].delivered}
        for c in literal.delivered:
            other = fixed.get((c.seq, c.release_cycle))
            if other is None or other.lost != c.lost or (not c.lost and other.lanes != c.lanes):
                hazards.append(c.seq)
    if hazards:
        case.notes.append("# filed valid without a write: under the literal filing rule cells %s differ"
                          % " ".join("%04x" % s for s in sorted(set(hazards))))
        problems.append("literal filing rule changes cells %s" % sorted(set(hazards))[:8])
    if not case.expect_lock_loss:
        for rx in runs:
            lost_lock = [e for e in rx.events if e[1] == "lock_lost"]
            if lost_lock:
                problems.append("unexpected loss of lock: %s" % (lost_lock[:3],))
                break

    figures = []
    for name, seq_a, seq_b in case.figures:
        values = []
        for rx in runs:
            times = {c.seq: c.cycle for c in rx.delivered}
            if seq_a in times and seq_b in times:
                values.append((times[seq_b] - times[seq_a]) / fm.sdiff(seq_b, seq_a))
        figures.append((name, seq_a, seq_b, values))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "stim.hex"), "w") as f:
        f.write("\n".join(case.stim_lines()) + "\n")
    with open(os.path.join(out_dir, "expect.hex"), "w") as f:
        f.write("\n".join(lines) + ("\n" if lines else ""))

    meta = ["# generated by model/gen_cases.py; do not edit",
            "case %s" % case.name,
            "cycles %d" % case.cycles,
            "drain %d" % case.drain,
            "cells %d" % len(lines),
            "units %d" % case.units,
            "ctrl 0x%03x" % case.ctrl,
            "timeout %d" % case.timeout]
    if case.drain_ready_low:
        meta.append("drain_ready_low %d" % case.drain_ready_low)
    for cycle, addr, data in case.csr:
        meta.append("csr_write %d 0x%02x 0x%08x" % (cycle, addr, data))
    for cycle, length in case.axi_resets:
        meta.append("axi_reset %d %d" % (cycle, length))
    for name, seq_a, seq_b, values in figures:
        meta.append("figure %s %d %d" % (name, seq_a, seq_b))
        if values:
            meta.append("# model %s: %.3f to %.3f over %d runs" % (name, min(values), max(values), len(values)))
    for point in case.status_points:
        values = {rx.status_seen[t] for rx in runs for t in range(point, point + STATUS_SPAN)}
        if len(values) == 1:
            meta.append("status_at %d 0x%08x" % (point, values.pop()))
        else:
            problems.append("STATUS at edge %d differs between runs" % point)
    meta.append("skipped_from_gaps %s" % ("yes" if all(gaps_explain_skipped(rx) for rx in runs) else "no"))
    final = {status_word(rx) for rx in runs}
    if len(final) == 1:
        meta.append("STATUS 0x%08x" % final.pop())
    order = ["CELLS", "LOST", "SKIPPED", "RESYNC"] + ["ERASED%d" % p for p in range(fm.PLANES)]
    for name in order:
        meta.append("%s %s" % (name, counters[name]))
    meta.append("# expect lines by status: %s" % ", ".join("%d: %d" % kv for kv in counts.items()))
    for note in case.notes:
        meta.append(note)
    with open(os.path.join(out_dir, "meta.txt"), "w") as f:
        f.write("\n".join(meta) + "\n")
    return problems, counts, counters


# cases

def at(first, seq, start=TRAFFIC_START):
    """Cycle of the header of cell seq in a stream started with lock_gap at the given cycle."""
    n = (seq - first) & 0xFFFF
    return start + 10 * n + (LOCK_GAP if n >= 8 else 0)


def aligned_start(case, seq, count, planes=range(fm.PLANES), cycle=TRAFFIC_START, epoch=0, faults=None,
                  offsets=None, lock_gap=LOCK_GAP):
    end = cycle
    for p in planes:
        offset = offsets[p] if offsets else 0
        end = max(end, case.stream(p, cycle + offset, seq, count, epoch, (faults or {}).get(p),
                                   lock_gap=lock_gap))
    return end


def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    cells = 1000
    first = 0x0100
    offsets = [rng.randrange(0, 201) for _ in range(fm.PLANES)]
    offsets[rng.randrange(fm.PLANES)] = 0
    offsets[rng.randrange(fm.PLANES)] = 200
    faults = {p: {} for p in range(fm.PLANES)}
    kinds = ["crc"] * 5 + ["miss"] * 3 + ["plane", "cut", "hdr", "reserved"]
    # no erasures near the two cells that bound the figure, so both leave at the steady latency
    quiet_a = (first + 100, first + 110)
    quiet_b = (first + cells - 60, first + cells)
    for n in range(12, cells):
        seq = first + n
        if quiet_a[0] <= seq <= quiet_a[1] or seq >= quiet_b[0]:
            continue
        for p in range(fm.PLANES):
            if rng.random() < 0.02:
                faults[p][seq] = rng.choice(kinds)
    # two cells with five erasures, lost
    for seq in (first + 400, first + 777):
        for p in rng.sample(range(fm.PLANES), 5):
            faults[p][seq] = "crc"
    end = aligned_start(case, first, cells, faults=faults, offsets=offsets)
    # short eg_ready lows away from the figure window
    quiet_cycle = at(first, quiet_a[0]) + 200
    t = TRAFFIC_START + 400
    while t < end - 800:
        if abs(t - quiet_cycle) > 300 and rng.random() < 0.03:
            length = rng.randint(1, 8)
            case.ready_low(t, length)
            t += length + 1
        else:
            t += 1
    case.figures.append(("cell_interval_cycles", first + 105, first + cells - 20))
    case.drain = 600
    case.expect_lock_loss = False
    case.notes.append("# sustained workload: full link rate, plane offsets %s cycles" % offsets)
    return case


def erasure_patterns(rng, kinds):
    """Every pattern of one to four erased planes and some of five or more, with a kind per erased plane."""
    patterns = []
    for size in range(1, 5):
        patterns += [set(c) for c in itertools.combinations(range(fm.PLANES), size)]
    for size in range(5, 11):
        for _ in range(4 if size < 10 else 1):
            patterns.append(set(rng.sample(range(fm.PLANES), size)))
    rng.shuffle(patterns)

    # clean cells are put in where a plane would come near the seven bad stripes that lose lock
    bad = [0] * fm.PLANES
    behind = [False] * fm.PLANES
    ordered = []

    def clean():
        ordered.append({})
        for p in range(fm.PLANES):
            bad[p] = bad[p] + 1 if behind[p] else 0
            behind[p] = False

    for pattern in patterns:
        kinds_of = {p: rng.choice(kinds) for p in pattern}
        cost = {"miss": 0, "cut": 2}
        while any(bad[p] + cost.get(kinds_of.get(p), 1) + behind[p] >= 6 for p in pattern) or \
                any(behind[p] and bad[p] >= 4 for p in range(fm.PLANES)):
            clean()
        ordered.append(kinds_of)
        for p in range(fm.PLANES):
            kind = kinds_of.get(p)
            if kind is None:
                bad[p] = bad[p] + 1 if behind[p] else 0
                behind[p] = False
            elif kind == "miss":
                behind[p] = True
            elif kind == "cut":
                bad[p] += 2
                behind[p] = True
            else:
                bad[p] += 1
    return ordered


def case_erasures():
    case = Case("erasures", 202)
    rng = case.rng
    first = 0x2000
    kinds = ["crc"] * 6 + ["miss"] * 2 + ["plane", "cut", "hdr"]
    patterns = erasure_patterns(rng, kinds)
    faults = {p: {} for p in range(fm.PLANES)}
    lead = 12
    for n, pattern in enumerate(patterns):
        for p, kind in pattern.items():
            faults[p][first + lead + n] = kind
    offsets = [rng.randrange(0, 6) for _ in range(fm.PLANES)]
    aligned_start(case, first, lead + len(patterns) + 4, faults=faults, offsets=offsets)
    case.drain = 400
    case.expect_lock_loss = False
    case.notes.append("# cells %04x to %04x carry every erasure pattern of one to four planes and %d patterns "
                      "of five or more, with clean cells between" % (
                          first + lead, first + lead + len(patterns) - 1, sum(len(p) > 4 for p in patterns)))
    case.notes.append("# erasure kinds: crc error, missing stripe, wrong plane number, spurious sos, header bit "
                      "error")
    case.informative_units = True
    return case


def case_lost():
    case = Case("lost", 303)
    rng = case.rng
    first = 0x4000
    faults = {p: {} for p in range(fm.PLANES)}

    # five crc errors, five wrong plane numbers, five missing, five cut
    def mark(seq, planes, kind):
        for p in planes:
            faults[p][seq] = kind
    mark(first + 20, [0, 2, 5, 7, 9], "crc")
    mark(first + 22, [0, 1, 2, 3, 4], "plane")
    mark(first + 24, [1, 3, 6, 8, 9], "miss")
    mark(first + 26, [2, 4, 5, 6, 7], "cut")
    mark(first + 28, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9], "hdr")

    # planes 6 to 9 disabled by the bench from cell 40 to 70, one more erasure loses the cell
    case.csr.append((at(first, first + 40), 0x00, 0x03F))
    mark(first + 50, [1], "crc")
    mark(first + 55, [3], "miss")
    case.csr.append((at(first, first + 70), 0x00, 0x3FF))
    # planes 6 to 9 relock over eight stripes after the enable, so a crc error on two planes is lost
    mark(first + 74, [0], "crc")

    # five links silent for 40 cells: lost by deadline, then out of lock until they relock
    case.timeout = 100
    silent = set(range(first + 100, first + 116))
    for p in (1, 3, 5, 7, 9):
        for s in silent:
            faults[p][s] = "miss"
    count = 220
    end = aligned_start(case, first, count, faults=faults)

    # backpressure with plane 8 lagging: the fast planes run past the window
    del_first = first + count
    lag = 10
    STALL = 260
    for p in range(fm.PLANES):
        offset = 10 * lag + 3 if p == 8 else 0
        case.stream(p, end + 100 + offset, del_first, 120)
    stall = end + 100 + 10 * 40
    case.ready_low(stall, STALL)
    case.drain = 800
    case.notes.append("# lost by: five crc errors (%04x), five wrong plane numbers (%04x), five missing (%04x), "
                      "five cut (%04x), ten header errors (%04x)" % (first + 20, first + 22, first + 24,
                                                                   first + 26, first + 28))
    case.notes.append("# CTRL 0x03f from cell %04x, back to 0x3ff at cell %04x; crc errors in %04x, %04x, %04x"
                      % (first + 40, first + 70, first + 50, first + 55, first + 74))
    case.notes.append("# planes 1 3 5 7 9 silent for cells %04x to %04x with TIMEOUT 100" % (first + 100, first + 115))
    case.notes.append("# plane 8 lags %d cells; eg_ready low for %d cycles from edge %d: cells beyond the "
                      "window are lost" % (lag, STALL, stall))
    return case


def case_lock():
    case = Case("lock", 404)
    first = 0x1234
    count = 260
    faults = {p: {} for p in range(fm.PLANES)}
    # plane 4 loses lock with seven crc errors and regains it
    for s in range(first + 40, first + 47):
        faults[4][s] = "crc"
    # single missing stripes on five planes in five cells, spurious sos on four planes
    for k, p in enumerate(range(5)):
        faults[p][first + 100 + k] = "miss"
    for k, p in enumerate(range(5, 9)):
        faults[p][first + 110 + 2 * k] = "cut"
    # both at once in one cell: still no lost cell with four erasures
    faults[0][first + 120] = "miss"
    faults[3][first + 120] = "cut"
    faults[6][first + 120] = "miss"
    faults[9][first + 120] = "cut"
    # header bit errors: behind the expected sequence (must not write) and ahead (written, rewritten later)
    behind = first + 150
    faults[2][behind] = ("hdrxor", 0x0002 if behind & 2 else 0x0001)
    faults[3][first + 152] = ("hdrxor", 0x0004 if not (first + 152) & 4 else 0x0008)
    faults[1][first + 160] = ("hdrxor", 0x0001 if (first + 160) & 1 else 0x0002)
    # reserved header bits set, wrong plane number
    for s in range(first + 170, first + 180):
        faults[s % fm.PLANES][s] = "reserved"
    faults[7][first + 185] = "plane"
    # plane 9 lags by six cells, so cells behind the fast planes stay in the buffer
    offsets = [0] * fm.PLANES
    offsets[9] = 63
    aligned_start(case, first, count, faults=faults, offsets=offsets, lock_gap=0)
    case.drain = 400
    case.notes.append("# start at sequence %04x; plane 9 lags 6 cells; no idle cycles after the eighth stripe, so "
                      "the pointers load during the ninth" % first)
    case.notes.append("# plane 4: crc errors %04x..%04x, out of lock, relocks" % (first + 40, first + 46))
    case.notes.append("# missing stripes %04x..%04x (planes 0..4), spurious sos %04x..%04x (planes 5..8)"
                      % (first + 100, first + 104, first + 110, first + 116))
    case.notes.append("# header sequence bit errors: plane 2 at %04x (behind), plane 3 at %04x (ahead), plane 1 at "
                      "%04x" % (behind, first + 152, first + 160))
    return case


def case_timeout():
    case = Case("timeout", 505)
    case.timeout = 400
    first = 0x0800
    # plane 7 lags 28, then 29, then 30 cells
    lag_cells = 100
    offsets = [0] * fm.PLANES
    offsets[7] = 10 * 28 - 5
    for p in range(fm.PLANES):
        pauses = {40: 10, 70: 10} if p == 7 else {}
        case.stream(p, TRAFFIC_START + offsets[p], first, lag_cells, lock_gap=LOCK_GAP, pauses=pauses)
    # the other planes pause until plane 7 has caught up
    resume = at(first, first + lag_cells) + 10 * 30 + 200
    second = first + lag_cells
    case.csr.append((resume - 100, 0x04, 200))
    dead_from = second + 60
    faults = {3: {s: "miss" for s in range(dead_from, dead_from + 40)}}
    # a second silent link whose seven deadline releases fall on slots 4 to 10
    late_from = second + 128
    faults[6] = {s: "miss" for s in range(late_from, late_from + 40)}
    aligned_start(case, second, 200, cycle=resume, faults=faults)
    case.drain = 800
    case.notes.append("# plane 7 lags 28 cells by sequence (cells %04x..), 29 from %04x, 30 from %04x, each half a "
                      "cell time less by time" %
                      (first, first + 40, first + 70))
    case.notes.append("# TIMEOUT 200 written at edge %d; plane 3 silent for cells %04x..%04x and plane 6 for cells "
                      "%04x..%04x at full rate" % (resume - 100, dead_from, dead_from + 39, late_from, late_from + 39))
    return case


def case_window():
    case = Case("window", 606)
    case.timeout = 400
    first = 0xFFC0
    offsets = [0] * fm.PLANES
    slow = 2
    # The slow plane's trailer of each cell comes a cell before the others' header 30 cells on, so that the
    # release of the cell before it and the reads of the one before that are done at every allowed timing.
    offsets[slow] = 10 * 30 - 10
    count = 180
    for p in range(fm.PLANES):
        pauses = {90: 10} if p == slow else {130: 10}
        case.stream(p, TRAFFIC_START + offsets[p], first, count, lock_gap=LOCK_GAP, pauses=pauses)
    case.drain = 800
    case.notes.append("# sequence wraps through ffff; plane %d lags 30 cells by sequence and 29 cell times (held), 31 "
                      "cells from its cell %04x "
                      "(refused), 30 again from the others' cell %04x" % (slow, (first + 90) & 0xFFFF,
                                                                         (first + 130) & 0xFFFF))
    return case


def case_backpressure():
    case = Case("backpressure", 707)
    rng = case.rng
    first = 0x3000
    count = 760
    end = aligned_start(case, first, count)
    # moderate stall: stored cells drain at the decoder rate
    stall = at(first, first + 40)
    case.ready_low(stall, 250)
    case.figures.append(("drain_interval_cycles", first + 44, first + 56))
    # single-cycle lows
    for t in range(at(first, first + 120), at(first, first + 320)):
        if rng.random() < 0.1:
            case.ready_low(t, 1)
    # a stall longer than the window
    long_stall = at(first, first + 380)
    case.ready_low(long_stall, 1200)
    # the same stall later, placed so that the last cell filed before the resync lies in slot 6
    second_stall = at(first, first + 553)
    case.ready_low(second_stall, 1200)
    case.drain = 600
    case.notes.append("# eg_ready low for 250 cycles from edge %d, single-cycle lows on 10%% of edges %d..%d, "
                      "low for 1200 cycles from edge %d" % (stall, at(first, first + 120), at(first, first + 320),
                                                           long_stall))
    case.notes.append("# eg_ready low again for 1200 cycles from edge %d" % second_stall)
    return case


def case_restart():
    case = Case("restart", 808)
    first = 0x5000
    before = 80
    after = 120
    skew = [0, 7, 13, 20, 26, 33, 39, 46, 52, 59]
    for p in range(fm.PLANES):
        cycle = TRAFFIC_START
        cycle = case.stream(p, cycle, first, before + skew[p] // 10, lock_gap=LOCK_GAP)
        cycle = case.stream(p, cycle + skew[p] % 10, 0x0000, after, epoch=1)
    start2 = at(first, first + before + after + 20)
    # planes 6 to 9 disabled, plane 3 lags so good stripes are stored, then every enabled plane loses lock
    case.csr.append((start2 - 60, 0x00, 0x03F))
    second = 0x7000
    offsets = [0] * fm.PLANES
    offsets[3] = 120
    faults = {p: {} for p in range(fm.PLANES)}
    for p in (0, 1, 2, 4, 5):
        for s in range(second + 60, second + 70):
            faults[p][s] = "crc"
    for s in range(second + 60 + 12, second + 82):
        faults[3][s] = "crc"
    aligned_start(case, second, 140, planes=range(fm.PLANES), cycle=start2, offsets=offsets, faults=faults)
    case.drain = 800
    case.notes.append("# sender restart from %04x to 0000 with planes skewed by %s cycles" % (first, skew))
    case.notes.append("# from edge %d CTRL 0x03f (planes 6 to 9 disabled); plane 3 lags 12 cells; planes 0 1 2 4 5 "
                      "get crc errors in %04x..%04x and plane 3 in %04x..%04x, so every enabled plane loses lock "
                      "with good stripes stored" % (start2 - 60, second + 60, second + 69, second + 72,
                                                     second + 81))
    return case


def case_resets():
    case = Case("resets", 909)
    first = 0x6000
    count = 340
    straddle = 3
    end = aligned_start(case, first, 101, planes=[p for p in range(fm.PLANES) if p != straddle])
    # the reset cuts cell 100; the planes relock over the next eight stripes, then pause while the pointers load
    reset_at = at(first, first + 100) - 4
    case.rst_low.update(range(reset_at, reset_at + 6))

    # Plane 3 skips cell 99 and sends cell 100 from the slot of 99, pausing across the reset. The beats after
    # the reset end the stripe with a good crc, and must be ignored because no sos opened it.
    case.stream(straddle, TRAFFIC_START, first, 99, lock_gap=LOCK_GAP)
    seq = first + 100
    case.first_sent[(seq, 0)] = min(case.first_sent[(seq, 0)], at(first, first + 99))
    beats = fm.stripe_beats(seq, straddle, case.payload(seq)[straddle], 0, case.rng.randrange(65536))
    for k in range(10):
        cycle = at(first, first + 99) + k if k < 5 else reset_at + 4 + k
        case.put(straddle, cycle, int(k == 0), beats[k])
    # After the reset plane 4 runs two cells behind, so that it alone is the slowest plane at the load. A plane
    # that locked one stripe early on the beats after the reset would load the pointers one cell later.
    behind = 4
    for p in range(fm.PLANES):
        lag = 2 if p == behind else 0
        case.stream(p, end, first + 101 - lag, count - 101 + lag, lock_gap=LOCK_GAP)
    case.csr.append((at(first, first + 180) + LOCK_GAP, 0x04, 0x180))
    case.csr.append((at(first, first + 182) + LOCK_GAP, 0x00, 0x2FF))
    case.axi_resets.append((at(first, first + 240) + LOCK_GAP, 8))
    case.drain = 400
    case.notes.append("# core reset: rst_n low on edges %d..%d (in stim); plane 3 sends the header and four beats of "
                      "%04x before it and the other beats from edge %d" % (reset_at, reset_at + 5, seq, reset_at + 9))
    case.notes.append("# after the core reset plane 4 sends %04x in the slot of %04x and stays two cells behind" % (
        first + 99, first + 101))
    case.notes.append("# register reset: TIMEOUT 0x180 and CTRL 0x2ff written, then axi_rst_n low; CTRL and TIMEOUT "
                      "return to 0x3ff and 256, the counters keep counting")
    return case


def case_enable():
    case = Case("enable", 1010)
    first = 0x2400
    count = 240
    case.ctrl = 0x3FF & ~(1 << 5) & ~(1 << 8)
    late = 8
    join = 100
    faults = {p: {} for p in range(fm.PLANES)}

    # planes 5 and 8 disabled: two more erasures are rebuilt, three more are lost
    def mark(seq, planes, kind="crc"):
        for p in planes:
            faults[p][seq] = kind
    mark(first + 40, [0, 7])
    mark(first + 50, [1, 2, 9])
    mark(first + 60, [3])
    mark(first + 60, [6], "miss")

    # with plane 8 in step, three erasures and plane 5 are rebuilt, four and plane 5 are lost
    mark(first + 150, [0, 2, 7])
    mark(first + 160, [1, 3, 6, 7])
    mark(first + 170, [8])
    mark(first + 180, [8], "miss")

    # plane 8 pauses for three cells while its enable lands, then locks and joins three cells behind
    for p in range(fm.PLANES):
        pauses = {join: 30} if p == late else {}
        case.stream(p, TRAFFIC_START, first, count, faults=faults[p], lock_gap=LOCK_GAP, pauses=pauses)
    # the write lands between two releases, which come seven edges after the trailers, at every allowed delay
    enable_at = at(first, first + join) + 6
    case.csr.append((enable_at, 0x00, case.ctrl | (1 << late)))
    case.status_points = [at(first, first + join) - 100, at(first, first + join) + 300]
    case.drain = 600
    case.expect_lock_loss = False
    case.notes.append("# CTRL 0x%03x from the start; 0x%03x written at edge %d while plane 8 pauses before its cell "
                      "%04x, so plane 8 relocks three cells behind the others" % (
                          case.ctrl, case.ctrl | (1 << late), enable_at, first + join))
    case.notes.append("# crc errors with planes 5 and 8 disabled in %04x (rebuilt), %04x (lost), %04x (rebuilt); with "
                      "plane 8 enabled in %04x (rebuilt), %04x (lost); plane 8 erased in %04x and %04x" % (
                          first + 40, first + 50, first + 60, first + 150, first + 160, first + 170, first + 180))
    return case


def case_relock():
    case = Case("relock", 1111)
    first = 0x0200
    faulty = 9
    held = first + 0x10
    faults = {p: {} for p in range(fm.PLANES)}

    # plane 9 files the held cell valid with a jump that is its seventh bad event, so it drops to HUNT
    for s in range(first + 9, first + 15):
        faults[faulty][s] = "crc"
    faults[faulty][first + 15] = "miss"
    # three data planes erased in the held cell, so the rebuild reads plane 9's stored stripe
    for p in (0, 1, 2):
        faults[p][held] = "crc"
    end = TRAFFIC_START
    for p in range(fm.PLANES):
        if p != faulty:
            end = max(end, case.stream(p, TRAFFIC_START, first, 0x10, faults=faults[p], lock_gap=LOCK_GAP))
    cycle = case.stream(faulty, TRAFFIC_START, first, 0x11, faults=faults[faulty], lock_gap=LOCK_GAP)

    # plane 9 restarts eight cells back and relocks with E at the held cell, then sends it with a crc error
    cycle = case.stream(faulty, cycle + 20, held - 8, 8, epoch=0)
    cycle = case.stripe(faulty, cycle, held, fault="crc")
    resume = cycle + 30
    for p in range(fm.PLANES):
        start = resume if p != faulty else cycle
        first_seq = held if p != faulty else held + 1
        case.stream(p, start, first_seq, 40 - (first_seq - held), faults=faults[p])

    # Plane 9 goes silent from the cell in slot 29 while eg_ready is low for more than 65,536 cycles, with the
    # largest TIMEOUT. When eg_ready returns, the cells of slots 29 to 2 are long overdue and must leave at once,
    # although a start stamp kept modulo 65,536 cycles would read as young again.
    tail = case.cycles + 40
    tail_first = held + 40
    silent_from = tail_first + ((29 - tail_first) & 31)
    case.csr.append((tail - 30, 0x04, 0x7FFF))
    for p in range(fm.PLANES):
        last = silent_from if p == faulty else silent_from + 6
        case.stream(p, tail, tail_first, last - tail_first)
    case.ready_low(tail, case.cycles - tail)
    case.drain_ready_low = STALL_CYCLES - (case.cycles - tail)
    case.drain = case.drain_ready_low + 3000
    case.expect_lock_loss = True
    case.notes.append("# plane 9 files %04x valid with its seventh bad event, relocks from %04x with E = %04x, then "
                      "sends %04x with a crc error, which must not be written over the stored stripe; planes 0 1 2 "
                      "are erased in %04x; the other planes are silent from %04x until edge %d" % (
                          held, held - 8, held, held, held, held, resume))
    case.notes.append("# TIMEOUT 0x7fff from edge %d; plane 9 silent from %04x; eg_ready low from edge %d for %d "
                      "cycles" % (tail - 30, silent_from, tail, STALL_CYCLES))
    return case


CASES = {
    "workload": case_workload,
    "erasures": case_erasures,
    "lost": case_lost,
    "lock": case_lock,
    "timeout": case_timeout,
    "window": case_window,
    "backpressure": case_backpressure,
    "restart": case_restart,
    "resets": case_resets,
    "enable": case_enable,
    "relock": case_relock,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--units", type=int, default=3)
    parser.add_argument("--variants", type=int, default=VARIANTS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(CASES)
    jobs = [(name, args.out, args.variants) for name in names]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        results = pool.map(build_named, jobs)
    for name, cycles, counts, counters, problems in results:
        print("%-14s cycles %6d  cells %5d  status %s  LOST %s" % (
            name, cycles, sum(counts.values()), counts, counters["LOST"]))
        for problem in problems[:10]:
            print("  note: %s" % problem)
    return 0


def build_named(job):
    name, out, variants = job
    case = CASES[name]()
    problems, counts, counters = build(case, os.path.join(out, name), variants)
    return name, case.cycles, counts, counters, problems


if __name__ == "__main__":
    sys.exit(main())
