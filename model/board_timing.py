# ============================================================================
# board_timing.py : message timing and event decisions of one board
# ============================================================================

from dataclasses import dataclass, field

import gen_test_messages as tm
import link_scan as ls
import srp_model as srp

# ============================================================================
# Rates and latencies, ns
# ============================================================================
BX_NS = 25.0
CORE_NS = 25.0 / 3
FRAME_WORD_NS = 100.0 / 3          # 20 line bits at 600 Mb/s
SLOW_WORD_NS = 250.0 / 3           # 20 line bits at 240 Mb/s
DAQ_BYTE_NS = 8.0
PAUSE_QUANTUM_NS = 512.0

FLAG_LATENCY_NS = 1000.0           # accept to flags message ready (assumed)
FRAME_LATENCY_NS = 1000.0          # accept to frame ready at the front end
RX_LATENCY_NS = 100.0              # end of message to decided at the board
IDLE_WORDS = 1                     # idles left between messages on a lane
MARGIN_NS = 500.0
TICK_NS = 1000.0                   # timeouts count whole microseconds
FILTER_NS = 1000.0
# A frame is visible in its lane FIFO only after its CRC has passed, and the
# bank writer then copies its 254 entries at one per core cycle.
FRAME_COPY_NS = srp.FRAME_WORDS * CORE_NS
BUILD_START_NS = 500.0
DAQ_BUFFER_WORDS = 4096
PAUSE_RX_NS = 1500.0

# Bounds on behavior inside the board that the stimulus cannot see. Every
# case keeps its traffic clear of these windows.
LINK_UNLOCK_NS = 2000.0            # first code error to lane unlocked
GROUP_DETECT_NS = 1000.0           # forwarded clock stopped to group reset
GROUP_RELOCK_NS = 30000.0          # clock back to group relocked
CORE_RESET_MIN_NS = 3000.0         # RESET_CONTROL write to core released
CORE_RESET_MAX_NS = 20000.0
SYS_RECOVERY_NS = 30000.0          # oscillator back to control port working
SYS_ONSET_NS = 1000.0              # oscillator stopped to system reset
ETHRX_RECOVERY_NS = 5000.0         # receive clock back to receiver working
REG_LATENCY_NS = 5000.0            # request sent to register written
REG_EXECUTE_NS = 2500.0            # request sent to command executed
# The control port takes the case accesses one request at a time, up to 64
# commands each, at about 0.42 us a command (measured, 2.0 us spare a request)
COMMAND_NS = 450.0
REQUEST_NS = 2000.0
REQUEST_COMMANDS = 64
QUEUE_SLACK_NS = 3000.0
# A read of a character error count holds the errors that reached the
# counter block up to 157 core cycles before its answer, and the read itself
# waits for the counter scan.
COUNTER_SETTLE_NS = 157 * CORE_NS + RX_LATENCY_NS
COUNTER_READ_NS = tm.COUNTER_READ_NS
LINK_RELOCK_NS = 30000.0           # core released to its lanes relocked
# After the core reset the register port stays down while the threshold
# table is cleared, 768 core cycles and the bridge's synchronizer.
TABLE_CLEAR_NS = 768 * CORE_NS + 500.0
CORE_DOWN_MAX_NS = CORE_RESET_MAX_NS + TABLE_CLEAR_NS

# ============================================================================
# Exchange cycles of the RTL
# ============================================================================
# Lowest and highest count in 240 Mb/s bit periods (half a core cycle) over
# twenty input phases, as measured at the pins of flag_exchange by
# tests/unit/exchange/tb_exchange_timing.sv (run.sh timing). A message ends
# with the last bit of its end word at the pin, a body or step starts with
# the first bit of its first word, and a decision counts from the edge at
# which the map and transmitters see it. The tag counts run from the
# sender's sampled accept to the first bit of the tag at its pin, and from
# there to the cycle in which the receiver takes the tag.
BIT_NS = SLOW_WORD_NS / 20
EXCHANGE_BITS = {
    "rx_flags":     (31, 32),      # flags message end to its decision
    "rx_north":     (31, 32),      # neighbor message end to its decision
    "rx_east":      (31, 32),
    "rx_south":     (31, 32),
    "rx_west":      (31, 32),
    "tx_side":      (26, 46),      # own flags decision to east or west body
    "tx_own":       (30, 50),      # own flags decision to the own rows
    "tx_relay":     (26, 46),      # later corner decision to the corner step
    "map_last":     (8, 8),        # last decision to the map
    "relay_action": (30, 52),      # relay deadline to a corner step
    "relay_both":   (34, 56),      # relay deadline to both steps at once
    "relay_side":   (30, 50),      # relay deadline to east or west body
    "map_action":   (10, 16),      # map deadline to the map
    "tx_gap":       (20, 20),      # end of a message to the next start
    "tx_queue":     (60, 60),      # end of a message to a waiting body
    "side_tail":    (80, 80),      # east or west body to the message end
    "relay_tail":   (80, 80),      # corner step to the message end
    "tx_tag":       (40, 58),      # sampled accept to the tag
    "rx_tag":       (47, 48),      # tag to the cycle the offset counts to
}
ROWS_BITS = 3 * 20                 # own rows, first word to the corner words
ACCEPT_SAMPLE_NS = 4 * CORE_NS     # strobe at the pin to the sampled accept
CABLE_NS = 50.0                    # neighbor cable (assumed)

# The store port serves one release a core cycle, east and west bodies
# first, then the corner steps, then the own rows, and a map takes the port
# for one cycle. A request can be held two slots by a release of another
# event already picked and a map, when another event's request came up to
# four slots before it or its map is made within twelve slots after it. A
# corner step or an own-row step also lets the releases of another event
# that go first in the order, requested up to two slots after it, pass.
# The measured counts hold each event's own order, and the deadline counts
# take every lane due at once, except relay_action, whose own rows had gone.
PORT_SLOT_BITS = 2
PORT_BEFORE_BITS = 4 * PORT_SLOT_BITS
PORT_AFTER_BITS = 2 * PORT_SLOT_BITS
PORT_MAP_BITS = 12 * PORT_SLOT_BITS
PORT_HOLD_BITS = 2 * PORT_SLOT_BITS
PORT_AHEAD_BITS = 2 * PORT_SLOT_BITS


def exchange_ns(name, highest=True):
    low, high = EXCHANGE_BITS[name]
    return (high if highest else low) * BIT_NS


UNCERTAIN = "uncertain"

# Receiver lock: 128 clean words, and 4 code errors within 256 characters to
# unlock. A disparity error counts against the lock only while it is gained.
LOCK_WORDS = 128
UNLOCK_CODE_ERRORS = 4
UNLOCK_CHARS = 256

# header word 9: neighbor lanes in bits 3 to 0, the flag lane in bit 4
LINK_UNLOCK_BIT = dict(srp.LINK_INDEX, flag=4)


class CaseError(Exception):
    pass


def tokens_words(tokens):
    count = 0
    skip = False
    for k, token in enumerate(tokens):
        if skip:
            skip = False
            continue
        if token == "gap":
            count += int(tokens[k + 1])
            skip = True
        else:
            count += 1
    return count


def expand_gaps(tokens):
    """Tokens one per lane word, with each gap written out as idles."""
    words = []
    k = 0
    while k < len(tokens):
        if tokens[k] == "gap":
            words += ["IDLE"] * int(tokens[k + 1])
            k += 2
        else:
            words.append(tokens[k])
            k += 1
    return words


def line_errors(tokens):
    """(character, kind) of the character errors of a line burst, counted
    from its first character, as the line model receives the burst between
    idle words."""
    words = ["IDLE"] + expand_gaps(tokens) + ["IDLE"]
    return [(char - 2, kind) for char, kind in tm.character_errors(words)]


def unlock_char(errors):
    """Character of the code error at which a locked receiver unlocks, or
    None. Disparity errors never count."""
    codes = []
    for char, kind in errors:
        if kind != "code":
            continue
        codes.append(char)
        if (len(codes) >= UNLOCK_CODE_ERRORS
                and codes[-1] - codes[-UNLOCK_CODE_ERRORS] < UNLOCK_CHARS):
            return char
    return None


def unlock_word(tokens):
    """Word of a line burst at which a locked receiver unlocks, or None."""
    char = unlock_char(line_errors(tokens))
    return None if char is None else char // 2


def last_error_word(tokens):
    found = [k for k, token in enumerate(expand_gaps(tokens))
             if token in ("BADCODE", "BADDISP")]
    return found[-1] if found else None


# ============================================================================
# Messages and events
# ============================================================================
@dataclass(eq=False)
class Message:
    lane: str
    kind: str
    event: object                  # event the message was sent for
    tokens: list
    good: bool = True
    ready: float = 0.0
    number: int = 0                # event number field as sent
    start: float = None
    end: float = None
    lost: bool = False
    payload: list = None

    rx_ns: float = RX_LATENCY_NS

    def arrival(self):
        return self.end + self.rx_ns


@dataclass(eq=False)
class Event:
    index: int
    epoch: int
    number: int
    bx: int
    time: float
    bx_value: object
    plan: object
    cfg: object
    record: object = None
    map_entries: list = None
    map_time: float = 0.0
    prim_time: float = 0.0
    unit_time: float = 0.0
    fragment: list = None
    ready: float = 0.0
    build_start: float = 0.0
    release: float = None
    delivered: bool = False
    lost: bool = False
    words: int = 0
    packets: list = field(default_factory=list)
    outgoing: dict = field(default_factory=dict)
    outgoing_time: dict = field(default_factory=dict)
    daq_end: float = 0.0
    packet_times: list = field(default_factory=list)
    packet_fates: list = field(default_factory=list)
    cut_packet: int = None


@dataclass
class Decision:
    state: str
    low: float
    high: float


@dataclass
class Burst:
    """Line errors sent on an idle lane, with the times of the unlock they
    cause: surely unlocked from, earliest relock and surely relocked."""
    lane: str
    start: float
    end: float
    unlocked: float = None
    relock_low: float = None
    relock_high: float = None
    counted: list = field(default_factory=list)      # (character, kind)


def interval_merge(first, second):
    """Merge the decisions of two readings of the rules."""
    state = first.state if first.state == second.state else UNCERTAIN
    return Decision(state, min(first.low, second.low),
                    max(first.high, second.high))


# ============================================================================
# Lane scheduling
# ============================================================================
def schedule_fifo(messages, word_ns, flushes, stops=()):
    """Send messages in list order, each at its ready time or when the lane
    is free. A message not started by a flush of its epoch is dropped. A
    clock stop holds the lane and loses the message it cuts."""
    free = 0.0
    for msg in messages:
        start = max(msg.ready, free)
        if _flushed(msg.event, start, flushes):
            msg.lost = True
            continue
        for stop_start, stop_end in stops:
            if stop_start <= start < stop_end:
                start = stop_end
        duration = tokens_words(msg.tokens) * word_ns
        end = start + duration
        for stop_start, stop_end in stops:
            if start < stop_start < end:
                msg.lost = True
                end += stop_end - stop_start
        msg.start, msg.end = start, end
        free = end + IDLE_WORDS * word_ns
    return [m for m in messages if m.start is not None]


def _flushed(event, start, flushes):
    return any(event.time < t <= start for t in flushes)


def schedule_flag_lane(events, flushes, build):
    """Flags first at every message boundary, then primitives, each kind
    in event order. The choice is made when the previous message ends."""
    flags = []
    prims = []
    for ev in events:
        f, p = build(ev)
        flags += f
        prims += p
    boundary = 0.0
    sent = []
    while flags or prims:
        heads = [q[0] for q in (flags, prims) if q]
        ready_now = [m for m in heads if m.ready <= boundary]
        if ready_now:
            msg = ready_now[0]
        else:
            msg = min(heads, key=lambda m: (m.ready, m.kind != "flags"))
        if flags and flags[0] is msg:
            flags.pop(0)
        else:
            prims.pop(0)
        start = max(boundary + IDLE_WORDS * SLOW_WORD_NS if sent else 0.0,
                    msg.ready)
        if _flushed(msg.event, start, flushes):
            msg.lost = True
            continue
        if msg.tokens is None:
            continue
        msg.start = start
        msg.end = start + tokens_words(msg.tokens) * SLOW_WORD_NS
        boundary = msg.end
        sent.append(msg)
    return sent


# ============================================================================
# Decisions on message lanes
# ============================================================================
def decide_messages(events, entries, key, deadline_of, unlocked=None,
                    count=1, in_turn=False):
    """Present or missing per event for one kind of message.

    entries are (time, event or None, good, extra) in arrival order, where
    event is the event the message was sent for. key(event) gives what the
    receiver matches (the tag). count is the number of good messages that
    make the event present. A bad message is read two ways: it marks an
    event missing, or it is ignored. The result is the merged decision per
    event. The event a bad message marks is the oldest undecided one, or
    with in_turn the due event, whose messages are due in lane order.
    """
    results = []
    for bad_marks in (True, False):
        results.append(_walk_messages(events, entries, key, deadline_of,
                                      unlocked, count, bad_marks, in_turn))
    merged = {}
    for ev in events:
        merged[ev.index] = interval_merge(results[0][ev.index],
                                          results[1][ev.index])
    return merged


def _walk_messages(events, entries, key, deadline_of, unlocked, count,
                   bad_marks, in_turn=False):
    """With in_turn, due is the position of the due event in accept order
    and seen the messages counted for it, good or bad. It advances by one
    when count have been seen, and moves to the event of a good message
    that is taken, when that is another event. A bad message makes the due event and
    every older undecided one missing, or decides nothing when the due
    event is already decided. The restart of the due event at an unlock is
    left out, as no case sends messages on a lane that unlocks."""
    decided = {}
    good = {ev.index: 0 for ev in events}
    accepted = []
    due, seen = 0, 0
    items = [(ev.time, 0, ev) for ev in events]
    items += [(t, 1, (ev, ok)) for t, ev, ok, _ in entries]
    items += [(deadline_of(ev), 2, ev) for ev in events]
    items.sort(key=lambda item: (item[0], item[1]))
    undecided = []
    for t, what, data in items:
        if what == 0:
            accepted.append(data)
            if unlocked is not None and unlocked(t):
                decided[data.index] = Decision(srp.MISSING, t, t)
            else:
                undecided.append(data)
        elif what == 2:
            if data in undecided:
                undecided.remove(data)
                decided[data.index] = Decision(srp.MISSING, t, t)
        else:
            sent_for, ok = data
            if ok:
                match = [ev for ev in undecided
                         if sent_for is not None and key(ev) == key(sent_for)]
                if not match:
                    # dropped, and still one of the due event's messages
                    if (in_turn and sent_for is not None
                            and due < len(accepted)
                            and key(accepted[due]) == key(sent_for)):
                        due, seen = _count_due(due, seen, count)
                    continue
                target = match[0]
                for older in list(undecided):
                    if older is target:
                        break
                    undecided.remove(older)
                    decided[older.index] = Decision(srp.MISSING, t, t)
                good[target.index] += 1
                if good[target.index] >= count:
                    undecided.remove(target)
                    decided[target.index] = Decision(srp.PRESENT, t, t)
                if in_turn:
                    position = accepted.index(target)
                    if position == due:
                        due, seen = _count_due(due, seen, count)
                    else:
                        due, seen = position, 1
            elif bad_marks and in_turn:
                if due >= len(accepted):
                    continue
                if accepted[due] in undecided:
                    for older in list(undecided):
                        undecided.remove(older)
                        decided[older.index] = Decision(srp.MISSING, t, t)
                        if older is accepted[due]:
                            break
                due, seen = _count_due(due, seen, count)
            elif bad_marks and undecided:
                oldest = undecided.pop(0)
                decided[oldest.index] = Decision(srp.MISSING, t, t)
    for ev in undecided:
        decided[ev.index] = Decision(srp.MISSING, float("inf"),
                                     float("inf"))
    return decided


def _count_due(due, seen, count):
    seen += 1
    return (due + 1, 0) if seen == count else (due, seen)


# ============================================================================
# Frame decisions per unit
# ============================================================================
def decide_frames(events, entries, timeout_ns, stops, detect_ns, relock_ns,
                  starts=()):
    """Frame decisions of one unit, read with the group unlocking at the
    clock stop and relocking as the clock returns, and read with it
    unlocking detect_ns late and relocking relock_ns late. Each reading is
    made with the timeout firing at its earliest and at its latest whole
    microsecond tick. Returns the merged decisions and the silent intervals
    of every reading."""
    results = []
    silences = []
    for detect, relock in ((0.0, 0.0), (detect_ns, relock_ns)):
        for early in (TICK_NS, 0.0):
            decided, silent = _walk_frames(events, entries, timeout_ns - early,
                                           stops, detect, relock, starts)
            results.append(decided)
            silences.append(silent)
    merged = {}
    for ev in events:
        decision = results[0][ev.index]
        for other in results[1:]:
            decision = interval_merge(decision, other[ev.index])
        merged[ev.index] = decision
    return merged, silences


def _walk_frames(events, entries, timeout_ns, stops, detect_ns, relock_ns,
                 starts=()):
    """One reading of the frame rules. starts are the times of the start
    words on the lane. After a timeout decision on a locked lane the unit
    counts as unlocked until the next start word."""
    items = [(ev.time, 1, ev) for ev in events]
    items += [(ev.time + timeout_ns, 4, ev) for ev in events]
    items += [(t, 2, (number, ok)) for t, number, ok in entries]
    items += [(t, 5, None) for t in starts]
    for start, end in stops:
        items.append((start + detect_ns, 0, None))
        items.append((end + relock_ns, 3, None))
    items.sort(key=lambda item: (item[0], item[1]))
    decided = {}
    undecided = []
    locked = True
    silent = False
    silences = []
    for t, what, data in items:
        if what == 0:
            locked = False
            for ev in undecided:
                decided[ev.index] = Decision(srp.MISSING, t, t)
            undecided = []
        elif what == 3:
            locked = True
        elif what == 5:
            if silent:
                silent = False
                silences[-1][1] = t
        elif what == 1:
            if locked and not silent:
                undecided.append(data)
            else:
                decided[data.index] = Decision(srp.MISSING, t, t)
        elif what == 4:
            if data in undecided:
                undecided.remove(data)
                decided[data.index] = Decision(srp.MISSING, t, t)
                if locked:
                    silent = True
                    silences.append([t, float("inf")])
                    for ev in undecided:
                        decided[ev.index] = Decision(srp.MISSING, t, t)
                    undecided = []
        elif locked and not silent:
            number, ok = data
            if ok:
                match = [ev for ev in undecided
                         if ev.number & 0xFFFF == number]
                if not match:
                    continue
                target = match[0]
                for older in list(undecided):
                    if older is target:
                        break
                    undecided.remove(older)
                    decided[older.index] = Decision(srp.MISSING, t, t)
                undecided.remove(target)
                decided[target.index] = Decision(srp.PRESENT, t, t)
            elif undecided:
                oldest = undecided.pop(0)
                decided[oldest.index] = Decision(srp.MISSING, t, t)
    for ev in undecided:
        decided[ev.index] = Decision(srp.MISSING, float("inf"),
                                     float("inf"))
    return decided, silences


# ============================================================================
# DAQ buffer and port
# ============================================================================
class DaqPort:
    """Packet-level timing of the DAQ buffer and the DAQ port."""

    def __init__(self, pauses, outages):
        self.pauses = sorted(pauses)
        self.outages = sorted(outages)       # (start, recovered)
        self.mac_free = 0.0
        self.builder_free = 0.0
        self.queued = []                     # (words, mac_end)

    def outage_at(self, t):
        for start, recovered in self.outages:
            if start <= t < recovered:
                return recovered
        return None

    def _pause_intervals(self):
        """Paused intervals: each PAUSE frame replaces the running timer,
        and a system reset clears it."""
        frames = sorted((sent + PAUSE_RX_NS, quanta)
                        for sent, quanta in self.pauses)
        intervals = []
        for k, (active, quanta) in enumerate(frames):
            end = active + quanta * PAUSE_QUANTUM_NS
            if k + 1 < len(frames):
                end = min(end, frames[k + 1][0])
            for start, _ in self.outages:
                if active <= start < end:
                    end = start
            if end > active:
                intervals.append((active, end))
        return intervals

    def mac_start(self, t):
        # The board takes a PAUSE frame some time after it is sent, so a
        # packet that could start near then may go either side of it.
        for sent, quanta in self.pauses:
            if quanta and sent - MARGIN_NS < t < sent + PAUSE_RX_NS + MARGIN_NS:
                raise CaseError("DAQ packet ready at %.0f ns, close to the "
                                "PAUSE sent at %.0f ns" % (t, sent))
        blocked = self._pause_intervals() + self.outages
        moved = True
        while moved:
            moved = False
            for start, end in blocked:
                if start <= t < end:
                    t = end
                    moved = True
        return t

    def write_event(self, packets, start):
        """Write the packets of one event and send them. Returns the
        commit time of the last packet and each packet's (commit, mac
        start, mac end)."""
        t = max(start, self.builder_free)
        timing = []
        for packet in packets:
            words = len(packet)
            while True:
                recovered = self.outage_at(t)
                if recovered is not None:
                    t = recovered
                t = self._wait_for_space(t, words)
                if self.outage_at(t) is None:
                    break
            write_start = t
            t += words * CORE_NS
            for start_outage, _ in self.outages:
                if write_start < start_outage < t:
                    raise CaseError("DAQ buffer reset while a packet is "
                                    "written at %.0f ns" % start_outage)
            commit = t
            begin = self.mac_start(max(commit, self.mac_free))
            wire = srp.packet_wire_bytes(2 * (words - srp.PACKET_HEADER_WORDS))
            end = begin + wire * DAQ_BYTE_NS
            self.mac_free = end
            self.queued.append((words, end))
            timing.append((commit, begin, end))
        self.builder_free = t
        return t, timing

    def _wait_for_space(self, t, words):
        while True:
            used = sum(w for w, end in self.queued if end > t)
            if used + words <= DAQ_BUFFER_WORDS:
                return t
            t = min(end for w, end in self.queued if end > t)


# ============================================================================
# Register map as seen from the control port
# ============================================================================
SYSTEM_DEFAULTS = {
    srp.REG_ID: srp.ID_CODE,
    srp.REG_VERSION: srp.VERSION_CODE,
    srp.REG_DAQ_ENABLE: 1,
    srp.REG_DEST_PORTS: 50000,
}
SYSTEM_RW = {srp.REG_DAQ_ENABLE, srp.REG_DEST_PORTS}
CFG_ADDRESSES = frozenset(a for a, _ in srp.Config().cfg_registers())
TABLE_ADDRESSES = frozenset(a for a, _ in srp.Config().table_registers())
WRITE_ONLY = {srp.REG_RESET_CONTROL, srp.REG_GROUP_RESET}
GROUP_RESET_COUNTERS = 0x10        # GROUP_RESET bit that clears counters


def _in_flight(reservations, t):
    return any(accept <= t < end for accept, end in reservations)


def valid_address(addr):
    ranges = [(0x0000, 0x001F), (srp.REG_RUN_CONTROL, srp.REG_GROUP_RESET),
              (srp.REG_WEIGHT, srp.REG_WEIGHT + srp.SAMPLES - 1),
              (srp.REG_STATUS, srp.REG_LINK_STATUS),
              (srp.REG_CORE_COUNTERS, srp.REG_CORE_COUNTERS + 47),
              (srp.REG_LANE_FRAMES, srp.REG_LANE_FRAMES + srp.UNITS - 1),
              (srp.REG_LANE_ERRORS, srp.REG_LANE_ERRORS + srp.UNITS - 1),
              (tm.REG_CODE_ERRORS, tm.REG_CODE_ERRORS + ls.TRAINED_LANES - 1),
              (tm.REG_DISPARITY_ERRORS,
               tm.REG_DISPARITY_ERRORS + ls.TRAINED_LANES - 1)]
    return (any(low <= addr <= high for low, high in ranges)
            or addr in TABLE_ADDRESSES)


def is_config(addr):
    return addr in CFG_ADDRESSES or addr in TABLE_ADDRESSES


# ============================================================================
# Case description
# ============================================================================
@dataclass
class EventPlan:
    truth: dict
    et: list
    samples: list
    fe_status: list = field(default_factory=lambda: [0] * srp.UNITS)
    flags_fault: str = None
    flags_gaps: list = field(default_factory=list)
    prims_fault: dict = field(default_factory=dict)
    link_fault: dict = field(default_factory=dict)
    invalid_parts: set = field(default_factory=set)
    frame_fault: dict = field(default_factory=dict)
    frame_gaps: dict = field(default_factory=dict)
    frame_delay: dict = field(default_factory=dict)


@dataclass
class CaseSpec:
    name: str
    seed: int
    cfg: srp.Config
    accepts: list = field(default_factory=list)        # (bx, plan)
    resyncs: list = field(default_factory=list)
    bc0s: list = field(default_factory=list)
    regs: list = field(default_factory=list)           # (t, op, addr, data)
    table_writes: list = field(default_factory=list)   # config lines
    polls: list = field(default_factory=list)          # (t, addr)
    resets: list = field(default_factory=list)         # (domain, start, len)
    pauses: list = field(default_factory=list)
    options: list = field(default_factory=list)
    dead_links: dict = field(default_factory=dict)     # link -> start ns
    raw: list = field(default_factory=list)            # (lane, t, tokens)
    bursts: list = field(default_factory=list)         # (lane, t, tokens)
    report_outstanding: bool = False
    title: str = ""
    sample_edges: bool = False                         # strobe timing lines
    levels: list = field(default_factory=list)         # (line, value, t, t)
    end_limit_ns: float = None
    head_arms: dict = field(default_factory=dict)      # sys reset -> armed
    rtl_neighbors: bool = False                        # neighbors at RTL timing
    margin_ns: float = MARGIN_NS                       # from deadlines
    map_limit_ns: float = None                         # judged by the testbench


# ============================================================================
# Message building
# ============================================================================
def flip_crc(tokens):
    tokens = list(tokens)
    position = len(tokens) - 2
    tokens[position] = srp.hex_word(int(tokens[position], 16) ^ 0x0001)
    return tokens


def insert_gaps(tokens, gaps):
    tokens = list(tokens)
    for position, count in sorted(gaps, reverse=True):
        tokens[position:position] = ["gap", str(count)]
    return tokens


def frame_tokens(payload, fault):
    if fault is None:
        return srp.message_tokens(payload), True
    if fault == "crc":
        return flip_crc(srp.message_tokens(payload)), False
    if fault == "code":
        tokens = srp.message_tokens(payload)
        tokens[101] = "BADCODE"
        return tokens, False
    if fault == "trunc":
        return srp.message_tokens(payload[:120]), False
    if fault == "trunc_nocrc":
        return ["SOF"] + [srp.hex_word(w) for w in payload[:150]] + ["EOF"], \
            False
    if isinstance(fault, tuple) and fault[0] == "number":
        words = list(payload) + srp.crc_words(payload)
        words[1] = fault[1] & 0xFFFF
        return ["SOF"] + [srp.hex_word(w) for w in words] + ["EOF"], False
    raise CaseError("unknown frame fault %r" % (fault,))


def bad_message_tokens(payload, fault):
    if fault is None:
        return srp.message_tokens(payload), True
    if fault == "crc":
        return flip_crc(srp.message_tokens(payload)), False
    raise CaseError("unknown message fault %r" % (fault,))


# ============================================================================
# Board run
# ============================================================================
@dataclass
class Epoch:
    start: float
    end: float = float("inf")
    ended_by: str = ""
    events: list = field(default_factory=list)


def _deadline_state(decision, deadline, what, margin=MARGIN_NS):
    """Input state when its deadline passes, with the time it is decided."""
    if decision.state == srp.PRESENT:
        if decision.low <= deadline - margin:
            return srp.PRESENT, decision.low, decision.low
        if decision.low >= deadline + margin:
            return srp.MISSING, deadline, deadline
        raise CaseError("%s arrives %.0f ns from its deadline"
                        % (what, decision.low - deadline))
    if decision.state == srp.MISSING:
        return (srp.MISSING, min(decision.low, deadline),
                min(decision.high, deadline))
    raise CaseError("%s has no certain decision" % what)


class BoardRun:
    """Runs a case description through the message timing and the board's
    decision rules and collects the stimulus and the expected output."""

    def __init__(self, spec, reservations=None):
        self.spec = spec
        self.reservations = reservations
        self.probe = reservations is not None
        self.events = []
        self.epochs = []
        self.messages = []
        self.outgoing = []
        self.reg_replies = []
        self.poll_replies = []
        self.reg_context = []
        self.max_outstanding = 0
        self.group_stops = {}
        self.sys_outages = []
        self.ethrx_windows = {0: [], 1: []}
        self.core_resets = []
        self.silences = {}
        self.bursts = []

    # ------------------------------------------------------------------
    def run(self):
        # A configuration or run-enable write is refused while any event is
        # outstanding. Whether it is depends only on the events accepted
        # before it, so a first pass that takes every write gives the
        # reservations, and the outcomes are checked against the final run.
        if self.reservations is None and self._config_writes():
            self.reservations = BoardRun(self.spec, []).run()._reserved()
        self._resets()
        self._control()
        self._sources()
        self._decide()
        self._ship()
        self._check_bursts()
        self._throttle()
        self._registers()
        if self._config_writes() and not self.probe:
            final = self._reserved()
            for t in self._config_writes():
                if _in_flight(final, t) != _in_flight(self.reservations, t):
                    raise CaseError("write at %.0f ns: in-flight state differs "
                                    "between passes" % t)
        return self

    def _config_writes(self):
        return [t for t, op, addr, _ in self.spec.regs
                if op == "w" and (is_config(addr)
                                  or addr == srp.REG_RUN_CONTROL)]

    def _reserved(self):
        """(accept, end of reservation) of every event."""
        spans = []
        for epoch in self.epochs:
            for ev in epoch.events:
                end = ev.release if ev.release is not None else epoch.end
                spans.append((ev.time, min(end, epoch.end)))
        return spans

    def _refused(self, t):
        """Whether events are outstanding when a write at t executes."""
        if not self.reservations:
            return False
        for accept, end in self.reservations:
            for edge in (accept, end):
                if t - MARGIN_NS < edge < t + REG_LATENCY_NS + MARGIN_NS:
                    raise CaseError("write at %.0f ns close to an accept or a "
                                    "release at %.0f ns" % (t, edge))
        return _in_flight(self.reservations, t)

    # ------------------------------------------------------------------
    def _resets(self):
        for domain, start, length in self.spec.resets:
            if domain == "core":
                self.core_resets.append(start)
            elif domain == "sys":
                self.sys_outages.append((start,
                                         start + length + SYS_RECOVERY_NS))
            elif domain.startswith("group"):
                group = int(domain[5:])
                self.group_stops.setdefault(group, []).append(
                    (start, start + length))
            elif domain.startswith("ethrx"):
                port = int(domain[5:])
                self.ethrx_windows[port].append(
                    (start, start + length + ETHRX_RECOVERY_NS))
            else:
                raise CaseError("unknown reset domain %s" % domain)
        # a group reset by GROUP_RESET acts within the register latency
        for t, op, addr, data in self.spec.regs:
            if op == "w" and addr == srp.REG_GROUP_RESET:
                for group in range(srp.GROUPS):
                    if data >> group & 1:
                        self.group_stops.setdefault(group, []).append(
                            (t, t + REG_LATENCY_NS))

    # ------------------------------------------------------------------
    def _control(self):
        spec = self.spec
        items = [(0.0, 1, "resync", 0)]
        items += [(bx * BX_NS, 1, "resync", bx) for bx in spec.resyncs]
        items += [(t, 0, "core", None) for t in self.core_resets]
        items += [(bx * BX_NS, 2, "accept", (k, bx, plan))
                  for k, (bx, plan) in enumerate(spec.accepts)]
        for t, op, addr, data in spec.regs:
            if op == "w" and (addr == srp.REG_RUN_CONTROL
                              or is_config(addr)):
                items.append((t, 3, "write", (addr, data)))
            if op == "w" and addr in WRITE_ONLY and not (
                    addr == srp.REG_GROUP_RESET and not data & ~0x1F):
                raise CaseError("pulse registers are driven by reset lines")
        items.sort(key=lambda item: (item[0], item[1]))

        cfg = spec.cfg
        written = set(CFG_ADDRESSES)
        run_enable = True
        waiting = False
        number = 0
        epoch = None
        last_resync_bx = None
        change_times = []
        for t, _, what, data in items:
            if what == "core":
                cfg = srp.Config()
                written = set()
                run_enable = False
                waiting = True
                if epoch is not None:
                    epoch.end, epoch.ended_by = t, "core reset"
                    epoch = None
                change_times.append(t)
            elif what == "write":
                addr, value = data
                change_times.append(t)
                if addr == srp.REG_RUN_CONTROL:
                    if value & 1 and self._refused(t):
                        continue
                    if value & 1 and not run_enable:
                        waiting = True
                    run_enable = bool(value & 1)
                elif (not run_enable and not self._core_down(t)
                      and not self._refused(t)):
                    cfg = _config_with(cfg, addr, value)
                    written.add(addr)
            elif what == "resync":
                if any(abs(t - c) < REG_LATENCY_NS for c in change_times):
                    raise CaseError("resync at %.0f ns too close to a "
                                    "register change" % t)
                if not run_enable:
                    raise CaseError("resync at %.0f ns with the run "
                                    "disabled" % t)
                if epoch is not None:
                    epoch.end, epoch.ended_by = t, "resync"
                epoch = Epoch(start=t)
                self.epochs.append(epoch)
                waiting = False
                number = 0
                last_resync_bx = data
            else:
                k, bx, plan = data
                if bx == last_resync_bx:
                    continue
                if any(abs(t - c) < REG_LATENCY_NS for c in change_times):
                    raise CaseError("accept at %.0f ns too close to a "
                                    "register change" % t)
                if not run_enable or waiting or epoch is None:
                    raise CaseError("accept at BX %d while the core does "
                                    "not run" % bx)
                if not CFG_ADDRESSES <= written:
                    raise CaseError("accept at BX %d before every CFG "
                                    "register was written" % bx)
                ev = Event(index=k, epoch=len(self.epochs) - 1,
                           number=number & srp.EVENT_MASK, bx=bx, time=t,
                           bx_value=self._bx_value(bx), plan=plan, cfg=cfg)
                number += 1
                epoch.events.append(ev)
                self.events.append(ev)
        self._trigger_rules([ev.bx for ev in self.events])

    @staticmethod
    def _trigger_rules(accepts):
        """Assumed trigger rules: 3 BX apart, at most 2 in 25, 3 in 100 and
        4 in 240 BX."""
        for k, bx in enumerate(accepts):
            if k and bx - accepts[k - 1] < 3:
                raise CaseError("accepts at BX %d and %d"
                                % (accepts[k - 1], bx))
            for window, limit in ((25, 2), (100, 3), (240, 4)):
                inside = [a for a in accepts if bx <= a < bx + window]
                if len(inside) > limit:
                    raise CaseError("%d accepts in %d BX from BX %d"
                                    % (len(inside), window, bx))

    def _core_down(self, t):
        return any(s <= t < s + CORE_DOWN_MAX_NS for s in self.core_resets)

    def _bx_value(self, bx):
        t = bx * BX_NS
        last_reset = max([s for s in self.core_resets if s <= t],
                         default=-1.0)
        candidates = [b for b in self.spec.bc0s
                      if b <= bx and b * BX_NS > last_reset]
        if not candidates:
            return srp.UNKNOWN
        return (bx - max(candidates)) % srp.BX_PER_ORBIT

    def _front_end_bx(self, bx):
        candidates = [b for b in self.spec.bc0s if b <= bx]
        base = max(candidates) if candidates else 0
        return (bx - base) % srp.BX_PER_ORBIT

    # ------------------------------------------------------------------
    def _flag_messages(self, with_faults):
        def build(ev):
            plan = ev.plan
            flags = own_flags(plan.truth)
            payload = srp.flags_payload(ev.number, flags)
            fault = plan.flags_fault if with_faults else None
            tokens, good = bad_message_tokens(
                payload, None if fault == "omit" else fault)
            if with_faults and plan.flags_gaps:
                tokens = insert_gaps(tokens, plan.flags_gaps)
            if fault == "omit":
                tokens = None
            ready = ev.time + FLAG_LATENCY_NS
            flag_msgs = [Message("flag", "flags", ev, tokens, good, ready,
                                 number=ev.number)]
            words = tower_words(plan)
            prim_msgs = []
            for m, payload in enumerate(srp.primitives_payloads(ev.number,
                                                                words)):
                fault = plan.prims_fault.get(m) if with_faults else None
                tokens, good = bad_message_tokens(
                    payload, None if fault == "omit" else fault)
                if fault == "omit":
                    tokens = None
                prim_msgs.append(Message("flag", "prims", ev, tokens, good,
                                         ready, number=ev.number))
            return flag_msgs, prim_msgs
        return build

    def _sources(self):
        flushes = [bx * BX_NS for bx in self.spec.resyncs]
        events = self.events

        flag_lane = schedule_flag_lane(events, flushes,
                                       self._flag_messages(True))
        if "flag" in self.spec.dead_links:
            flag_lane = []
        nominal = schedule_flag_lane(events, flushes,
                                     self._flag_messages(False))
        flags_end = {m.event.index: m.end for m in nominal
                     if m.kind == "flags"}
        self.messages += flag_lane

        # neighbor boards, each with the same trigger and flag timing
        side_tokens = srp.message_tokens([0] * (1 + srp.EW_WORDS))
        ew_ready = {}
        ew_nominal = []
        for ev in events:
            if ev.index not in flags_end:
                continue
            ready = flags_end[ev.index] + RX_LATENCY_NS
            ew_ready[ev.index] = ready
            ew_nominal.append(Message("ew", "ew", ev, side_tokens, True,
                                      ready))
        schedule_fifo(ew_nominal, SLOW_WORD_NS, flushes)
        ew_arrival = {m.event.index: m.arrival() for m in ew_nominal
                      if m.start is not None}
        if self.spec.rtl_neighbors:
            ew_ends, ns_ends = self._rtl_neighbors(flags_end)
            for msg in flag_lane:
                msg.rx_ns = exchange_ns("rx_flags")

        for link in srp.LINKS:
            if link in self.spec.dead_links:
                continue
            lane_msgs = []
            for ev in events:
                if ev.index not in flags_end:
                    continue
                cfg = ev.cfg
                parts = srp.LINK_PARTS[link]
                if all(cfg.absent(p) for p in parts):
                    continue
                plan = ev.plan
                fault = plan.link_fault.get(link)
                if fault == "omit":
                    continue
                valid = {p: not cfg.absent(p) and p not in plan.invalid_parts
                         for p in parts}
                payload = srp.incoming_payload(link, ev.number, plan.truth,
                                               valid)
                tokens, good = bad_message_tokens(payload, fault)
                if self.spec.rtl_neighbors:
                    ends = ew_ends if link in ("nbr_e", "nbr_w") else ns_ends
                    ready = (ends[ev.index]
                             - tokens_words(tokens) * SLOW_WORD_NS)
                elif link in ("nbr_e", "nbr_w"):
                    ready = ew_ready[ev.index]
                else:
                    ready = max(flags_end[ev.index] + RX_LATENCY_NS,
                                ew_arrival.get(ev.index, 0.0))
                msg = Message(link, link, ev, tokens, good, ready,
                              number=ev.number)
                if self.spec.rtl_neighbors:
                    msg.rx_ns = exchange_ns("rx_north")
                msg.payload = payload
                lane_msgs.append(msg)
            self.messages += schedule_fifo(lane_msgs, SLOW_WORD_NS, flushes)

        for unit in range(srp.UNITS):
            group = unit // srp.GROUP_LANES
            lane_msgs = []
            for ev in events:
                plan = ev.plan
                fault = plan.frame_fault.get(unit)
                if fault == "omit":
                    continue
                payload = srp.frame_payload(unit, ev.number,
                                            self._front_end_bx(ev.bx),
                                            plan.fe_status[unit],
                                            plan.samples[unit])
                tokens, good = frame_tokens(payload, fault)
                if unit in plan.frame_gaps:
                    tokens = insert_gaps(tokens, plan.frame_gaps[unit])
                ready = (ev.time + FRAME_LATENCY_NS
                         + plan.frame_delay.get(unit, 0.0))
                msg = Message("frame%d" % unit, "frame", ev, tokens, good,
                              ready, number=ev.number)
                msg.payload = payload
                lane_msgs.append(msg)
            self.messages += schedule_fifo(lane_msgs, FRAME_WORD_NS, flushes,
                                           self.group_stops.get(group, ()))
        self._line_bursts()

    def _line_bursts(self):
        """Times of the line error bursts and of the unlocks they cause. A
        burst keeps two words clear of the messages of its lane, and the
        next burst on the lane waits until the errors of the last have left
        the 256-character window or the lane has relocked."""
        for lane, t, tokens in sorted(self.spec.bursts, key=lambda b: b[1]):
            word_ns = FRAME_WORD_NS if lane.startswith("frame") else SLOW_WORD_NS
            # the testbench starts it up to a word after its time
            burst = Burst(lane, t, t + (tokens_words(tokens) + 1) * word_ns)
            for msg in self.messages:
                if (msg.lane == lane and msg.start is not None
                        and msg.start < burst.end + 2 * word_ns
                        and t < msg.end + 2 * word_ns):
                    raise CaseError("%s: line burst at %.0f ns meets a message"
                                    % (lane, t))
            for earlier in self.bursts:
                clear = max(earlier.end + LOCK_WORDS * word_ns,
                            earlier.relock_high or 0.0)
                if earlier.lane == lane and t < clear + MARGIN_NS:
                    raise CaseError("%s: line burst at %.0f ns too close to "
                                    "the one before" % (lane, t))
            # counted while locked, the error that unlocks the lane too
            errors = line_errors(tokens)
            unlock = unlock_char(errors)
            burst.counted = [e for e in errors
                             if unlock is None or e[0] <= unlock]
            if unlock is not None:
                burst.unlocked = (t + (unlock // 2 + 2) * word_ns
                                  + LINK_UNLOCK_NS)
                burst.relock_low = t + (last_error_word(tokens) + 1
                                        + LOCK_WORDS) * word_ns
                burst.relock_high = burst.end + LINK_RELOCK_NS
            self.bursts.append(burst)

    def _check_bursts(self):
        """The model does not follow the decisions or the header masks of a
        lane unlocked by a burst, so no event may be in flight from the
        burst until the lane has surely relocked."""
        for burst in self.bursts:
            if burst.unlocked is None:
                continue
            for ev in self.events:
                life = [ev.time, ev.map_time, ev.build_start]
                if ev.release is not None:
                    life.append(ev.release)
                if (min(life) < burst.relock_high + MARGIN_NS
                        and burst.start - MARGIN_NS < max(life)):
                    raise CaseError("event %d meets the unlock of %s at "
                                    "%.0f ns" % (ev.number, burst.lane,
                                                 burst.start))

    def _rtl_neighbors(self, flags_end):
        """End of every neighbor message at this board's pins, for neighbor
        boards whose tower-flag lanes end each flags message when this
        board's does and that receive and send with the exchange cycles of
        the RTL. A message goes whole so that it ends where the held message
        of the RTL would."""
        import rate_model as rm
        order = [ev for ev in self.events if ev.index in flags_end]
        ends = [flags_end[ev.index] / BIT_NS for ev in order]
        accepts = [ev.time / BIT_NS for ev in order]
        relay_deadline = order[0].cfg.relay_deadline if order else 0
        decided, starts, arrivals = rm.side_chain(ends)
        side_end = [s + rm.figure_bits("side_tail") + rm.CABLE_BITS
                    for s in starts]
        _, relay_starts, _, _ = rm.relay_chain(accepts, decided, arrivals,
                                               relay_deadline)
        relay_end = [s + rm.figure_bits("relay_tail") + rm.CABLE_BITS
                     for s in relay_starts]
        side = {ev.index: e * BIT_NS for ev, e in zip(order, side_end)}
        relay = {ev.index: e * BIT_NS for ev, e in zip(order, relay_end)}
        return side, relay

    # ------------------------------------------------------------------
    def _lane_entries(self, lane, epoch, kind=None):
        entries = []
        for msg in self.messages:
            if msg.lane != lane or msg.lost or msg.start is None:
                continue
            if kind is not None and msg.kind != kind:
                continue
            if epoch.start <= msg.arrival() < epoch.end:
                entries.append(msg)
        entries.sort(key=lambda m: m.arrival())
        return entries

    def _link_unlocked(self, link):
        start = self.spec.dead_links.get(link)
        if start is None:
            return None
        return lambda t: t >= start + LINK_UNLOCK_NS

    def _decide(self):
        for epoch in self.epochs:
            if not epoch.events:
                continue
            self._decide_epoch(epoch)

    def _decide_epoch(self, epoch):
        events = epoch.events
        key = lambda ev: ev.number & 0xFFF

        def map_deadline(ev):
            return ev.time + ev.cfg.map_deadline * CORE_NS

        def prim_deadline(ev):
            return ev.time + ev.cfg.prim_timeout * 1000.0

        flag_unlocked = self._link_unlocked("flag")
        flag_msgs = self._lane_entries("flag", epoch, "flags")
        own = decide_messages(
            events, [(m.arrival(), m.event, m.good, None) for m in flag_msgs],
            key, map_deadline, flag_unlocked)
        prim_msgs = self._lane_entries("flag", epoch, "prims")
        prims = decide_messages(
            events, [(m.arrival(), m.event, m.good, None) for m in prim_msgs],
            key, prim_deadline, flag_unlocked, count=srp.PRIM_MESSAGES,
            in_turn=True)

        links = {}
        for link in srp.LINKS:
            msgs = self._lane_entries(link, epoch)
            unlocked = self._link_unlocked(link)
            if unlocked is not None:
                start = self.spec.dead_links[link]
                for ev in events:
                    if start - MARGIN_NS < ev.time < (start + LINK_UNLOCK_NS
                                                     + MARGIN_NS):
                        raise CaseError("accept while %s may be locking"
                                        % link)
            links[link] = decide_messages(
                events, [(m.arrival(), m.event, m.good, None) for m in msgs],
                key, map_deadline, unlocked)

        for ev in events:
            cfg = ev.cfg
            plan = ev.plan
            inputs = {"own": own[ev.index]}
            for part in srp.PARTS:
                if cfg.absent(part):
                    continue
                decision = links[srp.PART_LINK[part]][ev.index]
                if (decision.state == srp.PRESENT
                        and part in plan.invalid_parts):
                    decision = Decision(srp.MISSING, decision.low,
                                        decision.high)
                inputs[part] = decision
            deadline = map_deadline(ev)
            relay = ev.time + cfg.relay_deadline * CORE_NS

            margin = self.spec.margin_ns
            at_map = {name: _deadline_state(d, deadline,
                                            "event %d %s" % (ev.number, name),
                                            margin)
                      for name, d in inputs.items()}
            latest_high = max(high for _, _, high in at_map.values())
            latest_low = max(low for _, low, _ in at_map.values())
            if latest_high <= deadline - margin:
                made_at_deadline = False
            elif latest_low >= deadline:
                made_at_deadline = True
            else:
                raise CaseError("event %d: map may or may not be made at "
                                "its deadline" % ev.number)
            ev.map_time = latest_high

            at_relay = {name: _deadline_state(inputs[name], relay,
                                              "event %d %s relay"
                                              % (ev.number, name), margin)
                        for name in ("own", "W", "E") if name in inputs}
            own_valid = at_relay["own"][0] == srp.PRESENT
            west_valid = "W" in at_relay and at_relay["W"][0] == srp.PRESENT
            east_valid = "E" in at_relay and at_relay["E"][0] == srp.PRESENT
            view = {}
            for (r, c), flag in plan.truth.items():
                part = srp.part_of_cell(r, c)
                if part is None and own_valid:
                    view[(r, c)] = flag
                elif part == "W" and west_valid:
                    view[(r, c)] = flag
                elif part == "E" and east_valid:
                    view[(r, c)] = flag
            ev.outgoing = srp.outgoing_messages(ev.number, view, own_valid,
                                                west_valid, east_valid)
            ew_send = at_relay["own"][2]
            ns_send = max(v[2] for v in at_relay.values())
            ev.outgoing_time = {"nbr_e": ew_send, "nbr_w": ew_send,
                                "nbr_n": ns_send, "nbr_s": ns_send}

            part_state = {}
            neighbor_flags = {}
            for part in srp.PARTS:
                if cfg.absent(part):
                    part_state[part] = srp.ABSENT
                    continue
                part_state[part] = at_map[part][0]
                if part_state[part] == srp.PRESENT:
                    for cell in srp.part_cells(part):
                        neighbor_flags[cell] = plan.truth[cell]
            own_present = at_map["own"][0] == srp.PRESENT

            prim = prims[ev.index]
            if prim.state == UNCERTAIN:
                raise CaseError("event %d: primitives uncertain" % ev.number)
            if prim.state == srp.PRESENT and prim.low > (prim_deadline(ev)
                                                         - MARGIN_NS):
                raise CaseError("event %d: primitives close to their "
                                "timeout" % ev.number)
            ev.prim_time = prim.high

            ev.record = srp.EventRecord(
                event=ev.number, bx=ev.bx_value,
                own_flags=own_flags(plan.truth) if own_present else None,
                tower_words=(tower_words(plan) if prim.state == srp.PRESENT
                             else None),
                part_state=part_state, neighbor_flags=neighbor_flags,
                frames=[None] * srp.UNITS, made_at_deadline=made_at_deadline)
            ev.map_entries = srp.make_map(cfg, ev.record.own_flags,
                                          part_state, neighbor_flags)

        self._decide_frames(epoch)

    def _decide_frames(self, epoch):
        events = epoch.events
        for unit in range(srp.UNITS):
            group = unit // srp.GROUP_LANES
            lane = "frame%d" % unit
            msgs = self._lane_entries(lane, epoch)
            entries = [(m.arrival(), m.number & 0xFFFF, m.good) for m in msgs]
            stops = self.group_stops.get(group, [])
            timeout = events[0].cfg.frame_timeout * 1000.0
            starts = [m.start for m in msgs]
            decisions, silences = decide_frames(events, entries, timeout,
                                                stops, GROUP_DETECT_NS,
                                                GROUP_RELOCK_NS, starts)
            # The silent state ends at the next start word, or at the
            # latest when that frame reaches the bank writer. Cases keep
            # accepts and readouts out of the span between the two.
            taken = {m.start: m.arrival() for m in msgs}
            silences = [[(begin, end, taken.get(end, end))
                         for begin, end in intervals]
                        for intervals in silences]
            self.silences.setdefault(unit, []).extend(silences)
            for intervals in silences:
                for begin, end, late in intervals:
                    for ev in events:
                        if (abs(ev.time - begin) < MARGIN_NS + TICK_NS
                                or end - MARGIN_NS < ev.time
                                < late + MARGIN_NS):
                            raise CaseError("accept of event %d close to a "
                                            "change of the silent state of "
                                            "unit %d" % (ev.number, unit))
            for ev in events:
                d = decisions[ev.index]
                entry = ev.map_entries[unit]
                needs_filter = (not entry.marked
                                and entry.class_code == srp.CLASS_MEDIUM)
                if d.state == srp.PRESENT:
                    if d.low > ev.time + timeout - MARGIN_NS:
                        raise CaseError("event %d unit %d: frame close to "
                                        "its timeout" % (ev.number, unit))
                    ev.record.frames[unit] = frame_of(msgs, ev, unit)
                elif d.state == UNCERTAIN:
                    if entry.marked or entry.class_code != srp.CLASS_LOW:
                        raise CaseError("event %d unit %d: uncertain frame "
                                        "of a unit with a section"
                                        % (ev.number, unit))
                    ev.record.missing_units = srp.UNKNOWN
                done = d.high + (FILTER_NS if needs_filter else 0.0)
                if d.state == srp.PRESENT:
                    done += FRAME_COPY_NS
                ev.unit_time = max(ev.unit_time, done)

    # ------------------------------------------------------------------
    def _readout_unlocked(self, start):
        """Lane-unlocked words of the header for a readout at start."""
        frame_mask = 0
        for unit, readings in sorted(self.silences.items()):
            bits = set()
            for intervals in readings:
                for begin, end, late in intervals:
                    # a build after the decision that began the silent
                    # state always sees it, one before it may not
                    latest = max(b for r in readings for b, _, _ in r)
                    if (begin - 3000.0 < start < latest
                            or end - 3000.0 < start < late + 3000.0):
                        raise CaseError("readout at %.0f ns while unit %d "
                                        "may change its silent state"
                                        % (start, unit))
                bits.add(any(begin <= start < end
                             for begin, end, _ in intervals))
            if len(bits) != 1:
                raise CaseError("readout at %.0f ns: silent state of unit "
                                "%d uncertain" % (start, unit))
            if bits.pop():
                frame_mask |= 1 << unit
        for stops in self.group_stops.values():
            for stop_start, stop_end in stops:
                if stop_start - 3000.0 <= start <= (stop_end + GROUP_RELOCK_NS
                                                    + 3000.0):
                    frame_mask = srp.UNKNOWN
        link_bits = 0
        for link, dead in self.spec.dead_links.items():
            unlocked = dead + LINK_UNLOCK_NS
            if abs(start - unlocked) < 3000.0:
                raise CaseError("readout while %s may be locking" % link)
            if start > unlocked:
                link_bits |= 1 << LINK_UNLOCK_BIT[link]
        return frame_mask, link_bits

    def _ship(self):
        outages = list(self.sys_outages)
        outages += [(s, s + CORE_RESET_MAX_NS) for s in self.core_resets]
        # a core reset is a register write and takes effect when it arrives
        onsets = [(s, SYS_ONSET_NS) for s, _ in self.sys_outages]
        onsets += [(s, REG_LATENCY_NS) for s in self.core_resets]
        port = DaqPort(self.spec.pauses, outages)
        sequence = 0
        restarted = float("-inf")
        for epoch in self.epochs:
            for ev in epoch.events:
                ev.ready = max(ev.map_time, ev.prim_time,
                               ev.unit_time) + BUILD_START_NS
                start = max(ev.ready, port.builder_free)
                if start >= epoch.end + MARGIN_NS:
                    ev.lost = True
                    continue
                # a core reset clears the builder's packet count
                latest = max([s for s in self.core_resets if s < start],
                             default=float("-inf"))
                if latest > restarted:
                    restarted = latest
                    sequence = 0
                (ev.record.frame_unlocked,
                 ev.record.link_unlocked) = self._readout_unlocked(start)
                ev.fragment = srp.build_fragment(ev.cfg, ev.record)
                ev.words = len(ev.fragment)
                sized = [w if w is not None else 0 for w in ev.fragment]
                ev.packets = srp.cut_packets(sized, ev.number, sequence)
                sequence += len(ev.packets)
                ev.build_start = start
                release, timing = port.write_event(ev.packets, start)
                if start - MARGIN_NS < epoch.end < release + MARGIN_NS:
                    raise CaseError("event %d is being built when its epoch "
                                    "ends (%s)" % (ev.number, epoch.ended_by))
                if release > epoch.end:
                    ev.lost = True
                    continue
                ev.release = release
                ev.packet_times = timing
                ev.packet_fates = self._packet_fates(ev, timing, outages)
                # the cut packet and, after a head-timed reset, the
                # packet whose head was read meet the reset by design
                for k, (commit, begin, end) in enumerate(timing):
                    if ev.cut_packet is not None and (
                            k == ev.cut_packet
                            or k == ev.cut_packet + 1
                            and ev.packet_fates[k - 1] == "cut"):
                        continue
                    for onset, late in onsets:
                        if any(onset - MARGIN_NS < t < onset + late + MARGIN_NS
                               for t in (begin, end)):
                            raise CaseError("event %d: a packet is sent while "
                                            "a reset at %.0f ns may start"
                                            % (ev.number, onset))
                ev.lost = any(f != "sent" for f in ev.packet_fates)
                ev.delivered = not ev.lost
                ev.daq_end = timing[-1][2]

    def _packet_fates(self, ev, timing, outages):
        """What the DAQ sees of each packet: sent whole, cut on the wire
        (txer for a core reset, whose port marks the rest of the frame, or
        cut for a system reset timed by the DAQ port's head read of the
        next packet) or lost unseen. A fragment may lose only its last
        packets, and only where the reset surely lands inside one packet on
        the wire or at the head of the next."""
        lost = [any(commit <= s < end for s, _ in outages)
                or any(abs(s - end) < 1.0 for s in self.spec.head_arms)
                for commit, _, end in timing]
        if not any(lost):
            return ["sent"] * len(timing)
        first = lost.index(True)
        _, begin, end = timing[first]
        kind = self._cut_by(begin, end)
        if not all(lost[first:]) or (kind is None and first > 0):
            raise CaseError("event %d loses part of its packets" % ev.number)
        if kind is None:
            return ["lost"] * len(timing)
        ev.cut_packet = first
        return (["sent"] * first + [kind]
                + ["lost"] * (len(timing) - first - 1))

    def _cut_by(self, begin, end):
        for s in self.core_resets:
            if begin < s - MARGIN_NS and s + REG_LATENCY_NS + MARGIN_NS < end:
                return "txer"
        for s in self.spec.head_arms:
            if abs(s - end) < 1.0:
                return "cut"
        return None

    # ------------------------------------------------------------------
    def _outstanding_changes(self):
        changes = []
        for epoch in self.epochs:
            for ev in epoch.events:
                changes.append((ev.time, 1))
                end = ev.release if ev.release is not None else epoch.end
                end = min(end, epoch.end)
                if end < float("inf"):
                    changes.append((end, -1))
        changes.sort()
        return changes

    def outstanding_at(self, t):
        return sum(d for when, d in self._outstanding_changes() if when <= t)

    def _throttle(self):
        changes = self._outstanding_changes()
        count = 0
        busy_since = None
        for when, delta in changes:
            if delta > 0:
                if count >= srp.SLOTS:
                    raise CaseError("overflow at %.0f ns" % when)
                if busy_since is not None and when - busy_since > 240 * BX_NS:
                    raise CaseError("accept at %.0f ns while busy for more "
                                    "than 240 BX" % when)
            count += delta
            self.max_outstanding = max(self.max_outstanding, count)
            level = self.events[0].cfg.busy_level if self.events else 12
            if count >= level and busy_since is None:
                busy_since = when
            elif count < level:
                busy_since = None

    # ------------------------------------------------------------------
    def _registers(self):
        system = dict(SYSTEM_DEFAULTS)
        starts, executed, self.control_end = control_plan(self.spec.regs)
        for (t, op, addr, data), start, done in zip(self.spec.regs, starts,
                                                    executed):
            if start > t + QUEUE_SLACK_NS and not (op == "r"
                                                   and is_config(addr)):
                raise CaseError("access to %04x at %.0f ns waits for the "
                                "control port until %.0f ns" % (addr, t, start))
            self._check_port_up(t)
            reply = self._reply(t, op, addr, data, system)
            if is_error_counter(addr):
                self._count_settled(t, done, addr)
            self.reg_replies.append((addr,) + reply)
        for t, addr in self.spec.polls:
            self._check_port_up(t)
            self.poll_replies.append((addr, self._poll(t, addr)))

    def _poll(self, t, addr):
        """Value of the OK reply that ends a poll. The poll starts while
        the core is surely in reset and is sent again after every core down
        reply, so it ends with the first access after the table is
        cleared."""
        if not is_config(addr):
            raise CaseError("poll of %04x, not a CFG register" % addr)
        starts = [s for s in self.core_resets
                  if s <= t and t + REG_EXECUTE_NS <= s + CORE_RESET_MIN_NS]
        if not starts:
            raise CaseError("poll at %.0f ns outside a core reset" % t)
        end = starts[0] + CORE_DOWN_MAX_NS
        for when, _, _, _ in self.spec.regs:
            if t - REG_LATENCY_NS <= when <= end + REG_LATENCY_NS:
                raise CaseError("access at %.0f ns during the poll" % when)
        return _register_value(self._core_state(end)[1], addr)

    def _check_port_up(self, t):
        for start, recovered in self.sys_outages + self.ethrx_windows[1]:
            if start - 2000.0 <= t <= recovered:
                raise CaseError("control request at %.0f ns while the "
                                "control port may be down" % t)

    def _core_state(self, t):
        """Run enable and configuration in force at time t."""
        cfg = self.spec.cfg
        run_enable = True
        items = [(s, "core", None) for s in self.core_resets]
        items += [(when, "write", (addr, data))
                  for when, op, addr, data in self.spec.regs
                  if op == "w" and when < t]
        # table writes are gathered and applied once, as there may be many
        entries = {}
        for when, what, data in sorted(items, key=lambda i: i[0]):
            if when >= t:
                continue
            if what == "core":
                cfg, run_enable = srp.Config(), False
                entries = {}
                continue
            addr, value = data
            if self._core_down(when):
                continue
            if addr == srp.REG_RUN_CONTROL:
                if not (value & 1 and self._refused(when)):
                    run_enable = bool(value & 1)
            elif (is_config(addr) and not run_enable
                  and not self._refused(when)):
                entry = srp.table_entry(addr)
                if entry is None:
                    cfg = _config_with(cfg, addr, value)
                else:
                    entries[entry] = value
        return run_enable, cfg.with_entries(entries)

    def _reply(self, t, op, addr, data, system):
        if not valid_address(addr):
            return srp.STATUS_BAD_ADDRESS, 0
        if addr < srp.REG_RUN_CONTROL:
            if op == "w":
                if addr not in SYSTEM_RW:
                    raise CaseError("write to system register %04x" % addr)
                system[addr] = data & (0xFFFF if addr == srp.REG_DEST_PORTS
                                       else 0xFFFFFFFF)
                return srp.STATUS_OK, system[addr]
            if addr not in system:
                raise CaseError("read of unmodelled register %04x" % addr)
            return srp.STATUS_OK, system[addr]

        for s in self.core_resets:
            if s <= t and t + REG_EXECUTE_NS <= s + CORE_RESET_MIN_NS:
                return srp.STATUS_CORE_DOWN, 0
            if s <= t + REG_LATENCY_NS and t <= s + CORE_DOWN_MAX_NS:
                raise CaseError("core register access at %.0f ns may meet "
                                "the end of the core reset" % t)
        run_enable, cfg = self._core_state(t)
        if addr == srp.REG_RUN_CONTROL:
            if op == "w":
                if data & 1 and self._refused(t):
                    return srp.STATUS_REFUSED, int(run_enable)
                return srp.STATUS_OK, data & 1
            return srp.STATUS_OK, int(run_enable)
        if addr == srp.REG_GROUP_RESET and op == "w":
            return srp.STATUS_OK, 0
        if is_config(addr):
            current = _register_value(cfg, addr)
            if op == "r":
                return srp.STATUS_OK, current
            if run_enable or self._refused(t):
                return srp.STATUS_REFUSED, current
            return srp.STATUS_OK, _register_value(_config_with(cfg, addr,
                                                               data), addr)
        if op == "w":
            raise CaseError("write to read-only register %04x" % addr)
        return srp.STATUS_OK, self._status_register(t, addr, cfg)

    def _error_count(self, t, addr):
        """Character errors of one kind counted on a lane by t: those of
        the line bursts, while the lane is locked. Errors inside messages
        and a counter clear are not followed."""
        disparity = addr >= tm.REG_DISPARITY_ERRORS
        base = tm.REG_DISPARITY_ERRORS if disparity else tm.REG_CODE_ERRORS
        lane = ls.lane_name(addr - base)
        if any(a == srp.REG_GROUP_RESET and op == "w" and when < t
               for when, op, a, _ in self.spec.regs):
            raise CaseError("error count read after a group reset or clear")
        sent = [m.tokens for m in self.messages if m.lane == lane and m.tokens]
        sent += [tokens for name, _, tokens in self.spec.raw if name == lane]
        sent += [tokens for name, _, tokens in getattr(self, "extra", ())
                 if name == lane]
        if any(token in ("BADCODE", "BADDISP") or "@" in token
               for tokens in sent for token in tokens):
            raise CaseError("%s: character errors outside line bursts" % lane)
        kind = "disparity" if disparity else "code"
        return sum(1 for burst in self.bursts
                   if burst.lane == lane and burst.end <= t
                   for _, counted in burst.counted if counted == kind)

    def _count_settled(self, t, executed, addr):
        """No counted error of the lane may reach the counter block between
        the request and the execution of its read."""
        base = (tm.REG_DISPARITY_ERRORS if addr >= tm.REG_DISPARITY_ERRORS
                else tm.REG_CODE_ERRORS)
        lane = ls.lane_name(addr - base)
        for burst in self.bursts:
            if (burst.lane == lane and burst.counted
                    and burst.start - MARGIN_NS < executed
                    and t < burst.end + COUNTER_SETTLE_NS + MARGIN_NS):
                raise CaseError("%s: error count read at %.0f ns meets the "
                                "burst of %.0f ns" % (lane, t, burst.start))

    def _stable(self, t, times, what):
        for when in times:
            if t - 1000.0 <= when <= t + 5000.0:
                raise CaseError("%s changes around the read at %.0f ns"
                                % (what, t))

    def _status_register(self, t, addr, cfg):
        if addr in (srp.REG_FRAME_LOCKED, srp.REG_LINK_STATUS):
            if self.group_stops or self.spec.dead_links:
                raise CaseError("lock status read in a case with lanes down")
            for s in self.core_resets:
                if s <= t <= s + CORE_RESET_MAX_NS + LINK_RELOCK_NS:
                    raise CaseError("lock status read while the lanes of "
                                    "the core may relock")
            frames = addr == srp.REG_FRAME_LOCKED
            value = (1 << srp.UNITS) - 1 if frames else 0x1F
            for burst in self.bursts:
                if (burst.unlocked is None
                        or burst.lane.startswith("frame") != frames):
                    continue
                if burst.unlocked <= t and (t + REG_LATENCY_NS
                                            <= burst.relock_low):
                    value &= ~(1 << lock_bit(burst.lane))
                elif (burst.start - MARGIN_NS < t + REG_LATENCY_NS
                      and t < burst.relock_high + MARGIN_NS):
                    raise CaseError("lock status read at %.0f ns while %s "
                                    "may lock or unlock" % (t, burst.lane))
            return value
        if self.group_stops or self.spec.dead_links or self.core_resets:
            raise CaseError("status read in a case with unlocked lanes")
        if is_error_counter(addr):
            return self._error_count(t, addr)
        if addr == srp.REG_STATUS:
            self._stable(t, [w for w, _ in self._outstanding_changes()],
                         "outstanding count")
            count = self.outstanding_at(t)
            value = count
            value |= int(count >= cfg.warning_level) << 8
            value |= int(count >= cfg.busy_level) << 9
            return value
        if addr == srp.REG_EVENT_NUMBER:
            accepted = [ev for ev in self.events if ev.time <= t]
            self._stable(t, [ev.time for ev in self.events],
                         "event number")
            if not accepted:
                raise CaseError("event number read before any accept")
            return accepted[-1].number
        for base, want_good in ((srp.REG_LANE_FRAMES, True),
                                (srp.REG_LANE_ERRORS, False)):
            if base <= addr < base + srp.UNITS:
                if any(a == srp.REG_GROUP_RESET and w < t
                       for w, _, a, _ in self.spec.regs):
                    raise CaseError("lane counter read after a clear")
                lane = "frame%d" % (addr - base)
                msgs = [m for m in self.messages if m.lane == lane
                        and not m.lost and m.start is not None]
                self._stable(t, [m.arrival() for m in msgs], lane)
                return sum(1 for m in msgs
                           if m.arrival() < t and m.good == want_good)
        raise CaseError("read of unmodelled register %04x" % addr)


# ============================================================================
# Utilities
# ============================================================================
def control_queue(regs):
    """Latest start of the request that carries each case access, and the
    end of the last request, with accesses due together sent in requests of
    up to 64 commands."""
    starts, _, free = control_plan(regs)
    return starts, free


def control_plan(regs):
    """As control_queue, and also the time by which each access is
    executed. An access that joins a request already out goes in the next
    request, one request time later."""
    order = sorted(range(len(regs)), key=lambda k: regs[k][0])
    starts = [0.0] * len(regs)
    executed = [0.0] * len(regs)
    free = 0.0
    batch = 0
    for k in order:
        t, addr = regs[k][0], regs[k][2]
        if t >= free or batch == REQUEST_COMMANDS:
            free = max(free, t) + REQUEST_NS
            batch = 0
            request = free - REQUEST_NS
        starts[k] = request
        free += COUNTER_READ_NS if is_error_counter(addr) else COMMAND_NS
        executed[k] = free + (REQUEST_NS if t > request else 0.0)
        batch += 1
    return starts, executed, free


def is_error_counter(addr):
    return addr is not None and any(
        0 <= addr - base < ls.TRAINED_LANES
        for base in (tm.REG_CODE_ERRORS, tm.REG_DISPARITY_ERRORS))


def lock_bit(lane):
    """Bit of a lane in FRAME_LOCKED or LINK_STATUS."""
    if lane.startswith("frame"):
        return int(lane[5:])
    if lane == "flag":
        return 0
    return 1 + srp.LINK_INDEX[lane]


def own_flags(truth):
    return [truth[srp.tower_position(t)] for t in range(srp.TOWERS)]


def tower_words(plan):
    return [srp.tower_word(t, truth_flag, plan.et[t])
            for t, truth_flag in enumerate(own_flags(plan.truth))]


def frame_of(msgs, ev, unit):
    for msg in msgs:
        if msg.event is ev and msg.good:
            return msg.payload
    raise CaseError("event %d unit %d: present without a frame"
                    % (ev.number, unit))


def _config_with(cfg, addr, value):
    from dataclasses import replace
    if addr == srp.REG_BOARD_ID:
        return replace(cfg, board_id=value & 0xFF)
    if addr == srp.REG_NEIGHBOR_ABSENT:
        return replace(cfg, neighbor_absent=value & 0xFF)
    if addr == srp.REG_CLASS_TABLE:
        return replace(cfg, class_table=value & 0xFFFF)
    if addr == srp.REG_MAP_DEADLINE:
        return replace(cfg, map_deadline=value & 0xFFFF)
    if addr == srp.REG_RELAY_DEADLINE:
        return replace(cfg, relay_deadline=value & 0xFFFF)
    if addr == srp.REG_THROTTLE:
        return replace(cfg, warning_level=value & 0x1F,
                       busy_level=(value >> 8) & 0x1F)
    if addr == srp.REG_BX_PHASE:
        return replace(cfg, bx_phase=value & 3)
    if addr == srp.REG_FRAME_TIMEOUT:
        return replace(cfg, frame_timeout=value & 0xFFFF)
    if addr == srp.REG_PRIM_TIMEOUT:
        return replace(cfg, prim_timeout=value & 0xFFFF)
    if addr == srp.REG_WINDOW:
        return replace(cfg, window_5x5=bool(value & 1))
    if srp.table_entry(addr) is not None:
        return cfg.with_entries({srp.table_entry(addr): value})
    if srp.REG_WEIGHT <= addr < srp.REG_WEIGHT + srp.SAMPLES:
        values = list(cfg.weights)
        values[addr - srp.REG_WEIGHT] = value & 0xFFFF
        return replace(cfg, weights=tuple(values))
    raise CaseError("not a CFG register %04x" % addr)


def _register_value(cfg, addr):
    entry = srp.table_entry(addr)
    if entry is not None:
        return cfg.table[srp.table_index(*entry)]
    return dict(cfg.cfg_registers())[addr]
