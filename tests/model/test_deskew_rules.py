import pytest

import gen_cases as gc
import frx_model as fm

FIRST = 0xC000


def events(rx, kind):
    return [e for e in rx.events if e[1] == kind]


def cells_by_seq(rx):
    return {c.seq: c for c in rx.delivered}


# silent plane in SYNC

def test_silent_plane_with_the_others_losing_lock_at_a_filing_does_not_stall():
    case = gc.Case("test", 11)
    case.timeout = 168
    silent = 3
    bad_from = FIRST + 0x3D
    last_bad = bad_from + 6
    resume = last_bad + 41
    faults = {s: "crc" for s in range(bad_from, last_bad + 1)}
    end = gc.TRAFFIC_START
    for p in range(fm.PLANES):
        if p == silent:
            case.stream(p, gc.TRAFFIC_START, FIRST, bad_from - FIRST, lock_gap=gc.LOCK_GAP)
        else:
            end = case.stream(p, gc.TRAFFIC_START, FIRST, last_bad - FIRST + 1, faults=faults,
                              lock_gap=gc.LOCK_GAP)
    for p in range(fm.PLANES):
        if p != silent:
            case.stream(p, end + 400, resume, 108, lock_gap=gc.LOCK_GAP)
    case.drain = 600
    rx = case.simulate(fm.Timing())

    cells = cells_by_seq(rx)
    assert last_bad in cells and cells[last_bad].lost
    assert [e[2] for e in events(rx, "lock_lost")].count(silent) == 1
    assert len([e for e in events(rx, "deadline_miss") if e[2] == SILENT]) == 7
    assert rx.counters["RESYNC"] == 1
    after = list(range(resume + 8, resume + 108))
    assert [c.seq for c in rx.delivered if c.seq in after] == after
    for seq in after:
        assert not cells[seq].lost
        assert cells[seq].lanes == case.payload(seq)[:6]


def test_lone_silent_plane_ahead_of_none_is_charged_by_the_planes_far_ahead():
    case = gc.Case("test", 12)
    case.timeout = 120
    case.stream(0, gc.TRAFFIC_START, FIRST, 8, lock_gap=gc.LOCK_GAP)
    others = FIRST + 68
    for p in range(1, fm.PLANES):
        case.stream(p, gc.TRAFFIC_START + 600, others, 300, lock_gap=gc.LOCK_GAP)
    case.drain = 600
    rx = case.simulate(fm.Timing())

    loads = events(rx, "load")
    assert len(loads) == 2 and loads[0][2] == FIRST + 8
    assert [e[2] for e in events(rx, "lock_lost")] == [0]
    # seven heads leave by their deadlines, each charging plane 0 a miss, then the nine planes reload
    seqs = [c.seq for c in rx.delivered]
    assert seqs[:7] == list(range(FIRST + 8, FIRST + 15))
    assert all(c.lost for c in rx.delivered[:7])
    assert rx.counters["RESYNC"] == 1
    reload = loads[1][2]
    assert seqs[7:] == list(range(reload, others + 300))
    # the stripes of the first cell were under way when the pointers loaded
    assert {c.seq for c in rx.delivered[7:] if c.lost} <= {reload}
    for cell in rx.delivered[7:]:
        if not cell.lost:
            assert cell.lanes == case.payload(cell.seq)[:6]


# late stripe at the deadline

def late_stripe_case(plane, offset, fault=None, probe=None, bad_after=6):
    """Cell Y leaves by its deadline while plane's stripe of it arrives late, its trailer at release + offset.

    Then all planes send bad_after cells with a crc error on plane. Returns the case and cell Y.
    """
    case = gc.Case("test", 13)
    case.timeout = 82
    late = FIRST + 20
    end = gc.aligned_start(case, FIRST, late - FIRST + 1, planes=[p for p in range(fm.PLANES) if p != plane])
    case.stream(plane, gc.TRAFFIC_START, FIRST, late - FIRST, lock_gap=gc.LOCK_GAP)
    if probe is None:
        resume = end + 200
    else:
        trailer = probe + offset
        case.stripe(plane, trailer - 9, late, fault=fault)
        resume = max(end, trailer + 1) + 20
    faults = {s: "crc" for s in range(late + 1, late + 1 + bad_after)}
    for p in range(fm.PLANES):
        case.stream(p, resume, late + 1, bad_after, faults=faults if p == plane else None)
    case.drain = 300
    return case, late


def release_of(case, seq, timing):
    rx = case.simulate(timing)
    cell = cells_by_seq(rx)[seq]
    assert cell.by_deadline
    return cell.release_cycle


@pytest.mark.parametrize("offset", [-6, -4, -3, -1, 0, 3])
def test_late_good_stripe_is_erased_and_leaves_no_miss(offset):
    probe_case, late = late_stripe_case(1, offset)
    release = release_of(probe_case, late, fm.Timing())
    case, late = late_stripe_case(1, offset, probe=release)
    rx = case.simulate(fm.Timing())

    cell = cells_by_seq(rx)[late]
    # the settle test sees trailers sampled seven or more edges before the release, the erasure mask six
    assert cell.release_cycle == release and cell.by_deadline
    assert rx.counters["ERASED1"] == (6 if offset == -6 else 7)
    assert not events(rx, "lock_lost")
    assert rx.planes[1].state == fm.SYNC and rx.planes[1].bad == 6


def test_miss_dropped_when_a_bad_stripe_passes_the_cell_before_it_arrives():
    probe_case, late = late_stripe_case(1, 0, bad_after=5)
    release = release_of(probe_case, late, fm.Timing())
    # the trailer's lock action falls at the release edge, so E has passed the cell when the miss arrives
    case, late = late_stripe_case(1, -3, fault="crc", probe=release, bad_after=5)
    rx = case.simulate(fm.Timing())

    assert cells_by_seq(rx)[late].release_cycle == release
    assert rx.planes[1].state == fm.SYNC and rx.planes[1].bad == 6
    assert [e[2] for e in events(rx, "miss_dropped")] == [1]
    assert not events(rx, "deadline_miss")


def test_miss_counts_when_the_plane_has_not_passed_the_cell():
    timing = fm.Timing()
    probe_case, late = late_stripe_case(1, 0, bad_after=5)
    release = release_of(probe_case, late, timing)
    case, late = late_stripe_case(1, -1, fault="crc", probe=release, bad_after=5)
    rx = case.simulate(fm.Timing())

    assert [e[2] for e in events(rx, "lock_lost")] == [1]
    assert [e[2] for e in events(rx, "deadline_miss")] == [1]


# pointer load

def staggered_case(count=60):
    """Plane p starts 2p cycles after plane 0 with sequences p cells behind, so planes reach SYNC 2 apart."""
    case = gc.Case("test", 14)
    for p in range(fm.PLANES):
        case.stream(p, gc.TRAFFIC_START + 2 * p, FIRST - p, count, lock_gap=gc.LOCK_GAP)
    case.drain = 400
    return case


def test_load_eleven_edges_after_the_first_plane_reaches_sync():
    case = staggered_case()
    rx = case.simulate(fm.Timing())
    locks = {e[2]: e[0] for e in events(rx, "lock")}
    first = min(locks.values())
    assert [locks[p] - first for p in range(fm.PLANES)] == [2 * p for p in range(fm.PLANES)]
    load = events(rx, "load")
    assert len(load) == 1
    # planes 0, 1 and 2 are in SYNC six edges before the load, and plane 2 is the slowest of them
    assert load[0][0] == first + 11
    assert load[0][2:] == (FIRST - 2 + 8, 2)
    seqs = [c.seq for c in rx.delivered]
    assert seqs == list(range(FIRST + 6, FIRST + 60))
    # planes 0 and 1 sent their stripes of the first cells before the load, and every plane sends cells up to
    # FIRST + 50; the planes behind the head pass it before it leaves
    erased = [[p for p in range(fm.PLANES) if cell.erased[p]] for cell in rx.delivered[:45]]
    assert erased == [[0, 1], [0]] + [[]] * 43
    for cell in rx.delivered[:45]:
        assert cell.lanes == case.payload(cell.seq)[:6]


def test_search_runs_again_when_the_plane_found_leaves_sync():
    case = staggered_case()
    probe = case.simulate(fm.Timing())
    first = min(e[0] for e in events(probe, "lock"))
    # plane 2 is disabled two edges before the load, so the second round finds plane 3
    timing = fm.Timing()
    case.csr.append((first + 11 - 2 - timing.csr_lat, 0x00, 0x3FF & ~(1 << 2)))
    rx = case.simulate(timing)
    load = events(rx, "load")
    # planes 0 to 5 are in SYNC one edge before the first loading edge, and plane 5 is then the slowest
    assert load[0][0] == first + 16
    assert load[0][2:] == (FIRST - 5 + 8, 5)
    assert [e[0] - first for e in events(rx, "search_again")] == [11]


def test_load_takes_e_as_the_search_sampled_it():
    # plane 1 runs a cell ahead and locks first, and its next trailer lands between the search and the load.
    # The others lock after the search and bring the loaded cell.
    case = gc.Case("test", 18)
    for p in range(fm.PLANES):
        if p == 1:
            case.stream(p, gc.TRAFFIC_START - 7, FIRST - 1, 40)
        else:
            case.stream(p, gc.TRAFFIC_START, FIRST - 2, 40, lock_gap=gc.LOCK_GAP)
    case.drain = 400
    rx = case.simulate(fm.Timing())
    locks = {e[2]: e[0] for e in events(rx, "lock")}
    load = events(rx, "load")
    assert load[0][0] == locks[1] + 11
    assert load[0][2] == FIRST + 7
    cell = cells_by_seq(rx)[FIRST + 7]
    assert [p for p in range(fm.PLANES) if cell.erased[p]] == [1]
    assert cell.lanes == case.payload(FIRST + 7)[:6]


def test_reload_ten_edges_after_the_pointers_become_invalid():
    case = gc.Case("test", 15)
    gc.aligned_start(case, FIRST, 250)
    case.ready_low(gc.at(FIRST, FIRST + 30), 1000)
    case.drain = 300
    rx = case.simulate(fm.Timing())
    done = events(rx, "resync_done")
    assert len(done) == 1
    reloads = [e for e in events(rx, "load") if e[0] > done[0][0]]
    assert reloads[0][0] == done[0][0] + 10
    assert all(rx.planes[p].state == fm.SYNC for p in range(fm.PLANES))


# resets

def test_core_logic_follows_rst_n_four_edges_after_it_is_sampled():
    case = gc.Case("test", 16)
    end = gc.aligned_start(case, FIRST, 30)
    low = gc.at(FIRST, FIRST + 20) + 3
    case.rst_low.update(range(low, low + 6))
    for p in range(fm.PLANES):
        case.stream(p, end, FIRST + 30, 20, lock_gap=gc.LOCK_GAP)
    rx = fm.Receiver(fm.Timing(), units=3)
    pointers = {}
    for t, pins in enumerate(case.pins()):
        rx.step(pins)
        pointers[t] = rx.ptr_valid
    assert gc.gaps_explain_skipped(rx)
    assert pointers[low + 3] and not pointers[low + 4]
    assert rx.reset_end == low + 6 + 4
    # the initial reset lines hold the core until four edges after rst_n is first sampled high
    fresh = fm.Receiver(fm.Timing())
    for t in range(20):
        fresh.step(([None] * fm.PLANES, 1, int(t >= gc.RESET_LINES)))
    assert fresh.reset_end == gc.RESET_LINES + 4


# counters

def test_lost_counts_at_the_release_with_cells():
    case = gc.Case("test", 17)
    case.ctrl = 0x1B3
    case.timeout = 89
    silent = 7
    for p in range(fm.PLANES):
        count = 20 if p == silent else 60
        case.stream(p, gc.TRAFFIC_START, FIRST, count, lock_gap=gc.LOCK_GAP)
    # the egress stalls while the others send eight cells, then takes three beats in four
    stall = gc.at(FIRST, FIRST + 24)
    case.ready_low(stall, 80)
    for t in range(stall + 80, case.cycles, 4):
        case.ready_low(t, 1)
    case.drain = 400
    rx = fm.Receiver(fm.Timing(), units=3)
    rx.csr_write(16, 0x00, case.ctrl)
    rx.csr_write(20, 0x04, case.timeout)
    lost_in_backlog = 0
    for pins in case.pins():
        before = (rx.counters["CELLS"], rx.counters["LOST"])
        rx.step(pins)
        if rx.counters["CELLS"] != before[0]:
            cell = rx.locator_cell
            assert rx.counters["LOST"] - before[1] == int(cell.lost)
            if cell.lost and rx.counters["CELLS"] - len(rx.delivered) >= 2:
                lost_in_backlog += 1
        else:
            assert rx.counters["LOST"] == before[1]
    rx.idle(case.drain)
    assert lost_in_backlog >= 3
    assert rx.counters["LOST"] == sum(c.lost for c in rx.delivered) >= 30


# starts of cells passed by a plane as it leaves SYNC

SILENT = 3
NINE = [p for p in range(fm.PLANES) if p != SILENT]
HEAD = FIRST + 0x3D


def jump_case(seed, silent_from, bad_before):
    """Plane 3 falls silent from silent_from. The nine others have crc errors in the bad_before cells before
    HEAD, skip HEAD and send HEAD + 1. Returns the case, HEAD and the edge of the jump's lock action.
    """
    case = gc.Case("test", seed)
    case.timeout = 120
    faults = {s: "crc" for s in range(HEAD - bad_before, HEAD)}
    faults[HEAD] = "miss"
    case.stream(SILENT, gc.TRAFFIC_START, FIRST, silent_from - FIRST, lock_gap=gc.LOCK_GAP)
    for p in NINE:
        end = case.stream(p, gc.TRAFFIC_START, FIRST, HEAD + 2 - FIRST, faults=faults, lock_gap=gc.LOCK_GAP)
    case.drain = 600
    return case, HEAD, end - 1 + fm.LINK_EDGES


def released_before(rx, cycle):
    return [c for c in rx.delivered if c.release_cycle < cycle]


BRACKETS = fm.Timing.variants(2, 0)


def due_after(cell, edge, timeout):
    return timeout <= cell.release_cycle - edge <= timeout + fm.DEADLINE_SLACK + 8


@pytest.mark.parametrize("timing", BRACKETS, ids=["fastest", "slowest"])
def test_jump_over_the_head_at_the_seventh_bad_event_starts_the_head(timing):
    # the jump files head + 1 valid, leaves E at head + 2 and takes the nine planes out of SYNC
    case, head, lock_action = jump_case(19, silent_from=HEAD - 6, bad_before=6)
    rx = case.simulate(timing)

    assert sorted(e[2] for e in events(rx, "lock_lost") if e[0] == lock_action) == NINE
    cells = cells_by_seq(rx)
    assert head in cells, "the head passed by the jump never left"
    cell = cells[head]
    assert cell.lost and cell.by_deadline
    assert due_after(cell, lock_action, case.timeout)
    # the head's miss is the silent plane's seventh, so it leaves SYNC and the resync drains the filed cell
    assert [e[3] for e in events(rx, "deadline_miss") if e[2] == SILENT] == list(range(head - 6, head + 1))
    assert [e[2] for e in events(rx, "lock_lost") if e[0] > lock_action] == [SILENT]
    assert len(events(rx, "resync_done")) == 1 and not rx.ptr_valid
    after = cells[head + 1]
    assert not after.lost and after.erased == [p == SILENT for p in range(fm.PLANES)]
    assert after.lanes == case.payload(head + 1)[:6]


@pytest.mark.parametrize("timing", BRACKETS, ids=["fastest", "slowest"])
def test_disable_at_the_edge_after_a_jump_over_the_head_starts_the_head(timing):
    # the jump is the nine planes' first bad event, and CTRL disables them at the next edge
    case, head, lock_action = jump_case(20, silent_from=HEAD, bad_before=0)
    case.csr.append((lock_action + 1 - timing.csr_lat, 0x00, 1 << SILENT))
    rx = case.simulate(timing)

    assert not events(rx, "lock_lost")
    assert not any(c.by_deadline for c in released_before(rx, lock_action))
    cells = cells_by_seq(rx)
    assert head in cells, "the head passed by the jump never left"
    assert cells[head].lost and cells[head].by_deadline
    assert due_after(cells[head], lock_action, case.timeout)
    # the filed cell behind it follows by its own deadline, and the silent plane then holds an idle block
    assert cells[head + 1].lost and cells[head + 1].by_deadline
    assert [c.seq for c in rx.delivered][-2:] == [head, head + 1]
    assert [e[3] for e in events(rx, "deadline_miss") if e[2] == SILENT] == [head, head + 1]
    assert rx.ptr_valid and not rx.resync and rx.planes[SILENT].state == fm.SYNC


def test_far_jump_at_the_seventh_bad_event_starts_every_passed_cell_as_the_head():
    case = gc.Case("test", 21)
    case.timeout = 0
    slow = 3
    jump_from = FIRST + 60
    jump_to = jump_from + 6 + 31
    lag = 200
    faults = {s: "crc" for s in range(jump_from, jump_from + 6)}
    for p in NINE:
        cycle = case.stream(p, gc.TRAFFIC_START, FIRST, jump_from + 6 - FIRST, faults=faults,
                            lock_gap=gc.LOCK_GAP)
        end = case.stripe(p, cycle, jump_to)
    # the slow plane runs 20 cells behind, in SYNC and behind the head, so it keeps the block out of resync
    # and never passes a head while a deadline can take it
    case.stream(slow, gc.TRAFFIC_START + lag, FIRST, jump_to + 20 - FIRST, lock_gap=gc.LOCK_GAP)
    # a stall holds rp back while the nine planes send their bad stripes, so that the jump lands beyond reach
    lock_action = end - 1 + fm.LINK_EDGES
    case.ready_low(lock_action - 60, 60)
    case.drain = 600
    rx = case.simulate(fm.Timing())

    assert sorted(e[2] for e in events(rx, "lock_lost") if e[0] == lock_action) == NINE
    released = released_before(rx, lock_action + 1)
    rp = (released[-1].seq + 1) & 0xFFFF if released else FIRST
    assert fm.sdiff(jump_to + 1, rp) > 32
    cells = cells_by_seq(rx)
    passed = list(range(jump_from + 6, jump_to + 1))
    missing = [s for s in passed if s not in cells]
    assert not missing
    for seq in passed:
        cell = cells[seq]
        assert cell.lost and cell.by_deadline, "cell %04x left when the slow plane filed it" % seq
        slow_trailer = gc.at(FIRST, seq, gc.TRAFFIC_START + lag) + 9
        assert cell.release_cycle < slow_trailer + fm.LINK_EDGES
    assert rx.planes[slow].state == fm.SYNC
