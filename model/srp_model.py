# ============================================================================
# srp_model.py : bit-exact model of the selective-readout board
# ============================================================================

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
MSG_NEIGHBOR_EW = 0x4
MSG_NEIGHBOR_NS = 0x5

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
NS_WORDS = 4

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


def crc_words(words):
    crc = crc32_words(words)
    return [crc >> 16, crc & 0xFFFF]


def hex_word(word):
    return "%04x" % (word & 0xFFFF)


def message_tokens(payload):
    """SOF, payload, two CRC words and EOF as lane tokens."""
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
REG_WEIGHT = 0x1018
REG_STATUS = 0x1040
REG_EVENT_NUMBER = 0x1041
REG_FRAME_LOCKED = 0x1042
REG_LINK_STATUS = 0x1043
REG_CORE_COUNTERS = 0x1050
REG_LANE_FRAMES = 0x1100
REG_LANE_ERRORS = 0x1120
REG_THRESHOLD_TABLE = 0x2000

# threshold table: crystal c of unit u at REG_THRESHOLD_TABLE + 32u + c
TABLE_STRIDE = 32
TABLE_ENTRIES = UNITS * CRYSTALS

ID_CODE = 0x41524453
VERSION_CODE = 0x00010001


@dataclass
class Config:
    board_id: int = 0
    neighbor_absent: int = 0
    class_table: int = 0xAA50
    map_deadline: int = 750
    relay_deadline: int = 608
    warning_level: int = 10
    busy_level: int = 12
    bx_phase: int = 1
    frame_timeout: int = 200
    prim_timeout: int = 20
    window_5x5: bool = False
    table: tuple = (0,) * TABLE_ENTRIES
    weights: tuple = (0,) * SAMPLES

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


def ew_payload(event, view, cols, valid):
    """East or west message: the two columns nearest the receiver."""
    vector = _pack_block(view, _OWN_ROWS, cols, 0) if valid else 0
    vector |= int(valid) << 24
    return [tag_word(MSG_NEIGHBOR_EW, event)] + _vector_words(vector, EW_WORDS)


def ns_payload(event, view, rows, own_valid, west_valid, east_valid):
    """North or south message: own rows and the two relayed corners."""
    vector = 0
    if own_valid:
        vector |= _pack_block(view, rows, _OWN_COLS, 0)
    if west_valid:
        vector |= _pack_block(view, rows, _WEST_COLS, 36)
    if east_valid:
        vector |= _pack_block(view, rows, _EAST_COLS, 48)
    vector |= (int(own_valid) << 60) | (int(west_valid) << 61) \
        | (int(east_valid) << 62)
    return [tag_word(MSG_NEIGHBOR_NS, event)] + _vector_words(vector, NS_WORDS)


def outgoing_messages(event, view, own_valid, west_valid, east_valid):
    """Payloads this board sends on its four neighbor outputs.

    view holds the board's own towers and its W and E parts in its own
    coordinates. A part that is not valid is sent as zero flags.
    """
    return {
        "nbr_n": ns_payload(event, view, (2, 3), own_valid, west_valid,
                            east_valid),
        "nbr_s": ns_payload(event, view, (0, 1), own_valid, west_valid,
                            east_valid),
        "nbr_e": ew_payload(event, view, (4, 5), own_valid),
        "nbr_w": ew_payload(event, view, (0, 1), own_valid),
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


def incoming_payload(link, event, truth, valid):
    """Payload that the neighbor across link sends to this board.

    truth maps our extended coordinates to flags; valid maps the parts of
    the link (LINK_PARTS order) to their valid bits.
    """
    neighbor_view = shifted_view(truth, LINK_OFFSET[link])
    own, west, east = _valid_triplet(link, valid)
    sent = outgoing_messages(event, neighbor_view, own, west, east)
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
    valid[own] = bool(vector >> 60 & 1)
    valid[west] = bool(vector >> 61 & 1)
    valid[east] = bool(vector >> 62 & 1)
    for i, row in enumerate(rows):
        for col in _OWN_COLS:
            flags[(row, col)] = (vector >> (3 * (6 * i + col))) & 7
        for j, col in enumerate(_WEST_COLS):
            flags[(row, col)] = (vector >> (36 + 3 * (2 * i + j))) & 7
        for j, col in enumerate(_EAST_COLS):
            flags[(row, col)] = (vector >> (48 + 3 * (2 * i + j))) & 7
    return flags, valid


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

