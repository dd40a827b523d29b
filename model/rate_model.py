#!/usr/bin/env python3
# ============================================================================
# rate_model.py : event-level throughput and throttle simulation
# ============================================================================
"""Event-level simulation of one board at the design trigger rate.

Usage: python3 model/rate_model.py [--events N] [--seed S] [--window 3|5]
"""

import argparse
import bisect
import heapq
import math
import random
import sys
from collections import deque

import board_timing as bt
import pulses
import srp_model as srp

FRAME_NS = 258 * bt.FRAME_WORD_NS
FLAGS_NS = 10 * bt.SLOW_WORD_NS
PRIM_NS = 9 * bt.SLOW_WORD_NS
IDLE_SLOW = bt.IDLE_WORDS * bt.SLOW_WORD_NS
IDLE_FRAME = bt.IDLE_WORDS * bt.FRAME_WORD_NS
TRIGGER_REACTION_BX = 240

# tower occupancy giving a mean fragment near 700 bytes
P_HIGH = 0.005
P_MEDIUM = 0.10


# ============================================================================
# Exchange timeline, RTL cycles
# ============================================================================
# Times count 240 Mb/s bit periods (4.17 ns), so a BX is 6 bits, a lane word
# 20 and a core cycle 2. The tower-flag lane sends a flags message at the
# first message boundary at which it is ready, with one idle word before
# every message, and fills the lane with primitives messages otherwise. The
# primitives queue is taken as never empty, which is the worst case for the
# flags. offset is the first boundary at or after the first flags message
# is ready, in bits after it (0 to 199), and sets the phase of the lane.
BX_BITS = 6
WORD_BITS = 20
CYCLE_BITS = 2
FLAGS_READY_BITS = int(round(bt.FLAG_LATENCY_NS / bt.BIT_NS))
FLAGS_SLOT_BITS = 11 * WORD_BITS           # idle word and 10-word message
PRIM_SLOT_BITS = 10 * WORD_BITS            # idle word and 9-word message
CABLE_BITS = int(round(bt.CABLE_NS / bt.BIT_NS))
SAMPLE_BITS = int(round(bt.ACCEPT_SAMPLE_NS / bt.BIT_NS))
OFFSETS = range(PRIM_SLOT_BITS)
# A testbench starts every input message on its lane's word grid, up to a
# word after the time it was given, and only the last input of an event
# decides its map. Each figure is rounded to a whole bit at the pins and
# the map is seen at a core edge, a core cycle for each of the four steps
# of the longest chain (ardeer-srp Specification, section 6.3).
EXCHANGE_TOLERANCE_NS = bt.SLOW_WORD_NS + 4 * bt.CORE_NS


def figure_bits(name, highest=True):
    low, high = bt.EXCHANGE_BITS[name]
    return high if highest else low


def flags_ends(accept_bits, offset, backlog=True):
    """End of each flags message at the board, in bits. Without a backlog
    the lane carries no primitives, offset (0 to 19) places the word
    boundaries, and a flags message starts at the first boundary at which
    it is ready and the idle word after the message before it has passed."""
    ends = []
    for k, accept in enumerate(accept_bits):
        ready = accept + FLAGS_READY_BITS
        if not backlog:
            grid = accept_bits[0] + FLAGS_READY_BITS + offset
            start = grid + WORD_BITS * -(-(ready - grid) // WORD_BITS)
            if k:
                start = max(start, ends[-1] + WORD_BITS)
            ends.append(start + FLAGS_SLOT_BITS - WORD_BITS)
            continue
        if k == 0:
            boundary = ready + offset
        else:
            boundary = ends[-1]
            if ready > boundary:
                boundary += PRIM_SLOT_BITS * -(-(ready - boundary)
                                               // PRIM_SLOT_BITS)
        ends.append(boundary + FLAGS_SLOT_BITS)
    return ends


def side_chain(flag_ends, highest=True, waits=None):
    """Own flags decided, east or west body start at the neighbor board and
    the decision of that message at the board that receives it. A message
    ready while the one before is on the line waits for it, its idle word,
    its own start word and its tag. waits are store port waits in bits."""
    waits = waits or [0] * len(flag_ends)
    decided = [end + figure_bits("rx_flags", highest) for end in flag_ends]
    starts, arrivals = [], []
    for k, d in enumerate(decided):
        start = d + figure_bits("tx_side", highest) + waits[k]
        if k:
            start = max(start, starts[-1] + figure_bits("side_tail")
                        + figure_bits("tx_queue", highest))
        starts.append(start)
        arrivals.append(start + figure_bits("side_tail") + CABLE_BITS
                        + figure_bits("rx_east", highest))
    return decided, starts, arrivals


def port_waits(own, corners, maps):
    """Store port waits, in bits, of each event's east and west bodies, own
    rows and corner step at one board, from the other events' own flags
    decisions, corner decisions and maps."""
    side, rows, corner = [], [], []
    hold, ahead = bt.PORT_HOLD_BITS, bt.PORT_HOLD_BITS + bt.PORT_AHEAD_BITS
    ordered = {id(times): sorted(times) for times in (own, corners, maps)}
    for k in range(len(own)):

        def near(t, times, before, after):
            """Another event's time within [t - before, t + after]."""
            line = ordered[id(times)]
            count = (bisect.bisect_right(line, t + after)
                     - bisect.bisect_left(line, t - before))
            return count > int(t - before <= times[k] <= t + after)

        def mapped(t):
            return near(t, maps, 0, bt.PORT_MAP_BITS)

        first = (bt.PORT_BEFORE_BITS, bt.PORT_AFTER_BITS)
        side.append(hold if near(own[k], corners, bt.PORT_BEFORE_BITS, 0)
                    or mapped(own[k]) else 0)
        rows.append(ahead if near(own[k], corners, *first)
                    else hold if mapped(own[k]) else 0)
        corner.append(ahead if near(corners[k], own, *first)
                      else hold if mapped(corners[k]) else 0)
    return side, rows, corner


def deadline_bits(name, highest=True):
    """Relay deadline to a step at the pin, with the late sampling of the
    accept and the store port waits that the measured count leaves out: a
    hold, and for a corner step alone the bodies of another event that may
    go first."""
    bits = figure_bits(name, highest)
    if highest:
        bits += SAMPLE_BITS + bt.PORT_HOLD_BITS
        if name == "relay_action":
            bits += bt.PORT_AHEAD_BITS
    return bits


def relay_chain(accept_bits, own, corners, relay_deadline, highest=True,
                waits=None, shift=0):
    """North or south message of the relaying board in two steps: the own
    rows at the own flags decision, the corner words once both corners are
    decided, each at the relay deadline at the latest, and both in one
    release if neither went before it. waits are the store port waits of
    the rows and of the corner step. shift is the bits by which the
    relaying board's strobe comes after this board's, which moves its
    relay deadline. Returns the start of the rows and of
    the corner words, whether a step went at the deadline, and the decision
    at the board that receives the message."""
    count = len(own)
    rows_wait, corner_wait = waits or ([0] * count, [0] * count)
    rows_starts, starts, late, arrivals = [], [], [], []
    for k, accept in enumerate(accept_bits):
        due = accept + shift + CYCLE_BITS * relay_deadline
        if own[k] < due:
            rows = own[k] + figure_bits("tx_own", highest) + rows_wait[k]
        else:
            rows = due + deadline_bits("relay_both", highest)
        if k:
            rows = max(rows, starts[-1] + figure_bits("relay_tail")
                       + figure_bits("tx_queue", highest))
        if corners[k] < due:
            start = (corners[k] + figure_bits("tx_relay", highest)
                     + corner_wait[k])
        elif own[k] < due:
            start = due + deadline_bits("relay_action", highest)
        else:
            start = rows
        start = max(start, rows + bt.ROWS_BITS)
        rows_starts.append(rows)
        starts.append(start)
        late.append(own[k] >= due or corners[k] >= due)
        arrivals.append(start + figure_bits("relay_tail") + CABLE_BITS
                        + figure_bits("rx_north", highest))
    return rows_starts, starts, late, arrivals


def deadline_ns(name):
    return deadline_bits(name) * bt.BIT_NS


def map_times(accept_bits, inputs, map_deadline, highest=True):
    """Map made and whether it was made at the map deadline."""
    made, at_deadline = [], []
    for accept, last in zip(accept_bits, inputs):
        due = accept + CYCLE_BITS * map_deadline
        if last < due:
            made.append(last + figure_bits("map_last", highest))
            at_deadline.append(False)
        else:
            made.append(due + (SAMPLE_BITS if highest else 0)
                        + figure_bits("map_action", highest))
            at_deadline.append(True)
    return made, at_deadline


def exchange_timeline(accept_bx, offsets,
                      relay_deadline=srp.Config.relay_deadline,
                      map_deadline=srp.Config.map_deadline, highest=True,
                      backlog=True, shifts=None):
    """Timeline of a burst for one board and its eight neighbors.

    offsets gives the flag-lane offset of each board: "own", "east", "west"
    (the boards whose side messages this board takes), "north" and "south"
    (the relaying boards) and "northwest", "northeast", "southwest",
    "southeast" (the boards whose side messages they relay). Every board has
    this board's RTL cycles. Times are bits after the first accept.

    shifts gives, in bits, how much later than this board's a board's
    strobe comes (0 for a board not named): its flags, messages and relay
    deadline move with it.

    Store port waits are judged on the timeline without them and taken as
    this board's on every board, which holds when all nine offsets are the
    same."""
    shifts = shifts or {}
    accepts = [BX_BITS * bx for bx in accept_bx]
    ends = {board: flags_ends([a + shifts.get(board, 0) for a in accepts],
                              offset, backlog)
            for board, offset in offsets.items()}
    side_wait = waits = None
    for _ in range(2):
        chains = {board: side_chain(ends[board], highest, side_wait)
                  for board in ends}
        result = _relay_and_map(accepts, chains, relay_deadline, map_deadline,
                                highest, waits, shifts)
        if side_wait is not None or not highest:
            break
        side_wait, *waits = port_waits(result["own"], result["corners"],
                                       result["map"])
    result["port_waits"] = (side_wait, *waits) if waits else None
    return result


def _relay_and_map(accepts, chains, relay_deadline, map_deadline, highest,
                   waits, shifts):
    events = range(len(accepts))
    own = chains["own"][0]
    corners = [max(chains["east"][2][k], chains["west"][2][k])
               for k in events]
    result = {"accepts": accepts, "own": own,
              "side_start": chains["own"][1], "corners": corners}
    inputs = [max(own[k], corners[k]) for k in events]
    for relay, west, east in (("north", "northwest", "northeast"),
                              ("south", "southwest", "southeast")):
        relay_own = chains[relay][0]
        relay_corners = [max(chains[west][2][k], chains[east][2][k])
                         for k in events]
        rows, starts, late, arrivals = relay_chain(
            accepts, relay_own, relay_corners, relay_deadline, highest, waits,
            shifts.get(relay, 0))
        result[relay] = dict(own=relay_own, corners=relay_corners, rows=rows,
                             start=starts, late=late, arrivals=arrivals)
        inputs = [max(i, a) for i, a in zip(inputs, arrivals)]
    # this board's own north and south messages relay its east and west
    # neighbors' corners
    rows, starts, late, _ = relay_chain(accepts, own, corners, relay_deadline,
                                        highest, waits)
    result["relay"] = dict(ready=[max(o, c) for o, c in zip(own, corners)],
                           rows=rows, start=starts, late=late)
    result["inputs"] = inputs
    result["map"], result["map_at_deadline"] = map_times(
        accepts, inputs, map_deadline, highest)
    return result


def exchange_times(accept_bx, relay_deadline=srp.Config.relay_deadline,
                   map_deadline=srp.Config.map_deadline, strobe_bits=(0, 0)):
    """Earliest and latest relay start and map of every event, in ns after
    its accept, over every flag-lane offset shared by all boards and over
    the lowest and highest RTL cycles. The earliest takes an idle flag lane
    and the latest a primitives message always ready. relay_ns is the first
    word after the tag of the north or south message (its own rows) and
    corner_ns its corner words. strobe_bits (earliest, latest) bounds how
    much later than this board's the neighbors' strobes come, in bits: the
    earliest times take every neighbor at the first and the latest every
    neighbor at the second, and the chain only moves later with each
    input. Long runs compare the RTL's times with these ranges, widened by
    EXCHANGE_TOLERANCE_NS."""
    low = [None] * len(accept_bx)
    high = [None] * len(accept_bx)
    readings = [(offset, False, low) for offset in range(WORD_BITS)]
    readings += [(offset, True, high) for offset in OFFSETS]
    for offset, highest, keep in readings:
        boards = dict.fromkeys(BOARDS, offset)
        shift = strobe_bits[1] if highest else strobe_bits[0]
        shifts = {board: shift for board in BOARDS if board != "own"}
        timeline = exchange_timeline(accept_bx, boards, relay_deadline,
                                     map_deadline, highest, backlog=highest,
                                     shifts=shifts)
        pick = max if highest else min
        for k, accept in enumerate(timeline["accepts"]):
            times = (timeline["relay"]["rows"][k] - accept,
                     timeline["relay"]["start"][k] - accept,
                     timeline["map"][k] - accept)
            keep[k] = times if keep[k] is None else tuple(
                pick(a, b) for a, b in zip(keep[k], times))
    return [dict(relay_ns=(lo[0] * bt.BIT_NS, hi[0] * bt.BIT_NS),
                 corner_ns=(lo[1] * bt.BIT_NS, hi[1] * bt.BIT_NS),
                 map_ns=(lo[2] * bt.BIT_NS, hi[2] * bt.BIT_NS))
            for lo, hi in zip(low, high)]


BOARDS = ("own", "east", "west", "north", "south", "northwest", "northeast",
          "southwest", "southeast")


# ============================================================================
# Trigger
# ============================================================================
class Trigger:
    """Poisson candidates thinned by the trigger rules and by busy."""

    RULES = ((25, 2), (100, 3), (240, 4))

    def __init__(self, rng, rate_hz):
        self.rng = rng
        self.p = rate_hz * bt.BX_NS * 1e-9
        self.bx = 0
        self.recent = deque()

    def next_candidate(self):
        gap = int(math.log(1.0 - self.rng.random()) / math.log(1.0 - self.p))
        self.bx += gap + 1
        return self.bx

    def allowed(self, bx):
        while self.recent and bx - self.recent[0] >= 240:
            self.recent.popleft()
        if self.recent and bx - self.recent[-1] < 3:
            return False
        for window, limit in self.RULES:
            if sum(1 for a in self.recent if bx - a < window) >= limit:
                return False
        return True

    def take(self, bx):
        self.recent.append(bx)


# ============================================================================
# Fragment content
# ============================================================================
def draw_event(rng, cfg, forced_parts, own_missing):
    """Fragment words of a random event with the given missing inputs."""
    flags = {}
    for cell in srp.extended_cells():
        draw = rng.random()
        if draw < P_HIGH:
            flags[cell] = 4
        elif draw < P_HIGH + P_MEDIUM:
            flags[cell] = 2
        else:
            flags[cell] = 0
    part_state = {p: (srp.MISSING if p in forced_parts else srp.PRESENT)
                  for p in srp.PARTS}
    own = None if own_missing else [flags[srp.tower_position(t)]
                                    for t in range(srp.TOWERS)]
    entries = srp.make_map(cfg, own, part_state, flags)
    words = srp.FRAGMENT_HEADER_WORDS + srp.TOWERS + srp.FRAGMENT_MAP_WORDS + 1
    zs_units = 0
    for unit, entry in enumerate(entries):
        if entry.marked:
            words += 1 + srp.FRAME_WORDS
        elif entry.class_code == srp.CLASS_MEDIUM:
            zs_units += 1
            thresholds = [cfg.threshold(unit, c) for c in range(srp.CRYSTALS)]
            words += 3 + srp.SAMPLES * kept_crystals(rng, thresholds)
    return words, zs_units, any(e.forced for e in entries)


def kept_crystals(rng, thresholds):
    hits = rng.randrange(1, 5)
    kept = 0
    for c in range(srp.CRYSTALS):
        amplitude = rng.expovariate(1.0 / 12.0) if c < hits else 0.0
        total = amplitude * pulses.SUM_PER_COUNT + rng.gauss(0.0,
                                                             pulses.SUM_NOISE)
        if total >= thresholds[c]:
            kept += 1
    return kept


# ============================================================================
# Lanes
# ============================================================================
class FlagLane:
    """Flags first at every message boundary, primitives in event order."""

    def __init__(self):
        self.flags = deque()
        self.prims = deque()
        self.boundary = -1e18

    def add(self, event, ready):
        self.flags.append((ready, event))
        for m in range(srp.PRIM_MESSAGES):
            self.prims.append((ready, event))

    def advance(self, limit, flags_done, prim_done):
        while self.flags or self.prims:
            if self.flags and self.flags[0][0] <= self.boundary:
                queue, kind = self.flags, "flags"
            elif self.prims and self.prims[0][0] <= self.boundary:
                queue, kind = self.prims, "prims"
            else:
                heads = []
                if self.flags:
                    heads.append((self.flags[0][0], 0, self.flags, "flags"))
                if self.prims:
                    heads.append((self.prims[0][0], 1, self.prims, "prims"))
                _, _, queue, kind = min(heads, key=lambda h: (h[0], h[1]))
            ready, event = queue[0]
            decision = max(self.boundary, ready)
            if decision > limit:
                return
            queue.popleft()
            start = max(self.boundary + IDLE_SLOW, ready)
            end = start + (FLAGS_NS if kind == "flags" else PRIM_NS)
            self.boundary = end
            if kind == "flags":
                flags_done(event, end)
            else:
                prim_done(event, end)


class Fifo:
    def __init__(self, duration, idle):
        self.duration = duration
        self.idle = idle
        self.free = -1e18

    def send(self, ready):
        start = max(ready, self.free)
        end = start + self.duration
        self.free = end + self.idle
        return end


class RelayLane:
    """North or south lane from the own rows' first bit: the corner words
    follow the rows, at once or after stalls, and the next message's rows
    wait for the end, its idle word, start word and tag."""

    def __init__(self):
        self.free = -1e18

    def send(self, rows_ready, corners_ready):
        rows = max(rows_ready, self.free)
        corners = max(corners_ready, rows + bt.ROWS_BITS * bt.BIT_NS)
        end = corners + bt.exchange_ns("relay_tail")
        self.free = end + bt.exchange_ns("tx_queue")
        return end


class DaqPath:
    """Builder, DAQ buffer and port, one event at a time in order."""

    def __init__(self):
        self.builder_free = 0.0
        self.mac_free = 0.0
        self.queued = deque()
        self.used = 0
        self.wire_bytes = 0

    def ship(self, words, ready):
        t = max(ready, self.builder_free)
        remaining = words
        while remaining > 0:
            chunk = min(remaining, srp.PACKET_PAYLOAD_WORDS)
            remaining -= chunk
            size = chunk + srp.PACKET_HEADER_WORDS
            t = self._space(t, size)
            t += size * bt.CORE_NS
            start = max(t, self.mac_free)
            wire = srp.packet_wire_bytes(2 * chunk)
            self.mac_free = start + wire * bt.DAQ_BYTE_NS
            self.queued.append((size, self.mac_free))
            self.used += size
            self.wire_bytes += wire
        self.builder_free = t
        return t

    def _space(self, t, size):
        while True:
            while self.queued and self.queued[0][1] <= t:
                self.used -= self.queued.popleft()[0]
            if self.used + size <= bt.DAQ_BUFFER_WORDS:
                return t
            t = self.queued[0][1]


# ============================================================================
# Simulation
# ============================================================================
class Simulation:
    def __init__(self, seed, rate_hz, window_5x5, events, prim_timeout=100):
        self.rng = random.Random(seed)
        self.cfg = srp.Config(window_5x5=window_5x5,
                              table=(336,) * srp.TABLE_ENTRIES,
                              weights=tuple(w & 0xFFFF
                                            for w in pulses.WEIGHTS),
                              prim_timeout=prim_timeout)
        self.trigger = Trigger(self.rng, rate_hz)
        self.events = events
        self.flag_lane = FlagLane()
        # neighbor lanes from a body's first bit, at the RTL's highest counts
        self.ew_lane = Fifo(bt.exchange_ns("side_tail"),
                            bt.exchange_ns("tx_queue"))
        self.ns_lane = RelayLane()
        self.frame_lane = Fifo(FRAME_NS, IDLE_FRAME)
        self.daq = DaqPath()
        self.info = []
        self.next_build = 0
        self.releases = []
        self.outstanding = 0
        self.busy_since = None
        self.busy_time = 0.0
        self.warning_time = 0.0
        self.warning_since = None
        self.stats = dict(candidates=0, blocked_rules=0, blocked_busy=0,
                          accepts_while_busy=0, overflows=0, forced=0,
                          prim_late=0, max_outstanding=0, worst_map=0.0,
                          worst_side=0.0, worst_relay_input=0.0,
                          worst_prims=0.0, fragment_words=0)

    # --------------------------------------------------------------
    def _flags_done(self, index, end):
        info = self.info[index]
        received = bt.CABLE_NS + bt.exchange_ns("rx_north")
        info["flags"] = end + bt.exchange_ns("rx_flags")
        side = self.ew_lane.send(info["flags"] + bt.exchange_ns("tx_side"))
        side += received
        relay_deadline = info["time"] + self.cfg.relay_deadline * bt.CORE_NS
        corners_missing = side >= relay_deadline
        if info["flags"] >= relay_deadline:
            rows_ready = relay_deadline + deadline_ns("relay_both")
            corners_ready = rows_ready
        else:
            rows_ready = info["flags"] + bt.exchange_ns("tx_own")
            corners_ready = (relay_deadline + deadline_ns("relay_action")
                             if corners_missing
                             else side + bt.exchange_ns("tx_relay"))
        relay = self.ns_lane.send(rows_ready, corners_ready) + received
        map_deadline = info["time"] + self.cfg.map_deadline * bt.CORE_NS
        missing = set()
        if side > map_deadline:
            missing |= {"E", "W"}
        if corners_missing:
            missing |= {"NE", "NW", "SE", "SW"}
        if relay > map_deadline:
            missing |= {"N", "S", "NE", "NW", "SE", "SW"}
        own_missing = info["flags"] > map_deadline
        inputs = max(info["flags"], side, relay)
        if inputs < map_deadline:
            info["map"] = inputs + bt.exchange_ns("map_last")
        else:
            info["map"] = (map_deadline + bt.ACCEPT_SAMPLE_NS
                           + bt.exchange_ns("map_action"))
        info["missing"] = (missing, own_missing)
        stats = self.stats
        t = info["time"]
        stats["worst_map"] = max(stats["worst_map"], info["map"] - t)
        stats["worst_side"] = max(stats["worst_side"], side - t)
        stats["worst_relay_input"] = max(stats["worst_relay_input"],
                                         relay - t)

    def _prim_done(self, index, end):
        info = self.info[index]
        info["prim_count"] += 1
        if info["prim_count"] == srp.PRIM_MESSAGES:
            arrival = end + bt.RX_LATENCY_NS
            timeout = info["time"] + self.cfg.prim_timeout * 1000.0
            info["prims"] = min(arrival, timeout)
            self.stats["worst_prims"] = max(self.stats["worst_prims"],
                                            arrival - info["time"])
            if arrival > timeout:
                self.stats["prim_late"] += 1

    def _build_ready_events(self):
        while self.next_build < len(self.info):
            info = self.info[self.next_build]
            if "prims" not in info or "map" not in info:
                return
            missing, own_missing = info["missing"]
            words, zs_units, forced = draw_event(self.rng, self.cfg, missing,
                                                 own_missing)
            if forced:
                self.stats["forced"] += 1
            self.stats["fragment_words"] += words
            units = (info["frames"] + bt.FRAME_COPY_NS
                     + (bt.FILTER_NS if zs_units else 0.0))
            ready = max(info["map"], info["prims"], units) + bt.BUILD_START_NS
            release = self.daq.ship(words, ready)
            heapq.heappush(self.releases, release)
            self.next_build += 1

    def _apply_releases(self, t):
        while self.releases and self.releases[0] <= t:
            when = heapq.heappop(self.releases)
            self._count(when, -1)

    def _count(self, when, delta):
        level = self.cfg.busy_level
        warn = self.cfg.warning_level
        before = self.outstanding
        self.outstanding += delta
        after = self.outstanding
        if before < level <= after:
            self.busy_since = when
        elif after < level <= before:
            self.busy_time += when - self.busy_since
            self.busy_since = None
        if before < warn <= after:
            self.warning_since = when
        elif after < warn <= before:
            self.warning_time += when - self.warning_since
            self.warning_since = None
        self.stats["max_outstanding"] = max(self.stats["max_outstanding"],
                                            after)

    # --------------------------------------------------------------
    def run(self):
        stats = self.stats
        while len(self.info) < self.events:
            bx = self.trigger.next_candidate()
            t = bx * bt.BX_NS
            stats["candidates"] += 1
            self.flag_lane.advance(t + bt.FLAG_LATENCY_NS, self._flags_done,
                                   self._prim_done)
            self._build_ready_events()
            self._apply_releases(t)
            if not self.trigger.allowed(bx):
                stats["blocked_rules"] += 1
                continue
            if (self.busy_since is not None
                    and t - self.busy_since >= TRIGGER_REACTION_BX * bt.BX_NS):
                stats["blocked_busy"] += 1
                continue
            if self.busy_since is not None:
                stats["accepts_while_busy"] += 1
            if self.outstanding >= srp.SLOTS:
                stats["overflows"] += 1
            self.trigger.take(bx)
            index = len(self.info)
            frames = self.frame_lane.send(t + bt.FRAME_LATENCY_NS)
            self.info.append(dict(time=t, prim_count=0,
                                  frames=frames + bt.RX_LATENCY_NS))
            self.flag_lane.add(index, t + bt.FLAG_LATENCY_NS)
            self._count(t, +1)

        self.flag_lane.advance(float("inf"), self._flags_done,
                               self._prim_done)
        self._build_ready_events()
        end = self.info[-1]["time"]
        if self.busy_since is not None:
            self.busy_time += end - self.busy_since
        if self.warning_since is not None:
            self.warning_time += end - self.warning_since
        self.span = end
        return self.report()

    def report(self):
        s = self.stats
        accepts = len(self.info)
        span_s = self.span * 1e-9
        fragment_bytes = 2.0 * s["fragment_words"] / accepts
        return dict(
            accepts=accepts,
            accept_rate_khz=accepts / span_s / 1e3,
            candidate_rate_khz=s["candidates"] / span_s / 1e3,
            busy_accept_fraction=s["accepts_while_busy"] / accepts,
            busy_time_fraction=self.busy_time / self.span,
            warning_time_fraction=self.warning_time / self.span,
            blocked_by_busy=s["blocked_busy"] / s["candidates"],
            blocked_by_rules=s["blocked_rules"] / s["candidates"],
            max_outstanding=s["max_outstanding"],
            overflows=s["overflows"],
            forced_events=s["forced"],
            worst_map_us=s["worst_map"] / 1e3,
            worst_side_us=s["worst_side"] / 1e3,
            worst_relay_input_us=s["worst_relay_input"] / 1e3,
            worst_prims_us=s["worst_prims"] / 1e3,
            prims_late=s["prim_late"],
            fragment_bytes=fragment_bytes,
            daq_load=self.daq.wire_bytes * bt.DAQ_BYTE_NS / self.span,
        )


def format_report(title, r):
    rows = [
        ("Accepts simulated", "%d" % r["accepts"]),
        ("Accept rate", "%.1f kHz" % r["accept_rate_khz"]),
        ("Poisson candidate rate", "%.1f kHz" % r["candidate_rate_khz"]),
        ("Accepts that find busy asserted", "%.3f %%"
         % (100 * r["busy_accept_fraction"])),
        ("Time with busy asserted", "%.3f %%"
         % (100 * r["busy_time_fraction"])),
        ("Time with warning asserted", "%.3f %%"
         % (100 * r["warning_time_fraction"])),
        ("Candidates held off by busy", "%.3f %%"
         % (100 * r["blocked_by_busy"])),
        ("Peak outstanding events", "%d" % r["max_outstanding"]),
        ("Overflows", "%d" % r["overflows"]),
        ("Events with forced towers", "%d" % r["forced_events"]),
        ("Worst side message at the board", "%.2f us" % r["worst_side_us"]),
        ("Worst relayed message at the board", "%.2f us"
         % r["worst_relay_input_us"]),
        ("Worst map made", "%.2f us" % r["worst_map_us"]),
        ("Worst primitives complete", "%.2f us" % r["worst_prims_us"]),
        ("Events with primitives past PRIM_TIMEOUT", "%d" % r["prims_late"]),
        ("Mean fragment", "%.0f bytes" % r["fragment_bytes"]),
        ("DAQ port load", "%.1f %%" % (100 * r["daq_load"])),
    ]
    width = max(len(name) for name, _ in rows)
    lines = [title]
    lines += ["  %-*s  %s" % (width, name, value) for name, value in rows]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--events", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate", type=float, default=100e3,
                        help="Poisson candidate rate, Hz")
    parser.add_argument("--window", type=int, choices=(3, 5), default=3)
    parser.add_argument("--prim-timeout", type=int, default=100,
                        help="PRIM_TIMEOUT, us")
    args = parser.parse_args(argv)
    sim = Simulation(args.seed, args.rate, args.window == 5, args.events,
                     args.prim_timeout)
    result = sim.run()
    title = ("rate_model --events %d --seed %d --rate %.0f --window %d "
             "--prim-timeout %d" % (args.events, args.seed, args.rate,
                                    args.window, args.prim_timeout))
    print(format_report(title, result))
    return 0 if result["overflows"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
