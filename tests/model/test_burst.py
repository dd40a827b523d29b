# ============================================================================
# test_burst.py : burst search against the scalar exchange timeline
# ============================================================================

import numpy as np

import burst_search
import rate_model as rm


def scalar(pattern, offset):
    timeline = rm.exchange_timeline(pattern, dict.fromkeys(rm.BOARDS, offset))
    last = timeline["accepts"][-1]
    return (timeline["relay"]["start"][-1] - last,
            timeline["map"][-1] - last)


def test_search_matches_timeline():
    for pattern in ([0], [0, 3, 25], [0, 34, 37], [0, 3, 25, 100],
                    [0, 22, 25, 239]):
        accepts = rm.BX_BITS * np.array([pattern], dtype=np.int64)
        decided, arrivals = burst_search.board_chains(accepts)
        result = burst_search.judge(accepts, decided, arrivals, 588, 720)
        for offset in (0, 1, 57, 120, 199):
            relay, made = scalar(pattern, offset)
            assert int(result["start"][0, offset]) == relay
            assert int(result["map"][0, offset]) == made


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
        assert event["relay_ns"][0] <= event["relay_ns"][1]
        assert event["map_ns"][0] <= event["map_ns"][1]
