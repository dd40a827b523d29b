# ============================================================================
# judge_test_messages.py : test messages of the outputs and reply sums
# ============================================================================
"""Case lines of the neighbor test messages, for run_cases.py.

    test_out <lane> <first> <low> <high>
        The output sends from <low> to <high> test messages, the i-th equal
        to test message <first> + i of the model, 9 words on the lane and
        one idle word after the message ahead of it.
    reg_sum <low> <high> <entry> <entry> ...
        The data of these reply entries (counted from 0 over the reg lines),
        unsigned, add up to <low> to <high>.

An output that sends a test message in a case without its test_out line
fails.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import gen_test_messages  # noqa: E402

LANES = ('nbr_n', 'nbr_e', 'nbr_s', 'nbr_w')
LANE_WORDS = gen_test_messages.MESSAGE_WORDS
GAP_WORDS = 1


class CaseLineError(Exception):
    pass


def numbers(fields, count, number):
    if len(fields) != count or not all(re.match(r'^\d+$', f) for f in fields):
        raise CaseLineError('line %d: %d whole numbers needed' % (number, count))
    return [int(f) for f in fields]


def parse_test_out(fields, number):
    if len(fields) != 5 or fields[1] not in LANES:
        raise CaseLineError('line %d: test_out needs a neighbor output, a first message and two counts' % number)
    first, low, high = numbers(fields[2:], 3, number)
    if low > high:
        raise CaseLineError('line %d: test_out counts out of order' % number)
    return fields[1], first, low, high, number


def parse_reg_sum(fields, number):
    if len(fields) < 4:
        raise CaseLineError('line %d: reg_sum needs two bounds and an entry' % number)
    values = numbers(fields[1:], len(fields) - 1, number)
    if values[0] > values[1]:
        raise CaseLineError('line %d: reg_sum bounds out of order' % number)
    return values[0], values[1], values[2:], number


def read_tests(path):
    """Test message records per output: (words, start ps, gap, lane words)."""
    records = {lane: [] for lane in LANES}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for raw in handle:
            body, _, comment = raw.partition('#')
            fields = body.split()
            if not fields or fields[0] != 'test':
                continue
            found = re.match(r'\s*(\d+) ps gap (-?\d+) words (\d+)', comment)
            if len(fields) < 3 or fields[1] not in records or not found:
                raise CaseLineError('test record "%s" does not parse' % raw.strip())
            records[fields[1]].append(([int(w, 16) for w in fields[3:]], int(found.group(1)),
                                       int(found.group(2)), int(found.group(3))))
    return records


def judge_outputs(wanted, folder):
    failures = []
    try:
        records = read_tests(os.path.join(folder, 'received_neighbor.txt'))
    except CaseLineError as error:
        return [str(error)]
    if records is None:
        return ['no received_neighbor.txt'] if wanted else []
    asked = {lane for lane, _, _, _, _ in wanted}
    for lane in LANES:
        if lane not in asked and records[lane]:
            failures.append('%s sent %d test messages, the case expects none' % (lane, len(records[lane])))
    for lane, first, low, high, line in wanted:
        got = records[lane]
        if not low <= len(got) <= high:
            failures.append('%s sent %d test messages, expected %d to %d (line %d)'
                            % (lane, len(got), low, high, line))
        model = gen_test_messages.test_messages(len(got), first)
        shown = 0
        for i, ((words, start, gap, length), want) in enumerate(zip(got, model)):
            problems = []
            if words != want:
                problems.append('is %s, expected %s' % (' '.join('%04x' % w for w in words),
                                                        ' '.join('%04x' % w for w in want)))
            if length != LANE_WORDS:
                problems.append('takes %d lane words' % length)
            if i and gap != GAP_WORDS:
                problems.append('follows the one ahead after %d idle words' % gap)
            if problems and shown < 5:
                failures.append('%s test message %d at %d ps %s (line %d)'
                                % (lane, first + i, start, ', '.join(problems), line))
            shown += bool(problems)
        if shown > 5:
            failures.append('%s: %d test messages wrong in all' % (lane, shown))
    return failures


def judge_sums(sums, folder):
    failures = []
    path = os.path.join(folder, 'received_reg.txt')
    data = []
    if os.path.exists(path):
        with open(path) as handle:
            for raw in handle:
                fields = raw.split('#', 1)[0].split()
                if fields and fields[0] == 'reg':
                    data.append(int(fields[3], 16))
    for low, high, entries, line in sums:
        if max(entries) >= len(data):
            failures.append('reg_sum of line %d: reply entry %d missing' % (line, max(entries)))
            continue
        total = sum(data[e] for e in entries)
        if not low <= total <= high:
            failures.append('reply entries %s add up to %d, expected %d to %d (line %d)'
                            % (', '.join(str(e) for e in entries), total, low, high, line))
    return failures


def judge(expected, folder):
    return (judge_outputs(expected.get('test_out', []), folder)
            + judge_sums(expected.get('reg_sums', []), folder))
