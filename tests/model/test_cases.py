# ============================================================================
# test_cases.py : generated cases, timing margins and figures
# ============================================================================

import os
import re

import numpy as np
import pytest

import board_timing as bt
import check_cases
import gen_cases
import gen_commission
import pulses
import rate_model
import reduction
import srp_model as srp

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))))
CASE_NAMES = [make.__name__[len("case_"):] for make in gen_cases.CASES]


@pytest.fixture(scope="module")
def generated():
    return gen_cases.generate()


def test_every_planned_case_exists(generated):
    planned = {"nominal", "burst_0_34_37", "truncated_frame", "stall_gap",
               "pause_daq", "code_crc_errors", "lane_lost_relock",
               "missing_corner", "missing_own_flags", "dead_west_relay",
               "damaged_event_number", "reset_core", "reset_sys",
               "reset_group", "reset_ethrx", "resync_restart",
               "throttle_burst", "window_5x5", "register_access",
               "config_in_flight", "silent_lane", "strobe_window_1ns",
               "strobe_window_3ns", "strobe_window_5ns",
               "forwarded_clock_restart", "bad_primitives_message",
               "boundary_no_cable", "map_guard", "reset_core_in_packet",
               "table_full", "table_in_flight", "table_reset_core",
               "table_bad_address",
               "reset_core_first_packet", "reset_core_middle_packet",
               "reset_sys_daq_head",
               "burst_0_3_25",
               "config_field_map_deadline", "config_field_relay_deadline",
               "config_field_window", "config_field_class_table",
               "config_field_absence", "config_field_version",
               "config_none_seen", "neighbor_old_release_side",
               "neighbor_old_release_north", "config_reseat_in_run",
               "config_during_run", "bad_crc16", "offset_monitor",
               "cleared_in_run", "no_latch", "config_in_order",
               "config_in_run", "disparity_errors_idle",
               "code_errors_relock", "bad_primitives_twice"}
    planned |= {make.__name__[len("case_"):] for make in gen_commission.CASES}
    assert set(generated) == planned


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_its_stimulus(generated, name):
    stimulus, expected, run = generated[name]
    check_cases.check_case(name, stimulus, expected)
    events = len(run.events)
    # a block of the offset monitor takes 64 measured tags
    most = srp.OFFSET_BLOCK + 2 if name == "offset_monitor" else 16
    assert 3 <= events <= most
    end = int([line for line in stimulus
               if line.startswith("option end_ns")][0].split()[-1])
    assert end <= (run.spec.end_limit_ns or gen_cases.END_LIMIT_NS)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_is_current(generated, name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    for file_name, lines in (("stimulus.txt", generated[name][0]),
                             ("expected.txt", generated[name][1])):
        with open(os.path.join(folder, file_name)) as handle:
            assert handle.read() == "\n".join(lines) + "\n", (
                "%s/%s is out of date, run make cases" % (name, file_name))


def test_generation_is_repeatable(generated):
    again = gen_cases.generate(["damaged_event_number"])
    assert again["damaged_event_number"][:2] == \
        generated["damaged_event_number"][:2]


# ----------------------------------------------------------------------------
# the checker itself must catch planted faults
# ----------------------------------------------------------------------------
def test_checker_catches_changed_sample(generated):
    stimulus, expected, _ = generated["nominal"]
    broken = list(expected)
    index = next(k for k, line in enumerate(broken)
                 if line.startswith("fragment 0 "))
    words = broken[index].split()
    position = 3 + 41 + 20
    words[position] = "%04x" % (int(words[position], 16) ^ 1)
    broken[index] = " ".join(words)
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("nominal", stimulus, broken)


def test_checker_catches_damaged_crc(generated):
    stimulus, expected, _ = generated["nominal"]
    broken = list(stimulus)
    index = next(k for k, line in enumerate(broken)
                 if line.startswith("msg frame1 "))
    tokens = broken[index].split()
    tokens[-2] = "%04x" % (int(tokens[-2], 16) ^ 0x8000)
    broken[index] = " ".join(tokens)
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("nominal", broken, expected)


def test_checker_catches_missing_reply(generated):
    stimulus, expected, _ = generated["register_access"]
    broken = [line for line in expected if not line.startswith("reg 0fff")]
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("register_access", stimulus, broken)


# ----------------------------------------------------------------------------
# timing margins
# ----------------------------------------------------------------------------
def small_scenario():
    s = gen_cases.Scenario("margin", 40, "margin test")
    s.accept(400, p_medium=0.3)
    s.accept(800, p_medium=0.3)
    return s


def test_message_near_the_map_deadline_is_refused():
    s = small_scenario()
    run = bt.BoardRun(s.spec).run()
    arrival = [m for m in run.messages if m.lane == "nbr_n"
               and m.event is run.events[0]][0].arrival()
    deadline = run.events[0].time + srp.Config().map_deadline * bt.CORE_NS
    # slow the neighbor down until its message lands next to the deadline
    s = small_scenario()
    s.cfg.map_deadline = int((arrival - run.events[0].time + 200.0)
                             / bt.CORE_NS)
    with pytest.raises(bt.CaseError, match="from its deadline"):
        bt.BoardRun(s.spec).run()
    assert arrival < deadline - bt.MARGIN_NS


def test_missing_message_decided_by_the_next_event():
    s = small_scenario()
    s.spec.accepts[0][1].link_fault["nbr_e"] = "crc"
    with pytest.raises(bt.CaseError, match="may or may not"):
        bt.BoardRun(s.spec).run()
    s = small_scenario()
    s.spec.accepts[0][1].link_fault["nbr_e"] = "crc"
    s.spec.accepts[1] = (440, s.spec.accepts[1][1])
    run = bt.BoardRun(s.spec).run()
    assert run.events[0].record.part_state["E"] == srp.MISSING
    assert not run.events[0].record.made_at_deadline


def test_frame_copy_delays_the_build():
    run = bt.BoardRun(small_scenario().spec).run()
    ev = run.events[0]
    last = max(m.arrival() for m in run.messages
               if m.lane.startswith("frame") and m.event is ev)
    # the bank writer takes one lane FIFO entry per core cycle
    copy = srp.FRAME_WORDS * bt.CORE_NS
    assert ev.unit_time >= last + copy
    assert ev.build_start >= last + copy + bt.BUILD_START_NS


def test_packet_near_a_pause_is_refused():
    run = bt.BoardRun(small_scenario().spec).run()
    ready = run.events[0].release
    s = small_scenario()
    s.spec.pauses.append((ready - 1000.0, 100))
    with pytest.raises(bt.CaseError, match="close to the PAUSE"):
        bt.BoardRun(s.spec).run()
    s = small_scenario()
    s.spec.pauses.append((ready - 3000.0, 100))
    bt.BoardRun(s.spec).run()


def test_packet_sent_as_a_reset_may_start_is_refused():
    run = bt.BoardRun(small_scenario().spec).run()
    end = run.events[0].daq_end
    s = small_scenario()
    s.spec.resets.append(("sys", end - 200.0, 2000))
    with pytest.raises(bt.CaseError, match="while a reset"):
        bt.BoardRun(s.spec).run()


def test_core_reset_inside_a_packet_cuts_its_fragment(generated):
    stimulus, expected, run = generated["reset_core_in_packet"]
    cut = run.events[2]
    _, begin, end = cut.packet_times[cut.cut_packet]
    start = [s for domain, s, _ in run.spec.resets if domain == "core"][0]
    assert cut.cut_packet == len(cut.packets) - 1 >= 1
    assert begin < start - bt.MARGIN_NS
    assert start + bt.REG_LATENCY_NS + bt.MARGIN_NS < end
    assert not cut.delivered and "check_no_fragment 2" in expected


@pytest.mark.parametrize("name, event, fates, partial", [
    ("reset_core_in_packet", 2, ["sent", "txer"], 1),
    ("reset_core_first_packet", 2, ["txer", "lost"], 0),
    ("reset_core_middle_packet", 2, ["sent", "txer", "lost", "lost"], 1),
    ("reset_sys_daq_head", 1, ["sent", "cut", "lost", "lost"], 1)])
def test_cut_fragment_lists_what_the_daq_sees(generated, name, event, fates,
                                              partial):
    _, expected, run = generated[name]
    cut = run.events[event]
    assert cut.packet_fates == fates
    dropped = [line for line in expected if line.startswith("daq_dropped")]
    assert dropped == ["daq_dropped " + ("any" if "cut" in fates else "txer")]
    seen = [line for line in expected
            if line.startswith("daq_packet %d " % event)]
    assert len(seen) == partial
    assert any(line.startswith("partial %d %d " % (event, partial))
               for line in expected) == bool(partial)
    assert "check_no_fragment %d" % event in expected


def test_packet_sequence_restarts_after_a_core_reset(generated):
    for name in ("reset_core", "reset_core_in_packet",
                 "reset_core_first_packet", "reset_core_middle_packet"):
        _, expected, run = generated[name]
        sequences = [int(line.split()[4]) for line in expected
                     if line.startswith("daq_packet")]
        restarts = [k for k in range(1, len(sequences))
                    if sequences[k] != sequences[k - 1] + 1]
        assert len(restarts) == 1 and sequences[restarts[0]] == 0, name


def test_packet_sequence_skips_lost_packets_after_a_system_reset(generated):
    _, expected, _ = generated["reset_sys_daq_head"]
    sequences = [int(line.split()[4]) for line in expected
                 if line.startswith("daq_packet")]
    assert sequences == [0, 1, 5, 6, 7, 8]


@pytest.mark.parametrize("shift, refused", [(0, False), (-2500, True),
                                             (6000, True)])
def test_core_reset_near_a_packet_edge_is_refused(shift, refused):
    # the run after the reset is left out, so only the cut is judged
    case, _ = gen_cases.case_reset_core_in_packet()
    domain, start, length = case.spec.resets[0]
    case.spec.resets[0] = (domain, start + shift, length)
    case.spec.regs = []
    case.spec.resyncs = []
    case.spec.accepts = [a for a in case.spec.accepts
                         if a[0] * bt.BX_NS < start]
    if not refused:
        run = bt.BoardRun(case.spec).run()
        assert run.events[2].cut_packet == 1
        return
    with pytest.raises(bt.CaseError, match="while a reset|part of its packets"):
        bt.BoardRun(case.spec).run()


def stalled_scenario(busy_level, gaps):
    s = gen_cases.Scenario("stalled", 41, "stalled DAQ port",
                           busy_level=busy_level)
    s.spec.pauses.append((1000, 0xFFFF))
    table = s.cfg.class_table
    full = {cell: gen_cases.flag_for_class(table, srp.CLASS_HIGH, s.rng)
            for cell in srp.extended_cells()}
    s.accept(400, truth=full)
    bx = 400
    for gap in gaps:
        bx += gap
        s.accept(bx, p_medium=0.0)
    return s


def test_overflow_is_refused():
    s = stalled_scenario(31, [250] * 16)
    with pytest.raises(bt.CaseError, match="overflow"):
        bt.BoardRun(s.spec).run()


def test_accept_after_the_busy_reaction_is_refused():
    s = stalled_scenario(12, [250] * 12)
    with pytest.raises(bt.CaseError, match="busy for more than 240 BX"):
        bt.BoardRun(s.spec).run()


@pytest.mark.parametrize("gaps", [[2], [3, 21], [3, 40, 56], [3, 50, 50, 130]])
def test_trigger_rules_are_enforced(gaps):
    s = stalled_scenario(12, gaps)
    with pytest.raises(bt.CaseError, match="accepts"):
        bt.BoardRun(s.spec).run()


# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------
def test_rate_model_short_run():
    result = rate_model.Simulation(3, 100e3, False, 3000).run()
    assert result["overflows"] == 0
    assert result["forced_events"] == 0
    assert 0.4 < result["daq_load"] < 0.8
    assert result["worst_map_us"] < 6.1


def test_reduction_filter_is_bit_exact():
    rng = np.random.default_rng(7)
    adc = reduction.medium_unit_samples(rng, 20)
    sums = reduction.crystal_sums(adc)
    cfg = srp.Config(weights=tuple(w & 0xFFFF for w in pulses.WEIGHTS),
                     table=(222,) * srp.TABLE_ENTRIES)
    for unit in range(20):
        samples = [(1 << 12) | int(v) for v in adc[unit].reshape(-1)]
        frame = srp.frame_payload(0, 0, 0, 0, samples)
        mask = srp.keep_mask(cfg, frame, unit)
        assert mask == sum(1 << c for c in range(25) if sums[unit, c] >= 222)


def test_reduction_table_without_spread_is_the_class_threshold():
    rows, noise = reduction.spread_table(200, 5, 0.0)
    assert np.all(noise == pulses.NOISE_RMS)
    for row in rows:
        results = row["results"]
        assert results[0::2] == results[1::2]


def test_reduction_table_keeps_noise_at_its_own_rate():
    rows, _ = reduction.spread_table(2000, 5, 0.3)
    three_sigma = [row["results"][2:4] for row in rows]
    # one threshold keeps more noise from the noisy crystals than the
    # per-crystal table, which keeps about the Gaussian tail of 3 sigma
    assert all(one[2] > table[2] for one, table in three_sigma)
    assert all(0.0005 < table[2] < 0.003 for _, table in three_sigma)


def test_control_queue_sends_requests_of_64():
    regs = [(1000.0, "r", 0x2000, None)] * 600 + [(2000.0, "r", 0x1001, None)]
    starts, end = bt.control_queue(regs)
    assert starts[0] == starts[63] == 1000.0
    assert starts[64] == 1000.0 + bt.REQUEST_NS + 64 * bt.COMMAND_NS
    assert starts[600] == starts[599]
    assert end == 1000.0 + 10 * bt.REQUEST_NS + 601 * bt.COMMAND_NS


def test_write_behind_a_long_request_is_refused():
    s = small_scenario()
    for unit, crystal in gen_cases.all_entries()[:200]:
        s.reg(1000, "r", srp.table_address(unit, crystal))
    s.reg(5000, "r", srp.table_address(0, 0))
    bt.BoardRun(s.spec).run()
    s.reg(6000, "r", srp.REG_ID)
    with pytest.raises(bt.CaseError, match="waits for the control port"):
        bt.BoardRun(s.spec).run()


# ----------------------------------------------------------------------------
# configuration refused while events are in flight
# ----------------------------------------------------------------------------
def in_flight_scenario(write_ns):
    s = gen_cases.Scenario("in_flight", 42, "in flight")
    s.accept(400, p_medium=0.3)
    s.reg(12000, "w", srp.REG_RUN_CONTROL, 0)
    s.reg(write_ns, "w", srp.REG_BOARD_ID, 0x55)
    s.reg(write_ns, "w", srp.REG_RUN_CONTROL, 1)
    return s


def test_write_in_flight_is_refused():
    run = bt.BoardRun(in_flight_scenario(14000).spec).run()
    assert run.reg_replies == [(srp.REG_RUN_CONTROL, srp.STATUS_OK, 0),
                               (srp.REG_BOARD_ID, srp.STATUS_REFUSED, 0),
                               (srp.REG_RUN_CONTROL, srp.STATUS_REFUSED, 0)]
    release = run.events[0].release
    run = bt.BoardRun(in_flight_scenario(int(release) + 3000).spec).run()
    assert run.reg_replies[1:] == [(srp.REG_BOARD_ID, srp.STATUS_OK, 0x55),
                                   (srp.REG_RUN_CONTROL, srp.STATUS_OK, 1)]


def test_table_registers_as_the_control_port_sees_them():
    s = gen_cases.Scenario("table", 43, "table")
    s.draft_table()
    entry = srp.table_address(5, 3)
    old = s.cfg.table[srp.table_index(5, 3)]
    for addr in (0x1010, 0x1012, srp.table_address(7, 0) + 25, 0x2300, 0x23FF):
        s.reg(1000, "w", addr, 7)
        s.reg(1500, "r", addr)
    s.reg(2000, "w", entry, 9)
    s.reg(2500, "r", entry)
    s.reg(3000, "w", srp.REG_RUN_CONTROL, 0)
    s.reg(4000, "w", entry, 9)
    s.reg(4500, "r", entry)
    replies = bt.BoardRun(s.spec).run().reg_replies
    assert all(r[1:] == (srp.STATUS_BAD_ADDRESS, 0) for r in replies[:10])
    assert replies[10:] == [(entry, srp.STATUS_REFUSED, old),
                            (entry, srp.STATUS_OK, old),
                            (srp.REG_RUN_CONTROL, srp.STATUS_OK, 0),
                            (entry, srp.STATUS_OK, 9),
                            (entry, srp.STATUS_OK, 9)]


def test_core_reset_clears_the_table_and_holds_the_port():
    s = gen_cases.Scenario("table", 44, "table")
    s.fix_entry(5, 3, 77)
    s.draft_table()
    s.spec.resets.append(("core", 10000, 50000))
    s.spec.polls.append((10300, srp.table_address(5, 3)))
    run = bt.BoardRun(s.spec).run()
    assert run.poll_replies == [(srp.table_address(5, 3), 0)]
    s.reg(10000 + bt.CORE_RESET_MAX_NS + 1000, "r", srp.table_address(5, 3))
    with pytest.raises(bt.CaseError, match="during the poll|may meet"):
        bt.BoardRun(s.spec).run()


def test_write_near_the_last_release_is_refused():
    release = bt.BoardRun(in_flight_scenario(14000).spec).run().events[0].release
    with pytest.raises(bt.CaseError, match="close to an accept or a release"):
        bt.BoardRun(in_flight_scenario(int(release) - 1000).spec).run()


# ----------------------------------------------------------------------------
# silent frame lane
# ----------------------------------------------------------------------------
def silent_events(times):
    return [bt.Event(index=k, epoch=0, number=k, bx=0, time=t, bx_value=0,
                     plan=None, cfg=None) for k, t in enumerate(times)]


def test_silent_lane_decides_later_events_at_once():
    events = silent_events([0.0, 50000.0, 150000.0, 260000.0, 300000.0])
    entries = [(290000.0, 3, True), (320000.0, 4, True)]
    decided, silences = bt._walk_frames(events, entries, 200000.0, (), 0.0,
                                        0.0, starts=[281000.0, 311000.0])
    assert [decided[k].state for k in range(5)] == [srp.MISSING] * 4 + [
        srp.PRESENT]
    assert [decided[k].high for k in range(4)] == [200000.0, 200000.0,
                                                   200000.0, 260000.0]
    assert silences == [[200000.0, 281000.0]]


def test_timeout_on_an_unlocked_lane_is_not_silent():
    events = silent_events([0.0, 6000.0])
    decided, silences = bt._walk_frames(events, [], 200000.0,
                                        [(5000.0, 7000.0)], 0.0, 0.0)
    assert silences == []
    assert decided[0].high == 5000.0 and decided[1].high == 6000.0


def primitives_entries(events, bad):
    """Six primitives messages of each event in lane order, with the listed
    ones bad."""
    return [(2000.0 + 833.0 * k, events[k // 6], k not in bad, None)
            for k in range(6 * len(events))]


def prim_deadline(ev):
    return ev.time + 100000.0


def test_second_bad_primitives_message_decides_nothing():
    events = silent_events([0.0, 75.0, 30000.0])
    entries = primitives_entries(events[:2], (1, 3))
    decided = bt.decide_messages(events[:2], entries, lambda ev: ev.number,
                                 prim_deadline, count=6, in_turn=True)
    assert [decided[k].state for k in range(2)] == [srp.MISSING, srp.PRESENT]
    assert decided[0].low == entries[1][0]

    # taken by the oldest undecided event, the second would decide event 1
    walked = bt._walk_messages(events[:2], entries, lambda ev: ev.number,
                               prim_deadline, None, 6, True)
    assert walked[1].state == srp.MISSING and walked[1].low == entries[3][0]


def test_bad_primitives_message_counts_against_the_event_due():
    events = silent_events([0.0, 75.0])
    decided = bt.decide_messages(events, primitives_entries(events, (8,)),
                                 lambda ev: ev.number, prim_deadline,
                                 count=6, in_turn=True)
    assert [decided[k].state for k in range(2)] == [srp.PRESENT, srp.MISSING]


def test_good_primitives_message_of_a_later_event_moves_the_due_event():
    # message 5 of event 0 is lost, so only a good message of event 1 can
    # make event 1 due and charge it the bad message after it
    events = silent_events([0.0, 75.0])
    entries = [e for k, e in enumerate(primitives_entries(events, (8,)))
               if k != 5]
    walked = bt._walk_messages(events, entries, lambda ev: ev.number,
                               prim_deadline, None, 6, True, True)
    assert walked[0].state == srp.MISSING and walked[0].low == entries[5][0]
    assert walked[1].state == srp.MISSING and walked[1].low == entries[7][0]


@pytest.mark.parametrize("tokens, word", [
    (gen_cases.DISPARITY_IDLES, None),
    (["BADDISP"] * 300, None),
    (gen_cases.CODE_THEN_DISPARITY, None),
    (gen_cases.FOUR_CODE_ERRORS, 63),
    (["BADCODE", "gap", "124", "BADCODE", "BADCODE", "BADCODE"], 127),
    (["BADCODE", "gap", "125", "BADCODE", "BADCODE", "BADCODE"], None),
])
def test_only_code_errors_unlock_a_lane(tokens, word):
    assert bt.unlock_word(tokens) == word


def error_count_scenario(read_ns):
    s = small_scenario()
    # a fifth code error and a disparity error after the unlock
    s.spec.bursts.append(("nbr_w", 60000.0, gen_cases.FOUR_CODE_ERRORS
                          + ["gap", "2", "BADCODE", "BADDISP"]))
    s.spec.bursts.append(("frame3", 60000.0, gen_cases.DISPARITY_IDLES))
    for t in (45000, read_ns):
        gen_cases.read_error_counts(s, t, ("nbr_w", "frame3"))
    return s


def test_error_counts_stop_at_the_unlock():
    run = bt.BoardRun(error_count_scenario(70000).spec).run()
    assert [data for _, _, data in run.reg_replies] == [0] * 4 + [4, 0, 0, 4]


def test_error_count_read_during_its_errors_is_refused():
    with pytest.raises(bt.CaseError, match="meets the burst"):
        bt.BoardRun(error_count_scenario(66000).spec).run()


@pytest.mark.parametrize("old, new", [
    ("sample_edge warning 1 400 10008.333", "sample_edge warning 1 401 10033.333"),
    ("sample_edge busy 0 0 8.333 25", "sample_edge busy 0 0 30.000 25"),
])
def test_checker_catches_a_wrong_sample_edge(generated, old, new):
    stimulus, expected, _ = generated["strobe_window_1ns"]
    assert old in expected
    broken = [new if line == old else line for line in expected]
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("strobe_window_1ns", stimulus, broken)


def test_checker_catches_a_bad_throttle_level(generated):
    stimulus, expected, _ = generated["boundary_no_cable"]
    broken = [line.replace("throttle error 0", "throttle error 2")
              for line in expected]
    assert broken != expected
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("boundary_no_cable", stimulus, broken)


# ----------------------------------------------------------------------------
# configuration agreement and the registers of release 1.2
# ----------------------------------------------------------------------------
def package_value(name):
    with open(os.path.join(ROOT, "rtl", "common", "srp_pkg.sv")) as handle:
        text = handle.read()
    found = re.search(r"\b%s\s*=\s*(?:(\d+)'([hd]))?([0-9a-fA-F_]+)\s*;"
                      % name, text)
    assert found, "%s not in the package" % name
    return int(found.group(3).replace("_", ""),
               16 if found.group(2) == "h" else 10)


def test_model_constants_follow_the_package():
    assert srp.DEFAULT_OFFSET_LIMIT == package_value("DEFAULT_OFFSET_LIMIT")
    assert srp.Config.map_deadline == package_value("DEFAULT_MAP_DEADLINE")
    assert srp.Config.relay_deadline == package_value("DEFAULT_RELAY_DEADLINE")
    assert check_cases.RESET_MAP_DEADLINE == package_value("DEFAULT_MAP_DEADLINE")
    assert check_cases.RESET_RELAY_DEADLINE == \
        package_value("DEFAULT_RELAY_DEADLINE")
    assert srp.VERSION_CODE == package_value("VERSION_CODE")
    assert srp.CONFIG_FORMAT == package_value("CONFIG_FORMAT")
    for name in ("MSG_NEIGHBOR_EW", "MSG_NEIGHBOR_NS", "MSG_CONFIG",
                 "MSG_OLD_EW", "MSG_OLD_NS", "EW_WORDS", "NS_WORDS",
                 "NS_OWN_WORDS", "CONFIG_WORDS", "OLD_EW_WORDS",
                 "OLD_NS_WORDS"):
        assert getattr(srp, name) == package_value(name), name


def test_checker_catches_a_wrong_configuration_field(generated):
    stimulus, expected, _ = generated["nominal"]
    index = next(k for k, line in enumerate(expected)
                 if line.startswith("config_message nbr_s setup"))
    broken = list(expected)
    value = srp.Config.map_deadline
    assert " %04x " % value in broken[index]
    broken[index] = broken[index].replace(" %04x " % value,
                                          " %04x " % (value + 1))
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("nominal", stimulus, broken)


def test_checker_catches_a_damaged_crc16(generated):
    stimulus, expected, _ = generated["nominal"]
    broken = list(stimulus)
    index = next(k for k, line in enumerate(broken)
                 if line.startswith("setup_msg nbr_e "))
    tokens = broken[index].split()
    tokens[-2] = "%04x" % (int(tokens[-2], 16) ^ 0x0004)
    broken[index] = " ".join(tokens)
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("nominal", broken, expected)


def test_checker_catches_an_old_layout(generated):
    stimulus, expected, _ = generated["nominal"]
    index = next(k for k, line in enumerate(expected)
                 if line.startswith("neighbor nbr_n 0 "))
    broken = list(expected)
    words = broken[index].split()
    words[6] = "%04x" % (int(words[6], 16) | 0x8000)    # bit 47, spare
    broken[index] = " ".join(words)
    with pytest.raises(check_cases.CaseFault):
        check_cases.check_case("nominal", stimulus, broken)


def reseat_scenario(start):
    s = gen_cases.Scenario("reseat", 45, "reseat")
    wrong = srp.agreeing_config(s.cfg, "nbr_w")
    wrong[1] += 1
    s.neighbors.setup["nbr_w"] = wrong
    s.accept(400, p_medium=0.3)
    s.accept(500, p_medium=0.3)
    s.accept(600, p_medium=0.3)
    s.reg(50000, "w", srp.REG_RUN_CONTROL, 0)
    s.neighbors.reseats.append(("nbr_w", start, start + 3000.0))
    return s


@pytest.mark.parametrize("start, state", [(45000.0, srp.STATE_DIFFERS),
                                          (60000.0, srp.STATE_NONE)])
def test_unlock_clears_the_lane_only_while_not_running(start, state):
    s = reseat_scenario(start)
    run = gen_cases.AgreementRun(s.spec, s.neighbors).run()
    lanes, _, error, cfg = run.agreement_at(140000.0)
    assert lanes["nbr_w"].report(cfg) == (state, srp.FIELD_MAP_DEADLINE
                                          if state == srp.STATE_DIFFERS else 0)
    assert not error


def test_a_configuration_message_meeting_an_event_message_is_refused():
    s = gen_cases.Scenario("meet", 46, "meet")
    s.accept(400, p_medium=0.3)
    s.accept(800, p_medium=0.3)
    s.accept(1200, p_medium=0.3)
    run = gen_cases.AgreementRun(s.spec, s.neighbors).run()
    start = [m.start for m in run.messages if m.lane == "nbr_e"][0]
    s.neighbors.config_msgs.append(("nbr_e", start + 100.0,
                                    srp.agreeing_config(s.cfg, "nbr_e"),
                                    None))
    with pytest.raises(bt.CaseError, match="too close"):
        gen_cases.AgreementRun(s.spec, s.neighbors).run()


def test_counters_moved_by_the_start_up_need_a_clear():
    s = gen_cases.Scenario("clear", 47, "clear")
    s.accept(400, p_medium=0.3)
    s.accept(800, p_medium=0.3)
    s.accept(1200, p_medium=0.3)
    s.reg(50000, "r", srp.REG_CORE_COUNTERS + srp.COUNTER_CONFIG_RECEIVED)
    with pytest.raises(bt.CaseError, match="without a clear"):
        gen_cases.AgreementRun(s.spec, s.neighbors).run()
    s.spec.regs.insert(0, (2000, "w", srp.REG_GROUP_RESET,
                           srp.GROUP_RESET_COUNTERS))
    run = gen_cases.AgreementRun(s.spec, s.neighbors).run()
    assert run.reg_replies[-1][1:] == (srp.STATUS_OK, 0)


def offset_scenario(read_after_ns):
    s = gen_cases.Scenario("offset", 48, "offset")
    for lane in srp.LINKS:
        s.neighbors.opens[lane] = gen_cases.OFFSET_OPEN_NS
    s.accept(400, p_medium=0.0, p_high=0.0)
    s.accept(800, p_medium=0.0, p_high=0.0)
    s.accept(1400, p_medium=0.0, p_high=0.0)
    s.reg(800 * bt.BX_NS + read_after_ns, "r", srp.REG_OFFSET_RANGE)
    return s


def test_offset_read_meets_no_message_in_flight():
    run = gen_cases.AgreementRun(*vars_of(offset_scenario(5000.0))).run()
    tags = run.measured_tags()
    assert len(tags) == 12
    assert all(take < done for take, done, _, _ in tags)
    with pytest.raises(bt.CaseError, match="tag measured around the read"):
        gen_cases.AgreementRun(*vars_of(offset_scenario(1500.0))).run()


def vars_of(scenario):
    return scenario.spec, scenario.neighbors
