# ============================================================================
# commission.py : delay windows and scan replies of testbench cases
# ============================================================================

import os
import re

FRAME_UI_PS = 1667
LINK_UI_PS = 4167
MESO_LANES = ['flag', 'nbr_n', 'nbr_e', 'nbr_s', 'nbr_w']
HEX4 = re.compile(r'^[0-9a-fA-F]{4}$')
HEX8 = re.compile(r'^[0-9a-fA-F]{8}$')


class WindowError(Exception):
    pass


# ============================================================================
# Delay windows
# ============================================================================
def delay_path(lane):
    """End of the hierarchical name of the lane's DELAYF."""
    if lane.startswith('frame'):
        unit = int(lane[5:])
        return 'g_group[%d].u_lane_group.g_lane[%d].u_lane.u_delay' % (unit // 6, unit % 6)
    if lane == 'flag':
        return 'u_flag_exchange.u_flag_rx.u_link.u_delay'
    return 'u_flag_exchange.g_lane[%d].u_rx.u_link.u_delay' % (MESO_LANES.index(lane) - 1)


def parse_window(fields, lanes, number):
    """option delay_window <lane> <first> <last> [<first> <last>]"""
    if len(fields) not in (5, 7) or fields[2] not in lanes:
        raise WindowError('line %d: delay_window takes a lane and one or two tap ranges' % number)
    try:
        bounds = [int(f, 10) for f in fields[3:]]
    except ValueError:
        raise WindowError('line %d: delay_window tap is not a number' % number)
    previous = -2
    for first, last in zip(bounds[0::2], bounds[1::2]):
        if not 0 <= first <= last <= 127 or first <= previous + 1:
            raise WindowError('line %d: delay_window ranges outside 0 to 127, out of order or touching' % number)
        previous = last
    return fields[2], bounds + [-1, -1] * ((7 - len(fields)) // 2)


def write_windows(folder, windows):
    if not windows:
        return
    with open(os.path.join(folder, 'delay_windows.txt'), 'w') as handle:
        for lane, bounds in sorted(windows.items()):
            interval = FRAME_UI_PS if lane.startswith('frame') else LINK_UI_PS
            handle.write('%s %d %s\n' % (delay_path(lane), interval, ' '.join(str(b) for b in bounds)))


def judge_windows(windows, log_text):
    """Every window of the case was taken by its cell."""
    taken = set(re.findall(r'NOTE delay window (\S+) taps', log_text))
    return ['delay window of %s not taken by any DELAYF (%s)' % (lane, delay_path(lane))
            for lane in sorted(windows) if delay_path(lane) not in taken]


# ============================================================================
# Reply checks
# ============================================================================
class Masked:
    """reg_mask <address> <status> <mask> <value>: the data bits under the
    mask equal the value."""

    def __init__(self, mask, value):
        self.mask = mask
        self.value = value & mask

    def fits(self, data, replies):
        return data & self.mask == self.value

    def shown(self):
        return '%08x under mask %08x' % (self.value, self.mask)


class ScanPair:
    """reg_scan <address> <status> <low> <high> [<entry>]: the two taps of a
    scan table register, each a hex entry or nz for at least one error. With
    the reply entry of a SCAN_STATUS read that shows a cut, a tap at or above
    the tap of the cut must read ffff instead."""

    def __init__(self, address, low, high, reference=None):
        self.taps = (2 * (address - 0x1200), 2 * (address - 0x1200) + 1)
        self.entries = (low, high)
        self.reference = reference

    def fits(self, data, replies):
        cut = 128
        if self.reference is not None:
            if self.reference >= len(replies):
                return False
            cut = replies[self.reference][2] >> 8 & 0x7F
        for tap, want, got in zip(self.taps, self.entries, (data & 0xFFFF, data >> 16)):
            if tap >= cut:
                want = 0xFFFF
            if (got == 0) if want is None else (got != want):
                return False
        return True

    def shown(self):
        text = 'taps %s' % ', '.join('nz' if e is None else '%04x' % e for e in self.entries)
        if self.reference is not None:
            text += ', ffff from the tap of entry %d' % self.reference
        return text


def parse_expected_line(fields, number, parse_hex):
    """An entry for the reply list, or None for another keyword."""
    if fields[0] == 'reg_mask':
        if len(fields) != 5:
            raise WindowError('line %d: reg_mask needs an address, a status, a mask and a value' % number)
        check = Masked(parse_hex(fields[3], HEX8, 'mask', number), parse_hex(fields[4], HEX8, 'value', number))
    elif fields[0] == 'reg_scan':
        if len(fields) not in (5, 6):
            raise WindowError('line %d: reg_scan needs an address, a status, two entries and a status entry'
                              % number)
        address = parse_hex(fields[1], HEX4, 'address', number)
        if not 0x1200 <= address <= 0x123F:
            raise WindowError('line %d: reg_scan of %04x, not a scan table register' % (number, address))
        entries = [None if f == 'nz' else parse_hex(f, HEX4, 'entry', number) for f in fields[3:5]]
        reference = int(fields[5], 10) if len(fields) == 6 else None
        check = ScanPair(address, entries[0], entries[1], reference)
    else:
        return None
    return (parse_hex(fields[1], HEX4, 'address', number), parse_hex(fields[2], re.compile(r'^[0-9a-fA-F]{2}$'),
                                                                      'status', number), check, number)
