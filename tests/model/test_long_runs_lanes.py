# ============================================================================
# test_long_runs_lanes.py : lane records and error counters of the long runs
# ============================================================================

import pytest

import link_scan as ls
import long_runs as lr

SKEW_LOW = [-lr.SKEW_LIMIT_PS] * ls.FRAME_LANES
SKEW_HIGH = [lr.SKEW_LIMIT_PS] * ls.FRAME_LANES


def clean_values(skew, trainings=None):
    """Lane reads of a board that trained every lane once on the model's tap
    and counted no error."""
    trainings = trainings or {}
    values = {}
    for lane in lr.LANES:
        (record,) = lr.possible_records(lane, lr.lane_offset(lane, skew))
        values[lr.REG_CODE_ERRORS + lane] = (0, 0)
        values[lr.REG_DISPARITY_ERRORS + lane] = (0, 0)
        values[lr.REG_TRAIN_RECORD + lane] = (0, record.word(trainings.get(lane, 1)))
    return values


def set_record(values, lane, record, trainings=1):
    values[lr.REG_TRAIN_RECORD + lane] = (0, record.word(trainings))


# ----------------------------------------------------------------------------
# Expected taps
# ----------------------------------------------------------------------------
def test_frame_taps_at_the_skew_limits():
    # +1 ns: points 6 to 8 and 22, 23 bad, run 9 to 21; -1 ns: 9 to 11 bad
    assert lr.possible_records(0, 1000) == {ls.Record(True, 9, 21, 60)}
    assert lr.possible_records(0, -1000) == {ls.Record(True, 12, 23, 70)}


def test_link_taps_at_the_testbench_phases():
    taps = {lane: {r.tap for r in lr.possible_records(lane, phase)}
            for lane, phase in lr.LINK_PHASE_PS.items()}
    assert taps == {24: {60}, 25: {40}, 26: {88}, 27: {60}, 28: {28}}


@pytest.mark.parametrize("lane,offset", [(0, 1000), (0, -1000)]
                         + sorted(lr.LINK_PHASE_PS.items()))
def test_run_offsets_clear_of_the_guard(lane, offset):
    assert None not in lr.point_states(lane, offset)


def test_point_inside_the_guard_gives_both_records():
    # phase 2619: point 7 (tap 56) puts the edge 147.7 ps from a sampling edge
    states = lr.point_states(24, 2619)
    assert states.index(None) == 7 and states.count(None) == 1
    assert lr.possible_records(24, 2619) == {ls.Record(True, 0, 7, 28), ls.Record(True, 0, 6, 24)}


@pytest.mark.parametrize("lane", [0, 24])
def test_training_matches_the_window_model(lane):
    step = ls.point_step(lane)
    for ranges in [(0, 40), (20, 60), (0, 15, 50, 90), (8, 9), (30, 31, 70, 127)]:
        win = ls.window(*ranges)
        good = [tap in win for tap in ls.point_taps(lane)]
        assert lr.training_of(good, step) == ls.training_record(lane, win), ranges


# ----------------------------------------------------------------------------
# Judging the reads
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("skew", [SKEW_LOW, SKEW_HIGH])
def test_clean_board_passes(skew):
    failures, rows = lr.check_lanes(clean_values(skew), lr.expected_lanes(None, skew))
    assert failures == []
    assert len(rows) == ls.TRAINED_LANES


def test_one_code_error_fails():
    values = clean_values(SKEW_LOW)
    values[lr.REG_CODE_ERRORS + 3] = (0, 1)
    failures, _ = lr.check_lanes(values, lr.expected_lanes(None, SKEW_LOW))
    assert failures == ["lane 3 (frame3): code errors 1, expected 0"]


def test_expected_error_count_of_one_fails():
    want = lr.expected_lanes(None, SKEW_LOW)
    want[0]["code"] = (1, 1)
    failures, _ = lr.check_lanes(clean_values(SKEW_LOW), want)
    assert failures == ["lane 0 (frame0): code errors 0, expected 1"]


def test_second_training_fails():
    values = clean_values(SKEW_LOW, trainings={26: 2})
    failures, _ = lr.check_lanes(values, lr.expected_lanes(None, SKEW_LOW))
    assert failures == ["lane 26 (nbr_e): trainings 2, expected 1"]


def test_tap_within_one_test_point():
    want = lr.expected_lanes(None, SKEW_LOW)
    values = clean_values(SKEW_LOW)
    set_record(values, 0, ls.Record(True, 11, 23, 68))
    set_record(values, 1, ls.Record(True, 13, 23, 72))
    assert lr.check_lanes(values, want)[0] == []
    set_record(values, 0, ls.Record(True, 10, 21, 62))
    set_record(values, 25, ls.Record(True, 1, 10, 44))
    set_record(values, 26, ls.Record(True, 10, 15, 100))
    failures, _ = lr.check_lanes(values, want)
    assert failures == ["lane 0 (frame0): tap 62, expected 70 within one test point (4 taps)",
                        "lane 26 (nbr_e): tap 100, expected 88 within one test point (8 taps)"]


def test_record_fields_must_agree():
    values = clean_values(SKEW_HIGH)
    set_record(values, 2, ls.Record(True, 9, 21, 61))
    set_record(values, 3, ls.Record(False, 0, 0, 0))
    set_record(values, 4, ls.Record(True, 21, 9, 60))
    failures, _ = lr.check_lanes(values, lr.expected_lanes(None, SKEW_HIGH))
    assert len(failures) == 3
    assert "do not give tap 61" in failures[0]
    assert "without a run found" in failures[1]
    assert "points 21 to 9" in failures[2]


# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
def test_cut_lane_retrains_inside_good_points():
    fault = lr.scaled_fault("frame_lane_lost", 150)
    want = lr.expected_lanes(fault, SKEW_HIGH)
    values = clean_values(SKEW_HIGH)
    values[lr.REG_CODE_ERRORS + 9] = (0, 4)
    set_record(values, 9, ls.Record(True, 14, 21, 70), trainings=3)
    assert lr.check_lanes(values, want)[0] == []

    values[lr.REG_CODE_ERRORS + 9] = (0, 0)
    set_record(values, 9, ls.Record(True, 5, 9, 28), trainings=1)
    failures, _ = lr.check_lanes(values, want)
    assert failures == ["lane 9 (frame9): code and disparity errors 0, expected 4 to 8",
                        "lane 9 (frame9): trainings 1, expected 2 to 255",
                        "lane 9 (frame9): points 5 to 9 of the record hold a bad point"]


def test_group_reset_trains_its_group_twice():
    fault = lr.scaled_fault("group_reset", 150)
    want = lr.expected_lanes(fault, SKEW_LOW)
    values = clean_values(SKEW_LOW, trainings={lane: 2 for lane in range(12, 18)})
    assert lr.check_lanes(values, want)[0] == []
    values = clean_values(SKEW_LOW)
    failures, _ = lr.check_lanes(values, want)
    assert len(failures) == 6 and all("trainings 1, expected 2" in f for f in failures)


def test_lane_reads_in_two_requests():
    assert [len(r) for r in lr.LANE_REQUESTS] == [58, 29]
    assert all(len(r) <= 64 for r in lr.LANE_REQUESTS)
    values = clean_values(SKEW_LOW)
    reads = [(n, 100 + n, 200 + n, {a: values[a] for a in addresses})
             for n, addresses in enumerate(lr.LANE_REQUESTS)]
    failures, got = lr.check_lane_reads(reads, 201)
    assert failures == [] and got == values
    failures, got = lr.check_lane_reads(reads[:1], 200)
    assert got is None and "1 lane read requests" in failures[0]
    reads[1][3][lr.REG_TRAIN_RECORD + 4] = (3, 0)
    failures, got = lr.check_lane_reads(reads, 201)
    assert got is None and failures == ["lane read 1: no OK reply for 1144"]
