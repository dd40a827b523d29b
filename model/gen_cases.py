#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench cases from the bit-exact model
# ============================================================================
"""Write the top-level testbench cases into tests/cases/<name>/.

Each case is a seeded scenario: the accepts, the inputs of every event (the
tile's flags and primitives, the neighbor boards' messages and the 24
frames), the faults to inject and the resets, pauses and register accesses
of the run. The scenario goes through two models before anything is
written.

The timing model (board_timing) places every message on its lane. The
tower-flag lane sends the flags message 1.0 us after the accept (assumed
upstream latency) with flags first at every message boundary, then the six
primitives messages. The neighbor boards are taken to see the same trigger
and flag timing as this board, so their east and west messages leave when
their own flags are decoded and their north and south messages when the
side messages have reached them. Frames leave the front ends 1.0 us after
the accept and queue on their lane. Words take 33.33 ns on a frame lane
(20 line bits at 600 Mb/s) and 83.33 ns on the 240 Mb/s lanes, one idle
word separates two messages, and a message counts as received 0.1 us
after its last word. A frame is then copied from its lane FIFO into the
bank at one word per core cycle (2.12 us). Against these times
the model applies the decision rules of the specification (present, known
missing or absent per input, the relay and map deadlines, the frame rules
per unit, the primitives timeout) and raises CaseError whenever an input
arrives within 0.5 us of the deadline that decides its use, or whenever a
result would depend on how a bad message is attributed. A generated case
therefore never depends on cycle-exact latency inside the board. The same
model follows the builder, the DAQ buffer (4,096 words) and the DAQ port
(1 Gb/s with all headers, PAUSE honored) to find which events are
delivered, when slots are released, the outstanding count and end_ns. A
packet that could start within 0.5 us of a PAUSE taking effect, or start or
end while a reset may begin, makes the scenario fail as well.

The bit-exact model (srp_model) then gives the readout map, the fragment
words, the packets and the payloads sent on the four neighbor outputs.

Conventions of the cases, beyond the case format:

* The BX counter is 0 in the BX in which BC0 is sampled. BC0 is sent every
  3,564 BX from BX 100, and an accept before the first BC0 after a core
  reset has its BX word written as ????.
* Expected reg lines answer the stimulus reg lines one for one, in order.
  The testbench's own accesses (start-up polling, config, RESET_CONTROL)
  are not listed. An error reply carries data 0, a refused write the
  unchanged register value.
* Every event this board reserves has one message on each neighbor
  output. A part that is not present is sent as zero flags with its valid
  bit cleared, and a part absent by NEIGHBOR_ABSENT counts as not present.
* An event lost to a reset or a resync is never partly sent, because the
  generator refuses a scenario in which it would be. The one exception is a
  core reset whose whole span of 5 us from the request, with the margin,
  falls inside one packet on the wire. That packet goes out with TX_ER and
  the packets sent before it are dropped as an incomplete fragment. A lost
  event's number is listed as check_no_fragment unless a later run reuses
  it.
* While any event is outstanding, every CFG write and the write that sets
  run enable are refused and change nothing. Whether a write meets an
  outstanding event is taken from a first pass of the model and checked
  against the final one, and writes are kept 0.5 us from every accept
  and release.
* After a FRAME_TIMEOUT decision on a locked frame lane the unit counts as
  unlocked until its next start word, or at the latest until that frame
  reaches the bank writer. Accepts and readouts are kept out of the span
  between the two, so no case depends on which of them ends the state.
* Every case that filters loads its threshold table in its config lines:
  the 25 entries of each unit that it filters, random between 150 and
  700, and the two 32-bit extremes in two units that it filters and in two
  that it does not. Entries equal to a crystal's sum and one above it are
  placed on delivered events, three of each. Entries not written hold 0
  from the core reset. table_full loads all 600. Loading 600 in every case
  would add about 240 us of simulated time to each (0.4 us a write).
* A poll line reads one CFG register from inside a core reset and again
  after every core down reply. Its expected line gives the data of the
  first OK reply, which the board sends for the first access after the
  clearing sweep of the threshold table.
* A throttle line that a case checks is written as a level held over an
  interval, or as the core edge that samples a strobe, with the bound of
  three core cycles where the specification gives one (busy). BX_PHASE 0
  samples a strobe at the first edge of the next BX.
* An offset monitor range is known only up to a constant of the board, the
  cycles from the tag at the pin to the framer less those from the strobe
  to ev_accept. The first range read is expected within the constant's
  bounds and every later one within a core cycle of the first, plus the
  difference that the model gives. The monitor takes a tag when its
  message is decided, so reads keep clear of whole messages.
* Line errors sent on an idle lane (BADCODE, BADDISP) unlock it only with
  four code errors within 256 characters. Such a burst keeps every event
  clear of it until the lane has surely relocked, 30 us after its errors
  (assumed), and a lock status read or error line level is written only
  where the lane is surely unlocked or surely locked.
* CODE_ERRORS and DISPARITY_ERRORS take the character errors that the line
  model of the test messages decodes from each burst, from either running
  disparity, while the lane is locked and up to the error that unlocks it.
  A read is kept clear of the errors until they have reached the counter
  block, with 2 us allowed for each counter read of its request. The first
  read of a counter gives its value, and every later one its gain since the
  read before it (reg_near).
* Inside the board some times are only bounded: the core reset lasts 3 to
  20 us, a frame-lane group relocks within 30 us of its clock returning,
  the core's lanes within 30 us of a core reset, the control port works
  30 us after the oscillator returns and 5 us after its receive clock
  returns. Accesses and traffic are kept out of these windows, and words
  that depend on them (lanes unlocked at readout, a frame sent while its
  group relocks) are written as ????.

Usage: python3 model/gen_cases.py [--out DIR] [--check] [NAME ...]

make cases rewrites tests/cases, and make model-test checks that the
committed cases are current and consistent with their own stimulus
(model/check_cases.py).
"""

import argparse
import math
import os
import random
import sys
import tempfile
from dataclasses import dataclass, field, replace

import board_timing as bt
import gen_test_messages
import link_scan as ls
import pulses
import srp_model as srp

HEADER = "# generated by model/gen_cases.py, do not edit"
ORBIT_BC0 = [100 + k * srp.BX_PER_ORBIT for k in range(3)]
END_LIMIT_NS = 210000
NO_CABLE_NS = -1.0e9               # lane unlocked since before the run
# The testbench starts each message on its own lane's word grid, up to a
# word after the model, so the burst case keeps its inputs that far from
# the deadlines, and its first accept 202 BX after the one whose primitives
# fill the lane.
BURST_MARGIN_NS = 100.0
BURST_AFTER_BX = 202


# ============================================================================
# Scenario building
# ============================================================================
def flag_for_class(class_table, class_code, rng):
    choices = [f for f in range(8)
               if srp.class_of(class_table, f) == class_code]
    return rng.choice(choices)


def crystal_with_sum(target, weights=pulses.WEIGHTS):
    """Ten samples around the pedestal whose weighted sum is target."""
    assert weights[5] == 36 and weights[0] == -21 and weights[2] == -22
    deviation = [0] * srp.SAMPLES
    deviation[5] = target // 36
    rest = target - 36 * deviation[5]
    deviation[0] = rest
    deviation[2] = -rest
    return [(pulses.GAIN_X12 << 12) | (pulses.PEDESTAL + d) for d in deviation]


def base_config(**changes):
    cfg = srp.Config(weights=tuple(w & 0xFFFF for w in pulses.WEIGHTS))
    for name, value in changes.items():
        setattr(cfg, name, value)
    return cfg


# ============================================================================
# Threshold table
# ============================================================================
# Random entries run from about 1.4 to 6.3 noise widths of a crystal sum, so
# that hit crystals are kept or dropped by their own entry while noise alone
# is rarely kept, as under the former medium threshold of 336.
TABLE_LOW = 150
TABLE_HIGH = 700
TABLE_MAX = 0x7FFFFFFF
TABLE_MIN = 0x80000000
EDGE_PAIRS = 3

# A case loads the 25 entries of every unit it filters and the extremes in
# two units that it does not filter; table_full loads all 600. A table write
# takes 0.44 us over the control port, so the 600 add 264 us of simulated
# time before T0, about 50 us more than the units a case filters.
TABLE_FULL = False


def switched(samples):
    return any(srp.sample_gain(s) != srp.GAIN_X12 for s in samples)


def filtered_frames(run):
    """(unit, frame, event) of every unmarked medium unit with a frame."""
    found = []
    for ev in run.events:
        if not ev.map_entries:
            continue
        for unit, entry in enumerate(ev.map_entries):
            frame = ev.record.frames[unit] if ev.record else None
            if (frame is not None and not entry.marked
                    and entry.class_code == srp.CLASS_MEDIUM):
                found.append((unit, frame, ev))
    return found


class Scenario:
    def __init__(self, name, seed, title, **cfg_changes):
        self.rng = random.Random(seed)
        self.spec = bt.CaseSpec(name=name, seed=seed,
                                cfg=base_config(**cfg_changes), title=title)
        self.spec.bc0s = list(ORBIT_BC0)
        # the table has its own draws, so that the events stay as they were
        self.table_rng = random.Random(1000 + seed)
        self.table_values = {
            (u, c): self.table_rng.randrange(TABLE_LOW, TABLE_HIGH) & 0xFFFFFFFF
            for u in range(srp.UNITS) for c in range(srp.CRYSTALS)}
        self.table_fixed = {}
        self.table_full = TABLE_FULL
        self.table_edges = []
        self.neighbors = NeighborPlan()
        self.draft_table()

    def fix_entry(self, unit, crystal, value):
        self.table_fixed[(unit, crystal)] = value & 0xFFFFFFFF

    def draft_table(self):
        self.spec.cfg = self.spec.cfg.with_entries(
            dict(self.table_values) | self.table_fixed)

    def load_table(self, run):
        """Complete the table for the events of a first run, made with the
        random entries alone, and put it in the config lines. The table
        decides no map, so the final run sees the same events with a few
        other keep masks."""
        rng = self.table_rng
        values = dict(self.table_values)
        filtered = filtered_frames(run)
        units = sorted({u for u, _, _ in filtered})
        others = [u for u in range(srp.UNITS) if u not in units]

        # extremes in two filtered units and in two that are not
        chosen = set()
        for pool in (units, others):
            if len(pool) >= 2:
                first, second = rng.sample(pool, 2)
                for unit, value in ((first, TABLE_MAX), (second, TABLE_MIN)):
                    crystal = rng.randrange(srp.CRYSTALS)
                    values[(unit, crystal)] = value
                    chosen.add((unit, crystal))

        # an entry equal to a crystal's sum keeps it, one above drops it
        delivered = [item for item in filtered if item[2].delivered]
        rng.shuffle(delivered)
        self.table_edges = []
        for unit, frame, ev in delivered:
            if len(self.table_edges) >= 2 * EDGE_PAIRS:
                break
            free = [c for c in range(srp.CRYSTALS) if (unit, c) not in chosen
                    and (unit, c) not in self.table_fixed
                    and not switched(srp.crystal_samples(frame, c))]
            if not free:
                continue
            crystal = rng.choice(free)
            total = srp.crystal_sum(ev.cfg, srp.crystal_samples(frame, crystal))
            above = len(self.table_edges) % 2
            values[(unit, crystal)] = (total + above) & 0xFFFFFFFF
            chosen.add((unit, crystal))
            self.table_edges.append((ev.number, unit, crystal, total, above))
        values.update(self.table_fixed)

        if self.table_full:
            written = sorted(values)
        else:
            written = sorted({(u, c) for u in units
                              for c in range(srp.CRYSTALS)}
                             | {key for key in chosen if key[0] in others}
                             | set(self.table_fixed))
        table = {key: 0 for key in values}
        table.update({key: values[key] for key in written})
        self.spec.cfg = self.spec.cfg.with_entries(table)
        self.spec.table_writes = [(srp.table_address(u, c), table[(u, c)])
                                  for u, c in written]

    @property
    def cfg(self):
        return self.spec.cfg

    def truth(self, p_high=0.0, p_medium=0.25, high=(), medium=(), low=()):
        rng = self.rng
        table = self.cfg.class_table
        truth = {}
        for cell in srp.extended_cells():
            draw = rng.random()
            if draw < p_high:
                class_code = srp.CLASS_HIGH
            elif draw < p_high + p_medium:
                class_code = srp.CLASS_MEDIUM
            else:
                class_code = srp.CLASS_LOW
            truth[cell] = flag_for_class(table, class_code, rng)
        for cells, class_code in ((high, srp.CLASS_HIGH),
                                  (medium, srp.CLASS_MEDIUM),
                                  (low, srp.CLASS_LOW)):
            for cell in cells:
                truth[cell] = flag_for_class(table, class_code, rng)
        return truth

    def plan(self, truth):
        rng = self.rng
        et = []
        samples = []
        for t in range(srp.TOWERS):
            class_code = srp.class_of(self.cfg.class_table,
                                      truth[srp.tower_position(t)])
            if class_code >= srp.CLASS_HIGH:
                et.append(rng.randrange(60, 256))
                samples.append(pulses.tower_samples(rng, 10, 150.0))
            elif class_code == srp.CLASS_MEDIUM:
                et.append(rng.randrange(8, 40))
                samples.append(pulses.tower_samples(rng, rng.randrange(1, 5),
                                                    12.0))
            else:
                et.append(rng.randrange(0, 4))
                samples.append(pulses.tower_samples(rng, 0, 1.0))
        return bt.EventPlan(truth=truth, et=et, samples=samples)

    def accept(self, bx, truth=None, **truth_args):
        if truth is None:
            truth = self.truth(**truth_args)
        plan = self.plan(truth)
        self.spec.accepts.append((bx, plan))
        return plan

    def reg(self, t, op, addr, data=None):
        self.spec.regs.append((t, op, addr, data))

    def rewrite_config(self, t, spacing=1000):
        for addr, value in self.cfg.cfg_registers():
            self.reg(t, "w", addr, value)
            t += spacing
        return t

    def no_cable(self, lane):
        self.spec.dead_links[lane] = NO_CABLE_NS
        self.spec.options.append("no_cable %s" % lane)

    def dead_link(self, link, start, end):
        self.spec.dead_links[link] = start
        tokens = ["BADCODE"] * 8
        t = start + 8 * bt.SLOW_WORD_NS
        while t < end:
            tokens += ["gap", "20", "BADCODE"]
            t += 21 * bt.SLOW_WORD_NS
        self.spec.raw.append((link, start, tokens))


def set_crystal(plan, unit, crystal, samples):
    plan.samples[unit][10 * crystal:10 * crystal + 10] = samples


def run_checked(scenario):
    # replies come in time order, as the stimulus lists the accesses
    scenario.spec.regs.sort(key=lambda reg: reg[0])
    scenario.draft_table()
    scenario.load_table(AgreementRun(scenario.spec, scenario.neighbors).run())
    return AgreementRun(scenario.spec, scenario.neighbors).run()


def require(condition, message):
    if not condition:
        raise bt.CaseError(message)


def forced_count(run):
    return sum(entry.forced for ev in run.events if ev.fragment
               for entry in ev.map_entries)


# ============================================================================
# Configuration agreement, neighbors of release 1.1 and offsets
# ============================================================================
WORD_NS = bt.SLOW_WORD_NS
CONFIG_INTERVAL_NS = 1024 * bt.CORE_NS
# A configuration interval of the board at least this long must hold one
# configuration message on every output.
CONFIG_SEEN_NS = 20000.0
# A neighbor lane relocks within this time after its errors stop (assumed,
# as for the lanes of the core after a core reset).
LANE_RELOCK_NS = bt.LINK_RELOCK_NS
AGREEMENT_REGISTERS = frozenset(
    [srp.REG_CONFIG_STATUS, srp.REG_OFFSET_STATUS, srp.REG_OFFSET_LIMIT]
    + [srp.REG_OFFSET_RANGE + k for k in range(8)])
NEW_COUNTERS = frozenset(range(40, 48))
NEW_REGISTERS = ([srp.REG_OFFSET_LIMIT, srp.REG_CONFIG_STATUS,
                  srp.REG_OFFSET_STATUS]
                 + [srp.REG_OFFSET_RANGE + k for k in range(8)]
                 + [srp.REG_CORE_COUNTERS + k for k in sorted(NEW_COUNTERS)])
# writes that change what the agreement compares or sends
AGREEMENT_WRITES = frozenset([srp.REG_RUN_CONTROL, srp.REG_NEIGHBOR_ABSENT,
                              srp.REG_CLASS_TABLE, srp.REG_MAP_DEADLINE,
                              srp.REG_RELAY_DEADLINE, srp.REG_WINDOW])


@dataclass
class NeighborPlan:
    """What the neighbor boards send beside their event messages. setup
    maps a lane to the configuration payload repeated before T0 (AGREE for
    one that agrees with the case's configuration, None for none)."""
    setup: dict = field(default_factory=dict)
    config_msgs: list = field(default_factory=list)  # (lane, t, payload, damage)
    old_release: set = field(default_factory=set)
    reseats: list = field(default_factory=list)      # (lane, start, end)
    shifts: dict = field(default_factory=dict)       # lane -> ns
    opens: dict = field(default_factory=dict)        # lane -> ns, see below


AGREE = "agree"

# A lane in NeighborPlan.opens sends the start word and the tag of each
# event message the given time after the accept, as a neighbor whose message
# opens at its reservation, then idle words until the body is due.

# phases of the 240 Mb/s lanes in the testbench, ps, unless a case sets them
LANE_PHASE_PS = {"flag": 700, "nbr_n": 1900, "nbr_e": 3100, "nbr_s": 400,
                 "nbr_w": 2600}

# The framer takes a tag word a fixed count after the first bit of the tag
# at the pin (rx_tag, 20 bits more than from its last bit), and the event's
# accept follows its sampling edge by up to ACCEPT_SAMPLE_NS. A measured
# offset is therefore the whole core cycles from the sampling edge to the
# end of the tag word on the lane's word grid plus a constant of the board
# within these bounds, one cycle wider each side for the lane phase. Lanes
# of one phase share the constant up to one core cycle, the sampling point
# that each receiver trains to.
TAG_TAKE_BITS = tuple(bits - 20 for bits in bt.EXCHANGE_BITS["rx_tag"])
OFFSET_CONSTANT = (TAG_TAKE_BITS[0] // 2
                   - int(round(bt.ACCEPT_SAMPLE_NS / bt.CORE_NS)) - 1,
                   -(-TAG_TAKE_BITS[1] // 2) + 1)
OFFSET_TOLERANCE = 1


def damaged_tokens(tokens, damage):
    """A configuration or event message with one word damaged: the CRC
    word, or payload word k (1 is the first after the tag)."""
    tokens = list(tokens)
    position = len(tokens) - 2 if damage == "crc" else 1 + damage
    tokens[position] = srp.hex_word(int(tokens[position], 16) ^ 0x0100)
    return tokens


class AgreementRun(bt.BoardRun):
    """A board run with the configuration messages in and out, neighbors of
    release 1.1, lane reseats, neighbor strobe offsets and the registers
    that show them."""

    def __init__(self, spec, plan, reservations=None):
        super().__init__(spec, reservations)
        self.plan = plan
        self.extra = []            # (lane, start, tokens) beside the events
        self.arrivals = []         # (time, lane, kind, payload)
        self.unlocks = []          # (lane, first, last, relocked)
        self.monitor_clears = []
        self.counter_clears = []
        self.relocks = {}          # (lane, start) -> relocked, of a reseat
        self.queued = set()        # starts of messages sent from a queue

    # ------------------------------------------------------------------
    def run(self):
        # The event model takes GROUP_RESET bits 4 to 0 only, and bit 5
        # clears the offset monitor, which it does not model.
        regs = self.spec.regs
        for t, op, addr, data in regs:
            if op == "w" and addr == srp.REG_GROUP_RESET:
                if data & srp.GROUP_RESET_MONITOR:
                    self.monitor_clears.append(t)
                if data & srp.GROUP_RESET_COUNTERS:
                    self.counter_clears.append(t)
        self.spec.regs = [
            (t, op, addr, data & ~srp.GROUP_RESET_MONITOR
             if op == "w" and addr == srp.REG_GROUP_RESET else data)
            for t, op, addr, data in regs]
        try:
            # the first pass that finds the reservations reads the new
            # registers too
            if self.reservations is None and self._config_writes():
                self.reservations = AgreementRun(
                    self.spec, self.plan, []).run()._reserved()
            super().run()
        finally:
            self.spec.regs = regs
        self._check_lanes()
        return self

    # ------------------------------------------------------------------
    def setup_messages(self):
        """Configuration payload of each neighbor lane before T0."""
        found = {}
        for lane in srp.LINKS:
            payload = self.plan.setup.get(lane, AGREE)
            if (lane in self.spec.dead_links and
                    self.spec.dead_links[lane] == NO_CABLE_NS):
                payload = None
            if payload == AGREE:
                payload = (srp.agreeing_config(self.spec.cfg, lane)
                           if srp.link_present(self.spec.cfg, lane)
                           and lane not in self.plan.old_release else None)
            if payload is not None:
                found[lane] = list(payload)
        return found

    def _sources(self):
        super()._sources()
        for msg in self.messages:
            msg.start += self.plan.shifts.get(msg.lane, 0.0)
            msg.end += self.plan.shifts.get(msg.lane, 0.0)
            if msg.lane in self.plan.opens and msg.tokens is not None:
                opened = msg.event.time + self.plan.opens[msg.lane]
                stall = int((msg.start - opened) // WORD_NS)
                if stall < 0:
                    raise bt.CaseError("%s message of event %d opens after "
                                       "its body" % (msg.lane, msg.event.number))
                msg.tokens = msg.tokens[:2] + ["gap", str(stall)] \
                    + msg.tokens[2:]
                msg.start = opened
                msg.end = opened + bt.tokens_words(msg.tokens) * WORD_NS
        self._old_release()
        for lane, start, end in self.plan.reseats:
            tokens = ["BADCODE"] * 8
            t = start + 8 * WORD_NS
            while t < end:
                tokens += ["gap", "20", "BADCODE"]
                t += 21 * WORD_NS
            self.extra.append((lane, start, tokens))
            self.unlocks.append((lane, start, start + bt.LINK_UNLOCK_NS,
                                 t + LANE_RELOCK_NS))
            self.relocks[(lane, start)] = t + LANE_RELOCK_NS
        for burst in self.bursts:
            if burst.unlocked is not None and burst.lane in srp.LINKS:
                self.unlocks.append((burst.lane, burst.start, burst.unlocked,
                                     burst.relock_high))
        for lane, t, payload, damage in self.plan.config_msgs:
            tokens = srp.message_tokens(payload)
            if damage is not None:
                tokens = damaged_tokens(tokens, damage)
            self.extra.append((lane, t, tokens))
            arrival = t + (len(tokens) + 1) * WORD_NS + bt.RX_LATENCY_NS
            self.arrivals.append((arrival, lane, "config" if damage is None
                                  else "bad", payload))
        for msg in self.messages:
            if (msg.lane in ("flag",) + srp.LINKS and not msg.good
                    and not msg.lost and msg.start is not None):
                self.arrivals.append((msg.arrival(), msg.lane, "bad", None))

    def _old_release(self):
        """The event messages of a neighbor of release 1.1 go out in the
        old types, which the board never takes as events."""
        flushes = [bx * bt.BX_NS for bx in self.spec.resyncs]
        for lane in sorted(self.plan.old_release):
            sent = [m for m in self.messages if m.lane == lane]
            self.messages = [m for m in self.messages if m.lane != lane]
            old = []
            for msg in sent:
                ev = msg.event
                valid = {p: not ev.cfg.absent(p)
                         and p not in ev.plan.invalid_parts
                         for p in srp.LINK_PARTS[lane]}
                payload = srp.incoming_payload(lane, ev.number,
                                               ev.plan.truth, valid, old=True)
                old.append(bt.Message(lane, "old", ev,
                                      srp.message_tokens(payload), True,
                                      msg.ready, number=ev.number))
            for msg in bt.schedule_fifo(old, WORD_NS, flushes):
                self.extra.append((lane, msg.start, msg.tokens))
                self.queued.add((lane, msg.start))
                self.arrivals.append((msg.arrival(), lane, "old", None))

    def _check_lanes(self):
        """Every message sent beside the events keeps an idle word and the
        word grid clear of the others, so it delays none of them, and no
        accept or readout meets a lane unlocked by a reseat."""
        for lane in srp.LINKS:
            spans = [(m.start, m.end, True) for m in self.messages
                     if m.lane == lane and m.start is not None]
            for name, t, tokens in self.extra:
                if name == lane:
                    end = self.relocks.get((lane, t), t + bt.tokens_words(
                        tokens) * WORD_NS)
                    spans.append((t, end, (lane, t) in self.queued))
            spans.sort()
            for (_, end, queued), (start, _, next_queued) in zip(spans,
                                                                 spans[1:]):
                if not (queued and next_queued) and start < end + 2 * WORD_NS:
                    raise bt.CaseError("%s: message at %.0f ns too close to "
                                       "the one before" % (lane, start))
        for lane, first, _, relocked in self.unlocks:
            for ev in self.events:
                for t in (ev.time, ev.map_time, ev.build_start):
                    if first - bt.MARGIN_NS < t < relocked + bt.MARGIN_NS:
                        raise bt.CaseError("event %d meets the reseat of %s"
                                           % (ev.number, lane))

    # ------------------------------------------------------------------
    def run_states(self):
        """(time, run enable, running) after every change of either."""
        items = [(bx * bt.BX_NS, 1, "resync") for bx in [0] + self.spec.resyncs]
        items += [(s, 0, "core") for s in self.core_resets]
        items += [(t, 2, "write") for t, op, addr, _ in self.spec.regs
                  if op == "w" and addr == srp.REG_RUN_CONTROL]
        items.sort()
        run_enable, waiting = True, True
        states = [(float("-inf"), True, False)]
        for t, _, what in items:
            if what == "core":
                run_enable, waiting = False, True
            elif what == "write":
                now = self._core_state(t + 1.0)[0]
                if now and not run_enable:
                    waiting = True
                run_enable = now
            elif run_enable:
                waiting = False
            states.append((t, run_enable, run_enable and not waiting))
        return states

    def running_at(self, t):
        return [s for s in self.run_states() if s[0] <= t][-1][2]

    def _changes(self):
        """Every change the agreement, the counters or the error line may
        follow: (time, order, kind, lane, payload)."""
        changes = [(t, 3, kind, lane, payload)
                   for t, lane, kind, payload in self.arrivals]
        changes += [(s, 0, "core", None, None) for s in self.core_resets]
        changes += [(t, 1, "write", None, None)
                    for t, op, addr, _ in self.spec.regs if op == "w"
                    and addr in AGREEMENT_WRITES]
        changes += [(t, 2, "counters", None, None) for t in self.counter_clears]
        changes += [(bx * bt.BX_NS, 1, "resync", None, None)
                    for bx in self.spec.resyncs]
        for lane, first, last, _ in self.unlocks:
            if self.running_at(first) != self.running_at(last):
                raise bt.CaseError("%s unlocks while the run starts or stops"
                                   % lane)
            changes.append((last, 3, "unlock", lane, None))
        changes.sort(key=lambda c: (c[0], c[1]))
        return changes

    def agreement_at(self, t):
        """Lanes, counters and error condition after every change before
        t. A counter that setup traffic may have moved reads None until
        its first clear after T0."""
        lanes = {lane: srp.ConfigAgreement(lane) for lane in srp.LINKS}
        for lane, payload in self.setup_messages().items():
            lanes[lane].stored = payload
        counters = {index: 0 for index in NEW_COUNTERS}
        counters[srp.COUNTER_BAD_MESSAGES] = None
        counters[srp.COUNTER_CONFIG_RECEIVED] = None
        counters[srp.COUNTER_CONFIG_SENT] = None
        cfg, run_enable = self.spec.cfg, True
        error = self._settle(lanes, cfg, run_enable)
        counters[srp.COUNTER_CONFIG_ERROR] = int(error)
        for when, _, kind, lane, payload in self._changes():
            if when >= t:
                break
            if kind == "core":
                for agreement in lanes.values():
                    agreement.clear()
                counters = {index: 0 for index in NEW_COUNTERS}
                counters[srp.COUNTER_CONFIG_SENT] = None
                counters[srp.COUNTER_BAD_MESSAGES] = 0
            elif kind == "counters":
                counters = {index: 0 for index in NEW_COUNTERS}
                counters[srp.COUNTER_BAD_MESSAGES] = 0
                counters[srp.COUNTER_CONFIG_SENT] = None
            elif kind == "config":
                lanes[lane].stored = list(payload)
                _count(counters, srp.COUNTER_CONFIG_RECEIVED)
            elif kind == "bad":
                _count(counters, srp.COUNTER_BAD_MESSAGES)
            elif kind == "old":
                lanes[lane].older = True
                _count(counters, srp.COUNTER_OLD_RELEASE)
            elif kind == "unlock" and not self.running_at(when):
                lanes[lane].clear()
            run_enable, cfg = self._core_state(when + 1.0)
            now = self._settle(lanes, cfg, run_enable)
            if now and not error:
                _count(counters, srp.COUNTER_CONFIG_ERROR)
            error = now
        return lanes, counters, error, cfg

    @staticmethod
    def _settle(lanes, cfg, run_enable):
        for agreement in lanes.values():
            agreement.settle(cfg, run_enable)
        return run_enable and any(
            srp.link_present(cfg, lane)
            and lanes[lane].report(cfg)[0] in (srp.STATE_DIFFERS,
                                               srp.STATE_OLDER)
            for lane in srp.LINKS)

    def _quiet(self, t, what):
        """A read at t must not meet a change of what it reads. Writes and
        reads keep their order, as the board answers one request before
        the next."""
        for when, _, kind, _, _ in self._changes():
            if kind in ("write", "counters"):
                continue
            if t - 1000.0 < when < t + bt.REG_LATENCY_NS + 1000.0:
                raise bt.CaseError("%s changes around the read at %.0f ns"
                                   % (what, t))

    # ------------------------------------------------------------------
    def _reply(self, t, op, addr, data, system):
        counter = addr - srp.REG_CORE_COUNTERS
        if addr not in AGREEMENT_REGISTERS and counter not in NEW_COUNTERS \
                and counter != srp.COUNTER_BAD_MESSAGES:
            return super()._reply(t, op, addr, data, system)
        for s in self.core_resets:
            if s <= t and t + bt.REG_EXECUTE_NS <= s + bt.CORE_RESET_MIN_NS:
                return srp.STATUS_CORE_DOWN, 0
            if s <= t + bt.REG_LATENCY_NS and t <= s + bt.CORE_DOWN_MAX_NS:
                raise bt.CaseError("core register access at %.0f ns may meet "
                                   "the end of the core reset" % t)
        if addr == srp.REG_OFFSET_LIMIT:
            run_enable, _ = self._core_state(t)
            current = self.offset_limit_at(t)
            if op == "r":
                return srp.STATUS_OK, current
            if run_enable or self._refused(t):
                return srp.STATUS_REFUSED, current
            return srp.STATUS_OK, data & 0xFFFF
        if op == "w":
            return srp.STATUS_BAD_ADDRESS, 0
        return srp.STATUS_OK, self.register_value(t, addr)

    def register_value(self, t, addr, check=True):
        """Value of a release 1.2 register read at t; a pair (least,
        greatest) where only a range can be given."""
        counter = addr - srp.REG_CORE_COUNTERS
        if check:
            self._quiet(t, "%04x" % addr)
        if addr == srp.REG_CONFIG_STATUS:
            lanes, _, _, cfg = self.agreement_at(t)
            return srp.config_status_word([lanes[lane].report(cfg)
                                           for lane in srp.LINKS])
        if addr == srp.REG_OFFSET_STATUS or \
                srp.REG_OFFSET_RANGE <= addr < srp.REG_OFFSET_RANGE + 8:
            return self.offset_register(t, addr, check)
        value = self.agreement_at(t)[1][counter] if counter < 45 else 0
        if counter == srp.COUNTER_OFFSET_LATE:
            value = self.offset_register(t, addr, check)
        if value is None:
            raise bt.CaseError("counter %d read at %.0f ns without a clear "
                               "since the start-up" % (counter, t))
        return value

    def offset_limit_at(self, t):
        limit = srp.DEFAULT_OFFSET_LIMIT
        if not any(s < t for s in self.core_resets):
            limit = self.spec.cfg.offset_limit
        for when, op, addr, data in sorted(self.spec.regs,
                                           key=lambda r: r[0]):
            if when >= t:
                break
            if any(when < s < t for s in self.core_resets):
                continue
            if op == "w" and addr == srp.REG_OFFSET_LIMIT and not (
                    self._core_state(when)[0] or self._refused(when)
                    or self._core_down(when)):
                limit = data & 0xFFFF
        return limit

    def lane_phase_ps(self, lane):
        for option in self.spec.options:
            words = option.split()
            if words[:2] == ["skew_ps", lane]:
                return int(words[2])
        return LANE_PHASE_PS[lane]

    def measured_tags(self):
        """(take, done, lane, cycles) of every tag the offset monitor
        measures, in the order decided. take is the end of the tag word at
        the pin, done the end of its message with the receive latency, as
        the monitor takes a tag once its message is decided good, and
        cycles the whole core cycles from the accept's sampling edge to
        take. Messages are placed on the lane's word grid as the testbench
        sends them, and a tag is measured when two idle words at least come
        before its start word."""
        tags = []
        grid = 250000.0 / 3
        for lane in srp.LINKS:
            phase = self.lane_phase_ps(lane)
            items = [(_ns(m.start), bt.tokens_words(m.tokens), m)
                     for m in self.messages if m.lane == lane
                     and m.start is not None and m.tokens is not None]
            items += [(_ns(t), bt.tokens_words(tokens), None)
                      for name, t, tokens in self.extra if name == lane]
            items.sort(key=lambda item: item[0])
            free = float("-inf")
            for start, words, msg in items:
                first = math.ceil((start * 1000.0 - phase) / grid - 1e-6)
                if abs(first * grid + phase - start * 1000.0) < 2.0:
                    raise bt.CaseError("%s message at %d ns on a word "
                                       "boundary" % (lane, start))
                first = max(first, free)
                idle = first - free
                free = first + words
                if msg is None or not msg.good or msg.lost:
                    continue
                ev = msg.event
                if msg.arrival() > ev.time + ev.cfg.map_deadline * bt.CORE_NS:
                    continue
                if idle < 2:
                    continue
                edge = ev.bx * 25000.0 + ev.cfg.bx_phase * 25000.0 / 3
                cycles = (first + 2) * 10 - int(round(edge * 3 / 25000.0))
                tags.append(((phase + (first + 2) * grid) / 1000.0,
                             (phase + free * grid) / 1000.0 + msg.rx_ns,
                             lane, cycles))
        tags.sort(key=lambda tag: tag[1])
        return tags

    def monitors_at(self, t):
        """Offset monitors and late block count after every tag decided
        before t. A block is judged late when its least offset passes
        OFFSET_LIMIT for every value of the board's constant."""
        clears = sorted([(c, "monitor") for c in self.monitor_clears]
                        + [(c, "core") for c in self.core_resets]
                        + [(c, "counters") for c in self.counter_clears])
        monitors = {lane: srp.OffsetMonitor() for lane in srp.LINKS}
        late_blocks = 0
        items = [(done, 1, (take, lane, cycles))
                 for take, done, lane, cycles in self.measured_tags()]
        items += [(c, 0, kind) for c, kind in clears]
        for when, what, data in sorted(items, key=lambda i: (i[0], i[1])):
            if when >= t:
                break
            if what == 0:
                if data in ("monitor", "core"):
                    monitors = {lane: srp.OffsetMonitor()
                                for lane in srp.LINKS}
                if data in ("counters", "core"):
                    late_blocks = 0
                continue
            take, lane, cycles = data
            for c, kind in clears:
                near = (take - 1000.0 < c + bt.REG_LATENCY_NS
                        and c < when + 1000.0)
                if near and kind != "counters":
                    raise bt.CaseError("tag at %.0f ns close to a clear"
                                       % take)
            limit = srp.to_signed(self.offset_limit_at(when), 16)
            monitor = monitors[lane]
            if monitor.count == srp.OFFSET_BLOCK - 1:
                least = min(monitor.block_least, cycles)
                if (least + OFFSET_CONSTANT[0] <= limit
                        < least + OFFSET_CONSTANT[1]):
                    raise bt.CaseError("block of %s at %.0f ns late or not "
                                       "by the board's constant" % (lane, when))
            # offsets kept as cycles past the constant's low bound
            if monitor.measure(cycles, limit - OFFSET_CONSTANT[0]):
                late_blocks += 1
                if any(abs(when - c) < bt.REG_LATENCY_NS + 1000.0
                       for c, kind in clears if kind == "counters"):
                    raise bt.CaseError("late block at %.0f ns close to a "
                                       "counter clear" % when)
        return monitors, late_blocks

    def offset_register(self, t, addr, check=True):
        """OFFSET_STATUS, the late block count, or ("offset", cycles) for
        an OFFSET_RANGE register that holds a measured offset."""
        monitors, late_blocks = self.monitors_at(t)
        for take, done, _, _ in self.measured_tags():
            if check and take - 1000.0 < t + bt.REG_LATENCY_NS \
                    and t < done + 1000.0:
                raise bt.CaseError("tag measured around the read at %.0f ns"
                                   % t)
        if addr == srp.REG_OFFSET_STATUS:
            return sum(int(monitors[lane].late) << k
                       for k, lane in enumerate(srp.LINKS))
        if addr == srp.REG_CORE_COUNTERS + srp.COUNTER_OFFSET_LATE:
            return late_blocks
        lane, greatest = divmod(addr - srp.REG_OFFSET_RANGE, 2)
        monitor = monitors[srp.LINKS[lane]]
        if monitor.least > monitor.greatest:
            return monitor.registers()[greatest]
        return ("offset", monitor.greatest if greatest else monitor.least)

    def _poll(self, t, addr):
        counter = addr - srp.REG_CORE_COUNTERS
        if addr not in AGREEMENT_REGISTERS and counter not in NEW_COUNTERS:
            return super()._poll(t, addr)
        starts = [s for s in self.core_resets
                  if s <= t and t + bt.REG_EXECUTE_NS <= s + bt.CORE_RESET_MIN_NS]
        if not starts:
            raise bt.CaseError("poll at %.0f ns outside a core reset" % t)
        if counter == srp.COUNTER_CONFIG_SENT:
            return None
        if addr == srp.REG_OFFSET_LIMIT:
            return srp.DEFAULT_OFFSET_LIMIT
        if addr == srp.REG_OFFSET_STATUS or counter == srp.COUNTER_OFFSET_LATE:
            return 0
        if srp.REG_OFFSET_RANGE <= addr < srp.REG_OFFSET_RANGE + 8:
            return srp.OffsetMonitor().registers()[(addr - srp.REG_OFFSET_RANGE)
                                                  % 2]
        return self.register_value(starts[0] + bt.CORE_DOWN_MAX_NS, addr,
                                   check=False)

    # ------------------------------------------------------------------
    def config_out(self, end_ns):
        """Intervals of the board's own configuration messages: (lane,
        first, last, payload) with first None for the start-up, and the
        quiet intervals (first, last) of the runs."""
        spans = []
        quiet = []
        began = float("-inf")
        states = self.run_states()
        for (start, _, running), (stop, _, _) in zip(
                states, states[1:] + [(end_ns, None, None)]):
            if running and start >= 0.0:
                if stop - start > 3000.0:
                    quiet.append((start + 1000.0, stop - 1000.0))
                if began is not None:
                    spans.append((began, start))
                began = None
            elif not running and began is None:
                began = start
        if began is not None:
            spans.append((began, end_ns))

        cuts = sorted([t for t, op, addr, _ in self.spec.regs
                       if op == "w" and addr in AGREEMENT_WRITES
                       and addr != srp.REG_RUN_CONTROL]
                      + list(self.core_resets))
        intervals = []
        for start, stop in spans:
            pieces = [start] + [c for c in cuts if start < c < stop] + [stop]
            for first, last in zip(pieces, pieces[1:]):
                if first == float("-inf"):
                    cfg, low = self.spec.cfg, None
                else:
                    low = first + bt.REG_LATENCY_NS + 1000.0
                    if first in self.core_resets:
                        low = first + bt.CORE_DOWN_MAX_NS + 5000.0
                    cfg = self._core_state(low)[1]
                high = last if last <= 0.0 else last - 1000.0
                if low is not None and high - low < 1000.0:
                    continue
                for lane in srp.LINKS:
                    intervals.append((lane, low, high,
                                      srp.sent_config(cfg, lane)))
        return intervals, quiet

    # ------------------------------------------------------------------
    def error_levels(self, end_ns):
        """Error line levels that follow from the configuration agreement
        alone, away from its changes and from lanes unlocked by a reseat."""
        changes = [c[0] for c in self._changes()]
        changes += [t for t, op, addr, _ in self.spec.regs if op == "w"]
        blocked = [(c - 1000.0, c + bt.REG_LATENCY_NS + 1000.0)
                   for c in changes]
        blocked += [(first, relocked + 1000.0)
                    for _, first, _, relocked in self.unlocks]
        blocked += [(s, s + bt.CORE_DOWN_MAX_NS + 5000.0)
                    for s in self.core_resets]
        unlocking = [b for b in self.bursts if b.unlocked is not None]
        blocked += [(b.start, b.relock_high + 1000.0) for b in unlocking]
        blocked.sort()
        levels = []
        t = 1000.0
        for low, high in blocked + [(end_ns, end_ns)]:
            if low - t > 2000.0:
                levels.append((int(self.agreement_at(t)[2]), t, low))
            t = max(t, high)

        # a lane unlocked by a burst raises the line while the core runs
        changes = [when for when, _, _ in self.run_states()]
        for burst in unlocking:
            low, high = burst.unlocked, burst.relock_low - 1000.0
            times = [low, high] + [w for w in changes if low < w <= high]
            if high - low > 1000.0 and all(self.running_at(w) for w in times):
                levels.append((1, low, high))
        return sorted(levels, key=lambda level: level[1])


def _count(counters, index):
    if counters[index] is not None:
        counters[index] += 1


# ============================================================================
# Cases
# ============================================================================
def case_nominal():
    case = Scenario("nominal", 1, "Full width, all lanes, mixed classes",
                    board_id=0x21)
    rng = case.rng
    case.spec.options += ["skew_ps frame%d %d"
                          % (lane, rng.randrange(-900, 901))
                          for lane in range(srp.UNITS)]
    case.spec.options += ["drift_ppm %d %d"
                          % (g, rng.choice((-40, -15, 20, 35)))
                          for g in range(srp.GROUPS)]

    # filter edges in unit 23, unmarked and medium
    plan = case.accept(400, high=[(1, 2)], medium=[(3, 5)])
    plan.samples[23] = pulses.tower_samples(case.rng, 0, 1.0)
    set_crystal(plan, 23, 3, crystal_with_sum(336))
    set_crystal(plan, 23, 7, crystal_with_sum(335))
    case.fix_entry(23, 3, 336)
    case.fix_entry(23, 7, 336)
    switched = crystal_with_sum(10)
    switched[6] = (pulses.GAIN_X6 << 12) | 0x120
    set_crystal(plan, 23, 12, switched)
    plan.fe_status[5] = 0x00A5

    case.accept(800, p_medium=0.45)
    case.accept(1200, high=[(2, 6)], low=[(0, 6), (1, 6), (3, 6), (2, 7)])
    case.accept(1600, p_medium=0.0)
    case.accept(2000, high=[(4, 7)], low=[(4, 6), (5, 6)])
    case.accept(2400, p_medium=0.3, high=[(0, 0)])
    run = run_checked(case)
    require(forced_count(run) == 0, "nominal case has forced towers")
    return case, run


def case_burst_0_34_37():
    case = Scenario("burst_0_34_37", 2,
                    "Accepts at 0, 34 and 37 BX with primitives in flight",
                    board_id=0x22)
    case.accept(400, p_medium=0.3, high=[(1, 4)])
    case.accept(434, p_medium=0.3)
    case.accept(437, p_medium=0.3, high=[(5, 1)])
    case.accept(1200, p_medium=0.3)
    run = run_checked(case)
    flags = [m for m in run.messages if m.kind == "flags"]
    prims_before = [m for m in run.messages if m.kind == "prims"
                    and m.event is run.events[0]
                    and m.start < flags[1].start]
    require(prims_before and flags[1].start > flags[1].ready,
            "second flags message did not wait for a primitives message")
    require(forced_count(run) == 0, "burst case has forced towers")
    require(not any(ev.record.made_at_deadline for ev in run.events),
            "burst case made a map at the deadline")
    return case, run


def case_truncated_frame():
    case = Scenario("truncated_frame", 3, "Truncated frames on two lanes",
                    board_id=0x23)
    case.accept(400, p_medium=0.3)
    plan = case.accept(800, p_medium=0.3, high=[(1, 1)])
    plan.frame_fault[7] = "trunc"
    plan = case.accept(1200, p_medium=0.3, medium=[(2, 3)])
    plan.frame_fault[15] = "trunc_nocrc"
    case.accept(1600, p_medium=0.3)
    case.reg(75000, "r", srp.REG_LANE_ERRORS + 7)
    case.reg(75000, "r", srp.REG_LANE_ERRORS + 15)
    case.reg(75000, "r", srp.REG_LANE_FRAMES + 15)
    run = run_checked(case)
    return case, run


def case_stall_gap():
    case = Scenario("stall_gap", 4, "Idle gaps inside frames and messages",
                    board_id=0x24)
    case.accept(400, p_medium=0.3, high=[(2, 2)])
    plan = case.spec.accepts[-1][1]
    plan.frame_gaps = {2: [(40, 3)], 8: [(1, 1)], 14: [(200, 17)],
                       21: [(5, 2), (120, 4), (250, 1)]}
    plan = case.accept(800, p_medium=0.4)
    plan.frame_gaps = {u: [(10 + 9 * u, 1 + u % 5)] for u in range(srp.UNITS)}
    plan.flags_gaps = [(3, 2)]
    case.accept(1200, p_medium=0.3, high=[(0, 5)])
    case.accept(1600, p_medium=0.3)
    run = run_checked(case)
    return case, run


def case_pause_daq():
    case = Scenario("pause_daq", 5, "PAUSE frames on the DAQ port",
                    board_id=0x25)
    case.accept(400, p_medium=0.3, high=[(1, 2)])
    case.accept(800, p_medium=0.3)
    case.accept(1200, p_medium=0.3, high=[(2, 4)])
    case.accept(1600, p_medium=0.3)
    case.accept(2000, p_medium=0.3)
    case.spec.pauses += [(20500, 40), (40000, 200), (52000, 0), (70000, 20),
                      (72000, 30)]
    run = run_checked(case)
    return case, run


def case_code_crc_errors():
    case = Scenario("code_crc_errors", 6,
                    "Code and CRC errors on frame lanes, CRC errors on a "
                    "neighbor lane and the flag lane", board_id=0x26)
    case.accept(400, p_medium=0.3)
    plan = case.accept(800, p_medium=0.3, high=[(0, 3)])
    plan.frame_fault[3] = "code"
    plan = case.accept(1200, p_medium=0.3, medium=[(3, 2)])
    plan.frame_fault[20] = "crc"
    plan.link_fault["nbr_e"] = "crc"
    plan = case.accept(1240, p_medium=0.3)
    plan.prims_fault[2] = "crc"
    case.accept(1600, p_medium=0.3)
    case.reg(80000, "r", srp.REG_LANE_ERRORS + 3)
    case.reg(80000, "r", srp.REG_LANE_FRAMES + 3)
    case.reg(80000, "r", srp.REG_LANE_ERRORS + 20)
    case.reg(80000, "r", srp.REG_LANE_ERRORS + 0)
    run = run_checked(case)
    ev = run.events[2]
    require(ev.record.part_state["E"] == srp.MISSING,
            "east part of the damaged message not missing")
    require(run.events[3].record.tower_words is None,
            "primitives of the damaged message not missing")
    return case, run


def case_lane_lost_relock():
    case = Scenario("lane_lost_relock", 7,
                    "Group 2 forwarded clock stopped 1 us mid-frame",
                    board_id=0x27)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3)
    case.accept(1200, p_medium=0.3, high=[(2, 3)])
    plan = case.accept(1380, p_medium=0.3, high=[(1, 4)])
    for unit in range(12, 18):
        plan.frame_fault[unit] = "omit"
    case.spec.resets.append(("group2", 34000, 1000))
    case.accept(2620, p_medium=0.3, high=[(2, 1)])
    case.accept(2900, p_medium=0.3)
    run = run_checked(case)
    return case, run


def case_missing_corner():
    case = Scenario("missing_corner", 8,
                    "North-west corner never sent valid", board_id=0x28)
    for bx in (400, 800, 1200, 1600):
        plan = case.accept(bx, p_medium=0.3, low=srp.part_cells("NW"))
        plan.invalid_parts.add("NW")
    run = run_checked(case)
    for ev in run.events:
        forced = [t for t, e in enumerate(ev.map_entries) if e.forced]
        require(forced == [18], "corner case forces %s" % forced)
    return case, run


def case_missing_own_flags():
    case = Scenario("missing_own_flags", 9, "Flags message with a CRC error",
                    board_id=0x29)
    case.accept(400, p_medium=0.3)
    plan = case.accept(800, p_medium=0.3)
    plan.flags_fault = "crc"
    case.accept(840, p_medium=0.3)
    case.accept(1600, p_medium=0.3)
    run = run_checked(case)
    require(all(e.forced for e in run.events[1].map_entries),
            "own flags missing without all towers forced")
    return case, run


def case_dead_west_relay():
    case = Scenario("dead_west_relay", 10,
                    "West link dead, accepts 3 BX apart", board_id=0x2A)
    case.dead_link("nbr_w", 0, 185000)
    case.accept(400, p_medium=0.3)
    case.accept(403, p_medium=0.3)
    case.accept(600, p_medium=0.3)
    case.accept(1400, p_medium=0.3)
    run = run_checked(case)
    for ev in run.events:
        require(ev.outgoing_time["nbr_n"] < ev.time
                + ev.cfg.relay_deadline * bt.CORE_NS - bt.MARGIN_NS,
                "relay of event %d waits for its deadline" % ev.number)
    return case, run


def case_damaged_event_number():
    case = Scenario("damaged_event_number", 11,
                    "Frame of event 4 reading event 2, with a bad CRC",
                    board_id=0x2B)
    case.accept(400, p_medium=0.3)
    case.accept(403, p_medium=0.3)
    plan = case.accept(500, p_medium=0.3, high=[(1, 3)])
    plan.frame_delay[22] = 43000.0
    case.accept(503, p_medium=0.3)
    plan = case.accept(700, p_medium=0.3, high=[(1, 3)])
    plan.frame_fault[9] = ("number", 2)
    case.accept(1500, p_medium=0.3)
    run = run_checked(case)
    damaged = [m for m in run.messages if m.lane == "frame9"
               and m.event is run.events[4]][0]
    victim = run.events[2]
    require(victim.time < damaged.arrival() < victim.build_start,
            "event 2 is not outstanding when the damaged frame arrives")
    return case, run


def case_reset_core():
    case = Scenario("reset_core", 12, "Core reset in mid-traffic",
                    board_id=0x2C)
    case.accept(400, p_medium=0.4)
    case.accept(800, p_medium=0.3)
    case.accept(1200, p_medium=0.3)
    case.accept(1600, p_medium=0.3, high=[(1, 1)])
    # The length covers the assumed reset and relock time, so that the
    # testbench's reset window spans the restart of the packet sequence.
    case.spec.resets.append(("core", 50000, int(bt.CORE_RESET_MAX_NS
                                                 + bt.LINK_RELOCK_NS)))
    case.reg(50200, "r", srp.REG_BOARD_ID)
    case.reg(50300, "r", srp.REG_ID)
    t = case.rewrite_config(78000, spacing=700)
    case.reg(t, "w", srp.REG_RUN_CONTROL, 1)
    case.reg(t + 1000, "r", srp.REG_BOARD_ID)
    case.reg(max(t + 7000, 102000), "r", srp.REG_LINK_STATUS)
    case.spec.resyncs.append(4100)
    case.accept(4500, p_medium=0.3)
    case.accept(4540, p_medium=0.3, high=[(3, 0)])
    case.accept(4900, p_medium=0.3)
    run = run_checked(case)
    return case, run


def case_reset_core_in_packet():
    # The reset request is placed so that the whole span in which the reset
    # may reach the DAQ buffer falls inside the last packet of event 2 on
    # the wire. That packet goes out with TX_ER and the fragment is lost.
    def scenario():
        case = Scenario("reset_core_in_packet", 29, "Core reset in the "
                        "middle of the last packet of a large fragment",
                        board_id=0x3E)
        case.accept(400, p_medium=0.3)
        case.accept(450, p_medium=0.3)
        case.accept(700, p_medium=0.6, high=[(3, 5)])
        return case

    plain = run_checked(scenario())
    cut = plain.events[2]
    _, begin, end = cut.packet_times[-1]
    start = int((begin + end - bt.REG_LATENCY_NS) / 2)

    case = scenario()
    case.spec.end_limit_ns = 240000
    case.spec.resets.append(("core", start, int(bt.CORE_RESET_MAX_NS
                                                + bt.LINK_RELOCK_NS)))
    t = case.rewrite_config(start + 28000)
    case.reg(t, "w", srp.REG_RUN_CONTROL, 1)
    case.reg(t + 1000, "r", srp.REG_BOARD_ID)
    status = max(t + 7000, start + bt.CORE_RESET_MAX_NS + bt.LINK_RELOCK_NS
                 + 2000)
    case.reg(status, "r", srp.REG_LINK_STATUS)
    resync = int(math.ceil((status + 500) / bt.BX_NS))
    case.spec.resyncs.append(resync)
    case.accept(resync + 400, p_medium=0.3, high=[(0, 2)])
    case.accept(resync + 440, p_medium=0.3)
    run = run_checked(case)

    cut = run.events[2]
    require(len(cut.packets) >= 2 and cut.cut_packet == len(cut.packets) - 1,
            "the reset does not cut the last packet of event 2")
    _, begin, end = cut.packet_times[-1]
    require(begin + 2000.0 < start
            and start + bt.REG_LATENCY_NS + 2000.0 < end,
            "the reset span is not well inside the packet")
    require([ev.delivered for ev in run.events]
            == [True, True, False, True, True],
            "fragments delivered %s" % [ev.delivered for ev in run.events])
    require(len(run.events[3].packets) >= 2,
            "the first fragment after the restart has one packet")
    return case, run


def core_reset_in_packet(name, seed, title, board_id, plan_accepts, target,
                         packet):
    # As reset_core_in_packet, with the reset inside the given packet of the
    # given event. The whole fragment must be in the DAQ buffer by then, so
    # the DAQ sees exactly its packets before the cut one.
    def scenario():
        case = Scenario(name, seed, title, board_id=board_id)
        plan_accepts(case)
        return case

    plain = run_checked(scenario())
    _, begin, end = plain.events[target].packet_times[packet]
    start = int((begin + end - bt.REG_LATENCY_NS) / 2)

    case = scenario()
    case.spec.resets.append(("core", start, int(bt.CORE_RESET_MAX_NS
                                                + bt.LINK_RELOCK_NS)))
    t = case.rewrite_config(start + 28000)
    case.reg(t, "w", srp.REG_RUN_CONTROL, 1)
    status = max(t + 7000, start + bt.CORE_RESET_MAX_NS + bt.LINK_RELOCK_NS
                 + 2000)
    case.reg(status, "r", srp.REG_LINK_STATUS)
    resync = int(math.ceil((status + 500) / bt.BX_NS))
    case.spec.resyncs.append(resync)
    case.accept(resync + 400, p_medium=0.1)
    case.accept(resync + 440, p_medium=0.1)
    run = run_checked(case)

    cut = run.events[target]
    require(cut.cut_packet == packet
            and len(cut.packets) >= packet + 2,
            "the reset does not cut packet %d of event %d ahead of others"
            % (packet, target))
    last_commit = max(commit for commit, _, _ in cut.packet_times)
    require(last_commit + 2000.0 < start,
            "event %d is not in the DAQ buffer whole at the reset" % target)
    require(all(ev.delivered for ev in run.events[:target])
            and not any(ev.delivered for ev in run.events[target:-2])
            and all(ev.delivered for ev in run.events[-2:]),
            "fragments delivered %s" % [ev.delivered for ev in run.events])
    require(run.events[-2].packets[0][2] == 0,
            "the packet sequence does not restart at 0")
    return case, run


def case_reset_core_first_packet():
    def accepts(case):
        case.accept(400, p_medium=0.3)
        case.accept(440, p_medium=0.45, high=[(2, 2)])
        case.accept(460, p_medium=0.6, high=[(3, 5)])
    return core_reset_in_packet(
        "reset_core_first_packet", 30, "Core reset in the first packet of a "
        "fragment held whole in the DAQ buffer", 0x3F, accepts, 2, 0)


def case_reset_core_middle_packet():
    def accepts(case):
        case.accept(400, p_medium=0.3)
        case.accept(440, p_medium=0.45, high=[(2, 2)])
        case.accept(460, p_medium=0.9, high=[(1, 1), (4, 6)])
    return core_reset_in_packet(
        "reset_core_middle_packet", 31, "Core reset in the middle packet of "
        "a fragment held whole in the DAQ buffer", 0x40, accepts, 2, 1)


def case_reset_sys_daq_head():
    # The oscillator stops when the DAQ port starts to read the head of
    # packet 2 of event 1, while the MAC still sends the end of packet 1.
    # The model takes the stop at the end of packet 1 on the wire. The
    # testbench arms the stop halfway through packet 1.
    def scenario():
        case = Scenario("reset_sys_daq_head", 32, "System reset while the "
                        "DAQ port reads the head of a fragment's third "
                        "packet", board_id=0x41)
        case.accept(400, p_medium=0.3)
        case.accept(440, p_medium=0.95, high=[(2, 4), (5, 1)])
        return case

    plain = run_checked(scenario())
    _, begin, end = plain.events[1].packet_times[1]

    case = scenario()
    case.spec.resets.append(("sys", end, 2000))
    case.spec.head_arms[end] = int((begin + end) / 2)
    after = end + 2000 + bt.SYS_RECOVERY_NS + 5000
    case.reg(after, "r", srp.REG_ID)
    case.reg(after, "r", srp.REG_DEST_PORTS)
    case.reg(after, "r", srp.REG_BOARD_ID)
    bx = int(math.ceil(after / bt.BX_NS))
    case.accept(bx + 40, p_medium=0.3, high=[(0, 3)])
    case.accept(bx + 80, p_medium=0.3)
    run = run_checked(case)

    cut = run.events[1]
    require(cut.packet_fates[:3] == ["sent", "cut", "lost"],
            "packets of event 1 are %s" % cut.packet_fates)
    require(max(commit for commit, _, _ in cut.packet_times) + 2000.0 < end,
            "event 1 is not in the DAQ buffer whole at the reset")
    require([ev.delivered for ev in run.events] == [True, False, True, True],
            "fragments delivered %s" % [ev.delivered for ev in run.events])
    require(run.events[2].packets[0][2] == sum(len(ev.packets)
                                               for ev in run.events[:2]),
            "the sequence after the reset does not skip the lost packets")
    return case, run


def case_reset_sys():
    case = Scenario("reset_sys", 13, "System reset with events in the DAQ "
                    "buffer", board_id=0x2D)
    case.accept(400, p_medium=0.3)
    case.accept(720, p_medium=0.3)
    case.spec.pauses.append((37000, 0xFFFF))
    case.accept(1000, p_medium=0.3)
    case.accept(1300, p_medium=0.3)
    case.accept(1900, p_medium=0.3)
    case.spec.resets.append(("sys", 53000, 2000))
    case.accept(3000, p_medium=0.3, high=[(2, 0)])
    case.reg(87000, "r", srp.REG_ID)
    case.reg(88000, "r", srp.REG_DEST_PORTS)
    case.reg(89000, "r", srp.REG_BOARD_ID)
    run = run_checked(case)
    require([ev.number for ev in run.events if ev.lost] == [2, 3],
            "system reset case loses %s"
            % [ev.number for ev in run.events if ev.lost])
    return case, run


def case_reset_group():
    case = Scenario("reset_group", 14, "Group 1 forwarded clock stopped in "
                    "mid-traffic", board_id=0x2E)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(1, 1)])
    plan = case.accept(1200, p_medium=0.3, high=[(0, 4)])
    # lane 6 is left idle so that its next frame starts just after the
    # clock returns; unit 6 is low there, so either outcome gives one fragment
    plan.frame_fault[6] = "omit"
    plan = case.accept(1452, p_medium=0.3, low=[(1, 0)])
    for unit in range(7, 12):
        plan.frame_fault[unit] = "omit"
    case.spec.resets.append(("group1", 35000, 2000))
    case.reg(37300, "r", srp.REG_BOARD_ID)
    case.reg(37800, "r", srp.REG_ID)
    case.accept(2760, p_medium=0.3, high=[(1, 3)])
    case.accept(3000, p_medium=0.3)
    run = run_checked(case)
    unit6 = [m for m in run.messages if m.lane == "frame6"
             and m.event is run.events[3]][0]
    require(37000 <= unit6.start < 38000,
            "unit 6 frame does not start in the first microsecond")
    return case, run


def case_reset_ethrx():
    case = Scenario("reset_ethrx", 15, "Receive clocks of both Ethernet ports "
                    "stopped", board_id=0x2F)
    case.accept(400, p_medium=0.3, high=[(2, 2)])
    case.accept(800, p_medium=0.3)
    case.accept(1200, p_medium=0.3)
    case.accept(1600, p_medium=0.3, high=[(0, 1)])
    case.accept(2000, p_medium=0.3)
    case.spec.pauses += [(19700, 20), (22300, 20)]
    case.spec.resets.append(("ethrx0", 20000, 2000))
    case.reg(29000, "r", srp.REG_ID)
    case.spec.resets.append(("ethrx1", 32000, 2000))
    case.reg(39500, "r", srp.REG_ID)
    case.reg(40000, "r", srp.REG_BOARD_ID)
    run = run_checked(case)
    return case, run


def case_resync_restart():
    case = Scenario("resync_restart", 16, "Resync during the run",
                    board_id=0x30)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.4)
    case.accept(1200, p_medium=0.3)
    case.accept(1600, p_medium=0.3)
    case.spec.resyncs.append(1880)
    case.accept(1880, p_medium=0.3)
    case.accept(2280, p_medium=0.3)
    case.accept(2680, p_medium=0.3, high=[(1, 0)])
    case.accept(3080, p_medium=0.3)
    run = run_checked(case)
    require([ev.number for ev in run.events] == [0, 1, 2, 3, 0, 1, 2],
            "resync numbering")
    return case, run


def case_throttle_burst():
    # The flag lane is saturated here, so the burst's side messages come
    # within 0.5 us of the default relay deadline. The deadline is moved to
    # 5.5 us to keep the relay content independent of latency.
    case = Scenario("throttle_burst", 17, "DAQ port paused until busy, then "
                    "the largest legal burst", board_id=0x31, prim_timeout=150,
                    relay_deadline=660)
    case.spec.report_outstanding = True
    case.spec.pauses.append((1000, 90))
    table = case.cfg.class_table
    rng = case.rng
    case.accept(400, truth={cell: flag_for_class(table, srp.CLASS_HIGH, rng)
                         for cell in srp.extended_cells()})
    bx = 400
    for _ in range(10):
        bx += 80
        case.accept(bx, p_medium=0.0)
    busy_bx = bx + 140
    for offset in (0, 3, 25, 100, 240):
        case.accept(busy_bx + offset, p_medium=0.0)
    case.reg((busy_bx + 240) * bt.BX_NS + 1500, "r", srp.REG_STATUS)
    run = run_checked(case)
    require(run.max_outstanding == 16, "peak outstanding %d"
            % run.max_outstanding)
    return case, run


def case_window_5x5():
    case = Scenario("window_5x5", 18, "5 x 5 windows, south side absent",
                    board_id=0x32, window_5x5=True, neighbor_absent=0x38)
    case.accept(400, p_medium=0.3, high=[(0, 6)],
             low=[(r, c) for r in range(0, 4) for c in range(0, 6)
                  if (r, c) != (0, 0)] + [(1, 6), (2, 6), (3, 6), (4, 5)])
    plan = case.accept(800, p_medium=0.2, low=srp.part_cells("N")
                    + [(r, c) for r in range(4) for c in range(6)
                       if r + c > 3])
    plan.invalid_parts.add("NW")
    case.accept(1200, p_medium=0.5, low=[(r, c) for r in range(-2, 6)
                                      for c in range(-2, 8)
                                      if not (0 <= r < 4 and 0 <= c < 6)])
    case.accept(1600, p_medium=0.3, high=[(3, 5)],
             low=[(r, c) for r in range(-2, 6) for c in range(-2, 8)
                  if (r, c) != (3, 5) and not (0 <= r < 4 and 0 <= c < 6)])
    run = run_checked(case)
    return case, run


def case_register_access():
    case = Scenario("register_access", 19, "Register reads and writes during "
                    "and between runs", board_id=0x33)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(2, 1)])
    case.accept(1200, p_medium=0.3)
    case.reg(3000, "r", srp.REG_ID)
    case.reg(3000, "r", srp.REG_VERSION)
    case.reg(4000, "r", srp.REG_BOARD_ID)
    case.reg(4000, "r", srp.REG_CLASS_TABLE)
    case.reg(4000, "r", srp.REG_WINDOW)
    entry = srp.table_address(12, 7)
    case.reg(4000, "r", entry)
    case.reg(5000, "w", entry, 500)
    case.reg(6000, "r", entry)
    case.reg(6500, "r", 0x0FFF)
    case.reg(6500, "r", 0x1FFF)
    case.reg(6500, "w", 0x1047, 1)
    case.reg(6500, "r", 0x1047)
    case.reg(6500, "w", srp.REG_CONFIG_STATUS, 1)
    case.reg(7000, "w", srp.REG_DEST_PORTS, 50000)
    case.reg(7000, "r", srp.REG_DAQ_ENABLE)
    case.reg(7500, "r", srp.REG_RUN_CONTROL)
    case.reg(13500, "r", srp.REG_STATUS)
    case.reg(13500, "r", srp.REG_EVENT_NUMBER)
    case.reg(60000, "r", srp.REG_STATUS)
    case.reg(60000, "r", srp.REG_EVENT_NUMBER)
    case.reg(60000, "r", srp.REG_LANE_FRAMES + 0)
    case.reg(60000, "r", srp.REG_FRAME_LOCKED)
    case.reg(60000, "r", srp.REG_LINK_STATUS)
    case.reg(62000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(63000, "w", entry, 900)
    case.reg(64000, "r", entry)
    case.reg(65000, "w", srp.REG_RUN_CONTROL, 1)
    case.spec.resyncs.append(2900)
    case.accept(3300, p_medium=0.5)
    case.accept(3700, p_medium=0.5)
    run = run_checked(case)
    require(run.events[-1].cfg.threshold(12, 7) == 900,
            "threshold written between runs not in force")
    return case, run


def case_config_in_flight():
    case = Scenario("config_in_flight", 20, "Configuration written while "
                    "events are in flight, then after the last one",
                    board_id=0x34)
    case.accept(400, p_medium=0.3)
    case.accept(440, p_medium=0.3, high=[(2, 2)])
    plan = case.accept(480, p_medium=0.3, medium=[(0, 5)])
    plan.frame_delay[5] = 25000.0
    case.reg(20000, "w", srp.REG_RUN_CONTROL, 0)

    # every CFG register, run enable and a counter clear in one request
    new = base_config(board_id=0x35, neighbor_absent=0x20,
                      class_table=0xA950, map_deadline=700,
                      relay_deadline=580, warning_level=9, busy_level=11,
                      bx_phase=2, frame_timeout=150, prim_timeout=120,
                      window_5x5=True,
                      weights=tuple((2 * w) & 0xFFFF for w in pulses.WEIGHTS))
    entries = {(0, 0): 5, (11, 12): 700, (23, 24): 9}
    for when in (25000, 60000):
        for addr, value in new.cfg_registers():
            case.reg(when, "w", addr, value)
        for (unit, crystal), value in entries.items():
            case.reg(when, "w", srp.table_address(unit, crystal), value)
        case.reg(when, "w", srp.REG_RUN_CONTROL, 1)
        if when == 25000:
            case.reg(when, "w", srp.REG_GROUP_RESET,
                     bt.GROUP_RESET_COUNTERS)
        for addr in (srp.REG_RUN_CONTROL, srp.REG_BOARD_ID,
                     srp.REG_NEIGHBOR_ABSENT, srp.REG_CLASS_TABLE,
                     srp.REG_BX_PHASE, srp.REG_WINDOW,
                     srp.table_address(11, 12), srp.REG_WEIGHT + 5):
            case.reg(when + 5000, "r", addr)

    # the neighbor boards take the new settings too, and say so
    for lane in srp.LINKS:
        case.neighbors.config_msgs.append(
            (lane, 40000.0, srp.agreeing_config(new, lane), None))
    case.reg(64000, "r", srp.REG_CONFIG_STATUS)

    case.spec.resyncs.append(2800)
    case.accept(3200, p_medium=0.3, high=[(1, 1)])
    case.accept(3600, p_medium=0.4)
    run = run_checked(case)
    require(reply_of(run, srp.REG_CONFIG_STATUS) == AGREED,
            "neighbors do not agree with the second configuration")
    late = run.events[2]
    require(late.time < 25000 < late.release - bt.MARGIN_NS
            and late.release < 60000 - bt.MARGIN_NS,
            "event 2 is not in flight at the first writes only")
    require(all(ev.cfg.board_id == 0x34 for ev in run.events[:3])
            and all(replace(ev.cfg, table=new.table) == new
                    and all(ev.cfg.threshold(*key) == value
                            for key, value in entries.items())
                    for ev in run.events[3:]),
            "configuration of the runs")
    return case, run


def accepts_at_rate(rng, first, last, mean_bx, taken, avoid=()):
    """Accepts from first to last BX, spaced uniformly around the mean,
    kept to the trigger rules and away from the avoided BX ranges."""
    bx = first
    chosen = []
    while bx < last:
        trial = list(taken) + chosen + [bx]
        trial.sort()
        legal = all(b - a >= 3 for a, b in zip(trial, trial[1:]))
        for window, limit in ((25, 2), (100, 3), (240, 4)):
            legal = legal and all(
                sum(1 for a in trial if b <= a < b + window) <= limit
                for b in trial)
        if legal and not any(low <= bx <= high for low, high in avoid):
            chosen.append(bx)
        bx += rng.randrange(mean_bx // 2, 3 * mean_bx // 2)
    return chosen


def case_silent_lane():
    # One frame lane stays locked on idles and sends no frame. The first
    # event waits for FRAME_TIMEOUT (200 us), the later ones are decided at
    # once, so the rate holds. Busy is set at 6, so that seven events held
    # for the timeout in the 100 kHz stretch would raise it. Before the
    # timeout the accepts are sparse, which keeps the waiting events below
    # that level.
    case = Scenario("silent_lane", 21, "Locked frame lane without frames "
                    "under 100 kHz accepts, then its frames resume",
                    board_id=0x36, prim_timeout=100, warning_level=4,
                    busy_level=6)
    case.spec.end_limit_ns = 400000
    case.spec.report_outstanding = True
    silent = 9
    rng = case.rng
    timeout_bx = 400 + 200000 // 25
    sparse = list(range(400, 7200, 1600))
    dense = accepts_at_rate(rng, timeout_bx + 120, 11200, 400, sparse)
    resume_bx = 12000
    late = accepts_at_rate(rng, resume_bx + 480, 13600, 400, sparse + dense)
    for bx in sparse + dense + late:
        plan = case.accept(bx, p_medium=0.15)
        if bx < resume_bx:
            plan.frame_fault[silent] = "omit"
    resume = case.accept(resume_bx, p_medium=0.15)
    case.spec.accepts.sort(key=lambda item: item[0])
    case.reg(250000, "r", srp.REG_FRAME_LOCKED)
    case.reg(250000, "r", srp.REG_LANE_FRAMES + silent)
    run = run_checked(case)

    first = run.events[0]
    begins = [b for r in run.silences[silent] for b, _, _ in r]
    ends = [e for r in run.silences[silent] for _, e, _ in r]
    require(len(begins) == 4 and max(begins) <= first.time + 200000.0,
            "unit %d silent from %s" % (silent, begins))
    resumed = [m for m in run.messages if m.lane == "frame%d" % silent][0]
    require(resumed.event.plan is resume and all(e == resumed.start
                                                for e in ends),
            "silent state does not end at the first frame")
    held = [ev for ev in run.events
            if first.time + 200000.0 < ev.time < resumed.start]
    require(len(held) >= 7 and all(ev.release < ev.time + 20000.0
                                   for ev in held),
            "events during the silent state are held")
    require(run.max_outstanding < 6, "peak outstanding %d"
            % run.max_outstanding)
    end = max(ev.daq_end for ev in run.events if ev.delivered)
    case.spec.levels += [
        ("busy", 0, 1000.0, end),
        ("error", 0, 1000.0, min(begins) - 1000.0),
        ("error", 1, max(begins) + 1000.0, resumed.start - 1000.0),
        ("error", 0, resumed.arrival() + 1000.0, end)]
    return case, run


def strobe_case(name, seed, delay_ps):
    # Three runs with BX_PHASE 1, 2 and 0 in turn. The warning and busy
    # levels are 1, so every accept raises both lines and every resync that
    # starts a run lowers busy, each a fixed number of core cycles after the
    # strobe is sampled.
    case = Scenario(name, seed, "Strobes %d ns after the machine clock edge, "
                    "BX_PHASE 1, 2 and 0" % (delay_ps // 1000),
                    board_id=0x37 + seed % 3, warning_level=1, busy_level=1,
                    bx_phase=1)
    case.spec.options.append("strobe_delay_ps %d" % delay_ps)
    case.spec.sample_edges = True
    case.accept(400, p_medium=0.3)
    case.accept(1100, p_medium=0.2)
    for phase, start in ((2, 2400), (0, 4800)):
        t = (start - 320) * bt.BX_NS
        case.reg(t, "w", srp.REG_RUN_CONTROL, 0)
        case.reg(t + 1000, "w", srp.REG_BX_PHASE, phase)
        case.reg(t + 1000, "w", srp.REG_RUN_CONTROL, 1)
        case.spec.resyncs.append(start)
        case.accept(start + 400, p_medium=0.3)
        case.accept(start + 1100, p_medium=0.2)
    run = run_checked(case)
    require([ev.cfg.bx_phase for ev in run.events] == [1, 1, 2, 2, 0, 0],
            "phases of the runs")
    for ev in run.events:
        require(run.outstanding_at(ev.time - 1000.0) == 0,
                "event %d does not find the slots empty" % ev.number)
    return case, run


def case_strobe_window_1ns():
    return strobe_case("strobe_window_1ns", 22, 1000)


def case_strobe_window_3ns():
    return strobe_case("strobe_window_3ns", 23, 3000)


def case_strobe_window_5ns():
    return strobe_case("strobe_window_5ns", 24, 5000)


def case_forwarded_clock_restart():
    # The clock stop and a later GROUP_RESET of group 0 between events each
    # owe a start-up sequence of the group.
    case = Scenario("forwarded_clock_restart", 25,
                    "Group 3 forwarded clock stopped and restarted in "
                    "mid-traffic, group 0 reset by register", board_id=0x3A)
    case.spec.options.append("clock_start_check 1")
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(3, 4)])
    case.accept(1200, p_medium=0.3)
    plan = case.accept(1380, p_medium=0.3, high=[(0, 1)])
    for unit in range(18, 24):
        plan.frame_fault[unit] = "omit"
    case.spec.resets.append(("group3", 34000, 2000))
    case.accept(2700, p_medium=0.3, high=[(3, 2)])
    case.accept(2900, p_medium=0.3)
    case.reg(100000, "w", srp.REG_GROUP_RESET, 0x1)
    case.accept(5600, p_medium=0.3, high=[(0, 2)])
    run = run_checked(case)
    require(run.events[-2].release < 100000.0 - bt.MARGIN_NS,
            "events in flight at the group reset")
    cut = [m for m in run.messages if m.lane.startswith("frame") and m.lost]
    require(cut and all(18 <= int(m.lane[5:]) < 24 for m in cut),
            "the stop cuts no frame of group 3 only")
    return case, run


def case_bad_primitives_message():
    # A primitives message of event 0 with a CRC error arrives while the
    # flags of event 1 are still undecided. Taken by its length it counts
    # against the primitives of event 0 only.
    case = Scenario("bad_primitives_message", 26, "CRC error in a "
                    "primitives message ahead of a later flags message",
                    board_id=0x3B)
    plan = case.accept(400, p_medium=0.3, high=[(1, 2)])
    plan.prims_fault[0] = "crc"
    case.accept(434, p_medium=0.3)
    case.accept(437, p_medium=0.3, high=[(2, 5)])
    case.accept(1200, p_medium=0.3)
    run = run_checked(case)
    bad = [m for m in run.messages if not m.good][0]
    flags = [m for m in run.messages if m.kind == "flags"
             and m.event is run.events[1]][0]
    require(bad.kind == "prims" and bad.event is run.events[0]
            and bad.arrival() < flags.arrival(),
            "bad primitives message does not precede the later flags")
    require(run.events[0].record.tower_words is None,
            "primitives of event 0 not missing")
    require(all(ev.record.own_flags is not None for ev in run.events),
            "own flags missing")
    require(forced_count(run) == 0, "bad primitives message forces towers")
    return case, run


def case_boundary_no_cable():
    case = Scenario("boundary_no_cable", 27, "No cable on the north lane, "
                    "its parts set in NEIGHBOR_ABSENT", board_id=0x3C,
                    neighbor_absent=0x83)
    case.no_cable("nbr_n")
    case.accept(400, p_medium=0.3, high=[(3, 1)])
    case.accept(800, p_medium=0.3, high=[(3, 4)])
    case.accept(1200, p_medium=0.4)
    case.accept(1600, p_medium=0.3, high=[(0, 0)])
    run = run_checked(case)
    require(forced_count(run) == 0, "absent parts force towers")
    end = max(ev.daq_end for ev in run.events if ev.delivered)
    case.spec.levels.append(("error", 0, 0.0, end))
    return case, run


def case_map_guard():
    case = Scenario("map_guard", 28, "Flag lane and all four neighbor lanes "
                    "without a cable", board_id=0x3D)
    case.spec.end_limit_ns = 400000
    case.spec.options.append("map_guard_check 1")
    for lane in ("flag",) + srp.LINKS:
        case.no_cable(lane)
    case.accept(400, p_medium=0.3)
    case.accept(403, p_medium=0.3)
    case.accept(500, p_medium=0.3)
    run = run_checked(case)
    for ev in run.events:
        require(all(e.forced and e.marked for e in ev.map_entries)
                and all(f is not None for f in ev.record.frames),
                "event %d is not read out in full" % ev.number)
    end = max(ev.daq_end for ev in run.events if ev.delivered)
    case.spec.levels.append(("error", 1, 1000.0, end))
    return case, run


# ============================================================================
# Threshold table cases
# ============================================================================
TABLE_READ_BATCH = 64


def read_table(case, t, keys):
    """Reads of table entries, all due at t; the testbench sends them in
    requests of 64 commands, one after the other."""
    for unit, crystal in keys:
        case.reg(t, "r", srp.table_address(unit, crystal))


def all_entries():
    return [(u, c) for u in range(srp.UNITS) for c in range(srp.CRYSTALS)]


def unit_of_sums(plan, unit, sums):
    for crystal, total in enumerate(sums):
        set_crystal(plan, unit, crystal, crystal_with_sum(total))


def require_kept(ev, unit, crystal, kept):
    entry = ev.map_entries[unit]
    require(ev.delivered and not entry.marked
            and entry.class_code == srp.CLASS_MEDIUM,
            "event %d unit %d not filtered" % (ev.number, unit))
    mask = srp.keep_mask(ev.cfg, ev.record.frames[unit], unit)
    require(bool(mask >> crystal & 1) == kept,
            "event %d unit %d crystal %d kept %s" % (ev.number, unit, crystal,
                                                    not kept))


def case_table_full():
    # Every unit of the first two events is unmarked and medium, and every
    # crystal sum lies on its own entry or one below it, so each bit of the
    # 48 keep masks is decided by one entry of the table. The entry of unit 5,
    # crystal 3 drops its crystal, which a slice that missed the write keeps.
    case = Scenario("table_full", 30, "Full threshold table loaded, read "
                    "back and used crystal by crystal", board_id=0x3F)
    case.table_full = True
    case.spec.end_limit_ns = 320000
    rng = random.Random(3000)
    sums = {}
    for plan_bx in (400, 800):
        plan = case.accept(plan_bx, p_medium=1.0)
        for unit in range(srp.UNITS):
            totals = []
            for crystal in range(srp.CRYSTALS):
                key = (unit, crystal)
                if key not in sums:
                    sums[key] = rng.randrange(-400, 1200)
                    case.fix_entry(unit, crystal, sums[key]
                                   + rng.randrange(2))
                # the second event moves half of the sums across the entry
                shift = 0 if plan_bx == 400 else rng.choice((-1, 1))
                totals.append(sums[key] + shift)
            unit_of_sums(plan, unit, totals)

    # extremes, negative entries and the planted fault's entry
    plan = case.spec.accepts[0][1]
    set_crystal(plan, 9, 0, crystal_with_sum(-5000))
    set_crystal(plan, 9, 1, crystal_with_sum(30000))
    set_crystal(plan, 10, 2, crystal_with_sum(-200))
    set_crystal(plan, 10, 3, crystal_with_sum(-201))
    set_crystal(plan, 5, 3, crystal_with_sum(400))
    for key, value in (((9, 0), TABLE_MIN), ((9, 1), TABLE_MAX),
                       ((10, 2), -200), ((10, 3), -200), ((5, 3), 401)):
        case.fix_entry(*key, value)
    case.accept(1200, p_medium=0.3, high=[(2, 2)])
    read_table(case, 2000, all_entries())
    run = run_checked(case)
    require(len(case.spec.table_writes) == srp.TABLE_ENTRIES,
            "full table not loaded")
    first = run.events[0]
    require_kept(first, 5, 3, False)
    require_kept(first, 9, 0, True)
    require_kept(first, 9, 1, False)
    require_kept(first, 10, 2, True)
    require_kept(first, 10, 3, False)
    for ev in run.events[:2]:
        require(all(not e.marked and e.class_code == srp.CLASS_MEDIUM
                    for e in ev.map_entries), "event %d has a unit that "
                "is not filtered" % ev.number)
    return case, run


def case_table_in_flight():
    # Entry 8/4 is written only while events are outstanding, so the second
    # run still drops its crystal; entry 15/11 is written again after the
    # last release and keeps its crystal in the second run.
    case = Scenario("table_in_flight", 31, "Table writes refused while "
                    "events are in flight, then taken after the last one",
                    board_id=0x40)
    case.accept(400, p_medium=0.3)
    case.accept(440, p_medium=0.3, high=[(3, 0)])
    plan = case.accept(480, p_medium=0.3, medium=[(0, 5)])
    plan.frame_delay[5] = 25000.0
    set_crystal(plan, 5, 3, crystal_with_sum(420))
    case.fix_entry(5, 3, 421)
    case.fix_entry(8, 4, 501)
    case.fix_entry(15, 11, 451)
    held = srp.table_address(8, 4)
    taken = srp.table_address(15, 11)

    case.reg(12000, "w", held, 500)
    case.reg(15000, "r", held)
    case.reg(20000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(25000, "w", held, 500)
    case.reg(25000, "w", taken, 450)
    case.reg(28000, "r", held)
    case.reg(28000, "r", taken)
    case.reg(60000, "w", taken, 450)
    case.reg(63000, "r", held)
    case.reg(63000, "r", taken)
    case.reg(64000, "w", srp.REG_RUN_CONTROL, 1)

    case.spec.resyncs.append(2800)
    for bx in (3200, 3600):
        plan = case.accept(bx, p_medium=0.3, medium=[(1, 2), (2, 3), (0, 5)])
        set_crystal(plan, 8, 4, crystal_with_sum(500))
        set_crystal(plan, 15, 11, crystal_with_sum(450))
        set_crystal(plan, 5, 3, crystal_with_sum(420))
    run = run_checked(case)
    late = run.events[2]
    require(late.time < 25000 < late.release - bt.MARGIN_NS
            and late.release < 60000 - bt.MARGIN_NS,
            "event 2 is not in flight at the refused writes only")
    for ev in run.events[3:]:
        require_kept(ev, 8, 4, False)
        require_kept(ev, 15, 11, True)
        require_kept(ev, 5, 3, False)
    require_kept(late, 5, 3, False)
    return case, run


def case_table_reset_core():
    # The poll reads entry 5/3 and the registers of release 1.2 from inside
    # the reset until the first OK
    # reply, which comes with the first access after the clearing sweep.
    # The second run keeps crystal 5/3 (sum 0) and drops 5/4 (sum -1),
    # which the entries of the first run would have done the other way.
    case = Scenario("table_reset_core", 32, "Core reset in mid-run clears "
                    "the threshold table", board_id=0x41)
    case.fix_entry(5, 3, 1)
    case.fix_entry(5, 4, -5)
    case.accept(400, p_medium=0.3, medium=[(0, 5)])
    case.accept(800, p_medium=0.3)
    case.accept(1200, p_medium=0.3)
    case.accept(1600, p_medium=0.3, high=[(1, 1)])
    start = 50000
    case.spec.resets.append(("core", start, int(bt.CORE_RESET_MAX_NS
                                                + bt.LINK_RELOCK_NS)))
    case.spec.polls.append((start + 300, srp.table_address(5, 3)))
    # the registers of release 1.2 in the same request, so that they too
    # are read at their reset values with the first access after the reset
    for addr in NEW_REGISTERS:
        case.spec.polls.append((start + 300, addr))
    t = case.rewrite_config(int(start + bt.CORE_DOWN_MAX_NS + 6000),
                            spacing=700)
    sample = [(u, (7 * u + k) % srp.CRYSTALS) for u in range(srp.UNITS)
              for k in range(3)]
    read_table(case, t, sample + [(5, 3), (5, 4)])
    case.reg(t + 40000, "w", srp.REG_RUN_CONTROL, 1)
    case.spec.resyncs.append(5800)
    case.spec.end_limit_ns = 260000
    for bx in (6200, 6600):
        plan = case.accept(bx, p_medium=0.3, medium=[(0, 5)])
        set_crystal(plan, 5, 3, crystal_with_sum(0))
        set_crystal(plan, 5, 4, crystal_with_sum(-1))
    run = run_checked(case)
    require(run.spec.cfg.threshold(5, 3) == 1, "entry 5/3 not loaded")
    for ev in run.events[-2:]:
        require(all(v == 0 for v in ev.cfg.table), "table not cleared")
        require_kept(ev, 5, 3, True)
        require_kept(ev, 5, 4, False)
    return case, run


def case_table_bad_address():
    # The former class thresholds, gap addresses of four units and units 24
    # to 31 answer bad address to reads and writes; every entry a faulty
    # decode could alias is read back, and the second run uses them.
    case = Scenario("table_bad_address", 33, "Unknown addresses around "
                    "the threshold table", board_id=0x42)
    gaps = [0x1010, 0x1011, 0x1012,
            srp.REG_THRESHOLD_TABLE + 25, srp.REG_THRESHOLD_TABLE + 31,
            srp.table_address(7, 0) + 28, srp.table_address(16, 0) + 25,
            srp.table_address(23, 0) + 31, 0x2300, 0x2318, 0x23E0, 0x23FF]
    for k, addr in enumerate(gaps):
        case.reg(2000, "w", addr, 0x11110000 + k)
        case.reg(2000, "r", addr)
    case.accept(400, p_medium=0.4)
    case.accept(800, p_medium=0.4, high=[(2, 4)])
    case.reg(40000, "w", srp.REG_RUN_CONTROL, 0)
    for k, addr in enumerate(gaps):
        case.reg(45000, "w", addr, 0x22220000 + k)
        case.reg(45000, "r", addr)
    aliased = sorted({(u, c) for u in (0, 1, 7, 8, 16, 17, 23)
                      for c in range(srp.CRYSTALS)})
    read_table(case, 60000, aliased)
    case.reg(150000, "w", srp.REG_RUN_CONTROL, 1)
    case.spec.resyncs.append(6200)
    case.accept(6600, p_medium=0.4, medium=[(0, 0), (1, 1), (2, 4)])
    case.accept(7000, p_medium=0.4, medium=[(3, 5), (0, 1), (2, 5)])
    case.spec.end_limit_ns = 260000
    run = run_checked(case)
    require(all(status == srp.STATUS_BAD_ADDRESS
                for addr, status, _ in run.reg_replies if addr in gaps),
            "unknown address answered")
    return case, run


def case_burst_0_3_25():
    """The worst legal burst of model/burst_search.py: accepts at 0, 3 and
    25 BX with a primitives message decided on the tower-flag lane just
    before the first flags are ready. An accept 202 BX earlier puts its
    primitives on the lane. The neighbor boards send at the exchange cycles
    of the RTL, and the testbench judges every map against 6.4 us and every
    north and south message against the relay deadline."""
    case = Scenario("burst_0_3_25", 30, "Worst legal burst, accepts at 0, 3 "
                    "and 25 BX after primitives", board_id=0x3E)
    case.spec.rtl_neighbors = True
    case.spec.margin_ns = BURST_MARGIN_NS
    case.spec.map_limit_ns = 6400.0
    case.spec.options.append("latency_check 1")
    case.accept(400, p_medium=0.3)
    first = 400 + BURST_AFTER_BX
    case.accept(first, p_medium=0.3, high=[(3, 0)])
    case.accept(first + 3, p_medium=0.3)
    case.accept(first + 25, p_medium=0.3, high=[(0, 5)])
    run = run_checked(case)
    flags = [m for m in run.messages if m.kind == "flags"]
    prims = [m for m in run.messages if m.kind == "prims"
             and m.event is run.events[0]]
    require(any(m.start < flags[1].ready < m.end + bt.SLOW_WORD_NS
                for m in prims),
            "first burst flags do not wait for a primitives message")
    require(forced_count(run) == 0, "burst case has forced towers")
    require(not any(ev.record.made_at_deadline for ev in run.events),
            "burst case made a map at the deadline")
    return case, run


# ============================================================================
# Configuration agreement cases
# ============================================================================
AGREED = 0x01010101
COUNTER = {index: srp.REG_CORE_COUNTERS + index
           for index in (srp.COUNTER_BAD_MESSAGES, srp.COUNTER_OFFSET_LATE,
                         srp.COUNTER_CONFIG_ERROR,
                         srp.COUNTER_CONFIG_RECEIVED,
                         srp.COUNTER_CONFIG_SENT,
                         srp.COUNTER_OLD_RELEASE)}


def lane_report(word, lane):
    byte = word >> (8 * srp.LINK_INDEX[lane]) & 0xFF
    return byte & 3, byte & 0xFC


def add_error_levels(run):
    """Error line levels of the agreement up to the last expected item."""
    last = max([ev.daq_end for ev in run.events if ev.delivered]
               + [t for t, _, _, _ in run.spec.regs])
    for value, first, low in run.error_levels(last):
        run.spec.levels.append(("error", value, first, min(low, last)))


def reply_of(run, addr, nth=0):
    found = [data for a, status, data in run.reg_replies
             if a == addr and status == srp.STATUS_OK]
    return found[nth]


def field_case(name, seed, title, board_id, lane, change):
    """A neighbor that differs in one field from the start-up: the lane
    reads differs with the field bit, run enable raises the error line and
    counts once, a clear of run enable lowers it and the report follows
    the live state, and an agreeing message ends the difference before a
    second run."""
    case = Scenario(name, seed, title, board_id=board_id)
    payload = srp.agreeing_config(case.cfg, lane)
    change(payload)
    case.neighbors.setup[lane] = payload
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(1, 3)])
    case.accept(1200, p_medium=0.3)
    case.reg(45000, "r", srp.REG_CONFIG_STATUS)
    case.reg(45000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    case.reg(60000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(62000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.reg(66000, "r", srp.REG_CONFIG_STATUS)
    case.neighbors.config_msgs.append(
        (lane, 72000.0, srp.agreeing_config(case.cfg, lane), None))
    case.reg(78000, "r", srp.REG_CONFIG_STATUS)
    case.reg(78000, "r", COUNTER[srp.COUNTER_CONFIG_RECEIVED])
    case.reg(85000, "w", srp.REG_RUN_CONTROL, 1)
    case.spec.resyncs.append(3600)
    case.accept(4000, p_medium=0.3, high=[(2, 2)])
    case.accept(4400, p_medium=0.3)
    case.reg(130000, "r", srp.REG_CONFIG_STATUS)
    case.reg(130000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    run = run_checked(case)
    field = srp.config_differences(case.cfg, lane, payload)
    status = [reply_of(run, srp.REG_CONFIG_STATUS, k) for k in range(4)]
    require(field and lane_report(status[0], lane) == (srp.STATE_DIFFERS,
                                                       field)
            and lane_report(status[1], lane) == (srp.STATE_DIFFERS, field),
            "%s does not differ in one field" % lane)
    require(status[2:] == [AGREED, AGREED], "agreement after the message")
    require(reply_of(run, COUNTER[srp.COUNTER_CONFIG_ERROR]) == 1,
            "run enable does not count the difference once")
    add_error_levels(run)
    return case, run


def config_field(name, seed, board_id, lane, index, value=None, xor=0):
    def change(payload):
        payload[index] = value if value is not None else payload[index] ^ xor
    return field_case(name, seed, "Neighbor %s differs in one field of its "
                      "configuration" % lane, board_id, lane, change)


def case_config_field_map_deadline():
    return config_field("config_field_map_deadline", 50, 0x50, "nbr_e", 1,
                        xor=0x0001)


def case_config_field_relay_deadline():
    return config_field("config_field_relay_deadline", 51, 0x51, "nbr_w", 2,
                        xor=0x0010)


def case_config_field_window():
    return config_field("config_field_window", 52, 0x52, "nbr_n", 4,
                        xor=srp.CONFIG_WINDOW)


def case_config_field_class_table():
    return config_field("config_field_class_table", 53, 0x53, "nbr_s", 3,
                        xor=0x0100)


def case_config_field_absence():
    # the north neighbor takes its west neighbor, our north-west, as absent
    return config_field("config_field_absence", 54, 0x54, "nbr_n", 4,
                        xor=srp.CONFIG_WEST)


def case_config_field_version():
    return config_field("config_field_version", 55, 0x55, "nbr_e", 0,
                        value=srp.tag_word(srp.MSG_CONFIG,
                                           srp.CONFIG_FORMAT + 1))


def case_config_none_seen():
    case = Scenario("config_none_seen", 56, "Locked west lane without "
                    "configuration messages", board_id=0x56)
    case.neighbors.setup["nbr_w"] = None
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(2, 0)])
    case.accept(1200, p_medium=0.3)
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.reg(45000, "r", srp.REG_LINK_STATUS)
    case.reg(45000, "r", srp.REG_CONFIG_STATUS)
    case.reg(45000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    case.reg(45000, "r", COUNTER[srp.COUNTER_CONFIG_RECEIVED])
    run = run_checked(case)
    require(reply_of(run, srp.REG_CONFIG_STATUS) == 0x00010101,
            "west lane not reported as none seen")
    add_error_levels(run)
    return case, run


def old_release_case(name, seed, board_id, lane, later):
    """A neighbor of release 1.1 on one lane: its messages are refused by
    type, never counted bad, and its parts go missing. The lane reads
    older release, which raises the error line when the first message
    comes during the run and again at the next run enable. The second run
    starts later by the given time, as the forced parts make the first
    fragments long on the DAQ port."""
    case = Scenario(name, seed, "Neighbor of release 1.1 on %s" % lane,
                    board_id=board_id)
    case.neighbors.old_release.add(lane)
    case.spec.end_limit_ns = 260000 + later
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.accept(400, p_medium=0.2)
    case.accept(1000, p_medium=0.2, high=[(1, 2)])
    case.reg(50000, "r", srp.REG_CONFIG_STATUS)
    case.reg(50000, "r", COUNTER[srp.COUNTER_OLD_RELEASE])
    case.reg(50000, "r", COUNTER[srp.COUNTER_BAD_MESSAGES])
    case.reg(50000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    case.reg(80000 + later, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(87000 + later, "r", srp.REG_CONFIG_STATUS)
    case.reg(95000 + later, "w", srp.REG_RUN_CONTROL, 1)
    resync = 4000 + later // 25
    case.spec.resyncs.append(resync)
    case.accept(resync + 400, p_medium=0.2, high=[(2, 4)])
    for addr in (srp.REG_CONFIG_STATUS, COUNTER[srp.COUNTER_OLD_RELEASE],
                 COUNTER[srp.COUNTER_BAD_MESSAGES],
                 COUNTER[srp.COUNTER_CONFIG_ERROR]):
        case.reg(140000 + later, "r", addr)
    run = run_checked(case)
    parts = srp.LINK_PARTS[lane]
    require(all(ev.record.part_state[p] == srp.MISSING
                for ev in run.events for p in parts),
            "a part of the older neighbor is present")
    require(all(lane_report(reply_of(run, srp.REG_CONFIG_STATUS, k),
                            lane)[0] == srp.STATE_OLDER for k in (0, 1, 2)),
            "%s does not read older release" % lane)
    require(reply_of(run, COUNTER[srp.COUNTER_OLD_RELEASE], 1)
            == len(run.events), "older messages not counted")
    require(reply_of(run, COUNTER[srp.COUNTER_BAD_MESSAGES], 1) == 0,
            "older messages counted bad")
    require(reply_of(run, COUNTER[srp.COUNTER_CONFIG_ERROR], 1) == 2,
            "error condition not raised twice")
    add_error_levels(run)
    return case, run


def case_neighbor_old_release_side():
    return old_release_case("neighbor_old_release_side", 57, 0x57, "nbr_e",
                            0)


def case_neighbor_old_release_north():
    return old_release_case("neighbor_old_release_north", 58, 0x58, "nbr_n",
                            40000)


def case_config_reseat_in_run():
    # The east neighbor differs in WINDOW from the start-up. Its cable is
    # reseated in mid-run, with no event near, and the stored message and
    # the latched state survive it. An agreeing message later in the run
    # leaves the report latched until run enable is cleared.
    case = Scenario("config_reseat_in_run", 59, "Lane with a configuration "
                    "difference reseated during a run", board_id=0x59)
    lane = "nbr_e"
    payload = srp.agreeing_config(case.cfg, lane)
    payload[4] ^= srp.CONFIG_WINDOW
    case.neighbors.setup[lane] = payload
    case.accept(400, p_medium=0.3)
    case.accept(600, p_medium=0.3, high=[(2, 5)])
    case.neighbors.reseats.append((lane, 42000.0, 47000.0))
    case.reg(86000, "r", srp.REG_CONFIG_STATUS)
    case.accept(3600, p_medium=0.3)
    case.accept(4000, p_medium=0.3, high=[(1, 5)])
    case.neighbors.config_msgs.append(
        (lane, 112000.0, srp.agreeing_config(case.cfg, lane), None))
    case.reg(118000, "r", srp.REG_CONFIG_STATUS)
    case.reg(124000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(131000, "r", srp.REG_CONFIG_STATUS)
    run = run_checked(case)
    status = [reply_of(run, srp.REG_CONFIG_STATUS, k) for k in range(3)]
    require([lane_report(s, lane) for s in status]
            == [(srp.STATE_DIFFERS, srp.FIELD_WINDOW)] * 2
            + [(srp.STATE_AGREED, 0)], "reseat reports %s" % status)
    add_error_levels(run)
    return case, run


def case_config_during_run():
    # A configuration message on the north lane between the messages of two
    # events: stored and counted, and no event changes.
    def scenario(with_message):
        case = Scenario("config_during_run", 60, "Configuration message "
                        "between event messages during a run",
                        board_id=0x5A)
        case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
        case.accept(400, p_medium=0.3)
        case.accept(800, p_medium=0.3, high=[(3, 2)])
        case.accept(1200, p_medium=0.3)
        case.accept(1600, p_medium=0.3, high=[(0, 4)])
        case.reg(55000, "r", srp.REG_CONFIG_STATUS)
        case.reg(55000, "r", COUNTER[srp.COUNTER_CONFIG_RECEIVED])
        case.reg(55000, "r", COUNTER[srp.COUNTER_BAD_MESSAGES])
        case.reg(55000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
        if with_message is not None:
            case.neighbors.config_msgs.append(
                ("nbr_n", with_message,
                 srp.agreeing_config(case.cfg, "nbr_n"), None))
        return case

    plain = run_checked(scenario(None))
    north = sorted(m.start for m in plain.messages if m.lane == "nbr_n")
    start = north[1] + 2000.0
    require(start + 1000.0 < north[2], "no gap between north messages")
    case = scenario(start)
    run = run_checked(case)
    require([ev.fragment for ev in run.events]
            == [ev.fragment for ev in plain.events],
            "the configuration message changes an event")
    require(reply_of(run, COUNTER[srp.COUNTER_CONFIG_RECEIVED]) == 1,
            "configuration message not counted")
    add_error_levels(run)
    return case, run


def case_bad_crc16():
    # A bad CRC-16 on each message kind: the CRC word of an east message, an
    # own-row word of a north message and a corner word of a south message,
    # and a configuration message. Each is counted bad, the configuration
    # message is not stored, and the parts of each event go missing as the
    # model decides them.
    case = Scenario("bad_crc16", 61, "Bad CRC-16 on an east, a north, a "
                    "south and a configuration message", board_id=0x5B)
    case.spec.end_limit_ns = 260000
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.accept(400, p_medium=0.3)
    plan = case.accept(800, p_medium=0.3, high=[(1, 4)])
    plan.link_fault["nbr_e"] = "crc"
    case.accept(840, p_medium=0.3)
    plan = case.accept(1200, p_medium=0.3)
    plan.link_fault["nbr_n"] = "crc"
    case.accept(1240, p_medium=0.3, high=[(3, 1)])
    plan = case.accept(1600, p_medium=0.3)
    plan.link_fault["nbr_s"] = "crc"
    case.accept(1640, p_medium=0.3)
    wrong = srp.agreeing_config(case.cfg, "nbr_w")
    wrong[4] ^= srp.CONFIG_WINDOW
    case.neighbors.config_msgs.append(("nbr_w", 52000.0, wrong, "crc"))
    case.reg(75000, "r", COUNTER[srp.COUNTER_BAD_MESSAGES])
    case.reg(75000, "r", COUNTER[srp.COUNTER_CONFIG_RECEIVED])
    case.reg(75000, "r", srp.REG_CONFIG_STATUS)
    run = run_checked(case)
    damage = {("nbr_n", 3): 2, ("nbr_s", 5): 5}
    for msg in run.messages:
        key = (msg.lane, msg.event.index)
        if key in damage:
            msg.tokens = damaged_tokens(srp.message_tokens(msg.payload),
                                        damage[key])
    for index, parts in ((1, srp.LINK_PARTS["nbr_e"]),
                         (3, srp.LINK_PARTS["nbr_n"]),
                         (5, srp.LINK_PARTS["nbr_s"])):
        require(all(run.events[index].record.part_state[p] == srp.MISSING
                    for p in parts), "event %d keeps a damaged part" % index)
    require(reply_of(run, COUNTER[srp.COUNTER_BAD_MESSAGES]) == 4,
            "bad messages counted %d"
            % reply_of(run, COUNTER[srp.COUNTER_BAD_MESSAGES]))
    require(reply_of(run, srp.REG_CONFIG_STATUS) == AGREED,
            "bad configuration message stored")
    add_error_levels(run)
    return case, run


def case_cleared_in_run():
    # The east neighbor differs in WINDOW and keeps running, so it sends no
    # configuration message after the start-up. Its cable is reseated in
    # this board's run, then this board stops and starts again. The stored
    # message survives the reseat, so the lane reads differs while stopped
    # and the new run enable raises the error line and counts.
    case = Scenario("cleared_in_run", 63, "Reseat in a run with a "
                    "difference, then run enable cleared and set again",
                    board_id=0x5D)
    lane = "nbr_e"
    payload = srp.agreeing_config(case.cfg, lane)
    payload[4] ^= srp.CONFIG_WINDOW
    case.neighbors.setup[lane] = payload
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.accept(400, p_medium=0.3)
    case.accept(600, p_medium=0.3, high=[(2, 5)])
    case.neighbors.reseats.append((lane, 42000.0, 47000.0))
    case.reg(60000, "r", srp.REG_CONFIG_STATUS)
    case.reg(68000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(75000, "r", srp.REG_CONFIG_STATUS)
    case.reg(75000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    case.reg(84000, "w", srp.REG_RUN_CONTROL, 1)
    case.spec.resyncs.append(3600)
    case.accept(4000, p_medium=0.3, high=[(1, 4)])
    case.accept(4400, p_medium=0.3)
    case.reg(125000, "r", srp.REG_CONFIG_STATUS)
    case.reg(125000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    run = run_checked(case)
    status = [reply_of(run, srp.REG_CONFIG_STATUS, k) for k in range(3)]
    require([lane_report(s, lane) for s in status]
            == [(srp.STATE_DIFFERS, srp.FIELD_WINDOW)] * 3,
            "lane reports %s" % status)
    require([reply_of(run, COUNTER[srp.COUNTER_CONFIG_ERROR], k)
             for k in range(2)] == [0, 1],
            "the new run enable does not count the difference")
    add_error_levels(run)
    return case, run


def case_no_latch():
    # This board stops and starts again, and while it waits for the resync
    # the west neighbor sends a message that differs in MAP_DEADLINE. The
    # cable is then reseated, which clears the stored message while the
    # board is not running, and the neighbor sends an agreeing message.
    # The lane keeps the latched difference until run enable is cleared.
    case = Scenario("no_latch", 64, "Difference latched while waiting, "
                    "lane unlocked before the resync", board_id=0x5E)
    lane = "nbr_w"
    wrong = srp.agreeing_config(case.cfg, lane)
    wrong[1] ^= 0x0004
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(3, 3)])
    case.reg(42000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(50000, "w", srp.REG_RUN_CONTROL, 1)
    case.neighbors.config_msgs.append((lane, 57000.0, wrong, None))
    case.reg(62000, "r", srp.REG_CONFIG_STATUS)
    case.neighbors.reseats.append((lane, 70000.0, 74000.0))
    case.reg(86000, "r", srp.REG_CONFIG_STATUS)
    case.neighbors.config_msgs.append(
        (lane, 108000.0, srp.agreeing_config(case.cfg, lane), None))
    case.reg(114000, "r", srp.REG_CONFIG_STATUS)
    case.spec.resyncs.append(4840)
    case.accept(5240, p_medium=0.3, high=[(0, 1)])
    case.accept(5640, p_medium=0.3)
    case.reg(166000, "r", srp.REG_CONFIG_STATUS)
    case.reg(173000, "w", srp.REG_RUN_CONTROL, 0)
    case.reg(180000, "r", srp.REG_CONFIG_STATUS)
    case.reg(180000, "r", COUNTER[srp.COUNTER_CONFIG_ERROR])
    run = run_checked(case)
    status = [lane_report(reply_of(run, srp.REG_CONFIG_STATUS, k), lane)
              for k in range(5)]
    require(status == [(srp.STATE_DIFFERS, srp.FIELD_MAP_DEADLINE)] * 4
            + [(srp.STATE_AGREED, 0)], "lane reports %s" % status)
    lanes, _, _, cfg = run.agreement_at(80000.0)
    require(lanes[lane].live(cfg) == (srp.STATE_NONE, 0),
            "the reseat does not clear the stored message")
    require(reply_of(run, COUNTER[srp.COUNTER_CONFIG_ERROR]) == 1,
            "the difference does not count once")
    add_error_levels(run)
    return case, run


def case_config_in_order():
    # The south neighbor is stopped: it sends no event message and, while
    # events 0 and 1 are open on its lane, one configuration message, whose
    # tag 0x6001 carries event number 1 in its low bits. Both events wait
    # for the map deadline with the south parts missing, and the message
    # counts as received, not as bad.
    case = Scenario("config_in_order", 65, "Configuration message while "
                    "events 0 and 1 are open on its lane", board_id=0x5F)
    lane = "nbr_s"
    case.reg(2000, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_COUNTERS)
    for bx in (400, 410):
        plan = case.accept(bx, p_medium=0.3)
        plan.link_fault[lane] = "omit"
    case.neighbors.config_msgs.append(
        (lane, 400 * bt.BX_NS + 3000.0, srp.agreeing_config(case.cfg, lane),
         None))
    case.accept(1200, p_medium=0.3, high=[(2, 3)])
    case.accept(1600, p_medium=0.3)
    case.reg(55000, "r", srp.REG_CONFIG_STATUS)
    case.reg(55000, "r", COUNTER[srp.COUNTER_CONFIG_RECEIVED])
    case.reg(55000, "r", COUNTER[srp.COUNTER_BAD_MESSAGES])
    run = run_checked(case)
    for ev in run.events[:2]:
        require(ev.record.made_at_deadline
                and all(ev.record.part_state[p] == srp.MISSING
                        for p in srp.LINK_PARTS[lane]),
                "event %d decided before its deadline" % ev.number)
    require(not any(ev.record.made_at_deadline for ev in run.events[2:]),
            "a later event waits for its deadline")
    require(reply_of(run, COUNTER[srp.COUNTER_CONFIG_RECEIVED]) == 1
            and reply_of(run, COUNTER[srp.COUNTER_BAD_MESSAGES]) == 0,
            "configuration message counted wrong")
    require(reply_of(run, srp.REG_CONFIG_STATUS) == AGREED,
            "configuration status %08x" % reply_of(run, srp.REG_CONFIG_STATUS))
    add_error_levels(run)
    return case, run


CONFIG_INTERVAL_NS = 1024 * bt.CORE_NS
CONFIG_TRIALS = 16
CONFIG_TRIAL_BX = 705              # two intervals and 558 ns
CONFIG_MEET_NS = 600               # window of config_meets_resync


def case_config_in_run():
    # The board stops and starts again sixteen times, each resync 558 ns
    # later in the free-running configuration interval than the one before,
    # so that one resync at least meets a configuration message that the
    # board is sending, whose 8 words last 667 ns. No configuration message
    # may start while running, and accepts follow the last resync after its
    # quiet time.
    case = Scenario("config_in_run", 66, "Resyncs at every phase of the "
                    "configuration interval", board_id=0x60)
    case.spec.end_limit_ns = 420000
    case.accept(400, p_medium=0.3)
    first = 1400
    resyncs = [first + k * CONFIG_TRIAL_BX for k in range(CONFIG_TRIALS)]
    for bx in resyncs:
        case.reg(bx * bt.BX_NS - 12000, "w", srp.REG_RUN_CONTROL, 0)
        case.reg(bx * bt.BX_NS - 6000, "w", srp.REG_RUN_CONTROL, 1)
        case.spec.resyncs.append(bx)
    case.accept(resyncs[-1] + 400, p_medium=0.3, high=[(2, 2)])
    case.accept(resyncs[-1] + 800, p_medium=0.3)
    run = run_checked(case)
    step = (CONFIG_TRIAL_BX * bt.BX_NS) % CONFIG_INTERVAL_NS
    require(step * CONFIG_TRIALS >= CONFIG_INTERVAL_NS
            and step <= CONFIG_MEET_NS,
            "resyncs do not cover the interval")
    require(all(run.running_at(bx * bt.BX_NS + 1000.0) for bx in resyncs),
            "a resync does not start a run")
    case.spec.config_meets = [bx * bt.BX_NS for bx in resyncs]
    return case, run


# ============================================================================
# Strobe offset monitor
# ============================================================================
OFFSET_OPEN_NS = 100.0             # a neighbor's accept at its pin to its tag
OFFSET_EARLY_NS = -250.0           # east neighbor's strobe
OFFSET_LATE_NS = 600.0             # west neighbor's strobe
OFFSET_PHASE_PS = 1000
OFFSET_MIDDLE = 30                 # event after which the late bit is read
OFFSET_PAUSE_BX = 640              # pause of the accepts for reads and clear
OFFSET_READ_NS = 5000              # accept to the reads that follow it


def case_offset_monitor():
    """Every neighbor opens its message with the tag at its reservation,
    the east one with its strobe 250 ns early and the west one 600 ns late.
    The lanes share one phase, so that the offsets of all four follow the
    model to one core cycle about the first one read, which is held to the
    bounds of the board's constant. OFFSET_LIMIT lies between the blocks
    of the west lane and the others for every value of that constant, so
    that the first block of 64 tags sets the west lane's late bit alone,
    raises warning and counts once. A monitor clear then empties the
    ranges and the late bit, and two more events fill the ranges again."""
    case = Scenario("offset_monitor", 62, "Neighbor strobes early and late "
                    "against the offset monitor", board_id=0x5C)
    case.spec.end_limit_ns = 900000
    case.spec.options += ["skew_ps %s %d" % (lane, OFFSET_PHASE_PS)
                          for lane in srp.LINKS]
    for lane in srp.LINKS:
        strobe = {"nbr_e": OFFSET_EARLY_NS,
                  "nbr_w": OFFSET_LATE_NS}.get(lane, 0.0)
        case.neighbors.shifts[lane] = strobe
        case.neighbors.opens[lane] = OFFSET_OPEN_NS + strobe
    rng = case.rng
    bx = 400
    accepts = []
    while len(accepts) < srp.OFFSET_BLOCK:
        accepts.append(bx)
        bx += 360 + rng.randrange(0, 40)
        if len(accepts) in (OFFSET_MIDDLE + 1, srp.OFFSET_BLOCK):
            bx += OFFSET_PAUSE_BX
    accepts += [bx, bx + 400]
    for bx in accepts:
        case.accept(bx, p_medium=0.0, p_high=0.0)

    # the limit halfway between the other lanes' highest block least and
    # the late lane's lowest, as the board's constant may place them
    tags = AgreementRun(case.spec, case.neighbors).run().measured_tags()
    first = [[cycles for _, _, name, cycles in tags if name == lane]
             [:srp.OFFSET_BLOCK] for lane in srp.LINKS]
    others = max(min(cycles) for cycles in first[:3])
    case.cfg.offset_limit = (others + OFFSET_CONSTANT[1] + min(first[3])
                             + OFFSET_CONSTANT[0]) // 2

    # reads and the clear in pauses of the accepts, after the messages of
    # the last event end
    ranges = [srp.REG_OFFSET_RANGE + k for k in range(8)]
    case.reg(accepts[OFFSET_MIDDLE] * bt.BX_NS + OFFSET_READ_NS, "r",
             srp.REG_OFFSET_STATUS)
    end = accepts[srp.OFFSET_BLOCK - 1] * bt.BX_NS + OFFSET_READ_NS
    for addr in [srp.REG_OFFSET_STATUS,
                 srp.REG_CORE_COUNTERS + srp.COUNTER_OFFSET_LATE] + ranges:
        case.reg(end, "r", addr)
    clear = end + 7000
    case.reg(clear, "w", srp.REG_GROUP_RESET, srp.GROUP_RESET_MONITOR)
    for addr in [srp.REG_OFFSET_STATUS] + ranges:
        case.reg(clear + 3500, "r", addr)
    final = accepts[-1] * bt.BX_NS + OFFSET_READ_NS
    for addr in [srp.REG_OFFSET_STATUS,
                 srp.REG_CORE_COUNTERS + srp.COUNTER_OFFSET_LATE] + ranges:
        case.reg(final, "r", addr)
    run = run_checked(case)

    tags = run.measured_tags()
    for lane in srp.LINKS:
        require(sum(1 for _, _, name, _ in tags if name == lane)
                == len(accepts), "%s has tags not measured" % lane)
    blocks = [done for _, done, lane, _ in tags if lane == "nbr_w"]
    block_end = blocks[srp.OFFSET_BLOCK - 1]
    require(reply_of(run, srp.REG_OFFSET_STATUS, 1) == 0b1000
            and reply_of(run, srp.REG_OFFSET_STATUS, 2) == 0
            and reply_of(run, srp.REG_OFFSET_STATUS, 3) == 0,
            "late bits %s" % [reply_of(run, srp.REG_OFFSET_STATUS, k)
                              for k in range(4)])
    last = max(ev.daq_end for ev in run.events if ev.delivered)
    case.spec.levels += [("warning", 0, 1000.0, block_end - 1000.0),
                         ("warning", 1, block_end + 1000.0, clear - 1000.0),
                         ("warning", 0, clear + 1000.0 + bt.REG_LATENCY_NS,
                          min(last, final))]
    return case, run


# ============================================================================
# Lane lock and primitives order
# ============================================================================
DISPARITY_IDLES = ["BADDISP", "gap", "1"] * 3 + ["BADDISP"]
# a code error, then a disparity error in the idle after it, three times
CODE_THEN_DISPARITY = ["BADCODE", "BADDISP", "gap", "1"] * 2 + ["BADCODE",
                                                                 "BADDISP"]
FOUR_CODE_ERRORS = ["BADCODE"] + ["gap", "20", "BADCODE"] * 3


def lock_status(run, nth):
    return [reply_of(run, srp.REG_FRAME_LOCKED, nth),
            reply_of(run, srp.REG_LINK_STATUS, nth)]


def read_error_counts(case, t, lanes):
    for lane in lanes:
        index = ls.lane_index(lane)
        case.reg(t, "r", gen_test_messages.REG_CODE_ERRORS + index)
        case.reg(t, "r", gen_test_messages.REG_DISPARITY_ERRORS + index)


def error_counts(run, lane, nth):
    """Code and disparity errors of a lane at its nth read."""
    index = ls.lane_index(lane)
    return (reply_of(run, gen_test_messages.REG_CODE_ERRORS + index, nth),
            reply_of(run, gen_test_messages.REG_DISPARITY_ERRORS + index, nth))


def case_disparity_errors_idle():
    # Four idles, one word apart, carry their D16.2 in the form for the
    # other running disparity, on the east input and on frame lane 9 while
    # both are idle. Disparity errors never unlock a lane, so both read
    # locked, the error line stays low and the event accepted 2 us later has
    # its east part and unit 9. Each lane's DISPARITY_ERRORS gains 4 over
    # the bursts and its CODE_ERRORS nothing.
    case = Scenario("disparity_errors_idle", 67, "Disparity errors in idles "
                    "on a neighbor input and a frame lane", board_id=0x61)
    lanes = ("nbr_e", "frame9")
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(2, 5)])
    read_error_counts(case, 28000, lanes)
    for lane in lanes:
        case.spec.bursts.append((lane, 40000.0, DISPARITY_IDLES))
    case.reg(41000, "r", srp.REG_FRAME_LOCKED)
    case.reg(41000, "r", srp.REG_LINK_STATUS)
    read_error_counts(case, 44000, lanes)
    case.accept(1700, p_medium=0.3, medium=[(1, 3)], high=[(0, 5)])
    case.accept(2400, p_medium=0.3)
    run = run_checked(case)
    require(all(b.unlocked is None for b in run.bursts),
            "disparity errors unlock a lane")
    require(lock_status(run, 0) == [(1 << srp.UNITS) - 1, 0x1F],
            "lanes read unlocked after the disparity errors")
    counts = [error_counts(run, lane, nth) for lane in lanes for nth in (0, 1)]
    require(counts == [(0, 0), (0, 4)] * 2,
            "error counts before and after the bursts %s" % counts)
    ev = run.events[2]
    require(ev.record.frames[9] is not None
            and ev.record.part_state["E"] == srp.PRESENT
            and forced_count(run) == 0,
            "event after the disparity errors misses a part")
    add_error_levels(run)
    return case, run


def case_code_errors_relock():
    # Three code errors within 16 characters, each with a disparity error in
    # the idle after it, on the west input and on frame lane 14 leave both
    # locked, and the event accepted 2 us later has its west part and unit
    # 14. Four code errors within 256 characters later unlock the west
    # input: LINK_STATUS and the error line show it until the lane relocks.
    # The first bursts add 3 to both counts of each lane. The four code
    # errors add 4 to the west CODE_ERRORS, since the one that unlocks is
    # counted, and the relock changes neither count.
    case = Scenario("code_errors_relock", 68, "Three code errors keep a lane "
                    "locked, four unlock it", board_id=0x62)
    lanes = ("nbr_w", "frame14")
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(2, 0)])
    read_error_counts(case, 28000, lanes)
    for lane in lanes:
        case.spec.bursts.append((lane, 40000.0, CODE_THEN_DISPARITY))
    case.reg(41000, "r", srp.REG_FRAME_LOCKED)
    case.reg(41000, "r", srp.REG_LINK_STATUS)
    read_error_counts(case, 44000, lanes)
    case.accept(1700, p_medium=0.3, medium=[(2, 2)], high=[(1, 0)])
    case.spec.bursts.append(("nbr_w", 80000.0, FOUR_CODE_ERRORS))
    case.reg(88000, "r", srp.REG_FRAME_LOCKED)
    case.reg(88000, "r", srp.REG_LINK_STATUS)
    read_error_counts(case, 88000, lanes[:1])
    case.reg(120000, "r", srp.REG_FRAME_LOCKED)
    case.reg(120000, "r", srp.REG_LINK_STATUS)
    read_error_counts(case, 120000, lanes[:1])
    case.accept(4900, p_medium=0.3, high=[(3, 0)])
    case.accept(5300, p_medium=0.3)
    run = run_checked(case)
    unlocks = [b.lane for b in run.bursts if b.unlocked is not None]
    require(unlocks == ["nbr_w"], "bursts unlock %s" % unlocks)
    all_frames = (1 << srp.UNITS) - 1
    require(lock_status(run, 0) == [all_frames, 0x1F]
            and lock_status(run, 1) == [all_frames, 0x1F & ~0x10]
            and lock_status(run, 2) == [all_frames, 0x1F],
            "lock status reads %s" % [lock_status(run, k) for k in range(3)])
    require(run.events[2].record.frames[14] is not None
            and forced_count(run) == 0,
            "an event after the code errors misses a part")
    counts = [error_counts(run, lane, nth) for lane in lanes for nth in (0, 1)]
    counts += [error_counts(run, "nbr_w", nth) for nth in (2, 3)]
    require(counts == [(0, 0), (3, 3)] * 2 + [(7, 3)] * 2,
            "error counts over the bursts %s" % counts)
    add_error_levels(run)
    require(("error", 1) in [level[:2] for level in case.spec.levels],
            "no error level while the west input is unlocked")
    return case, run


def case_bad_primitives_twice():
    # Primitives messages 1 and 3 of event 0 carry a bad CRC-32. The first
    # decides event 0 missing. The second is still one of the six messages
    # due for event 0, so it decides nothing, and event 1, accepted 3 BX
    # later, keeps its primitives.
    case = Scenario("bad_primitives_twice", 69, "Two CRC errors in the "
                    "primitives of one event, the next 3 BX later",
                    board_id=0x63)
    plan = case.accept(400, p_medium=0.3, high=[(1, 1)])
    plan.prims_fault[1] = "crc"
    plan.prims_fault[3] = "crc"
    case.accept(403, p_medium=0.3, high=[(2, 4)])
    case.accept(1200, p_medium=0.3)
    run = run_checked(case)
    first, second = run.events[:2]
    bad = [m for m in run.messages if not m.good]
    later = [m for m in run.messages if m.kind == "prims"
             and m.event is second]
    require(len(bad) == 2 and all(m.event is first for m in bad)
            and second.time < bad[1].end
            and bad[1].arrival() < later[0].arrival(),
            "second bad message not ahead of the next event's primitives")
    require(first.record.tower_words is None,
            "primitives of event 0 not missing")
    require(all(ev.record.tower_words is not None for ev in run.events[1:]),
            "primitives of a later event missing")
    require(forced_count(run) == 0, "bad primitives messages force towers")
    return case, run


CASES = [
    case_nominal, case_burst_0_34_37, case_truncated_frame, case_stall_gap,
    case_pause_daq, case_code_crc_errors, case_lane_lost_relock,
    case_missing_corner, case_missing_own_flags, case_dead_west_relay,
    case_damaged_event_number, case_reset_core, case_reset_sys,
    case_reset_group, case_reset_ethrx, case_resync_restart,
    case_throttle_burst, case_window_5x5, case_register_access,
    case_config_in_flight, case_silent_lane, case_strobe_window_1ns,
    case_strobe_window_3ns, case_strobe_window_5ns,
    case_forwarded_clock_restart, case_bad_primitives_message,
    case_boundary_no_cable, case_map_guard, case_reset_core_in_packet,
    case_table_full, case_table_in_flight, case_table_reset_core,
    case_table_bad_address,
    case_reset_core_first_packet, case_reset_core_middle_packet,
    case_reset_sys_daq_head,
    case_burst_0_3_25,
    case_config_field_map_deadline, case_config_field_relay_deadline,
    case_config_field_window, case_config_field_class_table,
    case_config_field_absence, case_config_field_version,
    case_config_none_seen, case_neighbor_old_release_side,
    case_neighbor_old_release_north, case_config_reseat_in_run,
    case_config_during_run, case_bad_crc16, case_offset_monitor,
    case_cleared_in_run, case_no_latch, case_config_in_order,
    case_config_in_run, case_disparity_errors_idle, case_code_errors_relock,
    case_bad_primitives_twice,
]


# ============================================================================
# Case files
# ============================================================================
def _ns(t):
    return int(math.ceil(t - 1e-6))


def _word(w):
    return "????" if w is None else "%04x" % w


def _long(value):
    return "????????" if value is None else "%08x" % (value & 0xFFFFFFFF)


def end_time(run):
    last = [0.0]
    last += [ev.daq_end for ev in run.events if ev.delivered]
    last += [m.end for m in run.messages if m.end is not None]
    last += [t + 10000.0 for t, _, _, _ in run.spec.regs]
    last += [run.control_end + 10000.0]
    last += [t + bt.CORE_DOWN_MAX_NS + 10000.0 for t, _ in run.spec.polls]
    last += [s + n for _, s, n in run.spec.resets]
    last += [t + bt.tokens_words(tokens) * bt.SLOW_WORD_NS
             for _, t, tokens in run.spec.raw + run.spec.bursts + run.extra]
    last += [b.relock_high for b in run.bursts if b.relock_high is not None]
    end = max(last) + 10000.0
    return int(math.ceil(end / 1000.0)) * 1000


def stimulus_lines(run, end_ns):
    spec = run.spec
    lines = [HEADER, "# " + spec.title, "seed %d" % spec.seed,
             "option end_ns %d" % end_ns]
    lines += ["option " + o for o in spec.options]
    lines += ["config %04x %08x" % (a, v) for a, v in spec.cfg.cfg_registers()]
    if spec.cfg.offset_limit != srp.DEFAULT_OFFSET_LIMIT:
        lines += ["config %04x %08x" % (a, v)
                  for a, v in spec.cfg.monitor_registers()]
    lines += ["config %04x %08x" % (a, v) for a, v in spec.table_writes]
    for lane, payload in sorted(run.setup_messages().items(),
                                key=lambda item: srp.LINKS.index(item[0])):
        lines.append("setup_msg %s %s" % (lane, " ".join(
            srp.message_tokens(payload))))

    timed = []
    for bx in spec.bc0s:
        if bx * bt.BX_NS <= end_ns:
            timed.append((bx * bt.BX_NS, 0, "bc0 %d" % bx))
    for bx in spec.resyncs:
        timed.append((bx * bt.BX_NS, 1, "resync %d" % bx))
    for bx, _ in spec.accepts:
        timed.append((bx * bt.BX_NS, 2, "accept %d" % bx))
    for msg in run.messages:
        if msg.tokens is None or msg.start is None:
            continue
        timed.append((msg.start, 3, "msg %s %d %s"
                      % (msg.lane, _ns(msg.start), " ".join(msg.tokens))))
    for lane, t, tokens in spec.raw + spec.bursts + run.extra:
        timed.append((t, 3, "msg %s %d %s" % (lane, _ns(t), " ".join(tokens))))
    polls = {}
    for t, addr in spec.polls:
        polls.setdefault(t, []).append("%04x" % addr)
    for t, addrs in polls.items():
        timed.append((t, 4, "poll %d %s" % (t, " ".join(addrs))))
    for t, op, addr, data in spec.regs:
        text = "reg %d %s %04x" % (t, op, addr)
        if op == "w":
            text += " %08x" % data
        timed.append((t, 4, text))
    for domain, start, length in spec.resets:
        if domain == "sys" and start in spec.head_arms:
            armed = spec.head_arms[start]
            timed.append((armed, 5, "reset sys %d %d head" % (armed, length)))
            continue
        timed.append((start, 5, "reset %s %d %d" % (domain, start, length)))
    for t, quanta in spec.pauses:
        timed.append((t, 6, "pause %d %d" % (t, quanta)))
    timed.sort(key=lambda item: (item[0], item[1]))
    return lines + [text for _, _, text in timed]


def expected_lines(run):
    lines = [HEADER, "# " + run.spec.title]
    delivered = sorted((ev for ev in run.events if ev.delivered),
                       key=lambda ev: ev.daq_end)
    for ev in delivered:
        lines.append("fragment %d %d %s" % (ev.number, len(ev.fragment),
                                            " ".join(_word(w)
                                                     for w in ev.fragment)))
    lines += daq_lines(run)
    for ev in run.events:
        for lane in srp.LINKS:
            lines.append("neighbor %s %d %s"
                         % (lane, ev.number,
                            " ".join(_word(w) for w in ev.outgoing[lane])))
    reference = None
    counts = {}
    for entry, (addr, status, data) in enumerate(run.reg_replies):
        if bt.is_error_counter(addr) and addr in counts:
            gain = data - counts[addr][1]
            lines.append("reg_near %04x %02x %d %d %d"
                         % (addr, status, counts[addr][0], gain, gain))
        elif isinstance(data, tuple) and reference is None:
            # the first measured offset bounds the board's constant
            reference = entry, data[1]
            lines.append("reg_within %04x %02x %08x %08x"
                         % (addr, status,
                            (data[1] + OFFSET_CONSTANT[0]) & 0xFFFFFFFF,
                            (data[1] + OFFSET_CONSTANT[1]) & 0xFFFFFFFF))
        elif isinstance(data, tuple):
            delta = data[1] - reference[1]
            lines.append("reg_near %04x %02x %d %d %d"
                         % (addr, status, reference[0],
                            delta - OFFSET_TOLERANCE,
                            delta + OFFSET_TOLERANCE))
        else:
            lines.append("reg %04x %02x %s" % (addr, status, _long(data)))
        if bt.is_error_counter(addr):
            counts[addr] = entry, data
    for addr, data in run.poll_replies:
        lines.append("poll %04x %s" % (addr, _long(data)))
    if run.spec.report_outstanding:
        lines.append("throttle_max_outstanding %d" % run.max_outstanding)
    if run.spec.map_limit_ns is not None:
        lines.append("map_limit %d" % run.spec.map_limit_ns)
    for line, value, first, last in run.spec.levels:
        lines.append("throttle %s %d %d %d" % (line, value, _ns(first),
                                               int(last)))
    if run.spec.sample_edges:
        lines += sample_edge_lines(run)
    shipped = {ev.number for ev in delivered}
    for number in sorted({ev.number for ev in run.events if ev.lost}):
        if number not in shipped:
            lines.append("check_no_fragment %d" % number)
    intervals, quiet = run.config_out(end_time(run))
    for lane, first, last, payload in intervals:
        lines.append("config_message %s %s %d %s"
                     % (lane, "setup" if first is None else _ns(first),
                        int(last), " ".join(_word(w) for w in payload)))
    for first, last in quiet:
        lines.append("config_quiet %d %d" % (_ns(first), int(last)))
    meets = getattr(run.spec, "config_meets", ())
    if meets:
        lines.append("config_meets_resync " + " ".join(str(_ns(t)) for t in meets))
    return lines


def daq_lines(run):
    """Every DAQ frame in wire order: the packets sent whole with their
    header fields, and the frames cut by a reset. Then the fragments the
    DAQ sees without their last packets, with the words that did arrive."""
    frames = []
    partial = []
    for ev in run.events:
        for packet, (_, begin, _), fate in zip(ev.packets, ev.packet_times,
                                               ev.packet_fates):
            if fate == "sent":
                frames.append((begin, "daq_packet %d %d %d %d %d"
                               % (ev.number, packet[0] >> 8 & 0xF,
                                  packet[0] >> 15, packet[2], packet[3])))
            elif fate == "txer":
                frames.append((begin, "daq_dropped txer"))
            elif fate == "cut":
                frames.append((begin, "daq_dropped any"))
        if ev.cut_packet:
            words = ev.fragment[:ev.cut_packet * srp.PACKET_PAYLOAD_WORDS]
            partial.append("partial %d %d %d %s"
                           % (ev.number, ev.cut_packet, len(words),
                              " ".join(_word(w) for w in words)))
    return [text for _, text in sorted(frames)] + partial


def sample_edge(bx, phase):
    """Core edge that samples a strobe of the BX; phase 0 samples it at
    the start of the next BX."""
    if phase == 0:
        return (bx + 1) * bt.BX_NS
    return bx * bt.BX_NS + phase * bt.CORE_NS


def sample_edge_lines(run):
    """Busy follows a sampled strobe within three core cycles (25 ns). The
    specification gives warning no bound from the accept, only that it
    follows the outstanding count."""
    lines = []
    for epoch in run.epochs:
        bx = int(round(epoch.start / bt.BX_NS))
        _, cfg = run._core_state(epoch.start)
        lines.append("sample_edge busy 0 %d %.3f 25"
                     % (bx, sample_edge(bx, cfg.bx_phase)))
        for ev in epoch.events:
            edge = sample_edge(ev.bx, ev.cfg.bx_phase)
            lines.append("sample_edge warning 1 %d %.3f" % (ev.bx, edge))
            lines.append("sample_edge busy 1 %d %.3f 25" % (ev.bx, edge))
    return lines


def generate(names=None):
    import gen_commission
    cases = {}
    for make in CASES + gen_commission.CASES:
        name = make.__name__[len("case_"):]
        if names and name not in names:
            continue
        scenario, run = make()
        end_ns = end_time(run)
        if end_ns > (run.spec.end_limit_ns or END_LIMIT_NS):
            raise bt.CaseError("%s ends at %d ns" % (name, end_ns))
        stimulus, expected = gen_commission.merged_lines(
            run, stimulus_lines(run, end_ns), expected_lines(run))
        cases[name] = (stimulus, expected, run)
    return cases


def write_cases(cases, out):
    for name, (stimulus, expected, _) in cases.items():
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, lines in (("stimulus.txt", stimulus),
                                 ("expected.txt", expected)):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")


def summary(name, run):
    delivered = [ev for ev in run.events if ev.delivered]
    words = sum(len(ev.fragment) for ev in delivered)
    return ("%-22s %2d events %2d fragments %6d words  peak %2d outstanding"
            % (name, len(run.events), len(delivered), words,
               run.max_outstanding))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the cases on disk, write nothing")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)

    cases = generate(args.names)
    cases.update(gen_test_messages.generate(args.names))
    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            write_cases(cases, scratch)
            stale = []
            for name in cases:
                for file_name in ("stimulus.txt", "expected.txt"):
                    fresh = os.path.join(scratch, name, file_name)
                    kept = os.path.join(args.out, name, file_name)
                    if (not os.path.exists(kept)
                            or open(fresh).read() != open(kept).read()):
                        stale.append(os.path.join(name, file_name))
        for path in stale:
            print("out of date: %s" % path)
        return 1 if stale else 0

    write_cases(cases, args.out)
    for name, (_, _, run) in cases.items():
        print(summary(name, run) if run else name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
