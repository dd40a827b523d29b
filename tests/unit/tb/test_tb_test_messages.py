# ============================================================================
# test_tb_test_messages.py : planted line bits and test message records
# ============================================================================

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'tb'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_test_messages as tm  # noqa: E402
import judge_test_messages  # noqa: E402
import run_cases  # noqa: E402
import test_tb_pieces as pieces  # noqa: E402

COUNT = 60
START_NS = 2000.0


def received(folder):
    return os.path.join(folder, 'received_neighbor.txt')


def run_flag_lane(folder, lane):
    """The lane on the tower-flag source of the link check, through the
    monitor. Returns the log."""
    messages = []
    for line in tm.lane_lines('flag', lane, START_NS):
        fields = line.split()
        messages.append((int(fields[2]), fields[3:]))
    lines = []
    for start_ns, tokens in messages:
        codes = run_cases.parse_tokens(tokens, 0)
        lines.append('%d %d' % (start_ns * 1000, len(codes)))
        lines.append(' '.join('%05x' % c for c in codes))
    pieces.write(os.path.join(folder, 'lane_flag.txt'), '\n'.join(lines) + '\n')
    result = subprocess.run([pieces.build_link_check(), '+case_dir=' + folder, '+limit_ns=100000'],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    return result.stdout


def flag_records(folder):
    return [r for r in open(received(folder)) if r.split()[:2] and r.split()[1] == 'flag']


def test_flipped_token_parses():
    assert run_cases.parse_tokens(['SOF@3', 'a4f2@19', 'IDLE'], 1) == [
        run_cases.TOKEN_SOF | 4 << 20, 0xA4F2 | 20 << 20, run_cases.TOKEN_IDLE]
    with pytest.raises(run_cases.CaseError):
        run_cases.parse_tokens(['a4f2@20'], 1)


def test_test_messages_through_monitor(tmp_path):
    folder = str(tmp_path)
    log = run_flag_lane(folder, tm.TestLane(COUNT))
    assert 'errors 0 ' in log, log[-3000:]
    assert ' ERROR ' not in log, log[-3000:]

    # the monitor's records of the flag lane, judged as an output would be
    records = flag_records(folder)
    assert len(records) == COUNT
    text = ''.join(r.replace(' flag ', ' nbr_n ') for r in records)
    pieces.write(received(folder), text)
    wanted = [('nbr_n', 0, COUNT, COUNT, 1)]
    assert judge_test_messages.judge_outputs(wanted, folder) == []

    # planted broken copies: a payload word, a second idle word, a skipped
    # sequence number
    lines = text.splitlines(True)
    word = lines[7].split()
    word[5] = '%04x' % (int(word[5], 16) ^ 1)
    broken = {
        'payload': lines[:7] + [' '.join(word[:]) + '\n'] + lines[8:],
        'gap': lines[:9] + [lines[9].replace(' gap 1 ', ' gap 2 ')] + lines[10:],
        'sequence': lines[:20] + lines[21:],
    }
    for name, copy in broken.items():
        pieces.write(received(folder), ''.join(copy))
        failures = judge_test_messages.judge_outputs(wanted, folder)
        assert failures, name
    pieces.write(received(folder), text)
    assert judge_test_messages.judge_outputs([], folder), 'test messages without test_out pass'


def test_planted_bits_through_monitor(tmp_path):
    folder = str(tmp_path)
    lane = tm.TestLane(COUNT)
    rng = random.Random(5)
    for k, place in enumerate(tm.PLACES):
        lane.plant(8 + 12 * k, place, rng)
    good, bad, lost, errors = lane.outcome()
    log = run_flag_lane(folder, lane)

    # every planted bit is sent, and the monitor sees the character errors
    # and the spoiled messages of the line model
    assert log.count('line bit') == len(tm.PLACES), log[-3000:]
    line_errors = [x for x in log.splitlines() if ' ERROR flag: ' in x and
                   ('invalid code' in x or 'disparity error' in x)]
    assert len(line_errors) == errors, log[-3000:]
    # The monitor takes a SOF with a disparity error as a SOF, so the
    # message after a planted idle bit may still be recorded.
    sequences = [int(r.split()[2]) for r in flag_records(folder)]
    hit = {message for message, _, _, _ in lane.hits}
    spoiled = {message for message, place, _, _ in lane.hits if place != 'idle'}
    assert set(range(COUNT)) - hit <= set(sequences)
    assert not spoiled & set(sequences)
    assert good == COUNT - len(tm.PLACES) and bad + lost == len(tm.PLACES)
