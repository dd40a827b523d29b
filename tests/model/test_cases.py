# ============================================================================
# test_cases.py : generated cases, timing margins and figures
# ============================================================================

import os

import numpy as np
import pytest

import board_timing as bt
import check_cases
import gen_cases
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
               "throttle_burst", "window_5x5", "register_access"}
    assert set(generated) == planned


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_its_stimulus(generated, name):
    stimulus, expected, run = generated[name]
    check_cases.check_case(name, stimulus, expected)
    events = len(run.events)
    assert 3 <= events <= 16
    end = int([line for line in stimulus
               if line.startswith("option end_ns")][0].split()[-1])
    assert end <= gen_cases.END_LIMIT_NS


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
    deadline = run.events[0].time + 720 * bt.CORE_NS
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
                     thresholds=(0, 222, 0))
    for unit in range(20):
        samples = [(1 << 12) | int(v) for v in adc[unit].reshape(-1)]
        frame = srp.frame_payload(0, 0, 0, 0, samples)
        mask = srp.keep_mask(cfg, frame, srp.CLASS_MEDIUM)
        assert mask == sum(1 << c for c in range(25) if sums[unit, c] >= 222)
