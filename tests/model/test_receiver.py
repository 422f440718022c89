import gen_cases as gc
import frx_model as fm

FIRST = 0x0F00


def run(case, timing=None):
    return case.simulate(timing or fm.Timing())


def clean_case(count=40, faults=None, offsets=None, lock_gap=gc.LOCK_GAP):
    case = gc.Case("test", 7)
    gc.aligned_start(case, FIRST, count, faults=faults, offsets=offsets, lock_gap=lock_gap)
    case.drain = 300
    return case


def test_clean_stream_delivers_every_cell_after_lock():
    case = clean_case()
    rx = run(case)
    seqs = [c.seq for c in rx.delivered]
    assert seqs == list(range(FIRST + 8, FIRST + 40))
    for cell in rx.delivered:
        assert not cell.lost
        assert cell.lanes == case.payload(cell.seq)[:6]
    assert rx.counters["CELLS"] == 32
    assert rx.counters["LOST"] == 0
    assert all(rx.counters["ERASED%d" % p] == 0 for p in range(fm.PLANES))


def test_egress_interval_at_full_link_rate():
    rx = run(clean_case(60))
    times = [c.cycle for c in rx.delivered]
    assert {b - a for a, b in zip(times, times[1:])} == {10}


def test_seven_good_stripes_do_not_lock():
    case = gc.Case("test", 7)
    gc.aligned_start(case, FIRST, 7)
    rx = run(case)
    assert rx.delivered == []
    assert not any(e[1] == "lock" for e in rx.events)


def test_six_bad_stripes_keep_lock_and_seven_lose_it():
    for count, loses in ((6, False), (7, True)):
        faults = {4: {FIRST + 20 + n: "crc" for n in range(count)}}
        rx = run(clean_case(60, faults))
        lost_lock = [e for e in rx.events if e[1] == "lock_lost"]
        assert bool(lost_lock) == loses
        assert rx.counters["LOST"] == 0
        erased = rx.counters["ERASED4"]
        # out of lock the plane is erased until it has seen eight good stripes
        assert erased == (count + 8 if loses else count)


def test_single_missing_stripes_cost_one_cell_each():
    faults = {p: {FIRST + 20 + p: "miss"} for p in range(5)}
    rx = run(clean_case(50, faults))
    assert rx.counters["LOST"] == 0
    assert not any(e[1] == "lock_lost" for e in rx.events)
    assert [rx.counters["ERASED%d" % p] for p in range(5)] == [1] * 5


def test_spurious_sos_costs_one_cell():
    faults = {6: {FIRST + 20: "cut"}}
    rx = run(clean_case(50, faults))
    assert rx.counters["ERASED6"] == 1
    assert rx.counters["LOST"] == 0


def test_five_erasures_lose_the_cell():
    faults = {p: {FIRST + 20: "crc"} for p in (0, 2, 4, 6, 8)}
    rx = run(clean_case(40, faults))
    lost = [c.seq for c in rx.delivered if c.lost]
    assert lost == [FIRST + 20]
    cell = [c for c in rx.delivered if c.lost][0]
    assert cell.lanes == [[0] * 32 for _ in range(6)]


def test_dead_link_times_out_and_leaves_lock():
    case = gc.Case("test", 7)
    case.timeout = 100
    faults = {3: {FIRST + 20 + n: "miss" for n in range(30)}}
    gc.aligned_start(case, FIRST, 60, faults=faults)
    case.drain = 400
    rx = case.simulate(fm.Timing())
    by_deadline = [c.seq for c in rx.delivered if c.by_deadline]
    assert by_deadline == list(range(FIRST + 20, FIRST + 27))
    assert [e[2] for e in rx.events if e[1] == "lock_lost"] == [3]
    assert rx.counters["LOST"] == 0
    assert len(rx.delivered) == 52


def test_core_reset_flushes_and_relocks():
    case = gc.Case("test", 7)
    end = gc.aligned_start(case, FIRST, 21)
    reset_at = gc.at(FIRST, FIRST + 20) - 4
    case.rst_low.update(range(reset_at, reset_at + 6))
    for p in range(fm.PLANES):
        case.stream(p, end, FIRST + 21, 20, lock_gap=gc.LOCK_GAP)
    case.drain = 300
    rx = run(case)
    seqs = [c.seq for c in rx.delivered]
    after = seqs.index(FIRST + 29)
    assert seqs[:after] == list(range(FIRST + 8, FIRST + 8 + after))
    assert seqs[after - 1] < FIRST + 20
    assert seqs[after:] == list(range(FIRST + 29, FIRST + 41))
    assert rx.counters["CELLS"] == 12
    for cell in rx.delivered:
        assert cell.lanes == case.payload(cell.seq)[:6]


def test_backpressure_drains_at_eight_cycles_per_cell():
    case = clean_case(80)
    case.ready_low(gc.at(FIRST, FIRST + 20), 200)
    rx = run(case)
    times = {c.seq: c.cycle for c in rx.delivered}
    assert times[FIRST + 34] - times[FIRST + 24] == 80
    assert rx.counters["LOST"] == 0


def test_expect_line_layout():
    lanes = [[(16 * lane + n) & 0xFF for n in range(32)] for lane in range(6)]
    value = int(gc.expect_line(2, True, 0xABCD, lanes), 16)
    assert value >> 1558 == 2
    assert (value >> 1557) & 1 == 1
    assert (value >> 1552) & 0x1F == 0
    assert (value >> 1536) & 0xFFFF == 0xABCD
    assert (value >> (256 * 3 + 8 * 5)) & 0xFF == lanes[3][5]


def test_stim_line_layout():
    case = gc.Case("test", 7)
    case.put(9, 0, 1, 0xDEADBEEF)
    case.put(0, 0, 0, 0x12345678)
    line = case.stim_lines()[0]
    assert len(line) == 86
    value = int(line, 16)
    assert (value >> (34 * 9)) & ((1 << 34) - 1) == (3 << 32) | 0xDEADBEEF
    assert value & ((1 << 34) - 1) == (2 << 32) | 0x12345678
    assert (value >> 340) & 1 == 1
    assert (value >> 341) & 1 == 0


def test_long_backpressure_resyncs_and_counts_the_skipped_cells():
    case = clean_case(250)
    case.ready_low(gc.at(FIRST, FIRST + 30), 1000)
    rx = run(case)
    seqs = [c.seq for c in rx.delivered]
    gaps = [(a, b) for a, b in zip(seqs, seqs[1:]) if b != a + 1]
    assert len(gaps) == 1
    assert rx.counters["RESYNC"] == 1
    assert rx.counters["SKIPPED"] == gaps[0][1] - gaps[0][0] - 1 > 0
    assert seqs[-1] == FIRST + 249
    # filing stops when the resync is set, and the reload falls inside a stripe whose header found the
    # pointers invalid, so only the cells at the two edges may be lost
    edges = {gaps[0][0], gaps[0][1], gaps[0][1] + 1}
    assert {c.seq for c in rx.delivered if c.lost} <= edges


def test_sender_restart_reloads_behind_without_skipping():
    case = gc.Case("test", 7)
    for p in range(fm.PLANES):
        cycle = case.stream(p, gc.TRAFFIC_START, FIRST, 40, lock_gap=gc.LOCK_GAP)
        case.stream(p, cycle + 3 * p, 0x0010, 60, epoch=1)
    case.drain = 400
    rx = run(case)
    assert rx.counters["RESYNC"] == 1
    assert rx.counters["SKIPPED"] == 0
    assert rx.delivered[-1].seq == 0x0010 + 59
    assert rx.delivered[-1].lanes == case.payload(0x0010 + 59, 1)[:6]
