# ============================================================================
# test_test_messages.py : neighbor test messages and their cases
# ============================================================================

import os
import random

import pytest

import check_cases
import gen_test_messages as tm

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))))

# first three messages of an output after a core reset, ardeer-srp Data
# Formats, section 5.5
FIRST_THREE = [
    [0x7000, 0x0000, 0x000E, 0x0000, 0x00FC, 0x0000, 0xA4F2],
    [0x7001, 0x0E38, 0x0000, 0xFFF0, 0x000E, 0x00E0, 0xB1CF],
    [0x7002, 0x00FC, 0x0FC0, 0x0E38, 0xE380, 0xFFFF, 0x1957],
]


@pytest.fixture(scope="module")
def generated():
    return tm.generate()


# ----------------------------------------------------------------------------
# Message words
# ----------------------------------------------------------------------------
def test_first_three_messages_follow_the_table():
    assert tm.test_messages(3) == FIRST_THREE


def test_generator_follows_its_recurrence():
    prbs = tm.Prbs31()
    bits = [1] * 31 + [prbs.bit() for _ in range(4000)]
    assert all(bits[n] == bits[n - 31] ^ bits[n - 28] for n in range(31, len(bits)))


def test_generator_runs_on_between_messages():
    assert tm.test_messages(5, 3) == tm.test_messages(8)[3:]


def test_sequence_wraps_and_crc_covers_tag_and_payload():
    message = tm.test_messages(1, 4096)[0]
    assert message[0] == 0x7000
    assert message[:6] != FIRST_THREE[0][:6]
    assert tm.crc16(message[:6]) == message[6]


# ----------------------------------------------------------------------------
# Line model
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("byte, k, rd, code, after", [
    (0xBC, True, False, 0b0011111010, True),
    (0xBC, True, True, 0b1100000101, False),
    (0x50, False, True, 0b1001000101, False),
    (0x50, False, False, 0b0110110101, True),
    (0xF7, True, False, 0b1110101000, False),
    (0xEB, False, True, 0b1101001000, False),
])
def test_encoder_known_characters(byte, k, rd, code, after):
    assert tm.encode_char(byte, k, rd) == (code, after)


def test_clean_lane_decodes_without_errors():
    lane = tm.TestLane(40)
    chars, _ = tm.receive(lane.codes())
    assert all(error is None for _, _, error in chars)
    assert tm.new_commas(lane.codes()) == []
    assert tm.count_messages(tm.messages_of(chars)) == (40, 0, 0)


@pytest.mark.parametrize("tokens, errors", [
    (["IDLE", "BADCODE", "IDLE"], [(2, "code")]),
    (["IDLE", "BADDISP", "IDLE"], [(3, "disparity")]),
    (["IDLE", "BADCODE", "BADDISP", "SOF", "1234", "EOF"], [(2, "code"), (5, "disparity")]),
])
def test_case_error_tokens_give_one_error_each(tokens, errors):
    assert tm.character_errors(tokens) == errors


def test_bad_character_is_valid_at_neither_disparity():
    for rd in (False, True):
        assert tm.BAD_CHARACTER[rd] not in tm.DECODE


def test_clean_tokens_are_sent_as_the_encoder_sends_them():
    codes, after = tm.encode_stream([tm.SOF, (0, 0, 0x1234), tm.EOF])
    assert tm.token_codes(["SOF", "1234", "EOF"]) == (codes, after[-1])


def test_d16_2_becomes_d11_2_and_spoils_the_sof():
    # finding C4: D16.2 at positive disparity is 100100 0101, and its second
    # bit gives the valid D11.2
    code, _ = tm.encode_char(0x50, False, True)
    assert code ^ (1 << 8) == tm.encode_char(0x4B, False, True)[0]


@pytest.mark.parametrize("place", tm.PLACES)
def test_each_place_spoils_one_message(place):
    lane = tm.TestLane(30)
    errors = lane.plant(10, place, random.Random(3))
    good, bad, lost, total = lane.outcome()
    assert (good, bad + lost) == (29, 1)
    assert 1 <= total == errors <= 2


def test_bits_planted_too_close_are_refused():
    lane = tm.TestLane(30)
    lane.plant(10, "crc", random.Random(1))
    with pytest.raises(tm.CaseError):
        lane.plant(11, "sof", random.Random(1))


def test_first_and_last_message_take_no_bit():
    lane = tm.TestLane(10)
    for message in (0, 9):
        with pytest.raises(tm.CaseError):
            lane.plant(message, "data", random.Random(1))


@pytest.mark.parametrize("sequence, counts", [
    ([0, 1, 2, 3], (4, 0, 0)),
    ([0, 1, None, 3], (3, 1, 0)),
    ([0, 1, 4], (3, 0, 2)),
    ([0, None, 3], (2, 1, 1)),
    ([None, 5, 6], (2, 0, 0)),
    ([4094, 4095, 0, 2], (4, 0, 1)),
])
def test_counts_follow_the_rules(sequence, counts):
    found = []
    for s in sequence:
        if s is None:
            found.append(([0x7000, 1, 2, 3, 4, 5, 0], True))
        else:
            found.append((tm.test_messages(1, s)[0], False))
    assert tm.count_messages(found) == counts


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("name", sorted(tm.CASES))
def test_case_is_current_and_checks(generated, name):
    stimulus, expected, _ = generated[name]
    check_cases.check_case(name, stimulus, expected)
    for file_name, lines in (("stimulus.txt", stimulus), ("expected.txt", expected)):
        with open(os.path.join(ROOT, "tests", "cases", name, file_name)) as handle:
            assert handle.read() == "\n".join(lines) + "\n", file_name


def test_errors_case_plants_every_place(generated):
    stimulus, expected, _ = generated["test_messages_errors"]
    flipped = [line for line in stimulus if "@" in line]
    assert any("SOF@" in line for line in flipped)
    assert any("IDLE@" in line for line in flipped)
    assert len(flipped) == sum(4 + n for n in range(4))
    sums = [line.split() for line in expected if line.startswith("reg_sum")]
    assert [int(f[1]) for f in sums[0::2]] == [4, 5, 6, 7]


def test_checker_catches_a_damaged_test_message(generated):
    stimulus, expected, _ = generated["test_messages_clean"]
    damaged = list(stimulus)
    index = next(i for i, line in enumerate(damaged) if line.startswith("msg nbr_e"))
    fields = damaged[index].split()
    fields[5] = "%04x" % (int(fields[5], 16) ^ 0x0100)
    damaged[index] = " ".join(fields)
    with pytest.raises(check_cases.CaseFault, match="nbr_e test message"):
        check_cases.check_case("test_messages_clean", damaged, expected)


def test_checker_catches_a_sum_beyond_the_replies(generated):
    stimulus, expected, _ = generated["test_messages_errors"]
    broken = [line.replace("reg_sum 4 4 7 9", "reg_sum 4 4 7 99") for line in expected]
    assert broken != expected
    with pytest.raises(check_cases.CaseFault, match="reg_sum"):
        check_cases.check_case("test_messages_errors", stimulus, broken)


def test_access_held_behind_a_request_is_refused():
    # the timing of the first test_messages_clean, whose clear waited for the
    # 33-command latch request and fell inside the second burst
    case = tm.CaseBuilder("held", 1, "held")
    tm.test_mode_on(case, 2000)
    with pytest.raises(tm.CaseError, match="meets the request"):
        case.write(4000, tm.REG_TEST_CONTROL, 0, 0)
    case = tm.CaseBuilder("held", 1, "held")
    case.write(430000, tm.REG_TEST_LATCH, 1, 0)
    tm.read_counts(case, 430000, {lane: {"good": 0, "bad": 0, "lost": 0} for lane in tm.LANES})
    for n in range(4):
        case.read_value(430000, tm.REG_CODE_ERRORS + tm.NEIGHBOR_INDEX + n, 0)
        case.read_value(430000, tm.REG_DISPARITY_ERRORS + tm.NEIGHBOR_INDEX + n, 0)
    with pytest.raises(tm.CaseError, match="meets the request"):
        case.write(436000, tm.REG_GROUP_RESET, tm.GROUP_RESET_COUNTERS, 0)
    case.write(case.free_after(430000), tm.REG_GROUP_RESET, tm.GROUP_RESET_COUNTERS, 0)


def test_output_bounds_hold_the_counts_of_the_board():
    # 620 and 549 messages on every output of the integrated design
    generated = tm.generate()
    for name, sent in (("test_messages_clean", 620), ("test_messages_errors", 549)):
        lows = {tuple(line.split()[2:]) for line in generated[name][1] if line.startswith("test_out")}
        assert len(lows) == 1
        first, low, high = (int(v) for v in lows.pop())
        assert first == 0 and low <= sent <= high and high - low < 16
