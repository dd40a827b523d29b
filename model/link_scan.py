# ============================================================================
# link_scan.py : delay window predictions for link commissioning
# ============================================================================
"""Scan table entries, training records and register words that a case
predicts from the sampling window that it gives a lane's delay cell
(ardeer-srp Specification, section 10, and Verification Plan, section 10.1).
"""

from dataclasses import dataclass

# ============================================================================
# Lanes and trainers
# ============================================================================
FRAME_LANES = 24
TRAINED_LANES = 29
FLAG_LANE = 24
NEIGHBOR_LANES = {"nbr_n": 25, "nbr_e": 26, "nbr_s": 27, "nbr_w": 28}

FRAME_POINTS = 24
FRAME_STEP = 4
FRAME_SCAN_TAPS = 96
LINK_POINTS = 16
LINK_STEP = 8
LINK_SCAN_TAPS = 128
TABLE_TAPS = 128
DELAY_TAPS = 128
K_MAX = 20

TAP_PS = 25.0
FRAME_UI_PS = 1.0e6 / 600.0
LINK_UI_PS = 1.0e6 / 240.0
SAMPLE_EDGE_PS = 150.0             # setup and hold of the input register model
SAMPLE_MARGIN_PS = 50.0

UNMEASURED = 0xFFFF
NONZERO = "nonzero"                # an entry that holds at least one error
ANY = "any"                        # an entry the window does not decide

# SCAN_STATUS
IDLE, RUNNING, DONE, CUT = 0, 1, 2, 3
CAUSE_NONE, CAUSE_ABORT, CAUSE_GROUP = 0, 1, 2


def lane_index(name):
    """Trained lane index of a lane named as in the case format."""
    if name.startswith("frame"):
        return int(name[5:])
    if name == "flag":
        return FLAG_LANE
    return NEIGHBOR_LANES[name]


def lane_name(index):
    if index < FRAME_LANES:
        return "frame%d" % index
    if index == FLAG_LANE:
        return "flag"
    return {v: k for k, v in NEIGHBOR_LANES.items()}[index]


def is_frame(lane):
    return lane < FRAME_LANES


def scan_limit(lane):
    return (FRAME_SCAN_TAPS if is_frame(lane) else LINK_SCAN_TAPS) - 1


def point_step(lane):
    return FRAME_STEP if is_frame(lane) else LINK_STEP


def point_taps(lane):
    points = FRAME_POINTS if is_frame(lane) else LINK_POINTS
    return [point_step(lane) * p for p in range(points)]


def group_of(lane):
    return lane // 6 if is_frame(lane) else None


# ============================================================================
# Window
# ============================================================================
@dataclass(frozen=True)
class Window:
    ranges: tuple                  # ((first, last), ...), one or two

    def __post_init__(self):
        if not 1 <= len(self.ranges) <= 2:
            raise ValueError("a window has one or two ranges of taps")
        previous = -2
        for first, last in self.ranges:
            if not 0 <= first <= last < DELAY_TAPS:
                raise ValueError("range %d to %d outside taps 0 to %d"
                                 % (first, last, DELAY_TAPS - 1))
            if first <= previous + 1:
                raise ValueError("ranges out of order or touching")
            previous = last

    def __contains__(self, tap):
        return any(first <= tap <= last for first, last in self.ranges)

    def option(self, lane):
        return "delay_window %s %s" % (lane_name(lane), " ".join(
            "%d %d" % r for r in self.ranges))


def window(*bounds):
    return Window(tuple(zip(bounds[0::2], bounds[1::2])))


# ============================================================================
# Sampling of the input register
# ============================================================================
def sampling_clean(lane, offset_ps, tap, margin_ps=SAMPLE_MARGIN_PS):
    """Whether the input register samples a lane cleanly at a tap. The data
    edges of a frame lane follow its forwarded clock edges by the lane's
    skew, and those of a 240 Mb/s lane follow the core clock edges by the
    lane's phase. A data edge within the setup or hold of a sampling edge
    gives a random bit, whatever the case window says."""
    unit = FRAME_UI_PS if is_frame(lane) else LINK_UI_PS
    position = (offset_ps + tap * TAP_PS) % unit
    distance = min(position, unit - position)
    return distance > SAMPLE_EDGE_PS + margin_ps


def window_clean(lane, offset_ps, win):
    """Every tap of the window away from the register's own bad taps, so the
    window alone decides each entry."""
    return all(sampling_clean(lane, offset_ps, tap)
               for first, last in win.ranges for tap in range(first, last + 1))


def clean_offset(lane, win, choices):
    """First skew or phase of the choices for which the window is clean."""
    for offset in choices:
        if window_clean(lane, offset, win):
            return offset
    raise ValueError("no clean offset for lane %d window %s"
                     % (lane, win.ranges))


# ============================================================================
# Scan table
# ============================================================================
def scan_entries(lane, win, k):
    """The 128 entries of a whole scan: 0 inside the window, at least one
    error outside it once 2^k characters are counted (k of 4 or more), and
    0xFFFF above a frame lane's scan limit."""
    if not 0 <= k <= K_MAX:
        raise ValueError("k %d outside 0 to %d" % (k, K_MAX))
    outside = NONZERO if k >= 4 else ANY
    limit = scan_limit(lane)
    return [UNMEASURED if tap > limit else 0 if tap in win else outside
            for tap in range(TABLE_TAPS)]


def cut_entries(entries, tap):
    """A cut keeps the taps measured before it, the tap in progress and
    every later one read 0xFFFF."""
    return entries[:tap] + [UNMEASURED] * (TABLE_TAPS - tap)


def fresh_entries():
    return [UNMEASURED] * TABLE_TAPS


def table_pairs(entries):
    """Register j of SCAN_TABLE holds taps 2j (bits 15 to 0) and 2j + 1."""
    return [(entries[2 * j], entries[2 * j + 1])
            for j in range(TABLE_TAPS // 2)]


def entry_matches(predicted, value):
    if predicted == ANY:
        return True
    if predicted == NONZERO:
        return value != 0
    return value == predicted


# ============================================================================
# Training record
# ============================================================================
@dataclass(frozen=True)
class Record:
    found: bool
    first: int
    last: int
    tap: int

    def word(self, trainings=0):
        return (self.tap | int(self.found) << 7 | self.first << 8
                | self.last << 16 | min(trainings, 255) << 24)


FIELDS_MASK = 0x001FFFFF         # record bits 20 to 0, trainings left out


def good_points(lane, win):
    return [p for p, tap in enumerate(point_taps(lane)) if tap in win]


def training_record(lane, win):
    """Longest run of good points, the earliest of equal runs, and the tap
    (first + last) x step / 2. No good point gives found 0 and zeros."""
    good = good_points(lane, win)
    if not good:
        return Record(False, 0, 0, 0)
    runs = []
    start = good[0]
    for previous, point in zip(good, good[1:] + [None]):
        if point != previous + 1:
            runs.append((start, previous))
            start = point
    first, last = max(runs, key=lambda run: (run[1] - run[0], -run[0]))
    return Record(True, first, last, (first + last) * point_step(lane) // 2)


# ============================================================================
# Registers
# ============================================================================
def control_word(lane, k, start=True):
    return (lane & 0x1F) | (k & 0x1F) << 8 | int(start) << 16


def status_word(state, lane=0, k=0, tap=0, cause=CAUSE_NONE):
    return (state & 3 | (cause & 3) << 2 | (tap & 0x7F) << 8
            | (lane & 0x1F) << 16 | (k & 0x1F) << 24)


STATUS_FIELDS_NO_TAP = 0x1F1F000F  # state, cause, lane and k
