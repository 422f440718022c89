import random

FIELD_POLY = 0x11D
PLANES = 10
DATA_PLANES = 6
SLOTS = 32
CELL_BYTES = 32
CTRL_RESET = 0x3FF
TIMEOUT_RESET = 0x100
DEADLINE_SLACK = 48

# core edges from the first edge that samples rst_n at a new level to the edge from which the logic follows it
CORE_RESET_EDGES = 4
# a beat sampled at the pins at edge T takes its lock action and filing at edge T+3
LINK_EDGES = 3
# a release's first read address reaches the memories at the fifth edge after it, without backpressure
READ_EDGES = 5
# a release sees the trailers sampled at the pins this many edges or more before rp advances
RELEASE_SIGHT = 7
# pointer load: planes in SYNC this many edges before the loading edge are searched
LOAD_SEARCH = 6
LOAD_AFTER_SYNC = 11
LOAD_AFTER_INVALID = 10
LOAD_ROUND = 5
LOAD_SPREAD = 63
# the pointers become invalid no sooner than this many edges after the resync flag is set
RESYNC_DRAIN = 8

HUNT, PRESYNC, SYNC = 0, 1, 2
LOCK_GOOD = 8
LOCK_BAD = 7


# field arithmetic

EXP = [0] * 510
LOG = [0] * 256
_x = 1
for _i in range(255):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= FIELD_POLY
for _i in range(255, 510):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[(255 - LOG[a]) % 255]


def gf_alpha(n):
    return EXP[n % 255]


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] ^= gf_mul(x, y)
    return out


def position(plane):
    return 9 - plane


# generator polynomial, coefficients from x^0 up
GENERATOR = [1]
for _j in range(4):
    GENERATOR = poly_mul(GENERATOR, [gf_alpha(_j), 1])


def encode_column(data):
    """Return the ten symbols (by plane) of the codeword for six data bytes."""
    # message m(x) x^4, coefficients from x^0 up
    work = [0] * 10
    for plane in range(DATA_PLANES):
        work[position(plane)] = data[plane]
    for degree in range(9, 3, -1):
        coef = work[degree]
        if coef:
            for j in range(5):
                work[degree - 4 + j] ^= gf_mul(coef, GENERATOR[j])
    symbols = list(data)
    for plane in range(DATA_PLANES, PLANES):
        symbols.append(work[position(plane)])
    return symbols


def syndromes(symbols):
    out = []
    for j in range(4):
        s = 0
        for plane in range(PLANES):
            s ^= gf_mul(symbols[plane], gf_alpha(position(plane) * j))
        out.append(s)
    return out


class Locator:
    """Per-cell erasure locator and Forney coefficients."""

    def __init__(self, erased, units=4):
        self.erased = [bool(e) for e in erased]
        self.units = units
        erased_planes = [p for p in range(PLANES) if self.erased[p]]
        self.data_planes = [p for p in erased_planes if p < DATA_PLANES]
        self.lost = len(erased_planes) > 4 or len(self.data_planes) > units
        self.lam = [1]
        for p in erased_planes[:4]:
            self.lam = poly_mul(self.lam, [1, gf_alpha(position(p))])
        self.lam += [0] * (5 - len(self.lam))
        self.coef = []
        if self.lost:
            return
        for p in self.data_planes:
            x = gf_alpha(position(p))
            x_inv = gf_inv(x)
            derivative = self.lam[1] ^ gf_mul(self.lam[3], gf_mul(x_inv, x_inv))
            scale = gf_inv(derivative)
            self.coef.append([gf_mul(gf_alpha(position(p) * (1 - m)), scale) for m in range(4)])

    def evaluator(self, synd):
        return [gf_mul_sum(synd[:m + 1], self.lam[m::-1]) for m in range(4)]

    def rebuild(self, symbols):
        """Rebuild one column: returns the six data bytes (zeros for a lost cell)."""
        if self.lost:
            return [0] * DATA_PLANES
        received = [0 if self.erased[p] else symbols[p] for p in range(PLANES)]
        omega = self.evaluator(syndromes(received))
        out = received[:DATA_PLANES]
        for unit, p in enumerate(self.data_planes):
            out[p] = gf_mul_sum(omega, self.coef[unit])
        return out


def gf_mul_sum(a, b):
    s = 0
    for x, y in zip(a, b):
        s ^= gf_mul(x, y)
    return s


def encode_cell(data):
    """data: six lists of 32 bytes. Returns ten lists of 32 bytes (payload of every plane)."""
    planes = [[0] * CELL_BYTES for _ in range(PLANES)]
    for n in range(CELL_BYTES):
        symbols = encode_column([data[p][n] for p in range(DATA_PLANES)])
        for p in range(PLANES):
            planes[p][n] = symbols[p]
    return planes


# stripe framing and crc

CRC_TABLE = []
for _b in range(256):
    _c = _b << 8
    for _k in range(8):
        _c = ((_c << 1) ^ 0x1021) if _c & 0x8000 else (_c << 1)
    CRC_TABLE.append(_c & 0xFFFF)


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def crc_of_beats(beats):
    data = bytearray()
    for word in beats:
        data += word.to_bytes(4, "big")
    return crc16(data)


def payload_words(payload):
    return [int.from_bytes(bytes(payload[4 * b:4 * b + 4]), "little") for b in range(8)]


def stripe_beats(seq, plane, payload, reserved=0, trailer_high=0):
    """Ten beats of a good stripe."""
    header = ((seq & 0xFFFF) << 16) | ((reserved & 0xFFF) << 4) | (plane & 0xF)
    beats = [header] + payload_words(payload)
    beats.append(((trailer_high & 0xFFFF) << 16) | crc_of_beats(beats))
    return beats


def sdiff(a, b):
    """(a - b) as a signed 16-bit number."""
    d = (a - b) & 0xFFFF
    return d - 0x10000 if d & 0x8000 else d


# cycle model

class Timing:
    """Implementation freedom the specification leaves, one value per run of the model.

    resync_lat is the number of edges, 1 to 3, from the last active plane leaving to the resync flag, and
    axi_rst_lat the delay from axi_rst_n falling at the pins to the core using the reset values of CTRL and
    TIMEOUT. With enable_drops_stripe a stripe in progress when its plane is enabled does not count.
    resync_release_wait is the number of edges, 0 or 1, from the resync flag to the first release it allows.
    """

    def __init__(self, pipe_len=7, csr_lat=3, axi_rst_lat=4, resync_lat=1, enable_drops_stripe=False,
                 resync_release_wait=0, deadline_late="none", seed=0, extra_release_wait=0):
        self.resync_release_wait = resync_release_wait
        self.pipe_len = pipe_len
        self.csr_lat = csr_lat
        self.axi_rst_lat = axi_rst_lat
        self.resync_lat = resync_lat
        self.enable_drops_stripe = enable_drops_stripe
        self.deadline_late = deadline_late
        self.extra_release_wait = extra_release_wait
        self.rng = random.Random(seed)

    def late(self):
        if self.deadline_late == "none":
            return 0
        if self.deadline_late == "max":
            return DEADLINE_SLACK
        return self.rng.randint(0, DEADLINE_SLACK)

    @staticmethod
    def variants(count, seed):
        """Runs that bracket the implementation: the first fastest, the second slowest, the rest drawn.

        A locator that frees at the first read must take the next cell within 8 cycles, so the release wait
        after the first read is 2 at most. The register reset acts at axi_clk edge 2, four or five core edges
        after the pin is first sampled low, and the core uses the values from its next cycle.
        """
        rng = random.Random(seed)
        out = [Timing(), Timing(pipe_len=8, csr_lat=8, axi_rst_lat=6, resync_lat=3, enable_drops_stripe=True,
                              resync_release_wait=1, deadline_late="max", extra_release_wait=2)]
        while len(out) < count:
            out.append(Timing(pipe_len=rng.randint(7, 8), csr_lat=rng.randint(2, 8), axi_rst_lat=rng.randint(4, 6),
                              resync_lat=rng.randint(1, 3), enable_drops_stripe=rng.random() < 0.5,
                              resync_release_wait=rng.randint(0, 1),
                              deadline_late=rng.choice(["none", "max", "random"]),
                              seed=rng.randrange(1 << 30), extra_release_wait=rng.randint(0, 2)))
        return out


class Plane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.state = HUNT
        self.expected = 0
        self.good = 0
        self.bad = 0
        self.beats = None
        self.write_ok = False
        self.sync_since = None
        self.good_events = 0


class Cell:
    """A released cell on its way to egress."""

    def __init__(self, seq, erased, locator, release_cycle, by_deadline):
        self.seq = seq
        self.erased = erased
        self.locator = locator
        self.lost = locator.lost
        self.release_cycle = release_cycle
        self.by_deadline = by_deadline
        self.lanes = [[0] * CELL_BYTES for _ in range(DATA_PLANES)]
        self.reads = 0
        self.ready_cycle = 0


class Delivered:
    def __init__(self, cell, cycle):
        self.seq = cell.seq
        self.lost = cell.lost
        self.erased = cell.erased
        self.lanes = cell.lanes
        self.release_cycle = cell.release_cycle
        self.by_deadline = cell.by_deadline
        self.cycle = cycle


class Receiver:
    """Cycle model of the receiver; step() takes one core cycle of pin values."""

    def __init__(self, timing=None, units=4, literal_filing=False):
        self.timing = timing or Timing()
        self.units = units
        self.literal_filing = literal_filing
        self.ctrl = CTRL_RESET
        self.timeout = TIMEOUT_RESET
        self.cycle = 0
        self.delivered = []
        self.events = []
        # memory contents are undefined at power-up, so stale reads show up as wrong data
        fill = random.Random(1)
        self.memory = [[fill.getrandbits(64) for _ in range(128)] for _ in range(PLANES)]
        self.pins = []
        self.rst_history = []
        self.csr_queue = []
        self.core_reset()
        self.reset_end = 0

    # reset and registers

    def core_reset(self):
        self.planes = [Plane(p) for p in range(PLANES)]
        self.ptr_valid = False
        self.rp = 0
        self.op = 0
        self.resync = False
        self.old_rp = None
        self.first_load = True
        self.invalid_since = None
        self.load_at = None
        self.valid = [0] * SLOTS
        self.erased = [0] * SLOTS
        # step at which each plane's filing of a slot was made, for the release's view
        self.valid_step = [dict() for _ in range(SLOTS)]
        self.flag_step = [dict() for _ in range(SLOTS)]
        # lock state and E of every plane after each recent step
        self.history = {}
        self.pending_miss = []
        self.pending_counts = []
        self.no_active_since = None
        self.resync_at = None
        self.start = {}
        self.expiry = {}
        self.sync_before = [False] * PLANES
        self.counted = [False] * PLANES
        self.left = [None] * PLANES
        self.locator_cell = None
        self.locator_free_at = 0
        self.reading = None
        self.advances_since_read = 2
        self.entrance = []
        self.stages = [None] * self.timing.pipe_len
        self.egress = None
        self.skid = None
        self.advance = True
        self.partial = None
        self.counters = {"CELLS": 0, "LOST": 0, "SKIPPED": 0, "RESYNC": 0}
        for p in range(PLANES):
            self.counters["ERASED%d" % p] = 0
        self.pending_filing = []

    def register_reset(self):
        self.ctrl = CTRL_RESET
        self.timeout = TIMEOUT_RESET

    def csr_write(self, cycle, addr, data):
        """Schedule a register write that starts on the AXI side at this core cycle."""
        self.csr_queue.append((cycle + self.timing.csr_lat, "write", addr, data))
        self.csr_queue.sort(key=lambda item: item[0])

    def axi_reset(self, cycle, length):
        self.csr_queue.append((cycle + self.timing.axi_rst_lat, "reset", length, 0))
        self.csr_queue.sort(key=lambda item: item[0])

    def enabled(self, p):
        return bool((self.ctrl >> p) & 1)

    # window and plane status

    def in_window(self, seq, rp, op, ptr_valid):
        if not ptr_valid:
            return False
        return ((seq - rp) & 0xFFFF) <= ((op + 31 - rp) & 0xFFFF)

    def near(self, expected):
        return -32 <= sdiff(expected, self.rp) <= 32

    def active(self, plane):
        if not self.enabled(plane.index) or plane.state != SYNC or not self.ptr_valid:
            return False
        return self.near(plane.expected)

    def view(self, t):
        """Step whose lock actions and filings a release at step t sees."""
        return t - RELEASE_SIGHT + LINK_EDGES

    def seen_plane(self, p, step):
        return self.history.get(step, [(HUNT, 0)] * PLANES)[p]

    def seen_flag(self, steps, slot, p, step):
        filed = steps[slot].get(p)
        return filed is not None and filed <= step

    def settled(self, p, head, step):
        state, expected = self.seen_plane(p, step)
        if not self.enabled(p) or state != SYNC or self.resync or not self.near(expected):
            return True
        if self.seen_flag(self.flag_step, head & 31, p, step):
            return True
        return sdiff(expected, head) >= 1

    # one cycle

    def step(self, pins):
        """pins: (beats, eg_ready, rst_n); beats[p] is None or (sos, data)."""
        t = self.cycle
        self.pins.append(pins)
        self.rst_history.append(pins[2])

        while self.csr_queue and self.csr_queue[0][0] <= t:
            _, kind, a, b = self.csr_queue.pop(0)
            if kind == "write":
                if a == 0x00:
                    self.ctrl = b & 0x3FF
                elif a == 0x04:
                    self.timeout = b & 0x7FFF
                elif a in (0x10, 0x14, 0x18, 0x1C) or 0x20 <= a <= 0x44:
                    self.clear_counter(a)
            else:
                self.register_reset()

        lagged = t - CORE_RESET_EDGES
        in_reset = lagged < 0 or not self.rst_history[lagged]
        if in_reset:
            if self.partial is not None:
                self.events.append((t, "cut_at_reset", self.partial.seq))
            self.core_reset()
            self.reset_end = t + 1
            self.cycle += 1
            return

        snapshot = (self.ptr_valid, self.rp, self.op, self.resync)
        for name in self.pending_counts:
            self.counters[name] += 1
        self.pending_counts = []
        misses = self.take_misses()
        self.step_deskew(t)
        lagged = t - LINK_EDGES
        beats = self.pins[lagged][0] if lagged >= self.reset_end else [None] * PLANES
        for p in range(PLANES):
            self.step_plane(self.planes[p], beats[p], snapshot, t)
        self.apply_misses(misses, t)
        self.history[t] = [(pl.state, pl.expected) for pl in self.planes]
        self.history.pop(t - 2 * RELEASE_SIGHT, None)
        self.step_reads(t)
        self.step_egress(t, pins[1])
        self.cycle += 1

    def clear_counter(self, addr):
        names = {0x10: "CELLS", 0x14: "LOST", 0x18: "SKIPPED", 0x1C: "RESYNC"}
        name = names.get(addr, "ERASED%d" % ((addr - 0x20) // 4))
        self.counters[name] = 0

    # deskew control

    def step_deskew(self, t):
        self.apply_filings(t)
        self.track_leaving()
        if not self.ptr_valid:
            self.load_pointers(t)
            return

        if self.resync or any(self.active(pl) for pl in self.planes):
            self.no_active_since = None
        else:
            if self.no_active_since is None:
                self.no_active_since = t
            if t - self.no_active_since >= self.timing.resync_lat - 1:
                self.resync = True
                self.resync_at = t
                self.events.append((t, "resync_set", self.rp))

        if self.resync and t >= self.resync_at + RESYNC_DRAIN and self.drained():
            self.events.append((t, "resync_done", self.rp))
            self.old_rp = self.rp
            self.ptr_valid = False
            self.resync = False
            self.invalid_since = t
            self.load_at = None
            self.load_pointers(t)
            return

        self.start_deadlines(t)
        self.release(t)

    def unreleased_flags(self):
        # slots op .. rp-1 are released and keep their flags until their last read
        released = {(self.op + k) & 31 for k in range((self.rp - self.op) & 0xFFFF)}
        return any(self.valid[s] | self.erased[s] for s in range(SLOTS) if s not in released)

    def drained(self):
        return not any(self.valid) and not any(self.erased) and self.locator_cell is None \
            and self.reading is None

    def load_pointers(self, t):
        synced = [pl for pl in self.planes if self.enabled(pl.index) and pl.state == SYNC]
        if self.load_at is None:
            if not synced:
                return
            # a plane in SYNC before the pointers became invalid counts from the edge before
            first = min(pl.sync_since for pl in synced)
            self.load_at = first + LOAD_AFTER_SYNC
            if self.invalid_since is not None:
                self.load_at = max(self.load_at, self.invalid_since + LOAD_AFTER_INVALID)
        if t < self.load_at:
            return

        searched = self.history.get(t - LOAD_SEARCH, [(HUNT, 0)] * PLANES)
        candidates = [expected for state, expected in searched if state == SYNC]
        if not candidates:
            self.load_at = None
            return
        value = candidates[0]
        for expected in candidates:
            if sdiff(expected, value) < 0:
                value = expected
        found = [p for p, (state, expected) in enumerate(searched) if state == SYNC and expected == value]
        spread = max(sdiff(expected, value) for expected in candidates)
        if spread > LOAD_SPREAD or not any(self.enabled(p) and self.planes[p].state == SYNC for p in found):
            self.events.append((t, "search_again", found[0]))
            self.load_at = t + LOAD_ROUND
            return

        self.rp = value
        self.op = value
        self.ptr_valid = True
        self.load_at = None
        self.start = {}
        self.expiry = {}
        if not self.first_load:
            self.counters["RESYNC"] += 1
            gap = sdiff(value, self.old_rp)
            if 1 <= gap <= 32767:
                self.counters["SKIPPED"] += gap
        self.first_load = False
        self.events.append((t, "load", value, found[0]))

    def start_cell(self, seq, t):
        if seq not in self.start:
            self.start[seq] = t
            self.expiry[seq] = t + self.timeout + self.timing.late()

    def track_leaving(self):
        """Planes that count for the starts, and the furthest E with which each left SYNC or was disabled.

        A plane enabled and in SYNC at the previous step still counts at this one, with the E that its last
        lock action gave it.
        """
        in_sync = [self.enabled(pl.index) and pl.state == SYNC for pl in self.planes]
        for pl in self.planes:
            p = pl.index
            self.counted[p] = in_sync[p] or self.sync_before[p]
            kept = self.left[p]
            if not self.ptr_valid:
                kept = None
            elif self.sync_before[p] and not in_sync[p] and (kept is None or sdiff(pl.expected, kept) >= 0):
                kept = pl.expected
            elif kept is not None and sdiff(kept, self.rp) < 1:
                kept = None
            self.left[p] = kept
        self.sync_before = in_sync

    def start_deadlines(self, t):
        lead = None
        for pl in self.planes:
            if not self.counted[pl.index] or not self.near(pl.expected):
                continue
            if lead is None or sdiff(pl.expected, lead) > 0:
                lead = pl.expected
        span = (self.op + 31 - self.rp) & 0xFFFF
        if lead is not None:
            for k in range(span + 1):
                seq = (self.rp + k) & 0xFFFF
                if sdiff(lead, seq) < 1:
                    break
                self.start_cell(seq, t)

        # the head also starts while a plane in SYNC that is not settled by it may hold the block, and while it
        # lies behind an E with which a plane left SYNC
        if self.resync:
            return
        for pl in self.planes:
            if self.enabled(pl.index) and pl.state == SYNC and \
                    (not self.near(pl.expected) or sdiff(pl.expected, self.rp) >= 1):
                self.start_cell(self.rp, t)
                break
        if any(e is not None and sdiff(e, self.rp) >= 1 for e in self.left):
            self.start_cell(self.rp, t)

    def release(self, t):
        if self.locator_cell is not None or t < self.locator_free_at:
            return
        head = self.rp
        step = self.view(t)
        unsettled = [p for p in range(PLANES) if not self.settled(p, head, step)]
        if self.resync and (not self.unreleased_flags() or t < self.resync_at + self.timing.resync_release_wait):
            return
        by_deadline = False
        if unsettled:
            if head not in self.expiry or t < self.expiry[head]:
                return
            by_deadline = True
        slot = head & 31
        # the erasure mask sees filings one edge later than the settle test
        erased = [not self.seen_flag(self.valid_step, slot, p, step + 1) or not self.enabled(p)
                  for p in range(PLANES)]
        locator = Locator(erased, self.units)
        cell = Cell(head, erased, locator, t, by_deadline)
        cell.ready_cycle = t + READ_EDGES
        self.locator_cell = cell

        # the counts, like the misses, take effect at the edge after the release
        self.pending_counts = ["CELLS"]
        if locator.lost:
            self.pending_counts.append("LOST")
        for p in range(PLANES):
            if erased[p] and self.enabled(p):
                self.pending_counts.append("ERASED%d" % p)
        self.pending_miss = [(p, head) for p in unsettled]

        self.start.pop(head, None)
        self.expiry.pop(head, None)
        self.rp = (head + 1) & 0xFFFF

    def take_misses(self):
        """Misses that reach the planes at this edge, one edge after their release.

        A plane whose E has passed the released cell by then does not count its miss.
        """
        misses = []
        for p, seq in self.pending_miss:
            plane = self.planes[p]
            if not self.enabled(p) or plane.state != SYNC:
                continue
            if sdiff(plane.expected, seq) >= 1:
                self.events.append((self.cycle, "miss_dropped", p, seq))
                continue
            misses.append((plane, seq, plane.good_events))
        self.pending_miss = []
        return misses

    def apply_misses(self, misses, t):
        for plane, seq, good_events in misses:
            # an intact stripe in sequence at the same edge leaves the bad count at 0
            if plane.state != SYNC or plane.good_events != good_events:
                continue
            self.events.append((t, "deadline_miss", plane.index, seq))
            self.bad_event(plane, t, "deadline_miss")

    def apply_filings(self, t):
        for slot, bit, kind, seq, made in self.pending_filing:
            p = bit.bit_length() - 1
            if kind == "valid":
                self.valid[slot] |= bit
                self.valid_step[slot].setdefault(p, made)
            else:
                self.erased[slot] |= bit
            self.flag_step[slot].setdefault(p, made)
            # a filing starts its cell, but not one released since the stripe was judged
            if self.ptr_valid and not self.resync and self.in_window(seq, self.rp, self.op, True):
                self.start_cell(seq, t)
        self.pending_filing = []

    # plane receiver

    def bad_event(self, plane, t, why):
        plane.bad += 1
        if plane.bad >= LOCK_BAD:
            plane.state = HUNT
            self.events.append((t, "lock_lost", plane.index))

    def step_plane(self, plane, beat, snapshot, t):
        p = plane.index
        if not self.enabled(p):
            plane.state = HUNT
            plane.good = 0
            plane.bad = 0
            if self.timing.enable_drops_stripe:
                plane.beats = None
        if plane.beats is not None and plane.write_ok:
            self.keep_grant(plane, snapshot)
        if beat is None:
            return
        sos, data = beat
        if sos:
            if plane.beats is not None:
                self.stripe_event(plane, None, snapshot, t)
            plane.beats = [data]
            self.header(plane, data, snapshot)
            return
        if plane.beats is None:
            return
        plane.beats.append(data)
        index = len(plane.beats) - 1
        if index in (2, 4, 6, 8) and plane.write_ok:
            row = ((plane.write_seq & 31) << 2) | (index // 2 - 1)
            self.memory[p][row] = plane.beats[index - 1] | (plane.beats[index] << 32)
        if index == 9:
            beats = plane.beats
            plane.beats = None
            self.stripe_event(plane, beats, snapshot, t)

    def header(self, plane, data, snapshot):
        ptr_valid, rp, op, resync = snapshot
        seq = data >> 16
        used = (self.valid[seq & 31] | self.erased[seq & 31]) >> plane.index & 1
        plane.write_seq = seq
        plane.write_ok = (self.enabled(plane.index) and plane.state == SYNC and ptr_valid and not resync
                          and self.in_window(seq, rp, op, ptr_valid)
                          and ((seq - plane.expected) & 0xFFFF) <= 31 and not used)

    def keep_grant(self, plane, snapshot):
        # a granted write is withdrawn for the rest of the stripe once any grant condition fails
        ptr_valid, rp, op, resync = snapshot
        plane.write_ok = (self.enabled(plane.index) and plane.state == SYNC and ptr_valid and not resync
                          and self.in_window(plane.write_seq, rp, op, ptr_valid))

    def file(self, plane, seq, kind, snapshot):
        ptr_valid, rp, op, resync = snapshot
        if resync or not self.in_window(seq, rp, op, ptr_valid):
            return
        if kind == "valid" and not plane.write_ok:
            # the window or the pointers moved between header and trailer, so the slot holds no data
            # of this stripe; filing it valid would deliver stale data
            self.events.append((self.cycle, "unwritten_valid", plane.index, seq))
            if not self.literal_filing:
                return
        self.pending_filing.append((seq & 31, 1 << plane.index, kind, seq, self.cycle))

    def stripe_event(self, plane, beats, snapshot, t):
        """beats None: a cut stripe."""
        if not self.enabled(plane.index):
            return
        intact = False
        seq = None
        if beats is not None:
            seq = beats[0] >> 16
            intact = crc_of_beats(beats[:9]) == beats[9] & 0xFFFF and beats[0] & 0xF == plane.index

        if plane.state == HUNT:
            if intact:
                plane.expected = (seq + 1) & 0xFFFF
                plane.good = 1
                plane.state = PRESYNC
            return

        if plane.state == PRESYNC:
            if intact and seq == plane.expected:
                plane.expected = (seq + 1) & 0xFFFF
                plane.good += 1
                if plane.good >= LOCK_GOOD:
                    plane.state = SYNC
                    plane.sync_since = t
                    plane.bad = 0
                    self.events.append((t, "lock", plane.index, plane.expected))
            else:
                plane.state = HUNT
            return

        if beats is None:
            self.bad_event(plane, t, "cut")
            return
        jump = (seq - plane.expected) & 0xFFFF
        if intact and jump == 0:
            self.file(plane, seq, "valid", snapshot)
            plane.expected = (seq + 1) & 0xFFFF
            plane.bad = 0
            plane.good_events += 1
        elif intact and 1 <= jump <= 31:
            self.file(plane, seq, "valid", snapshot)
            plane.expected = (seq + 1) & 0xFFFF
            self.bad_event(plane, t, "jump")
        else:
            self.file(plane, plane.expected, "erased", snapshot)
            plane.expected = (plane.expected + 1) & 0xFFFF
            self.bad_event(plane, t, "bad")

    # reads and rebuild

    def step_reads(self, t):
        if not self.advance or self.advances_since_read < 2:
            return
        if self.reading is None:
            cell = self.locator_cell
            if cell is None or t < cell.ready_cycle:
                return
            self.reading = cell
            self.locator_cell = None
            self.locator_free_at = t + 1 + self.timing.extra_release_wait
        cell = self.reading
        word = cell.reads
        row = ((cell.seq & 31) << 2) | word
        symbols_low = []
        symbols_high = []
        for p in range(PLANES):
            value = 0 if cell.erased[p] else self.memory[p][row]
            symbols_low.append(value & 0xFFFFFFFF)
            symbols_high.append(value >> 32)
        for half, words in ((0, symbols_low), (1, symbols_high)):
            for j in range(4):
                column = [(w >> (8 * j)) & 0xFF for w in words]
                rebuilt = cell.locator.rebuild(column)
                n = 8 * word + 4 * half + j
                for lane in range(DATA_PLANES):
                    cell.lanes[lane][n] = rebuilt[lane]
            self.entrance.append((cell, 2 * word + half))
        cell.reads += 1
        self.advances_since_read = 0
        if cell.reads == 4:
            slot = cell.seq & 31
            self.valid[slot] = 0
            self.erased[slot] = 0
            self.valid_step[slot] = {}
            self.flag_step[slot] = {}
            self.op = (self.op + 1) & 0xFFFF
            self.reading = None

    def step_egress(self, t, eg_ready):
        incoming = None
        if self.advance:
            self.advances_since_read += 1
            incoming = self.stages[-1]
            self.stages = [self.entrance.pop(0) if self.entrance else None] + self.stages[:-1]
        if self.egress is not None and eg_ready:
            self.deliver(self.egress, t)
            self.egress = None
        if self.egress is None and self.skid is not None:
            self.egress = self.skid
            self.skid = None
        if incoming is not None:
            if self.egress is None:
                self.egress = incoming
            else:
                assert self.skid is None, "skid overrun"
                self.skid = incoming
        self.advance = self.skid is None

    def deliver(self, beat, t):
        cell, k = beat
        if k == 0:
            self.partial = cell
        assert self.partial is cell, "beats of two cells interleaved"
        if k == 7:
            self.delivered.append(Delivered(cell, t))
            self.partial = None

    # convenience

    def run(self, cycles):
        for pins in cycles:
            self.step(pins)

    def idle(self, count, eg_ready=1):
        for _ in range(count):
            self.step(([None] * PLANES, eg_ready, 1))
