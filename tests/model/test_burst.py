# ============================================================================
# test_burst.py : burst search against the scalar exchange timeline
# ============================================================================

import os
import random

import numpy as np

import board_timing as bt
import burst_search
import rate_model as rm
import srp_model as srp

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))))
RELAY = srp.Config.relay_deadline
MAP = srp.Config.map_deadline


def scalar(pattern, offset, relay_deadline=RELAY, map_deadline=MAP):
    timeline = rm.exchange_timeline(pattern, dict.fromkeys(rm.BOARDS, offset),
                                    relay_deadline, map_deadline)
    last = timeline["accepts"][-1]
    return (timeline["relay"]["rows"][-1] - last,
            timeline["relay"]["start"][-1] - last,
            timeline["map"][-1] - last)


def shared(pattern, relay_deadline=RELAY, map_deadline=MAP):
    accepts = rm.BX_BITS * np.array([pattern], dtype=np.int64)
    return burst_search.judge(burst_search.shared_reading(
        accepts, relay_deadline, map_deadline), accepts)


def test_search_matches_timeline():
    for pattern in ([0], [0, 3, 25], [0, 34, 37], [0, 3, 25, 100],
                    [0, 22, 25, 239], [0, 40, 140, 200]):
        result = shared(pattern)
        for offset in (0, 1, 57, 120, 199):
            rows, start, made = scalar(pattern, offset)
            assert int(result["rows"][0, offset]) == rows
            assert int(result["start"][0, offset]) == start
            assert int(result["map"][0, offset]) == made


def test_search_matches_timeline_at_the_deadlines():
    # deadlines low enough that corners, rows and maps go at them
    for relay_deadline, map_deadline in ((450, 560), (520, 600)):
        result = shared([0, 3, 25], relay_deadline, map_deadline)
        assert result["late"].any() and result["at_deadline"].any()
        for offset in (0, 99, 199):
            rows, start, made = scalar([0, 3, 25], offset, relay_deadline,
                                       map_deadline)
            assert int(result["rows"][0, offset]) == rows
            assert int(result["start"][0, offset]) == start
            assert int(result["map"][0, offset]) == made


def test_bound_covers_every_offset():
    every = burst_search.patterns(3)[::97]
    accepts = rm.BX_BITS * every
    chains = burst_search.board_chains(accepts)
    low = burst_search.judge(burst_search.shared_reading(
        accepts, RELAY, MAP, chains), accepts)
    high = burst_search.judge(burst_search.bound_reading(
        accepts, RELAY, MAP, chains), accepts)
    for key in ("own", "corners", "rows", "start", "map"):
        assert (high[key] >= low[key].max(axis=1)).all()


def test_corner_words_follow_the_rows():
    # corners decided before the own flags: one release, no stall
    accepts = [0]
    rows, starts, late, _ = rm.relay_chain(accepts, [900], [800], RELAY)
    assert starts[0] == rows[0] + bt.ROWS_BITS
    assert rows[0] == 900 + rm.figure_bits("tx_own")
    assert not late[0]
    # corners decided well after: the lane stalls between the steps
    rows, starts, _, _ = rm.relay_chain(accepts, [900], [1100], RELAY)
    assert starts[0] == 1100 + rm.figure_bits("tx_relay")


def test_relay_at_the_deadline_reaches_the_far_board():
    due = rm.CYCLE_BITS * RELAY
    _, starts, late, arrivals = rm.relay_chain([0], [500], [due + 50], RELAY)
    assert late[0]
    assert arrivals[0] - due == burst_search.relay_reach_bits()
    assert burst_search.relay_reach_bits() == (
        rm.SAMPLE_BITS + rm.figure_bits("relay_action") + bt.PORT_HOLD_BITS
        + bt.PORT_AHEAD_BITS + rm.figure_bits("relay_tail") + rm.CABLE_BITS
        + rm.figure_bits("rx_north"))
    # both steps at the deadline go in one release, rows first
    rows, starts, _, _ = rm.relay_chain([0], [due], [due], RELAY)
    assert rows[0] - due == (rm.SAMPLE_BITS + bt.PORT_HOLD_BITS
                             + rm.figure_bits("relay_both"))
    assert starts[0] == rows[0] + bt.ROWS_BITS


def test_store_port_waits():
    hold = bt.PORT_HOLD_BITS
    ahead = bt.PORT_HOLD_BITS + bt.PORT_AHEAD_BITS
    own = [1000, 1300]
    maps = [2000, 2400]
    assert rm.port_waits(own, [1200, 1600], maps) == ([0, 0], [0, 0], [0, 0])
    # the second event's own decision a slot after the first's corners
    side, rows, corner = rm.port_waits(own, [1298, 1600], maps)
    assert corner == [ahead, 0] and side == [0, hold] and rows == [0, ahead]
    # a map made before a request never holds it, one made after may
    assert rm.port_waits(own, [1200, 1600], [1190, 2400]) == (
        [0, 0], [0, 0], [0, 0])
    assert rm.port_waits(own, [1200, 1590], [1600, 1800])[2] == [0, hold]


def test_vector_port_waits_match_scalar():
    rng = np.random.default_rng(5)
    for _ in range(300):
        own = np.sort(rng.integers(0, 400, 3)) + np.array([0, 220, 440])
        corners = own + rng.integers(150, 240, 3)
        maps = corners + rng.integers(-60, 200, 3)
        found = burst_search.port_waits(own[None], corners[None], maps[None])
        expect = rm.port_waits(list(own), list(corners), list(maps))
        assert [list(w[0]) for w in found] == list(expect)


def test_margins_share_a_fixed_sum():
    corners = 1187
    total = sum(burst_search.margins(corners, 600, 720))
    assert total == sum(burst_search.margins(corners, 612, 738))
    relay_deadline, map_deadline = burst_search.split(corners)
    best = min(burst_search.margins(corners, relay_deadline, map_deadline))
    for shift_relay in (-1, 0, 1):
        for shift_map in (-1, 0, 1):
            other = burst_search.margins(corners, relay_deadline + shift_relay,
                                         map_deadline + shift_map)
            assert min(other) <= best


def test_patterns_are_legal():
    for length in (2, 3, 4):
        every = burst_search.patterns(length)
        assert (np.diff(every, axis=1) >= 3).all()
        assert (every[:, -1] < burst_search.WINDOW_BX).all()
        if length >= 3:
            assert (every[:, 2:] - every[:, :-2] >= 25).all()
        if length == 4:
            assert (every[:, 3] - every[:, 0] >= 100).all()


def test_exchange_times_ranges():
    times = rm.exchange_times([0, 3, 25])
    for event in times:
        for key in ("relay_ns", "corner_ns", "map_ns"):
            assert event[key][0] <= event[key][1]
        assert event["relay_ns"][1] < event["corner_ns"][1]


def test_exchange_times_strobe_shift():
    """Neighbor strobes all later by a number of bits move the map of an
    isolated event by as many bits and leave this board's own rows."""
    plain = rm.exchange_times([0])[0]
    late = rm.exchange_times([0], strobe_bits=(-20, 40))[0]
    bit = rm.bt.BIT_NS
    assert abs(late["map_ns"][1] - plain["map_ns"][1] - 40 * bit) < 1e-6
    assert abs(late["map_ns"][0] - plain["map_ns"][0] + 20 * bit) < 1e-6
    assert late["relay_ns"] == plain["relay_ns"]


def test_committed_search_is_current():
    """The committed result names the counts and deadlines it was run
    with. A full search takes minutes, so only those lines are compared."""
    with open(os.path.join(ROOT, "model", "burst_search.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == burst_search.HEADER
    header = burst_search.report(_empty(), RELAY, MAP)
    assert lines[2:5] == header[2:5]


def _empty():
    readings = {}
    for reading in ("shared", "bound"):
        tally = dict(patterns=0, late=0, at_deadline=0, over_budget=0,
                     waited=0)
        for key, _ in burst_search.FIGURES:
            tally[key] = burst_search.Worst()
            tally[key].value, tally[key].pattern = 0, (0,)
        readings[reading] = tally
    return readings


def test_offset_limit_keeps_a_neighbor_within_tolerance(monkeypatch):
    table = dict(bt.EXCHANGE_BITS, tx_tag=(20, 40), rx_tag=(25, 28))
    monkeypatch.setattr(bt, "EXCHANGE_BITS", table)
    second = 36
    (low, high), limit = burst_search.offset_figures(second)
    assert (low, high) == ((20 + rm.CABLE_BITS + 25) / 2,
                           (20 + rm.CABLE_BITS + 28) / 2)
    # the latest whole-cycle offset of a neighbor at the tolerance, at the
    # slowest receive phase and word grid 0, is not late; a cycle more is
    latest = (20 + rm.CABLE_BITS + 28 + second + rm.SAMPLE_BITS) // 2
    assert latest <= limit < latest + 1
    table.pop("rx_tag")
    assert burst_search.offset_figures(second) is None


def test_block_flag_probability():
    assert abs(burst_search.flag_probability(0) - 0.9 ** 64) < 1e-15
    assert burst_search.flag_probability(1) < 1e-6
    assert burst_search.flag_probability(9) == 0.0


def test_port_waits_match_a_full_search():
    """The bisection finds another event in a window exactly when a search
    over every other event does."""
    def search(own, corners, maps):
        hold = rm.bt.PORT_HOLD_BITS
        ahead = hold + rm.bt.PORT_AHEAD_BITS
        first = (rm.bt.PORT_BEFORE_BITS, rm.bt.PORT_AFTER_BITS)
        waits = ([], [], [])
        for k in range(len(own)):
            def near(t, times, before, after):
                return any(t - before <= times[j] <= t + after
                           for j in range(len(own)) if j != k)

            def mapped(t):
                return near(t, maps, 0, rm.bt.PORT_MAP_BITS)
            waits[0].append(hold if near(own[k], corners, first[0], 0)
                            or mapped(own[k]) else 0)
            waits[1].append(ahead if near(own[k], corners, *first)
                            else hold if mapped(own[k]) else 0)
            waits[2].append(ahead if near(corners[k], own, *first)
                            else hold if mapped(corners[k]) else 0)
        return waits

    rng = random.Random(5)
    for _ in range(200):
        base = sorted(rng.randint(0, 3000) for _ in range(rng.randint(1, 25)))
        own = [b + rng.randint(0, 5) for b in base]
        corners = [b + rng.randint(0, 40) for b in base]
        maps = [b + rng.randint(0, 80) for b in base]
        assert tuple(rm.port_waits(own, corners, maps)) == search(own, corners, maps)
