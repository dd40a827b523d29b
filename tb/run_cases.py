#!/usr/bin/env python3
# ============================================================================
# run_cases.py : prepare, run and judge top-level testbench cases
# ============================================================================
"""Run testbench cases against the board simulation.

A case folder holds stimulus.txt and expected.txt. The case is turned into
plain numeric files for the simulation, the simulation is run, and what it
received is compared with the expected items.

    run_cases.py --sim BIN --out build/sim CASE_DIR...    run cases
    run_cases.py --sim BIN --out build/sim --selftest CASE_DIR
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import commission
import judge_test_messages

# ============================================================================
# Case format
# ============================================================================

FRAME_LANES = ['frame%d' % i for i in range(24)]
MESO_LANES = ['flag', 'nbr_n', 'nbr_e', 'nbr_s', 'nbr_w']
LANES = FRAME_LANES + MESO_LANES
NEIGHBOR_OUT = ['nbr_n', 'nbr_e', 'nbr_s', 'nbr_w']
RESET_DOMAINS = ['core', 'sys', 'group0', 'group1', 'group2', 'group3', 'ethrx0', 'ethrx1']

TOKEN_IDLE = 0x2BC50
TOKEN_SOF = 0x3F7FB
TOKEN_EOF = 0x3FDF7
TOKEN_BADCODE = 0x40000
TOKEN_BADDISP = 0xABC50

PS_PER_NS = 1000
BX_NS = 25
FRAME_WORD_NS = 20 / 0.6          # 600 Mb/s, 20 bits a word
MESO_WORD_NS = 20 / 0.24          # 240 Mb/s
DEFAULT_TAIL_NS = 500_000
CLOCK_STOP_DEFAULT_NS = 2_000
RESET_WINDOW_NS = 50_000
POLL_NS = 2_000
STROBE_DELAY_MIN_PS = 1_000       # assumed strobe window at the pins
STROBE_DELAY_MAX_PS = 5_000
THROTTLE_LINES = ['warning', 'busy', 'oos', 'error']
EDGE_SLACK_NS = 0.002             # core edges fall on whole picoseconds
CONFIG_SEEN_NS = 20_000           # an interval this long holds a configuration message
CONFIG_MEET_BEFORE_NS = 100       # resync before a configuration message's start word is seen
CONFIG_MEET_AFTER_NS = 500        # and after it

HEX4 = re.compile(r'^[0-9a-fA-F]{4}$')
HEX2 = re.compile(r'^[0-9a-fA-F]{2}$')
HEX8 = re.compile(r'^[0-9a-fA-F]{8}$')
FLIPPED = re.compile(r'^(.+)@(\d+)$')
LINE_BITS = 20


class CaseError(Exception):
    pass


def parse_number(text, what, line_number, allow_float=True):
    try:
        if allow_float and ('.' in text or 'e' in text.lower()):
            return float(text)
        return int(text, 10)
    except ValueError:
        raise CaseError('line %d: %s "%s" is not a number' % (line_number, what, text))


def parse_hex(text, pattern, what, line_number):
    if not pattern.match(text):
        raise CaseError('line %d: %s "%s" is not a hex word of the right size' % (line_number, what, text))
    return int(text, 16)


def content_lines(path):
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip()
            if line:
                yield number, line.split()


def lane_index(name, line_number):
    if name not in LANES:
        raise CaseError('line %d: unknown lane "%s"' % (line_number, name))
    return LANES.index(name)


def parse_tokens(fields, line_number):
    tokens = []
    i = 0
    while i < len(fields):
        field = fields[i]
        # <token>@<bit>: the token with one line bit flipped, bit 0 first on the line
        flipped = FLIPPED.match(field)
        if flipped and flipped.group(1).lower() != 'gap':
            bit = int(flipped.group(2))
            if not 0 <= bit < LINE_BITS:
                raise CaseError('line %d: flipped line bit %d outside 0 to %d' % (line_number, bit, LINE_BITS - 1))
            tokens += [t | (bit + 1) << 20 for t in parse_tokens([flipped.group(1)], line_number)]
            i += 1
            continue
        upper = field.upper()
        if upper == 'SOF':
            tokens.append(TOKEN_SOF)
        elif upper == 'EOF':
            tokens.append(TOKEN_EOF)
        elif upper == 'IDLE':
            tokens.append(TOKEN_IDLE)
        elif upper == 'BADCODE':
            tokens.append(TOKEN_BADCODE)
        elif upper == 'BADDISP':
            tokens.append(TOKEN_BADDISP)
        elif field.lower() == 'gap':
            if i + 1 >= len(fields):
                raise CaseError('line %d: gap without a count' % line_number)
            count = parse_number(fields[i + 1], 'gap count', line_number, allow_float=False)
            if count < 0:
                raise CaseError('line %d: negative gap' % line_number)
            tokens.extend([TOKEN_IDLE] * count)
            i += 1
        elif HEX4.match(field):
            tokens.append(int(field, 16))
        else:
            raise CaseError('line %d: unknown token "%s"' % (line_number, field))
        i += 1
    if not tokens:
        raise CaseError('line %d: message without tokens' % line_number)
    return tokens


def parse_stimulus(path):
    case = {
        'options': {'skew': {}, 'drift': {}, 'rx_drift': {}, 'end_ns': None, 'strobe_delay_ps': None,
                    'no_cable': set(), 'clock_start_check': False, 'map_guard_check': False,
                    'latency_check': False, 'windows': {}},
        'config': [], 'strobes': [], 'messages': {}, 'regs': [], 'resets': [], 'pauses': [], 'seed': 0,
        'polls': [], 'setup': {},
    }
    for number, fields in content_lines(path):
        keyword = fields[0]
        if keyword == 'seed':
            if len(fields) != 2:
                raise CaseError('line %d: seed takes one value' % number)
            case['seed'] = parse_number(fields[1], 'seed', number, allow_float=False)
        elif keyword == 'option':
            parse_option(case['options'], fields, number)
        elif keyword == 'config':
            if len(fields) != 3:
                raise CaseError('line %d: config takes an address and a value' % number)
            case['config'].append((parse_hex(fields[1], HEX4, 'address', number),
                                   parse_hex(fields[2], HEX8, 'data', number)))
        elif keyword in ('accept', 'bc0', 'resync'):
            if len(fields) != 2:
                raise CaseError('line %d: %s takes one BX' % (number, keyword))
            bx = parse_number(fields[1], 'BX', number, allow_float=False)
            if bx < 0:
                raise CaseError('line %d: negative BX' % number)
            case['strobes'].append((bx, ['accept', 'bc0', 'resync'].index(keyword)))
        elif keyword == 'msg':
            if len(fields) < 4:
                raise CaseError('line %d: msg needs a lane, a start time and tokens' % number)
            lane = lane_index(fields[1], number)
            start = parse_number(fields[2], 'start time', number)
            if start < 0:
                raise CaseError('line %d: negative start time' % number)
            tokens = parse_tokens(fields[3:], number)
            case['messages'].setdefault(lane, []).append((start, tokens))
        elif keyword == 'setup_msg':
            # setup_msg <lane> <tokens>: repeated on a neighbor lane from the lock until T0
            if len(fields) < 3 or fields[1] not in NEIGHBOR_OUT or fields[1] in case['setup']:
                raise CaseError('line %d: setup_msg needs a neighbor lane, once, and tokens' % number)
            case['setup'][fields[1]] = parse_tokens(fields[2:], number)
            if any(t >> 20 for t in case['setup'][fields[1]]):
                raise CaseError('line %d: setup_msg with a flipped line bit' % number)
        elif keyword == 'reg':
            case['regs'].append(parse_reg(fields, number))
        elif keyword == 'poll':
            # poll <time> <address>...: one request, sent again while the first answers Core down
            if len(fields) < 3:
                raise CaseError('line %d: poll takes a time and addresses' % number)
            case['polls'].append((parse_number(fields[1], 'time', number),)
                                 + tuple(parse_hex(f, HEX4, 'address', number) for f in fields[2:]))
        elif keyword == 'reset':
            case['resets'].append(parse_reset(fields, number))
        elif keyword == 'pause':
            if len(fields) != 3:
                raise CaseError('line %d: pause takes a time and quanta' % number)
            quanta = parse_number(fields[2], 'quanta', number, allow_float=False)
            if not 0 <= quanta <= 0xFFFF:
                raise CaseError('line %d: quanta out of range' % number)
            case['pauses'].append((parse_number(fields[1], 'time', number), quanta))
        else:
            raise CaseError('line %d: unknown keyword "%s"' % (number, keyword))
    return case


def parse_option(options, fields, number):
    if len(fields) < 3:
        raise CaseError('line %d: option without a value' % number)
    name = fields[1]
    if name == 'end_ns':
        if len(fields) != 3:
            raise CaseError('line %d: end_ns takes one value' % number)
        options['end_ns'] = parse_number(fields[2], 'end_ns', number)
    elif name == 'skew_ps':
        if len(fields) != 4:
            raise CaseError('line %d: skew_ps takes a lane and a value' % number)
        lane = lane_index(fields[2], number)
        skew = parse_number(fields[3], 'skew', number)
        if lane < 24 and abs(skew) > 1000:
            raise CaseError('line %d: frame lane skew beyond 1 ns' % number)
        if lane >= 24 and not 0 <= skew < 4166:
            raise CaseError('line %d: 240 Mb/s lane phase outside 0 to 4166 ps' % number)
        options['skew'][lane] = int(round(skew))
    elif name == 'drift_ppm':
        if len(fields) != 4:
            raise CaseError('line %d: drift_ppm takes a group and a value' % number)
        group = fields[2][5:] if fields[2].startswith('group') else fields[2]
        if group not in ('0', '1', '2', '3'):
            raise CaseError('line %d: unknown group "%s"' % (number, fields[2]))
        ppm = parse_number(fields[3], 'drift', number)
        if abs(ppm) > 500:
            raise CaseError('line %d: drift beyond 500 ppm' % number)
        options['drift'][int(group)] = int(round(ppm * 1000))
    elif name == 'rx_ppm':
        if len(fields) != 4:
            raise CaseError('line %d: rx_ppm takes a port and a value' % number)
        ports = {'0': 0, '1': 1, 'ethrx0': 0, 'ethrx1': 1, 'daq': 0, 'control': 1}
        if fields[2] not in ports:
            raise CaseError('line %d: unknown port "%s"' % (number, fields[2]))
        ppm = parse_number(fields[3], 'drift', number)
        if abs(ppm) > 1000:
            raise CaseError('line %d: receive clock offset beyond 1000 ppm' % number)
        options['rx_drift'][ports[fields[2]]] = int(round(ppm * 1000))
    elif name == 'strobe_delay_ps':
        if len(fields) != 3:
            raise CaseError('line %d: strobe_delay_ps takes one value' % number)
        delay = parse_number(fields[2], 'strobe delay', number, allow_float=False)
        if not STROBE_DELAY_MIN_PS <= delay <= STROBE_DELAY_MAX_PS:
            raise CaseError('line %d: strobe delay outside %d to %d ps' % (number, STROBE_DELAY_MIN_PS,
                                                                        STROBE_DELAY_MAX_PS))
        options['strobe_delay_ps'] = delay
    elif name == 'no_cable':
        if len(fields) != 3:
            raise CaseError('line %d: no_cable takes one lane' % number)
        lane = lane_index(fields[2], number)
        if lane < 24:
            raise CaseError('line %d: no_cable applies to the 240 Mb/s lanes only' % number)
        options['no_cable'].add(lane)
    elif name == 'delay_window':
        try:
            lane, bounds = commission.parse_window(fields, LANES, number)
        except commission.WindowError as error:
            raise CaseError(str(error))
        options['windows'][lane] = bounds
    elif name in ('clock_start_check', 'map_guard_check', 'latency_check'):
        if len(fields) != 3 or fields[2] not in ('0', '1'):
            raise CaseError('line %d: %s takes 0 or 1' % (number, name))
        options[name] = fields[2] == '1'
    else:
        raise CaseError('line %d: unknown option "%s"' % (number, name))


def parse_throttle_line(fields, number):
    if fields[1] not in THROTTLE_LINES:
        raise CaseError('line %d: unknown throttle line "%s"' % (number, fields[1]))
    if fields[2] not in ('0', '1'):
        raise CaseError('line %d: throttle value "%s" is neither 0 nor 1' % (number, fields[2]))
    return fields[1], int(fields[2])


def parse_reg(fields, number):
    if len(fields) not in (4, 5):
        raise CaseError('line %d: reg takes a time, w or r, an address and data' % number)
    when = parse_number(fields[1], 'time', number)
    if fields[2] not in ('w', 'r'):
        raise CaseError('line %d: reg access "%s" is neither w nor r' % (number, fields[2]))
    address = parse_hex(fields[3], HEX4, 'address', number)
    if fields[2] == 'w' and len(fields) != 5:
        raise CaseError('line %d: reg write without data' % number)
    data = parse_hex(fields[4], HEX8, 'data', number) if len(fields) == 5 else 0
    return (when, 2 if fields[2] == 'w' else 1, address, data)


def parse_reset(fields, number):
    # reset <domain> <start> <length>, and for the core <length> may be 'clk'
    # (machine clock stop), optionally followed by the stop length. A system
    # reset may end in 'head': the oscillator then stops at the first head
    # read of the DAQ port after the start, and by_clock holds 'head'.
    if len(fields) not in (4, 5):
        raise CaseError('line %d: reset takes a domain, a start and a length' % number)
    domain = fields[1]
    if domain not in RESET_DOMAINS:
        raise CaseError('line %d: unknown reset domain "%s"' % (number, domain))
    start = parse_number(fields[2], 'start', number)
    by_clock = False
    if fields[3] == 'clk':
        if domain != 'core':
            raise CaseError('line %d: only the core reset can be a clock stop' % number)
        by_clock = True
        length = parse_number(fields[4], 'length', number) if len(fields) == 5 else CLOCK_STOP_DEFAULT_NS
    elif len(fields) == 5 and fields[4] == 'head':
        if domain != 'sys':
            raise CaseError('line %d: only the system reset can wait for a DAQ head read' % number)
        by_clock = 'head'
        length = parse_number(fields[3], 'length', number)
    else:
        if len(fields) != 4:
            raise CaseError('line %d: too many fields' % number)
        length = parse_number(fields[3], 'length', number)
    if start < 0 or length < 0:
        raise CaseError('line %d: negative time' % number)
    return (domain, start, length, by_clock)


def parse_expected(path):
    expected = {'fragments': [], 'neighbor': {lane: [] for lane in NEIGHBOR_OUT}, 'regs': [],
                'max_outstanding': None, 'no_fragment': [], 'throttle': [], 'sample_edges': [], 'polls': [],
                'daq': [], 'partial': [], 'map_limit_ns': None, 'config_messages': [], 'config_quiet': []}
    for number, fields in content_lines(path):
        keyword = fields[0]
        try:
            checked = commission.parse_expected_line(fields, number, parse_hex)
        except commission.WindowError as error:
            raise CaseError(str(error))
        if checked is not None:
            expected['regs'].append(checked)
        elif keyword == 'fragment':
            if len(fields) < 3:
                raise CaseError('line %d: fragment needs an event and a length' % number)
            event = parse_number(fields[1], 'event', number, allow_float=False)
            count = parse_number(fields[2], 'length', number, allow_float=False)
            words = [None if w == '????' else parse_hex(w, HEX4, 'word', number) for w in fields[3:]]
            if len(words) != count:
                raise CaseError('line %d: fragment of %d words lists %d' % (number, count, len(words)))
            expected['fragments'].append((event, words, number))
        elif keyword == 'neighbor':
            if len(fields) < 4 or fields[1] not in NEIGHBOR_OUT:
                raise CaseError('line %d: neighbor needs a lane, an event and words' % number)
            event = parse_number(fields[2], 'event', number, allow_float=False)
            words = [None if w == '????' else parse_hex(w, HEX4, 'word', number) for w in fields[3:]]
            expected['neighbor'][fields[1]].append((event, words, number))
        elif keyword == 'reg':
            if len(fields) != 4:
                raise CaseError('line %d: reg needs an address, a status and data' % number)
            expected['regs'].append((parse_hex(fields[1], HEX4, 'address', number),
                                     parse_hex(fields[2], HEX2, 'status', number),
                                     None if fields[3] == '????????' else
                                     parse_hex(fields[3], HEX8, 'data', number), number))
        elif keyword == 'reg_within':
            # reg_within <address> <status> <low> <high>: data, signed, from low to high
            if len(fields) != 5:
                raise CaseError('line %d: reg_within needs an address, a status and two bounds' % number)
            low = signed32(parse_hex(fields[3], HEX8, 'bound', number))
            high = signed32(parse_hex(fields[4], HEX8, 'bound', number))
            if low > high:
                raise CaseError('line %d: reg_within bounds out of order' % number)
            expected['regs'].append((parse_hex(fields[1], HEX4, 'address', number),
                                     parse_hex(fields[2], HEX2, 'status', number), (low, high), number))
        elif keyword == 'reg_near':
            # reg_near <address> <status> <entry> <low> <high>: data, signed, less that of reply entry
            if len(fields) != 6:
                raise CaseError('line %d: reg_near needs an address, a status, an entry and two bounds' % number)
            entry = parse_number(fields[3], 'entry', number, allow_float=False)
            low = parse_number(fields[4], 'bound', number, allow_float=False)
            high = parse_number(fields[5], 'bound', number, allow_float=False)
            if low > high or not 0 <= entry < len(expected['regs']):
                raise CaseError('line %d: reg_near bounds out of order or entry not before it' % number)
            expected['regs'].append((parse_hex(fields[1], HEX4, 'address', number),
                                     parse_hex(fields[2], HEX2, 'status', number), (low, high, entry), number))
        elif keyword == 'poll':
            if len(fields) != 3:
                raise CaseError('line %d: poll needs an address and data' % number)
            expected['polls'].append((parse_hex(fields[1], HEX4, 'address', number),
                                      None if fields[2] == '????????' else
                                      parse_hex(fields[2], HEX8, 'data', number), number))
        elif keyword == 'config_message':
            # config_message <lane> <from_ns>|setup <to_ns> <words>: every configuration message that
            # starts on the output in the interval carries the words
            if len(fields) != 9 or fields[1] not in NEIGHBOR_OUT:
                raise CaseError('line %d: config_message needs a lane, two times and five words' % number)
            first = None if fields[2] == 'setup' else parse_number(fields[2], 'time', number)
            last = parse_number(fields[3], 'time', number)
            if first is not None and not 0 <= first <= last:
                raise CaseError('line %d: config_message interval out of order' % number)
            words = [parse_hex(w, HEX4, 'word', number) for w in fields[4:]]
            expected['config_messages'].append((fields[1], first, last, words, number))
        elif keyword == 'config_quiet':
            # config_quiet <from_ns> <to_ns>: no configuration message starts on any output
            if len(fields) != 3:
                raise CaseError('line %d: config_quiet takes two times' % number)
            first = parse_number(fields[1], 'time', number)
            last = parse_number(fields[2], 'time', number)
            if not 0 <= first <= last:
                raise CaseError('line %d: config_quiet interval out of order' % number)
            expected['config_quiet'].append((first, last, number))
        elif keyword == 'config_meets_resync':
            # config_meets_resync <ns> ...: one resync at least meets a configuration message on an output
            if len(fields) < 2:
                raise CaseError('line %d: config_meets_resync needs a time' % number)
            expected['config_meets'] = ([parse_number(f, 'time', number) for f in fields[1:]], number)
        elif keyword == 'throttle_max_outstanding':
            if len(fields) != 2:
                raise CaseError('line %d: throttle_max_outstanding takes one value' % number)
            expected['max_outstanding'] = parse_number(fields[1], 'bound', number, allow_float=False)
        elif keyword == 'daq_packet':
            # daq_packet <event> <index> <last> <sequence> <bytes>, in wire order
            if len(fields) != 6:
                raise CaseError('line %d: daq_packet takes an event, an index, a last bit, a sequence '
                                'number and a length' % number)
            values = tuple(parse_number(f, 'field', number, allow_float=False) for f in fields[1:])
            expected['daq'].append((('daq_packet',) + values, number))
        elif keyword == 'daq_dropped':
            # daq_dropped txer|any: a frame dropped by the DAQ, in its place among the packets
            if len(fields) != 2 or fields[1] not in ('txer', 'any'):
                raise CaseError('line %d: daq_dropped takes txer or any' % number)
            expected['daq'].append((('daq_dropped', fields[1]), number))
        elif keyword == 'partial':
            # partial <event> <packets> <length> <words>: a fragment seen without its last packets
            if len(fields) < 4:
                raise CaseError('line %d: partial needs an event, a packet count and a length' % number)
            event = parse_number(fields[1], 'event', number, allow_float=False)
            packets = parse_number(fields[2], 'packets', number, allow_float=False)
            count = parse_number(fields[3], 'length', number, allow_float=False)
            words = [None if w == '????' else parse_hex(w, HEX4, 'word', number) for w in fields[4:]]
            if len(words) != count:
                raise CaseError('line %d: partial of %d words lists %d' % (number, count, len(words)))
            expected['partial'].append((event, packets, words, number))
        elif keyword == 'check_no_fragment':
            if len(fields) != 2:
                raise CaseError('line %d: check_no_fragment takes one event' % number)
            expected['no_fragment'].append(parse_number(fields[1], 'event', number, allow_float=False))
        elif keyword == 'throttle':
            # throttle <line> <value> <from_ns> <to_ns>: the line holds the value throughout
            if len(fields) != 5:
                raise CaseError('line %d: throttle takes a line, a value and two times' % number)
            line_name, value = parse_throttle_line(fields, number)
            first = parse_number(fields[3], 'time', number)
            last = parse_number(fields[4], 'time', number)
            if not 0 <= first <= last:
                raise CaseError('line %d: throttle interval out of order' % number)
            expected['throttle'].append((line_name, value, first, last, number))
        elif keyword == 'sample_edge':
            # sample_edge <line> <value> <bx> <edge_ns> [<bound_ns>]: a strobe of that BX is
            # sampled at the edge and changes the line, within the bound if one is given
            if len(fields) not in (5, 6):
                raise CaseError('line %d: sample_edge takes a line, a value, a BX, an edge time and a bound'
                                % number)
            line_name, value = parse_throttle_line(fields, number)
            bx = parse_number(fields[3], 'BX', number, allow_float=False)
            edge = parse_number(fields[4], 'edge time', number)
            bound = parse_number(fields[5], 'bound', number) if len(fields) == 6 else None
            if bx < 0 or edge < bx * BX_NS:
                raise CaseError('line %d: sample edge before its BX' % number)
            if bound is not None and not 0 < bound <= 2 * BX_NS:
                raise CaseError('line %d: bound outside 0 to %d ns' % (number, 2 * BX_NS))
            expected['sample_edges'].append((line_name, value, bx, edge, bound, number))
        elif keyword == 'map_limit':
            # map_limit <ns>: every map within the limit of its accept at the pin, and no north
            # or south message released by the relay deadline
            if len(fields) != 2:
                raise CaseError('line %d: map_limit takes one time' % number)
            expected['map_limit_ns'] = parse_number(fields[1], 'limit', number)
        elif keyword in ('test_out', 'reg_sum'):
            try:
                if keyword == 'test_out':
                    expected.setdefault('test_out', []).append(judge_test_messages.parse_test_out(fields, number))
                else:
                    expected.setdefault('reg_sums', []).append(judge_test_messages.parse_reg_sum(fields, number))
            except judge_test_messages.CaseLineError as error:
                raise CaseError(str(error))
        else:
            raise CaseError('line %d: unknown keyword "%s"' % (number, keyword))
    return expected


# ============================================================================
# Simulation input files
# ============================================================================

def ps(ns):
    return int(round(ns * PS_PER_NS))


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def write_inputs(case, expected, folder, lock_timeout_us=None, lock_wait=True):
    options = case['options']

    # lanes, in start order, messages of equal start kept in file order
    last_ns = 0.0
    for lane in range(len(LANES)):
        messages = sorted(case['messages'].get(lane, []), key=lambda m: m[0])
        word_ns = FRAME_WORD_NS if lane < 24 else MESO_WORD_NS
        free_ns = 0.0
        with open(os.path.join(folder, 'lane_%s.txt' % LANES[lane]), 'w') as handle:
            for start, tokens in messages:
                handle.write('%d %d\n' % (ps(start), len(tokens)))
                for i in range(0, len(tokens), 16):
                    handle.write(' '.join('%05x' % t for t in tokens[i:i + 16]) + '\n')
                free_ns = max(free_ns, start) + len(tokens) * word_ns
        last_ns = max(last_ns, free_ns)

    # start-up messages of the neighbor boards
    for lane, tokens in case['setup'].items():
        with open(os.path.join(folder, 'lane_%s_setup.txt' % lane), 'w') as handle:
            handle.write('%d\n' % len(tokens))
            for i in range(0, len(tokens), 16):
                handle.write(' '.join('%05x' % t for t in tokens[i:i + 16]) + '\n')

    # strobes, with the resync that opens the run at BX 0
    strobes = sorted([(0, 2)] + case['strobes'])
    with open(os.path.join(folder, 'strobes.txt'), 'w') as handle:
        for bx, kind in strobes:
            handle.write('%d %d\n' % (bx, kind))
    if strobes:
        last_ns = max(last_ns, strobes[-1][0] * BX_NS)
    accepts = [bx for bx, kind in case['strobes'] if kind == 0]

    # control requests: case accesses of the same time share a request
    requests = []
    for when, op, address, data in case['regs']:
        if requests and requests[-1][1] == 0 and requests[-1][0] == when and len(requests[-1][2]) < 64:
            requests[-1][2].append((op, address, data))
        else:
            requests.append([when, 0, [(op, address, data)]])
        last_ns = max(last_ns, when)
    for when, *addresses in case['polls']:
        requests.append([when, 4, [(1, address, 0) for address in addresses]])
        last_ns = max(last_ns, when)
    clocks = []
    windows = []
    for domain, start, length, by_clock in case['resets']:
        if domain == 'core' and not by_clock:
            requests.append([start, 1, [(2, 0x0002, 1)]])
        else:
            target = {'group0': 0, 'group1': 1, 'group2': 2, 'group3': 3, 'sys': 4, 'core': 5,
                      'ethrx0': 6, 'ethrx1': 7}[domain]
            if by_clock == 'head':
                target = 8
            clocks.append((start, target, length))
        windows.append((start, start + length + RESET_WINDOW_NS))
        last_ns = max(last_ns, start + length)
    for when, _ in case['pauses']:
        last_ns = max(last_ns, when)

    # STATUS polls for the outstanding count, kept clear of the case accesses
    if expected['max_outstanding'] is not None:
        busy = [r[0] for r in requests]
        stop = (max(accepts) * BX_NS if accepts else 0) + 50_000
        when = 1_000
        while when < stop:
            if all(not (0 <= b - when < 3_000) for b in busy):
                requests.append([when, 2, [(1, 0x1040, 0)]])
            when += POLL_NS
    requests.sort(key=lambda r: r[0])

    with open(os.path.join(folder, 'control.txt'), 'w') as handle:
        for when, kind, commands in requests:
            handle.write('%d %d %d\n' % (ps(when), kind, len(commands)))
            for op, address, data in commands:
                handle.write('%x %x %x\n' % (op, address, data))
    with open(os.path.join(folder, 'clocks.txt'), 'w') as handle:
        for start, target, length in sorted(clocks):
            handle.write('%d %d %d\n' % (ps(start), target, ps(length)))
    with open(os.path.join(folder, 'windows.txt'), 'w') as handle:
        for first, last in sorted(windows):
            handle.write('%d %d\n' % (ps(first), ps(last)))
    with open(os.path.join(folder, 'pause.txt'), 'w') as handle:
        for when, quanta in sorted(case['pauses']):
            handle.write('%d %d\n' % (ps(when), quanta))
    with open(os.path.join(folder, 'config.txt'), 'w') as handle:
        for address, data in case['config']:
            handle.write('%x %x\n' % (address, data))

    commission.write_windows(folder, options['windows'])

    end_ns = options['end_ns'] if options['end_ns'] is not None else last_ns + DEFAULT_TAIL_NS
    with open(os.path.join(folder, 'settings.txt'), 'w') as handle:
        handle.write('end %d 0 0\n' % ps(end_ns))
        if not lock_wait:
            handle.write('lock_wait 0 0 0\n')
        if lock_timeout_us:
            handle.write('lock_timeout %d 0 0\n' % ps(lock_timeout_us * 1000))
        for lane, value in sorted(options['skew'].items()):
            handle.write('%s %d %d 0\n' % ('skew' if lane < 24 else 'phase', lane, value))
        for group, value in sorted(options['drift'].items()):
            handle.write('drift %d %d 0\n' % (group, value))
        for port, value in sorted(options['rx_drift'].items()):
            handle.write('rx_drift %d %d 0\n' % (port, value))
        if options['strobe_delay_ps'] is not None:
            handle.write('strobe_delay %d 0 0\n' % options['strobe_delay_ps'])
        for lane in sorted(options['no_cable']):
            handle.write('no_cable %d 0 0\n' % lane)
        for name in ('clock_start_check', 'map_guard_check', 'latency_check'):
            if options[name]:
                handle.write('%s 1 0 0\n' % name)
        if any(reset[3] == 'head' for reset in case['resets']):
            handle.write('daq_head_check 1 0 0\n')
        neighbor = sum(len(v) for v in expected['neighbor'].values())
        handle.write('expect %d %d %d\n' % (len(expected['fragments']), neighbor, len(expected['regs'])))


# ============================================================================
# Received items and verdict
# ============================================================================

def read_received(path, keyword):
    items = []
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for raw in handle:
            body, _, comment = raw.partition('#')
            fields = body.split()
            if not fields or fields[0] != keyword:
                continue
            items.append((fields[1:], comment.strip()))
    return items


def compare_words(expected, received):
    """Positions where the words differ, ???? skipped."""
    return [i for i, (e, r) in enumerate(zip(expected, received)) if e is not None and e != r]


def judge_latency(expected, log_text, asked):
    """Maps within the limit of their accepts, one corner step on each north
    and south message, no step released by the relay deadline."""
    if not asked:
        return ['map_limit given without option latency_check']
    closing = re.findall(r'NOTE latency check: (\d+) maps, (\d+) relays', log_text)
    t0 = re.findall(r'NOTE T0 is (\d+) ps', log_text)
    if not closing or not t0:
        return ['latency check did not run']
    accepts = expected.get('accepts', [])
    delay = expected.get('strobe_delay_ps')
    delay = 2000 if delay is None else delay
    maps = [int(t) for t in re.findall(r'^(\d+) NOTE latency map slot', log_text, re.M)]
    relays = re.findall(r'^(\d+) NOTE latency relay lane (\d) late (\d) own (\d) corner (\d)', log_text, re.M)
    corners = [r for r in relays if r[4] == '1']
    failures = []
    if len(maps) != len(accepts) or len(corners) != 2 * len(accepts):
        failures.append('latency check saw %d maps and %d corner steps for %d accepts'
                        % (len(maps), len(corners), len(accepts)))
    for k, (bx, made) in enumerate(zip(accepts, maps)):
        after = (made - int(t0[0]) - bx * BX_NS * PS_PER_NS - delay) / 1e6
        if after * 1000.0 > expected['map_limit_ns']:
            failures.append('map of accept %d (BX %d) made %.3f us after it, limit %.3f us'
                            % (k, bx, after, expected['map_limit_ns'] / 1000.0))
    for made, lane, late, own, corner in relays:
        if late != '0':
            failures.append('%s message released by the relay deadline at %.3f us after T0 (%s)'
                            % ('nbr_n' if lane == '0' else 'nbr_s', (int(made) - int(t0[0])) / 1e6,
                               'own rows and corners' if own == '1' and corner == '1' else
                               'corners' if corner == '1' else 'own rows'))
    return failures


def judge(expected, folder, log_text, return_code, xcheck_us=0):
    """Return the list of failure lines, first failure first."""
    failures = []
    notes = []
    status = {}
    status_path = os.path.join(folder, 'status.txt')
    if os.path.exists(status_path):
        with open(status_path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(' ')
                status[key] = value
    else:
        failures.append('simulation ended without a status file (exit code %d)' % return_code)
    if return_code != 0:
        failures.append('simulation exit code %d' % return_code)
    if status.get('reason') == 'start-up failed':
        failures.append('start-up failed')

    # a case that asks for a hierarchical check needs its closing notes, or
    # the checker was not in the build
    wanted = set()
    if os.path.exists(os.path.join(folder, 'settings.txt')):
        with open(os.path.join(folder, 'settings.txt')) as handle:
            wanted = {line.split()[0] for line in handle if line.strip()}
    if 'clock_start_check' in wanted:
        notes = set(re.findall(r'NOTE clock start check group (\d+):', log_text))
        if notes != {'0', '1', '2', '3'}:
            failures.append('clock start check did not run for groups %s'
                            % ', '.join(g for g in '0123' if g not in notes))
    if 'daq_head_check' in wanted and not re.search(r'NOTE daq head check: reset at head word \d', log_text):
        failures.append('daq head check did not see the system reset meet a head read')
    if 'map_guard_check' in wanted:
        maps = re.findall(r'NOTE map guard check: (\d+) maps', log_text)
        if not maps or int(maps[0]) == 0:
            failures.append('map guard check did not run or saw no map')
    if expected.get('map_limit_ns') is not None:
        failures += judge_latency(expected, log_text, 'latency_check' in wanted)
    failures += commission.judge_windows(expected.get('windows', {}), log_text)

    for line in log_text.splitlines():
        if ' ERROR ' in line or line.startswith('ERROR') or '%Error' in line or '%Fatal' in line:
            failures.append('simulation: ' + line.strip())

    # fragments
    received = read_received(os.path.join(folder, 'received_fragments.txt'), 'fragment') or []
    frags = []
    for fields, comment in received:
        frags.append((int(fields[0]), [int(w, 16) for w in fields[2:]], comment))
    for i in range(max(len(frags), len(expected['fragments']))):
        if i >= len(frags):
            event, words, line = expected['fragments'][i]
            failures.append('fragment %d (event %d, expected line %d) missing' % (i, event, line))
            continue
        if i >= len(expected['fragments']):
            failures.append('fragment %d (event %d) not expected, %s' % (i, frags[i][0], frags[i][2]))
            continue
        event, words, line = expected['fragments'][i]
        got_event, got_words, when = frags[i]
        if got_event != event:
            failures.append('fragment %d is event %d, expected event %d (line %d)' % (i, got_event, event, line))
        if len(got_words) != len(words):
            failures.append('fragment %d (event %d) has %d words, expected %d (line %d)'
                            % (i, event, len(got_words), len(words), line))
        bad = compare_words(words, got_words)
        if bad:
            shown = ', '.join('word %d is %04x, expected %04x' % (k, got_words[k], words[k]) for k in bad[:4])
            failures.append('fragment %d (event %d, line %d): %d words differ: %s'
                            % (i, event, line, len(bad), shown))
    for event in sorted(set(expected['no_fragment'])):
        allowed = sum(1 for f in expected['fragments'] if f[0] == event)
        seen = sum(1 for f in frags if f[0] == event)
        if seen > allowed:
            failures.append('fragment of event %d delivered, the case forbids it' % event)

    # DAQ frames in wire order and the fragments cut short, for a case that
    # lists them
    if expected['daq'] or expected['partial']:
        failures += judge_daq(expected, folder)

    # neighbor messages, per lane
    received = read_received(os.path.join(folder, 'received_neighbor.txt'), 'neighbor') or []
    by_lane = {lane: [] for lane in NEIGHBOR_OUT}
    for fields, comment in received:
        by_lane[fields[0]].append(([int(w, 16) for w in fields[2:]], comment))
    for lane in NEIGHBOR_OUT:
        wanted = expected['neighbor'][lane]
        got = by_lane[lane]
        for i in range(max(len(got), len(wanted))):
            if i >= len(got):
                failures.append('%s message %d (event %d, line %d) missing' % (lane, i, wanted[i][0], wanted[i][2]))
                continue
            if i >= len(wanted):
                failures.append('%s message %d not expected: %s, %s'
                                % (lane, i, ' '.join('%04x' % w for w in got[i][0]), got[i][1]))
                continue
            event, words, line = wanted[i]
            if len(got[i][0]) != len(words) or compare_words(words, got[i][0]):
                failures.append('%s message %d (event %d, line %d) is %s, expected %s'
                                % (lane, i, event, line, ' '.join('%04x' % w for w in got[i][0]),
                                   ' '.join('????' if w is None else '%04x' % w for w in words)))

    # test messages of the outputs and sums of replies
    failures += judge_test_messages.judge(expected, folder)

    # control replies
    received = read_received(os.path.join(folder, 'received_reg.txt'), 'reg') or []
    replies = [(int(f[0], 16), int(f[1], 16), int(f[2], 16), c) for f, c in received]
    for i in range(max(len(replies), len(expected['regs']))):
        if i >= len(replies):
            address, state, data, line = expected['regs'][i]
            failures.append('reply entry %d (%04x, line %d) missing' % (i, address, line))
            continue
        if i >= len(expected['regs']):
            failures.append('reply entry %d (%04x %02x %08x) not expected' % ((i,) + replies[i][:3]))
            continue
        address, state, data, line = expected['regs'][i]
        got = replies[i]
        if hasattr(data, 'fits'):
            fits = data.fits(got[2], replies)
            shown = data.shown()
        elif isinstance(data, tuple) and len(data) == 3:
            base = signed32(replies[data[2]][2]) if data[2] < len(replies) else None
            fits = base is not None and data[0] <= signed32(got[2]) - base <= data[1]
            shown = '%d to %d from entry %d' % data
        elif isinstance(data, tuple):
            fits = data[0] <= signed32(got[2]) <= data[1]
            shown = '%d to %d' % data
        else:
            fits = data is None or got[2] == data
            shown = '????????' if data is None else '%08x' % data
        if got[0] != address or got[1] != state or not fits:
            failures.append('reply entry %d is %04x %02x %08x, expected %04x %02x %s (line %d)'
                            % (i, got[0], got[1], got[2], address, state, shown, line))

    # polls: core down replies until the first OK, placed against the notes
    # of the table clearing check. A poll of several addresses is one
    # request, judged by its first reply.
    received = read_received(os.path.join(folder, 'received_reg.txt'), 'poll') or []
    replies = [(int(f[0], 16), int(f[1], 16), int(f[2], 16)) for f, _ in received]
    sent = [int(m.group(1)) if m else None
            for m in (re.search(r'sent (\d+) ps', c) for _, c in received)]
    answered = [int(m.group(1)) if m else None
                for m in (re.match(r'(\d+) ps', c) for _, c in received)]
    releases = [int(t) for t in re.findall(r'^(\d+) NOTE table clear: core reset released', log_text, re.M)]
    sweeps = [int(t) for t in re.findall(r'^(\d+) NOTE table clear: sweep ended', log_text, re.M)]
    sizes = expected.get('poll_sizes') or [1] * len(expected['polls'])
    wanted = list(expected['polls'])
    if sum(sizes) != len(wanted):
        failures.append('%d poll lines expected for %d polled addresses' % (len(wanted), sum(sizes)))
    for size in sizes:
        group, wanted = wanted[:size], wanted[size:]
        if not group:
            break
        address, _, line = group[0]
        down = []
        while len(replies) >= size and replies[0][:2] == (address, 0x02):
            del replies[:size]
            down.append(sent[0])
            del sent[:size]
            del answered[:size]
        if len(replies) < size or not replies:
            failures.append('poll of %04x (line %d) has no OK reply after %d core down replies'
                            % (address, line, len(down)))
            continue
        got = replies[:size]
        ok_sent = sent[0]
        ok_answered = answered[0]
        del replies[:size]
        del sent[:size]
        del answered[:size]
        if not down:
            failures.append('poll of %04x (line %d) was answered without a core down reply first'
                            % (address, line))
        for (want_address, data, want_line), reply in zip(group, got):
            if reply[:2] != (want_address, 0x00) or (data is not None and reply[2] != data):
                failures.append('poll of %04x (line %d) ended with %04x %02x %08x, expected %04x 00 %s'
                                % ((want_address, want_line) + reply
                                   + (want_address, '????????' if data is None else '%08x' % data)))
        if not down or ok_sent is None or ok_answered is None or None in down:
            continue
        release = [t for t in releases if down[0] <= t <= ok_answered]
        sweep = [t for t in sweeps if release and release[0] <= t <= ok_answered]
        if not release or not sweep:
            failures.append('poll of %04x (line %d): no core reset release and sweep end between its first '
                            'request and its OK reply in the log' % (address, line))
            continue
        during = sum(1 for t in down if release[0] <= t < sweep[0])
        if during == 0:
            failures.append('poll of %04x (line %d): no core down reply to a request sent during the sweep'
                            % (address, line))
        notes.append('poll of %04x: %d core down replies, %d to requests sent during the sweep, the OK request '
                     'sent %.0f ns and answered %.0f ns from the end of the sweep'
                     % (address, len(down), during, (ok_sent - sweep[0]) / PS_PER_NS,
                        (ok_answered - sweep[0]) / PS_PER_NS))
    for got in replies:
        failures.append('poll reply %04x %02x %08x not expected' % got)

    # configuration messages of the board
    if expected['config_messages'] or expected['config_quiet'] or expected.get('config_meets'):
        failures += judge_config(expected, folder, status)

    # throttle lines
    if expected['throttle'] or expected['sample_edges']:
        failures += judge_throttle(expected, folder, status)

    # four-state check of the control outputs
    if xcheck_us:
        start = int(status.get('xcheck_from_ps', '-1'))
        end = int(status.get('end_ps', '0'))
        if start < 0:
            failures.append('control outputs never checked, the board resets were not seen released')
        elif end - start < xcheck_us * 1e6:
            failures.append('control outputs checked for %.1f us only, %d us needed' % ((end - start) / 1e6, xcheck_us))

    # throttle bound
    if expected['max_outstanding'] is not None:
        reads = int(status.get('status_reads', '0'))
        worst = int(status.get('max_outstanding', '-1'))
        if reads == 0:
            failures.append('no STATUS reading for the outstanding bound')
        elif worst > expected['max_outstanding']:
            failures.append('outstanding events reached %d, bound %d' % (worst, expected['max_outstanding']))
    status['notes'] = notes
    return failures, status


def judge_daq(expected, folder):
    """Every DAQ frame as the case lists it, in order, then the partial
    fragments with their words."""
    failures = []
    path = os.path.join(folder, 'received_fragments.txt')
    frames = []
    partial = []
    if os.path.exists(path):
        with open(path) as handle:
            for raw in handle:
                body, _, comment = raw.partition('#')
                fields = body.split()
                if fields and fields[0] == 'daq_packet':
                    frames.append((('daq_packet',) + tuple(int(f) for f in fields[1:6]), comment.strip()))
                elif fields and fields[0] == 'daq_dropped':
                    frames.append((('daq_dropped', fields[1]), comment.strip()))
                elif fields and fields[0] == 'partial':
                    partial.append((int(fields[1]), int(fields[2]), [int(w, 16) for w in fields[4:]],
                                    comment.strip()))
    else:
        failures.append('no received_fragments.txt')

    def shown(item):
        return ' '.join(str(v) for v in item)

    for i in range(max(len(frames), len(expected['daq']))):
        if i >= len(frames):
            item, line = expected['daq'][i]
            failures.append('DAQ frame %d (%s, line %d) missing' % (i, shown(item), line))
            break
        if i >= len(expected['daq']):
            failures.append('DAQ frame %d (%s) not expected, %s' % (i, shown(frames[i][0]), frames[i][1]))
            break
        item, line = expected['daq'][i]
        got, when = frames[i]
        if item == ('daq_dropped', 'any') and got[0] == 'daq_dropped':
            continue
        if got != item:
            failures.append('DAQ frame %d is %s, expected %s (line %d), %s'
                            % (i, shown(got), shown(item), line, when))
            break

    for i in range(max(len(partial), len(expected['partial']))):
        if i >= len(partial):
            event, packets, _, line = expected['partial'][i]
            failures.append('partial fragment of event %d (line %d) not seen' % (event, line))
            continue
        if i >= len(expected['partial']):
            failures.append('partial fragment of event %d with %d packets not expected, %s'
                            % (partial[i][0], partial[i][1], partial[i][3]))
            continue
        event, packets, words, line = expected['partial'][i]
        got_event, got_packets, got_words, when = partial[i]
        if (got_event, got_packets, len(got_words)) != (event, packets, len(words)):
            failures.append('partial fragment %d is event %d with %d packets and %d words, expected event %d '
                            'with %d and %d (line %d)' % (i, got_event, got_packets, len(got_words), event,
                                                           packets, len(words), line))
            continue
        bad = compare_words(words, got_words)
        if bad:
            failures.append('partial fragment of event %d (line %d): %d words differ, first word %d'
                            % (event, line, len(bad), bad[0]))
    return failures


def judge_config(expected, folder, status):
    """Configuration messages on the neighbor outputs: the fields of the
    interval each starts in, none while running, and one at least in every
    long interval and in the start-up."""
    failures = []
    t0 = int(status.get('t0_ps', '-1'))
    configured = int(status.get('configured_ps', '-1'))
    if t0 < 0 or configured < 0:
        return ['no start-up times in the status file for the configuration messages']
    received = read_received(os.path.join(folder, 'received_neighbor.txt'), 'config')
    if received is None:
        return ['no received_neighbor.txt']
    messages = []
    for fields, comment in received:
        found = re.match(r'(\d+) ps', comment)
        if not found or len(fields) < 2:
            return ['configuration record "%s" does not parse' % ' '.join(fields)]
        messages.append((fields[0], (int(found.group(1)) - t0) / PS_PER_NS, [int(w, 16) for w in fields[2:]]))

    for lane, first, last, words, line in expected['config_messages']:
        start = (configured - t0) / PS_PER_NS if first is None else first
        inside = [(t, got) for name, t, got in messages if name == lane and start <= t <= last]
        for t, got in inside:
            if got != words:
                failures.append('%s configuration message at %.0f ns is %s, expected %s (line %d)'
                                % (lane, t, ' '.join('%04x' % w for w in got),
                                   ' '.join('%04x' % w for w in words), line))
        if not inside and (first is None or last - first >= CONFIG_SEEN_NS):
            failures.append('%s sent no configuration message from %.0f to %.0f ns (line %d)'
                            % (lane, start, last, line))
    for first, last, line in expected['config_quiet']:
        for name, t, _ in messages:
            if first <= t <= last:
                failures.append('%s configuration message at %.0f ns while running (line %d)' % (name, t, line))
    # A message is on the lane at a resync that comes at most 100 ns before
    # its start word is recorded, or up to 500 ns after, of its 667 ns.
    if expected.get('config_meets'):
        resyncs, line = expected['config_meets']
        met = [r for r in resyncs if any(t - CONFIG_MEET_BEFORE_NS <= r < t + CONFIG_MEET_AFTER_NS
                                         for _, t, _ in messages)]
        if not met:
            failures.append('no configuration message on an output at any of %d resyncs (line %d)'
                            % (len(resyncs), line))
    return failures


def read_throttle(path):
    """Changes of each throttle line, (ns after T0, value), in time order."""
    if not os.path.exists(path):
        return None
    changes = {name: [] for name in THROTTLE_LINES}
    with open(path) as handle:
        for raw in handle:
            fields = raw.split('#', 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] != 'throttle' or fields[1] not in changes:
                raise CaseError('throttle record line "%s" does not parse' % raw.strip())
            changes[fields[1]].append((int(fields[3]) / PS_PER_NS, int(fields[2])))
    for name in changes:
        changes[name].sort(key=lambda item: item[0])
    return changes


def judge_throttle(expected, folder, status):
    failures = []
    try:
        changes = read_throttle(os.path.join(folder, 'received_throttle.txt'))
    except CaseError as error:
        return [str(error)]
    if changes is None or not all(changes.values()):
        return ['no record of the throttle lines']
    run_ns = (int(status.get('end_ps', '0')) - int(status.get('t0_ps', '0'))) / PS_PER_NS

    for name, value, first, last, number in expected['throttle']:
        if last > run_ns:
            failures.append('throttle %s interval of line %d ends at %.0f ns, after the run (%.0f ns)'
                            % (name, number, last, run_ns))
            continue
        before = [v for t, v in changes[name] if t <= first]
        if not before or before[-1] != value:
            failures.append('throttle %s is %s at %.0f ns, expected %d (line %d)'
                            % (name, before[-1] if before else 'unknown', first, value, number))
            continue
        moved = [t for t, v in changes[name] if first < t <= last and v != value]
        if moved:
            failures.append('throttle %s leaves %d at %.3f ns, expected %d from %.0f to %.0f ns (line %d)'
                            % (name, value, moved[0], value, first, last, number))

    # A change must come within its bound after the sample edge, and the
    # delay from the edge must be the same for every strobe, so a strobe
    # sampled in another core cycle or BX shows. A change up to two BX late
    # is still taken, so that a slow line and a wrong edge are told apart.
    delays = {}
    for name, value, bx, edge, bound, number in expected['sample_edges']:
        hits = [t for t, v in changes[name]
                if v == value and edge < t <= edge + 2 * BX_NS + EDGE_SLACK_NS]
        if not hits:
            failures.append('throttle %s does not change to %d within %d ns after the sample edge at %.3f ns '
                            '(BX %d, line %d)' % (name, value, 2 * BX_NS, edge, bx, number))
            continue
        delay = hits[0] - edge
        if bound is not None and delay > bound + EDGE_SLACK_NS:
            failures.append('throttle %s changes to %d %.3f ns after the sample edge at %.3f ns, more than %.3f ns '
                            '(BX %d, line %d)' % (name, value, delay, edge, bound, bx, number))
        delays.setdefault((name, value), []).append((delay, number))
    for (name, value), items in sorted(delays.items()):
        low = min(items)
        high = max(items)
        if high[0] - low[0] > 2 * EDGE_SLACK_NS:
            failures.append('throttle %s to %d follows its sample edge by %.3f ns (line %d) and by %.3f ns (line %d)'
                            % (name, value, low[0], low[1], high[0], high[1]))
    return failures


# ============================================================================
# Running
# ============================================================================

def run_case(sim, case_dir, out_root, timeout, expected_override=None, name=None, sim_args=(), xcheck_us=0,
             lock_timeout_us=None, lock_wait=True):
    """Run one case. Returns (passed, summary line, failures)."""
    name = name or os.path.basename(os.path.normpath(case_dir))
    folder = os.path.join(out_root, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        case = parse_stimulus(os.path.join(case_dir, 'stimulus.txt'))
        expected_path = expected_override or os.path.join(case_dir, 'expected.txt')
        expected = parse_expected(expected_path)
    except (CaseError, OSError) as error:
        return False, 'FAIL %s: case does not parse: %s' % (name, error), [str(error)]
    write_inputs(case, expected, folder, lock_timeout_us, lock_wait)
    expected['poll_sizes'] = [len(poll) - 1 for poll in case['polls']]
    expected['accepts'] = [bx for bx, kind in sorted(case['strobes']) if kind == 0]
    expected['strobe_delay_ps'] = case['options']['strobe_delay_ps']
    expected['windows'] = case['options']['windows']

    started = time.monotonic()
    log_path = os.path.join(folder, 'sim.log')
    command = [os.path.abspath(a) if os.path.exists(a) else a for a in shlex.split(sim)]
    command += ['+case_dir=' + os.path.abspath(folder)]

    # The primitive models draw a random bit for a sample too close to a data
    # edge. The case seed fixes those draws, so a run can be repeated.
    if not any(a.startswith('+verilator+seed+') for a in sim_args):
        command.append('+verilator+seed+%d' % (case['seed'] % 2**31 + 1))
    command += [a.replace('{folder}', os.path.abspath(folder)) for a in sim_args]
    with open(log_path, 'w') as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=folder)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = -1
        except OSError as error:
            log.write('cannot start simulation: %s\n' % error)
            code = -2
    wall = time.monotonic() - started
    with open(log_path, errors='replace') as log:
        log_text = log.read()
    failures, status = judge(expected, folder, log_text, code, xcheck_us)
    if code == -1:
        failures.insert(0, 'wall-clock timeout of %d s' % timeout)

    sim_us = int(status.get('end_ps', '0')) / 1e6
    with open(os.path.join(folder, 'report.txt'), 'w') as report:
        report.write('%s\n' % ('PASS' if not failures else 'FAIL'))
        report.write('simulated %.1f us in %.1f s, %.1f us/s\n' % (sim_us, wall, sim_us / max(wall, 1e-3)))
        report.write('end: %s\n' % status.get('reason', 'none'))
        for line in status.get('notes', []):
            report.write('note: %s\n' % line)
        for line in failures:
            report.write(line + '\n')
    rate = 'sim %.1f us, wall %.1f s, %.1f us/s' % (sim_us, wall, sim_us / max(wall, 1e-3))
    if failures:
        return False, 'FAIL %s: %s (%d problems, %s)' % (name, failures[0], len(failures), rate), failures
    return True, 'PASS %s (%s)' % (name, rate), failures


def selftest(sim, case_dir, out_root, timeout, sim_args=(), lock_wait=True):
    """Plant one changed word in a copy of a case and require a FAIL that names it."""
    with open(os.path.join(case_dir, 'expected.txt')) as handle:
        lines = handle.read().split('\n')
    planted = None
    for keyword in ('fragment', 'neighbor'):
        position = 0
        for index, line in enumerate(lines):
            fields = line.split('#', 1)[0].split()
            if not fields or fields[0] != keyword:
                continue
            if keyword == 'neighbor' and position == 0:
                lane = fields[1]
            if keyword == 'neighbor' and fields[1] != lane:
                continue
            # the event number word of a fragment, or the first word that is
            # not ????, so that it is compared even if the lengths differ
            for k in list(range(5, len(fields))) + [3, 4]:
                if HEX4.match(fields[k]):
                    fields[k] = '%04x' % (int(fields[k], 16) ^ 0x0001)
                    lines[index] = ' '.join(fields)
                    if keyword == 'fragment':
                        planted = ('fragment %d ' % position, 'word %d is' % (k - 3),
                                   'line %d, fragment %d, word %d' % (index + 1, position, k - 3))
                    else:
                        planted = ('%s message %d ' % (lane, position), ' is ',
                                   'line %d, %s message %d, word %d' % (index + 1, lane, position, k - 3))
                    break
            if planted:
                break
            position += 1
        if planted:
            break
    if planted is None:
        print('FAIL selftest: %s has no fragment or neighbor word to change' % case_dir)
        return False
    name = 'selftest_' + os.path.basename(os.path.normpath(case_dir))
    os.makedirs(out_root, exist_ok=True)
    copy = os.path.join(out_root, name + '_expected.txt')
    with open(copy, 'w') as handle:
        handle.write('\n'.join(lines))
    passed, line, failures = run_case(sim, case_dir, out_root, timeout, expected_override=copy, name=name,
                                      sim_args=sim_args, lock_wait=lock_wait)
    print(line)
    prefix, detail, where = planted
    detected = not passed and any(f.startswith(prefix) and detail in f for f in failures)
    print('%s selftest: planted difference at %s %s' % ('PASS' if detected else 'FAIL', where,
                                                         'detected' if detected else 'not detected'))
    return detected


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--sim', required=True, help='simulation binary')
    parser.add_argument('--out', required=True, help='output root, one folder per case')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=900, help='wall-clock limit per case, s')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--summary', action='store_true', help='print the closing count line')
    parser.add_argument('--lock-timeout-us', type=int, default=None,
                        help='start-up limit for the lanes to lock, from time zero')
    parser.add_argument('--no-lock-wait', action='store_true',
                        help='start the run without waiting for the lanes to lock')
    parser.add_argument('--require-xcheck-us', type=int, default=0,
                        help='fail unless the control outputs were checked this long after reset')
    parser.add_argument('--sim-arg', action='append', default=[],
                        help='extra simulation argument, {folder} is the case output folder')
    parser.add_argument('cases', nargs='+')
    args = parser.parse_args()

    if args.selftest:
        sys.exit(0 if selftest(args.sim, args.cases[0], args.out, args.timeout, args.sim_arg,
                               not args.no_lock_wait) else 1)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case, args.sim, c, args.out, args.timeout, sim_args=args.sim_arg,
                               xcheck_us=args.require_xcheck_us, lock_timeout_us=args.lock_timeout_us,
                               lock_wait=not args.no_lock_wait)
                   for c in args.cases]
        results = []
        for future in futures:
            passed, line, failures = future.result()
            print(line, flush=True)
            if len(futures) == 1:
                for failure in failures[:10]:
                    print('  ' + failure[:300])
            results.append(passed)
    passed = sum(results)
    if args.summary or len(results) > 1:
        print('%d passed, %d failed' % (passed, len(results) - passed))
    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()
