# ============================================================================
# test_link_scan.py : delay window predictions
# ============================================================================

import pytest

import link_scan as ls


# ----------------------------------------------------------------------------
# Training record
# ----------------------------------------------------------------------------
def test_frame_lane_record_of_the_scan_case():
    record = ls.training_record(14, ls.window(30, 70))
    assert record == ls.Record(True, 8, 17, 50)
    assert record.word(1) == 0x011108B2


def test_flag_lane_split_window_takes_the_longer_run():
    # points 0 to 3 (taps 0 to 24) and 11 to 15 (taps 88 to 120)
    record = ls.training_record(ls.FLAG_LANE, ls.window(0, 30, 88, 127))
    assert record == ls.Record(True, 11, 15, 104)


def test_equal_runs_take_the_earliest():
    # points 1 to 3 and 6 to 8 of a frame lane
    record = ls.training_record(0, ls.window(4, 12, 24, 32))
    assert record == ls.Record(True, 1, 3, 8)


def test_point_on_the_window_edge_is_good():
    assert ls.good_points(0, ls.window(32, 68)) == list(range(8, 18))
    assert ls.good_points(0, ls.window(33, 67)) == list(range(9, 17))


def test_no_good_point():
    record = ls.training_record(3, ls.window(1, 3))
    assert record == ls.Record(False, 0, 0, 0)
    assert record.word(7) == 7 << 24


def test_link_lane_tap_uses_its_step():
    record = ls.training_record(ls.NEIGHBOR_LANES["nbr_w"], ls.window(40, 127))
    assert record == ls.Record(True, 5, 15, 80)


def test_frame_points_stop_below_the_scan_limit():
    record = ls.training_record(5, ls.window(60, 127))
    assert record == ls.Record(True, 15, 23, 76)


# ----------------------------------------------------------------------------
# Scan entries
# ----------------------------------------------------------------------------
def test_frame_lane_entries():
    entries = ls.scan_entries(14, ls.window(30, 70), 4)
    assert len(entries) == 128
    assert entries[29] == ls.NONZERO and entries[71] == ls.NONZERO
    assert all(entries[t] == 0 for t in range(30, 71))
    assert entries[95] == ls.NONZERO
    assert all(entries[t] == ls.UNMEASURED for t in range(96, 128))


def test_link_lane_fills_every_tap():
    entries = ls.scan_entries(ls.FLAG_LANE, ls.window(16, 100), 4)
    assert entries[127] == ls.NONZERO
    assert entries.count(0) == 85


def test_short_dwell_leaves_outside_taps_open():
    entries = ls.scan_entries(0, ls.window(10, 20), 3)
    assert entries[0] == ls.ANY and entries[10] == 0


def test_k_above_limit_rejected():
    with pytest.raises(ValueError):
        ls.scan_entries(0, ls.window(10, 20), 21)


def test_cut_keeps_measured_taps():
    entries = ls.cut_entries(ls.scan_entries(14, ls.window(30, 70), 4), 45)
    assert entries[44] == 0 and entries[45] == ls.UNMEASURED
    assert entries[29] == ls.NONZERO


def test_table_pairs_low_tap_in_low_half():
    pairs = ls.table_pairs(list(range(128)))
    assert pairs[0] == (0, 1) and pairs[63] == (126, 127)


def test_entry_matches():
    assert ls.entry_matches(ls.NONZERO, 0xFFFF)
    assert not ls.entry_matches(ls.NONZERO, 0)
    assert ls.entry_matches(ls.ANY, 0)
    assert not ls.entry_matches(0, 1)


# ----------------------------------------------------------------------------
# Window and sampling
# ----------------------------------------------------------------------------
def test_window_ranges_checked():
    for bounds in ((5, 4), (0, 128), (0, 10, 11, 20), (20, 30, 0, 10),
                   (0, 1, 3, 4, 6, 7)):
        with pytest.raises(ValueError):
            ls.window(*bounds)


def test_window_option_line():
    assert ls.window(0, 30, 88, 127).option(24) == "delay_window flag 0 30 88 127"


def test_frame_lane_sampling_edges():
    # with no skew the data edges sit on the sampling edges at tap 0 and
    # one unit interval (66.7 taps) later
    assert not ls.sampling_clean(0, 0, 0)
    assert not ls.sampling_clean(0, 0, 66)
    assert ls.sampling_clean(0, 0, 33)
    assert not ls.window_clean(14, 0, ls.window(30, 70))
    assert ls.window_clean(14, -420, ls.window(30, 70))


def test_clean_offset_picks_the_first_that_fits():
    assert ls.clean_offset(14, ls.window(30, 70), range(0, -1001, -20)) == -300
    with pytest.raises(ValueError):
        ls.clean_offset(14, ls.window(0, 95), range(-1000, 1001, 20))


def test_link_lane_default_phases():
    flag = ls.window(16, 100)
    assert ls.window_clean(ls.FLAG_LANE, 700, flag)
    assert ls.window_clean(ls.FLAG_LANE, 700, ls.window(0, 30, 88, 127))
    west = ls.NEIGHBOR_LANES["nbr_w"]
    assert not ls.window_clean(west, 2600, ls.window(40, 127))
    assert ls.window_clean(west, 400, ls.window(40, 127))


# ----------------------------------------------------------------------------
# Register words
# ----------------------------------------------------------------------------
def test_control_and_status_words():
    assert ls.control_word(14, 4) == 0x0001040E
    assert ls.control_word(14, 4, start=False) == 0x0000040E
    assert ls.status_word(ls.DONE, 14, 4, 95) == 0x040E5F02
    assert ls.status_word(ls.CUT, 14, 4, 45, ls.CAUSE_GROUP) == 0x040E2D0B


def test_lane_names():
    for index in range(ls.TRAINED_LANES):
        assert ls.lane_index(ls.lane_name(index)) == index
