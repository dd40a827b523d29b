# ============================================================================
# srp_model.py : bit-exact model of the selective-readout board
# ============================================================================

import binascii
import zlib
from dataclasses import dataclass, field, replace

# ============================================================================
# Link layer
# ============================================================================
WORD_IDLE = 0xBC50
WORD_SOF = 0xF7FB
WORD_EOF = 0xFDF7

MSG_FRAME = 0x1
MSG_FLAGS = 0x2
MSG_PRIMITIVES = 0x3
MSG_OLD_EW = 0x4                   # release 1.1, CRC-32
MSG_OLD_NS = 0x5                   # release 1.1, CRC-32
MSG_CONFIG = 0x6
MSG_NEIGHBOR_EW = 0x8
MSG_NEIGHBOR_NS = 0x9

# neighbor messages of release 1.2 end in one CRC-16 word
CRC16_TYPES = frozenset((MSG_CONFIG, MSG_NEIGHBOR_EW, MSG_NEIGHBOR_NS))
CONFIG_FORMAT = 0x001

# ============================================================================
# Tile and formats
# ============================================================================
ROWS = 4
COLS = 6
TOWERS = 24
UNITS = 24
CRYSTALS = 25
SAMPLES = 10
GROUPS = 4
GROUP_LANES = 6

FRAME_HEADER_WORDS = 4
FRAME_WORDS = FRAME_HEADER_WORDS + CRYSTALS * SAMPLES   # 254
FLAGS_WORDS = 5
PRIM_WORDS = 4
PRIM_MESSAGES = 6
EW_WORDS = 2
NS_WORDS = 5
NS_OWN_WORDS = 3
CONFIG_WORDS = 4
OLD_EW_WORDS = 2
OLD_NS_WORDS = 4

GAIN_X12 = 1

CLASS_LOW = 0
CLASS_MEDIUM = 1
CLASS_HIGH = 2

EVENT_MASK = 0xFFFFFF
SLOTS = 16
BX_PER_ORBIT = 3564

FRAGMENT_HEADER_WORDS = 11
FRAGMENT_MAP_WORDS = 6
SECTION_FULL = 0b01
SECTION_ZS = 0b10
PACKET_HEADER_WORDS = 4
PACKET_PAYLOAD_BYTES = 1464
PACKET_PAYLOAD_WORDS = PACKET_PAYLOAD_BYTES // 2
MAX_PACKETS = 16

STATUS_OK = 0x00
STATUS_BAD_ADDRESS = 0x01
STATUS_CORE_DOWN = 0x02
STATUS_REFUSED = 0x03
STATUS_TIMEOUT = 0x04
STATUS_BAD_OP = 0x05

# neighbor parts in NEIGHBOR_ABSENT and status bit order
PARTS = ("N", "NE", "E", "SE", "S", "SW", "W", "NW")
PART_BIT = {name: bit for bit, name in enumerate(PARTS)}

_WEST_COLS = (-2, -1)
_EAST_COLS = (6, 7)
_OWN_COLS = tuple(range(COLS))
_NORTH_ROWS = (4, 5)
_SOUTH_ROWS = (-2, -1)
_OWN_ROWS = tuple(range(ROWS))

PART_REGION = {
    "N":  (_NORTH_ROWS, _OWN_COLS),
    "NE": (_NORTH_ROWS, _EAST_COLS),
    "E":  (_OWN_ROWS, _EAST_COLS),
    "SE": (_SOUTH_ROWS, _EAST_COLS),
    "S":  (_SOUTH_ROWS, _OWN_COLS),
    "SW": (_SOUTH_ROWS, _WEST_COLS),
    "W":  (_OWN_ROWS, _WEST_COLS),
    "NW": (_NORTH_ROWS, _WEST_COLS),
}

# neighbor lanes, numbered as in LINK_STATUS and the fragment header
LINKS = ("nbr_n", "nbr_e", "nbr_s", "nbr_w")
LINK_INDEX = {name: index for index, name in enumerate(LINKS)}

# parts carried by each incoming lane: own part, west corner, east corner
LINK_PARTS = {
    "nbr_n": ("N", "NW", "NE"),
    "nbr_s": ("S", "SW", "SE"),
    "nbr_e": ("E",),
    "nbr_w": ("W",),
}
PART_LINK = {part: link for link, parts in LINK_PARTS.items()
             for part in parts}

PRESENT = "present"
MISSING = "missing"
ABSENT = "absent"


def tower_position(tower):
    return divmod(tower, COLS)


def tower_index(row, col):
    return row * COLS + col


def part_cells(part):
    rows, cols = PART_REGION[part]
    return [(r, c) for r in rows for c in cols]


def extended_cells():
    return [(r, c) for r in range(-2, ROWS + 2) for c in range(-2, COLS + 2)]


def part_of_cell(row, col):
    for part in PARTS:
        rows, cols = PART_REGION[part]
        if row in rows and col in cols:
            return part
    return None


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


# ============================================================================
# CRC and lane messages
# ============================================================================
def words_to_bytes(words):
    return b"".join((w & 0xFFFF).to_bytes(2, "big") for w in words)


def crc32_words(words):
    return zlib.crc32(words_to_bytes(words)) & 0xFFFFFFFF


def crc16_words(words):
    """CRC-16/CCITT-FALSE, sent as is."""
    return binascii.crc_hqx(words_to_bytes(words), 0xFFFF)


def message_type(payload):
    return (payload[0] >> 12) & 0xF


def crc_words(words):
    """CRC words of a message, chosen by the type in its tag."""
    if message_type(words) in CRC16_TYPES:
        return [crc16_words(words)]
    crc = crc32_words(words)
    return [crc >> 16, crc & 0xFFFF]


def hex_word(word):
    return "%04x" % (word & 0xFFFF)


def message_tokens(payload):
    """SOF, payload, CRC words and EOF as lane tokens."""
    words = list(payload) + crc_words(payload)
    return ["SOF"] + [hex_word(w) for w in words] + ["EOF"]


def tag_word(msg_type, event):
    return ((msg_type & 0xF) << 12) | (event & 0xFFF)


# ============================================================================
# Configuration and register map
# ============================================================================
REG_ID = 0x0000
REG_VERSION = 0x0001
REG_RESET_CONTROL = 0x0002
REG_CLOCK_STATUS = 0x0003
REG_DAQ_MAC_HI = 0x0004
REG_DAQ_MAC_LO = 0x0005
REG_DAQ_IP = 0x0006
REG_CTRL_MAC_HI = 0x0007
REG_CTRL_MAC_LO = 0x0008
REG_CTRL_IP = 0x0009
REG_DEST_MAC_HI = 0x000A
REG_DEST_MAC_LO = 0x000B
REG_DEST_IP = 0x000C
REG_DEST_PORTS = 0x000D
REG_DAQ_ENABLE = 0x000E
REG_MDIO_ACCESS = 0x000F
REG_SYS_COUNTERS = 0x0010

REG_RUN_CONTROL = 0x1000
REG_BOARD_ID = 0x1001
REG_NEIGHBOR_ABSENT = 0x1002
REG_CLASS_TABLE = 0x1003
REG_MAP_DEADLINE = 0x1004
REG_RELAY_DEADLINE = 0x1005
REG_THROTTLE = 0x1006
REG_BX_PHASE = 0x1007
REG_FRAME_TIMEOUT = 0x1008
REG_PRIM_TIMEOUT = 0x1009
REG_WINDOW = 0x100A
REG_GROUP_RESET = 0x100B
REG_OFFSET_LIMIT = 0x100C
REG_WEIGHT = 0x1018
REG_STATUS = 0x1040
REG_EVENT_NUMBER = 0x1041
REG_FRAME_LOCKED = 0x1042
REG_LINK_STATUS = 0x1043
REG_CONFIG_STATUS = 0x1044
REG_OFFSET_STATUS = 0x1045
REG_OFFSET_RANGE = 0x1048          # least, greatest per lane
REG_CORE_COUNTERS = 0x1050
REG_LANE_FRAMES = 0x1100
REG_LANE_ERRORS = 0x1120
REG_THRESHOLD_TABLE = 0x2000

# threshold table: crystal c of unit u at REG_THRESHOLD_TABLE + 32u + c
TABLE_STRIDE = 32
TABLE_ENTRIES = UNITS * CRYSTALS

ID_CODE = 0x41524453
VERSION_CODE = 0x00010102

# GROUP_RESET bits beside the four lane groups
GROUP_RESET_COUNTERS = 0x10
GROUP_RESET_MONITOR = 0x20

# core counters of the exchange (8 + its own index) and of release 1.2
COUNTER_BAD_MESSAGES = 11
COUNTER_OFFSET_LATE = 40
COUNTER_CONFIG_ERROR = 41
COUNTER_CONFIG_RECEIVED = 42
COUNTER_CONFIG_SENT = 43
COUNTER_OLD_RELEASE = 44

DEFAULT_OFFSET_LIMIT = 81


@dataclass
class Config:
    board_id: int = 0
    neighbor_absent: int = 0
    class_table: int = 0xAA50
    map_deadline: int = 728
    relay_deadline: int = 605
    warning_level: int = 10
    busy_level: int = 12
    bx_phase: int = 1
    frame_timeout: int = 200
    prim_timeout: int = 20
    window_5x5: bool = False
    table: tuple = (0,) * TABLE_ENTRIES
    weights: tuple = (0,) * SAMPLES
    offset_limit: int = DEFAULT_OFFSET_LIMIT

    def radius(self):
        return 2 if self.window_5x5 else 1

    def weight(self, sample):
        return to_signed(self.weights[sample], 16)

    def threshold(self, unit, crystal):
        return to_signed(self.table[table_index(unit, crystal)], 32)

    def with_entries(self, entries):
        """Copy with table entries replaced, entries (unit, crystal) ->
        value."""
        values = list(self.table)
        for (unit, crystal), value in entries.items():
            values[table_index(unit, crystal)] = value & 0xFFFFFFFF
        return replace(self, table=tuple(values))

    def absent(self, part):
        return bool(self.neighbor_absent >> PART_BIT[part] & 1)

    def cfg_registers(self):
        """CFG register writes other than the table, in address order."""
        regs = [
            (REG_BOARD_ID, self.board_id & 0xFF),
            (REG_NEIGHBOR_ABSENT, self.neighbor_absent & 0xFF),
            (REG_CLASS_TABLE, self.class_table & 0xFFFF),
            (REG_MAP_DEADLINE, self.map_deadline & 0xFFFF),
            (REG_RELAY_DEADLINE, self.relay_deadline & 0xFFFF),
            (REG_THROTTLE, (self.busy_level & 0x1F) << 8
             | (self.warning_level & 0x1F)),
            (REG_BX_PHASE, self.bx_phase & 0x3),
            (REG_FRAME_TIMEOUT, self.frame_timeout & 0xFFFF),
            (REG_PRIM_TIMEOUT, self.prim_timeout & 0xFFFF),
            (REG_WINDOW, int(self.window_5x5)),
        ]
        regs += [(REG_WEIGHT + s, self.weights[s] & 0xFFFF)
                 for s in range(SAMPLES)]
        return regs

    def monitor_registers(self):
        """OFFSET_LIMIT, a CFG register written only by the cases that set
        it, so that every other case runs on its reset value."""
        return [(REG_OFFSET_LIMIT, self.offset_limit & 0xFFFF)]

    def table_registers(self, units=None, crystals=None):
        """Table writes of the given units and crystals, all by default."""
        units = range(UNITS) if units is None else units
        crystals = range(CRYSTALS) if crystals is None else crystals
        return [(table_address(u, c), self.table[table_index(u, c)])
                for u in units for c in crystals]


def table_index(unit, crystal):
    return unit * CRYSTALS + crystal


def table_address(unit, crystal):
    return REG_THRESHOLD_TABLE + TABLE_STRIDE * unit + crystal


def table_entry(addr):
    """(unit, crystal) of a table register, None for any other address,
    the seven gap addresses of each unit and units 24 to 31 included."""
    offset = addr - REG_THRESHOLD_TABLE
    if not 0 <= offset < UNITS * TABLE_STRIDE:
        return None
    unit, crystal = divmod(offset, TABLE_STRIDE)
    if crystal >= CRYSTALS:
        return None
    return unit, crystal


def class_of(class_table, flag):
    return (class_table >> (2 * (flag & 7))) & 3


def is_high(class_code):
    return class_code >= CLASS_HIGH


# ============================================================================
# Readout map
# ============================================================================
@dataclass
class MapEntry:
    forced: bool
    marked: bool
    class_code: int

    def code(self):
        return ((int(self.forced) << 3) | (int(self.marked) << 2)
                | self.class_code)


def window_overlaps(tower, radius, part):
    row, col = tower_position(tower)
    rows, cols = PART_REGION[part]
    return (any(abs(r - row) <= radius for r in rows)
            and any(abs(c - col) <= radius for c in cols))


def forced_towers(cfg, own_present, part_state):
    """Towers classed high because an input is missing."""
    if not own_present:
        return set(range(TOWERS))
    radius = cfg.radius()
    forced = set()
    for part in PARTS:
        if part_state.get(part) == MISSING:
            forced |= {t for t in range(TOWERS)
                       if window_overlaps(t, radius, part)}
    return forced


def make_map(cfg, own_flags, part_state, neighbor_flags):
    """Map entries of the 24 towers.

    own_flags: 24 flags, or None when the own flags are missing.
    part_state: part -> PRESENT, MISSING or ABSENT.
    neighbor_flags: (row, col) -> flag for the towers of present parts.
    """
    radius = cfg.radius()
    forced = forced_towers(cfg, own_flags is not None, part_state)

    classes = []
    for t in range(TOWERS):
        if t in forced:
            classes.append(CLASS_HIGH)
        else:
            classes.append(class_of(cfg.class_table, own_flags[t]))

    high = {tower_position(t) for t in range(TOWERS) if is_high(classes[t])}
    for part in PARTS:
        if part_state.get(part) != PRESENT:
            continue
        for cell in part_cells(part):
            if is_high(class_of(cfg.class_table, neighbor_flags.get(cell, 0))):
                high.add(cell)

    entries = []
    for t in range(TOWERS):
        row, col = tower_position(t)
        marked = any(abs(r - row) <= radius and abs(c - col) <= radius
                     for r, c in high)
        entries.append(MapEntry(t in forced, marked, classes[t]))
    return entries


def map_words(entries):
    words = [0] * FRAGMENT_MAP_WORDS
    for t, entry in enumerate(entries):
        words[t // 4] |= entry.code() << (4 * (t % 4))
    return words


# ============================================================================
# Zero suppression
# ============================================================================
def sample_gain(sample):
    return (sample >> 12) & 3


def crystal_sum(cfg, samples):
    total = sum(cfg.weight(s) * (samples[s] & 0xFFF) for s in range(SAMPLES))
    return to_signed(total, 32)


def crystal_samples(frame, crystal):
    start = FRAME_HEADER_WORDS + SAMPLES * crystal
    return frame[start:start + SAMPLES]


def keep_mask(cfg, frame, unit):
    mask = 0
    for c in range(CRYSTALS):
        samples = crystal_samples(frame, c)
        switched = any(sample_gain(s) != GAIN_X12 for s in samples)
        if switched or crystal_sum(cfg, samples) >= cfg.threshold(unit, c):
            mask |= 1 << c
    return mask


# ============================================================================
# Lane payloads
# ============================================================================
def frame_payload(unit, event, bx, fe_status, samples):
    """Frame payload words 0 to 253; samples is 250 sample words."""
    assert len(samples) == CRYSTALS * SAMPLES
    return ([(MSG_FRAME << 12) | (unit & 0x1F), event & 0xFFFF, bx & 0xFFF,
             fe_status & 0xFFFF] + [s & 0xFFFF for s in samples])


def flags_payload(event, flags):
    vector = 0
    for t, flag in enumerate(flags):
        vector |= (flag & 7) << (3 * t)
    return [tag_word(MSG_FLAGS, event)] + [(vector >> (16 * k)) & 0xFFFF
                                           for k in range(FLAGS_WORDS)]


def tower_word(tower, flag, et):
    return ((tower & 0x1F) << 11) | ((flag & 7) << 8) | (et & 0xFF)


def primitives_payloads(event, tower_words):
    return [[tag_word(MSG_PRIMITIVES, event)]
            + list(tower_words[PRIM_WORDS * m:PRIM_WORDS * (m + 1)])
            for m in range(PRIM_MESSAGES)]


def _vector_words(vector, count):
    return [(vector >> (16 * k)) & 0xFFFF for k in range(count)]


def _pack_block(view, rows, cols, base):
    vector = 0
    width = len(cols)
    for i, r in enumerate(rows):
        for j, c in enumerate(cols):
            vector |= (view.get((r, c), 0) & 7) << (base + 3 * (width * i + j))
    return vector


def ew_payload(event, view, cols, valid, msg_type=MSG_NEIGHBOR_EW):
    """East or west message: the two columns nearest the receiver."""
    vector = _pack_block(view, _OWN_ROWS, cols, 0) if valid else 0
    vector |= int(valid) << 24
    return [tag_word(msg_type, event)] + _vector_words(vector, EW_WORDS)


def ns_payload(event, view, rows, own_valid, west_valid, east_valid):
    """North or south message: own rows in words 0 to 2, the two relayed
    corners in words 3 and 4."""
    vector = 0
    if own_valid:
        vector |= _pack_block(view, rows, _OWN_COLS, 0)
    if west_valid:
        vector |= _pack_block(view, rows, _WEST_COLS, 48)
    if east_valid:
        vector |= _pack_block(view, rows, _EAST_COLS, 60)
    vector |= (int(own_valid) << 36) | (int(west_valid) << 72) \
        | (int(east_valid) << 73)
    return [tag_word(MSG_NEIGHBOR_NS, event)] + _vector_words(vector, NS_WORDS)


def old_ns_payload(event, view, rows, own_valid, west_valid, east_valid):
    """North or south message of release 1.1 (type 0x5, CRC-32)."""
    vector = 0
    if own_valid:
        vector |= _pack_block(view, rows, _OWN_COLS, 0)
    if west_valid:
        vector |= _pack_block(view, rows, _WEST_COLS, 36)
    if east_valid:
        vector |= _pack_block(view, rows, _EAST_COLS, 48)
    vector |= (int(own_valid) << 60) | (int(west_valid) << 61) \
        | (int(east_valid) << 62)
    return [tag_word(MSG_OLD_NS, event)] + _vector_words(vector,
                                                         OLD_NS_WORDS)


def outgoing_messages(event, view, own_valid, west_valid, east_valid,
                      old=False):
    """Payloads this board sends on its four neighbor outputs.

    view holds the board's own towers and its W and E parts in its own
    coordinates. A part that is not valid is sent as zero flags. old gives
    the messages of a board of release 1.1.
    """
    ns = old_ns_payload if old else ns_payload
    ew_type = MSG_OLD_EW if old else MSG_NEIGHBOR_EW
    return {
        "nbr_n": ns(event, view, (2, 3), own_valid, west_valid, east_valid),
        "nbr_s": ns(event, view, (0, 1), own_valid, west_valid, east_valid),
        "nbr_e": ew_payload(event, view, (4, 5), own_valid, ew_type),
        "nbr_w": ew_payload(event, view, (0, 1), own_valid, ew_type),
    }


# Each input lane is the opposite output of the neighbor across it. The
# neighbor's coordinates are ours shifted by the offset below.
LINK_OFFSET = {"nbr_n": (4, 0), "nbr_s": (-4, 0), "nbr_e": (0, 6),
               "nbr_w": (0, -6)}
LINK_OPPOSITE = {"nbr_n": "nbr_s", "nbr_s": "nbr_n", "nbr_e": "nbr_w",
                 "nbr_w": "nbr_e"}


def shifted_view(view, offset):
    dr, dc = offset
    return {(r - dr, c - dc): flag for (r, c), flag in view.items()}


def incoming_payload(link, event, truth, valid, old=False):
    """Payload that the neighbor across link sends to this board.

    truth maps our extended coordinates to flags; valid maps the parts of
    the link (LINK_PARTS order) to their valid bits.
    """
    neighbor_view = shifted_view(truth, LINK_OFFSET[link])
    own, west, east = _valid_triplet(link, valid)
    sent = outgoing_messages(event, neighbor_view, own, west, east, old)
    return sent[LINK_OPPOSITE[link]]


def _valid_triplet(link, valid):
    parts = LINK_PARTS[link]
    if len(parts) == 1:
        return valid[parts[0]], False, False
    own, west, east = parts
    return valid[own], valid[west], valid[east]


def decode_incoming(link, payload):
    """Part flags and valid bits from an incoming neighbor message."""
    words = payload[1:]
    vector = 0
    for k, w in enumerate(words):
        vector |= w << (16 * k)
    flags = {}
    valid = {}
    if link in ("nbr_e", "nbr_w"):
        part = LINK_PARTS[link][0]
        cols = _EAST_COLS if link == "nbr_e" else _WEST_COLS
        valid[part] = bool(vector >> 24 & 1)
        for row in _OWN_ROWS:
            for j, col in enumerate(cols):
                flags[(row, col)] = (vector >> (3 * (2 * row + j))) & 7
        return flags, valid
    rows = _NORTH_ROWS if link == "nbr_n" else _SOUTH_ROWS
    own, west, east = LINK_PARTS[link]
    if message_type(payload) == MSG_OLD_NS:
        valid_bits, west_base, east_base = (60, 61, 62), 36, 48
    else:
        valid_bits, west_base, east_base = (36, 72, 73), 48, 60
    for part, bit in zip((own, west, east), valid_bits):
        valid[part] = bool(vector >> bit & 1)
    for i, row in enumerate(rows):
        for col in _OWN_COLS:
            flags[(row, col)] = (vector >> (3 * (6 * i + col))) & 7
        for j, col in enumerate(_WEST_COLS):
            flags[(row, col)] = (vector >> (west_base + 3 * (2 * i + j))) & 7
        for j, col in enumerate(_EAST_COLS):
            flags[(row, col)] = (vector >> (east_base + 3 * (2 * i + j))) & 7
    return flags, valid


# ============================================================================
# Configuration agreement
# ============================================================================
# Each lane faces the part of its own neighbor, and the north and south
# lanes also the two corners that neighbor relays.
LINK_OWN_PART = {"nbr_n": "N", "nbr_e": "E", "nbr_s": "S", "nbr_w": "W"}
LINK_CORNERS = {"nbr_n": ("NW", "NE"), "nbr_s": ("SW", "SE")}

CONFIG_WINDOW = 1 << 0
CONFIG_NEAR = 1 << 4
CONFIG_WEST = 1 << 5
CONFIG_EAST = 1 << 6

STATE_NONE = 0
STATE_AGREED = 1
STATE_DIFFERS = 2
STATE_OLDER = 3

FIELD_VERSION = 1 << 2
FIELD_MAP_DEADLINE = 1 << 3
FIELD_RELAY_DEADLINE = 1 << 4
FIELD_WINDOW = 1 << 5
FIELD_CLASS_TABLE = 1 << 6
FIELD_ABSENCE = 1 << 7


def config_payload(map_deadline, relay_deadline, class_table, last_word,
                   version=CONFIG_FORMAT):
    return [tag_word(MSG_CONFIG, version), map_deadline & 0xFFFF,
            relay_deadline & 0xFFFF, class_table & 0xFFFF, last_word & 0xFFFF]


def sent_config(cfg, link):
    """Configuration message this board sends on its output link."""
    word = int(cfg.window_5x5) | int(cfg.absent(LINK_OWN_PART[link])) << 4
    if link in LINK_CORNERS:
        word |= int(cfg.absent("W")) << 5 | int(cfg.absent("E")) << 6
    return config_payload(cfg.map_deadline, cfg.relay_deadline,
                          cfg.class_table, word)


def agreeing_config(cfg, link):
    """Configuration message that the neighbor across link sends when its
    settings agree with cfg and it takes this board as present."""
    word = int(cfg.window_5x5)
    if link in LINK_CORNERS:
        west, east = LINK_CORNERS[link]
        word |= int(cfg.absent(west)) << 5 | int(cfg.absent(east)) << 6
    return config_payload(cfg.map_deadline, cfg.relay_deadline,
                          cfg.class_table, word)


def config_differences(cfg, link, payload):
    """CONFIG_STATUS field bits in which a received configuration message
    differs from the own settings."""
    _, map_deadline, relay_deadline, class_table, word = payload
    fields = 0
    if payload[0] & 0xFFF != CONFIG_FORMAT:
        fields |= FIELD_VERSION
    if map_deadline != cfg.map_deadline & 0xFFFF:
        fields |= FIELD_MAP_DEADLINE
    if relay_deadline != cfg.relay_deadline & 0xFFFF:
        fields |= FIELD_RELAY_DEADLINE
    if word & CONFIG_WINDOW != int(cfg.window_5x5):
        fields |= FIELD_WINDOW
    if class_table != cfg.class_table & 0xFFFF:
        fields |= FIELD_CLASS_TABLE
    absence = bool(word & CONFIG_NEAR) or cfg.absent(LINK_OWN_PART[link])
    if link in LINK_CORNERS:
        west, east = LINK_CORNERS[link]
        absence = (absence or bool(word & CONFIG_WEST) != cfg.absent(west)
                   or bool(word & CONFIG_EAST) != cfg.absent(east))
    if absence:
        fields |= FIELD_ABSENCE
    return fields


def link_present(cfg, link):
    """A lane is present unless all of its parts are set absent."""
    return not all(cfg.absent(p) for p in LINK_PARTS[link])


class ConfigAgreement:
    """Stored configuration message, older-release bit and latched state of
    one neighbor input."""

    def __init__(self, link):
        self.link = link
        self.latched = None
        self.clear()

    def clear(self):
        self.stored = None
        self.older = False

    def live(self, cfg):
        """(state, field bits) against the own settings of the moment."""
        if self.older:
            return STATE_OLDER, 0
        if self.stored is None:
            return STATE_NONE, 0
        fields = config_differences(cfg, self.link, self.stored)
        return (STATE_DIFFERS, fields) if fields else (STATE_AGREED, 0)

    def settle(self, cfg, run_enable):
        """Latch a difference or an older release while run enable is set,
        drop the latch when it is clear."""
        if not run_enable:
            self.latched = None
            return
        state = self.live(cfg)
        if self.latched is None and state[0] in (STATE_DIFFERS, STATE_OLDER):
            self.latched = state

    def report(self, cfg):
        return self.latched if self.latched is not None else self.live(cfg)


def config_status_word(states):
    """CONFIG_STATUS from (state, field bits) of lanes N, E, S and W."""
    word = 0
    for lane, (state, fields) in enumerate(states):
        if state != STATE_DIFFERS:
            fields = 0
        word |= ((state & 3) | fields) << (8 * lane)
    return word


# ============================================================================
# Strobe offset monitor
# ============================================================================
OFFSET_BLOCK = 64


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def sign_extend16(value):
    return to_signed(value, 16) & 0xFFFFFFFF


class OffsetMonitor:
    """Least and greatest offset and late bit of one neighbor input."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.least = 0x7FFF
        self.greatest = -0x8000
        self.count = 0
        self.block_least = 0x7FFF
        self.late = False

    def measure(self, offset, limit):
        """Take one measured tag; True when it ends a late block."""
        offset = saturate16(offset)
        self.least = min(self.least, offset)
        self.greatest = max(self.greatest, offset)
        self.block_least = min(self.block_least, offset)
        self.count += 1
        if self.count < OFFSET_BLOCK:
            return False
        self.late = self.block_least > to_signed(limit, 16)
        self.count = 0
        self.block_least = 0x7FFF
        return self.late

    def registers(self):
        return sign_extend16(self.least), sign_extend16(self.greatest)


# ============================================================================
# Event fragment
# ============================================================================
UNKNOWN = None


@dataclass
class EventRecord:
    """Everything the builder needs for one event.

    frames[u] is the payload of unit u, or None when the unit is missing.
    A field set to UNKNOWN is written as ???? in the expected output.
    """
    event: int
    bx: object
    own_flags: object
    tower_words: object
    part_state: dict
    neighbor_flags: dict
    frames: list
    made_at_deadline: bool = False
    frame_unlocked: object = 0
    link_unlocked: object = 0
    missing_units: object = field(default=None)

    def missing_mask(self):
        if self.missing_units is not None:
            return self.missing_units
        return sum(1 << u for u in range(UNITS) if self.frames[u] is None)


def event_status(cfg, record):
    status = int(record.own_flags is None)
    status |= int(record.tower_words is None) << 1
    for part in PARTS:
        if record.part_state.get(part) == MISSING:
            status |= 1 << (2 + PART_BIT[part])
    status |= int(record.made_at_deadline) << 10
    status |= int(cfg.window_5x5) << 11
    return status


def unit_sections(cfg, record, entries):
    sections = []
    for u in range(UNITS):
        frame = record.frames[u]
        if frame is None:
            continue
        entry = entries[u]
        if entry.marked:
            sections.append([(SECTION_FULL << 14) | u] + list(frame))
        elif entry.class_code == CLASS_MEDIUM:
            mask = keep_mask(cfg, frame, u)
            words = [(SECTION_ZS << 14) | u, mask & 0xFFFF, mask >> 16]
            for c in range(CRYSTALS):
                if mask >> c & 1:
                    start = FRAME_HEADER_WORDS + SAMPLES * c
                    words += frame[start:start + SAMPLES]
            sections.append(words)
    return sections


def _split_mask(mask):
    if mask is UNKNOWN:
        return [UNKNOWN, UNKNOWN]
    return [mask & 0xFFFF, (mask >> 16) & 0xFF]


def build_fragment(cfg, record):
    """Fragment words; UNKNOWN where the word cannot be predicted."""
    entries = make_map(cfg, record.own_flags, record.part_state,
                       record.neighbor_flags)
    sections = unit_sections(cfg, record, entries)
    length = (FRAGMENT_HEADER_WORDS + TOWERS + FRAGMENT_MAP_WORDS
              + sum(len(s) for s in sections) + 1)
    event = record.event & EVENT_MASK
    bx = UNKNOWN if record.bx is UNKNOWN else record.bx & 0xFFF
    link_word = (UNKNOWN if record.link_unlocked is UNKNOWN
                 else record.link_unlocked & 0x1F)

    words = [
        0xE100 | (cfg.board_id & 0xFF),
        event >> 16,
        event & 0xFFFF,
        bx,
        event_status(cfg, record),
    ]
    words += _split_mask(record.missing_mask())
    words += _split_mask(record.frame_unlocked)
    words += [link_word, length]

    if record.tower_words is None:
        words += [(t << 11) for t in range(TOWERS)]
    else:
        words += list(record.tower_words)
    words += map_words(entries)
    for section in sections:
        words += section
    words.append(0xF000 | (event & 0xFFF))
    assert len(words) == length
    return words


def fragment_sections(words):
    """Split a fragment into header fields and unit sections; raise on a
    malformed fragment."""
    if len(words) < FRAGMENT_HEADER_WORDS + TOWERS + FRAGMENT_MAP_WORDS + 1:
        raise ValueError("fragment shorter than its fixed part")
    if words[0] >> 8 != 0xE1:
        raise ValueError("bad marker word %04x" % words[0])
    if words[10] != len(words):
        raise ValueError("length word %d, fragment %d words"
                         % (words[10], len(words)))
    event = (words[1] << 16) | words[2]
    if words[-1] != 0xF000 | (event & 0xFFF):
        raise ValueError("bad trailer %04x" % words[-1])
    sections = {}
    index = FRAGMENT_HEADER_WORDS + TOWERS + FRAGMENT_MAP_WORDS
    end = len(words) - 1
    missing = words[5] | (words[6] << 16)
    last_unit = -1
    while index < end:
        head = words[index]
        kind, unit = head >> 14, head & 0x1F
        if head & 0x3FE0 or unit >= UNITS or unit <= last_unit:
            raise ValueError("bad section header %04x" % head)
        if missing >> unit & 1:
            raise ValueError("section for missing unit %d" % unit)
        if kind == SECTION_FULL:
            size = 1 + FRAME_WORDS
        elif kind == SECTION_ZS:
            mask = words[index + 1] | (words[index + 2] << 16)
            size = 3 + SAMPLES * bin(mask).count("1")
        else:
            raise ValueError("bad section kind in %04x" % head)
        if index + size > end:
            raise ValueError("section of unit %d runs past the trailer" % unit)
        sections[unit] = words[index:index + size]
        index += size
        last_unit = unit
    return event, sections


# ============================================================================
# DAQ packets
# ============================================================================
def cut_packets(words, event, sequence):
    """Packets of one fragment: packet header followed by fragment words."""
    chunks = [words[i:i + PACKET_PAYLOAD_WORDS]
              for i in range(0, len(words), PACKET_PAYLOAD_WORDS)]
    if len(chunks) > MAX_PACKETS:
        raise ValueError("fragment needs %d packets" % len(chunks))
    packets = []
    for index, chunk in enumerate(chunks):
        last = int(index == len(chunks) - 1)
        header = [(last << 15) | (index << 8) | ((event >> 16) & 0xFF),
                  event & 0xFFFF, (sequence + index) & 0xFFFF, 2 * len(chunk)]
        packets.append(header + list(chunk))
    return packets


ETHERNET_MIN_PAYLOAD = 46


def packet_wire_bytes(fragment_bytes):
    """Bytes on the wire: preamble, Ethernet, IPv4, UDP, packet header,
    fragment bytes, FCS and interframe gap."""
    udp_payload = 2 * PACKET_HEADER_WORDS + fragment_bytes
    ethernet_payload = max(ETHERNET_MIN_PAYLOAD, 20 + 8 + udp_payload)
    return 8 + 14 + ethernet_payload + 4 + 12

