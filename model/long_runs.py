#!/usr/bin/env python3
# ============================================================================
# long_runs.py : closed-loop full-length runs of the board testbench
# ============================================================================
"""Full-length Verilator runs of the whole board at the design trigger rate.

Each run draws Poisson candidate accepts at 100 kHz from its seed and the
events of every accept index at one tower occupancy. The testbench's trigger
(tb/tb_trigger.sv) takes a candidate when the trigger rules allow it and
busy has not been asserted for the reaction time, and logs the accepts it
sends. The lane sources send the flags, primitives, neighbor and frame
messages of the k-th accepted event, with event number k, once its accept
is known. After the run the bit-exact model rebuilds every fragment and
neighbor message from the accept log, and the rate model replays the same
candidates and events for its figures.

    long_runs.py run --sim BIN --out DIR [--events N] [--jobs J] [NAME ...]
    long_runs.py check DIR             judge a finished run again
    long_runs.py summary --out DIR     one table of every run, fails on a miss
    long_runs.py selftest DIR          planted faults in a copy of a run
"""

import argparse
import concurrent.futures
import json
import math
import os
import pickle
import random
import shutil
import subprocess
import sys
import time

import board_timing as bt
import gen_cases
import link_scan as ls
import rate_model
import reduction
import srp_model as srp

# ============================================================================
# Runs
# ============================================================================
# name, seed, tower high, tower medium, window, a multiple of the event count
# and the fault; the occupancies are those of the reduction model, longest
# runs first. High 0.5 % and medium 10 % in 3 x 3 windows give fragments of
# about 700 bytes, the design occupancy of the fault runs.
#
# Fault times are microseconds after T0, given for 1,000 accepts and scaled
# with the event count. A fault's window, in accept times or event numbers,
# holds every event that may carry its marks, and every event outside it
# must be complete. The windows reach back over the frame timeout (200 us)
# and forward over the relock bound (30 us) and 16 queued frames (138 us).
FAULTS = {
    "nbr_e_lost": dict(kind="cut", lane=26, start_us=3000, length_us=60,
                       parts=("E",), links=("nbr_e",), before_us=10,
                       after_us=50, certain=(5, 10), readout_before_us=250),
    "frame_lane_lost": dict(kind="cut", lane=9, start_us=3000, length_us=40,
                            units=(9,), before_us=250, after_us=200),
    "pause_daq": dict(kind="pause", pauses=[(2000, 1000), (2300, 0),
                                            (5000, 400), (5150, 400),
                                            (8000, 100)]),
    "group_reset": dict(kind="group_reset", group=2, start_us=3000,
                        units=tuple(range(12, 18)), before_us=250,
                        after_us=200),
    "silent_front_end": dict(kind="silent", unit=17, first=300, last=339,
                             units=(17,), extra_events=16),
}


def scaled_fault(name, events):
    fault = dict(FAULTS[name])
    scale = events / 1000.0
    if "start_us" in fault:
        fault["start_us"] = int(fault["start_us"] * scale)
    if "pauses" in fault:
        fault["pauses"] = [(int(t * scale), q) for t, q in fault["pauses"]]
    if "first" in fault:
        fault["first"] = int(fault["first"] * scale)
        fault["last"] = max(fault["first"] + 1, int(fault["last"] * scale))
    return fault

# The run at 5 % and 20 % is throttled to about 25 kHz by the DAQ port, so
# its 1,000 accepts are split over two seeds to keep the whole target within
# the time of the longest other run.
RUNS = [
    ("h1_m10_w5",   105, 0.010, 0.10, 5),
    ("h0p5_m10_w3_double", 109, 0.005, 0.10, 3, 2),
    ("h0p5_m10_w3_s106", 106, 0.005, 0.10, 3, 2),
    ("h5_m20_w3",   108, 0.050, 0.20, 3, 0.5),
    ("h5_m20_w3_s116", 116, 0.050, 0.20, 3, 0.5),
    ("h2_m20_w3",   103, 0.020, 0.20, 3),
    ("h0p5_m10_w5", 104, 0.005, 0.10, 5),
    ("h1_m10_w3",   102, 0.010, 0.10, 3),
    ("nbr_e_lost",  111, 0.005, 0.10, 3, 1, "nbr_e_lost"),
    ("frame_lane_lost", 112, 0.005, 0.10, 3, 1, "frame_lane_lost"),
    ("pause_daq",   113, 0.005, 0.10, 3, 1, "pause_daq"),
    ("group_reset", 114, 0.005, 0.10, 3, 1, "group_reset"),
    ("silent_front_end", 115, 0.005, 0.10, 3, 1, "silent_front_end"),
    ("h0p5_m10_w3", 101, 0.005, 0.10, 3),
    ("h0p5_m10_w3_s107", 107, 0.005, 0.10, 3),
    ("h0p5_m10_w3_strobe", 117, 0.005, 0.10, 3),
]

# Strobes of the neighbor boards, in core cycles after this board's, of the
# runs that set them; every other run has all four at 0. The north neighbor
# is one cycle inside the strobe alignment of the specification (27 cycles
# late), and the east and west neighbors come early, which keeps every
# relayed corner of the testbench within the rate model's range taken with
# every neighbor at the earliest and at the latest strobe.
STROBES = {
    "h0p5_m10_w3_strobe": {"nbr_n": 26, "nbr_s": 13, "nbr_e": -13,
                           "nbr_w": -26},
}


def run_strobes(name):
    return dict(STROBES.get(name, dict.fromkeys(srp.LINKS, 0)))


def run_fault(run, events):
    return scaled_fault(run[6], events) if len(run) > 6 else None


def run_name_fault(saved):
    fault = saved.get("fault")
    return fault["kind"] if fault else None

CANDIDATE_RATE_HZ = 100e3
REACTION_BX = 240                  # specification, assumed external figures
FIRST_BC0 = 100
BX_START = 400                     # first candidate, 10 us after the resync
MAP_BUDGET_NS = 6400.0
FLAG_LATENCY_PS = 1_000_000        # accept to flags message and frames ready


# The neighbor boards send their event messages as boards of release 1.2
# do (ardeer-srp Specification, section 2.3), with this board's exchange
# cycles at their lowest (board_timing.EXCHANGE_BITS), each part crossing
# the cable and starting at the next word boundary of its lane:
# - the start word and the tag when the neighbor reserves the event, its
#   SOF 20 bits after the edge that samples its ev_accept, which the
#   testbench takes at its latest, ACCEPT_SAMPLE_NS after the strobe at the
#   pin;
# - an east or west body, and the own rows of a north or south message,
#   the receive and transmit figures after the flags message ends;
# - the corner step of a north or south message the receive and relay
#   figures after the later of the flags and side messages at this board,
#   which stand for those at the relaying board.
# The lane stalls on idle words between the parts.
def neighbor_offset_ps(rx_figure, tx_figure):
    bits = bt.EXCHANGE_BITS[rx_figure][0] + bt.EXCHANGE_BITS[tx_figure][0]
    return int(round((bits * bt.BIT_NS + bt.CABLE_NS) * 1000))


T_TX_BITS = 20
TAG_OFFSET_PS = int(round(((T_TX_BITS + rate_model.SAMPLE_BITS) * bt.BIT_NS
                           + bt.CABLE_NS) * 1000))
SIDE_OFFSET_PS = neighbor_offset_ps("rx_flags", "tx_side")
ROWS_OFFSET_PS = neighbor_offset_ps("rx_flags", "tx_own")
CORNER_OFFSET_PS = neighbor_offset_ps("rx_east", "tx_relay")
CORE_PS = int(round(bt.CORE_NS * 1000))
# Each neighbor lane carries three configuration messages that agree with
# the run's settings, after every lane has locked and before run enable.
CONFIG_MESSAGE_PS = (100_000_000, 150_000_000, 200_000_000)
STROBE_DELAY_PS = 2_000
BX_PS = 25_000
TAIL_PS = 3_000_000_000

LANE_INDEX = {"flag": 24, "nbr_n": 25, "nbr_e": 26, "nbr_s": 27, "nbr_w": 28}

# Every run spans the specification's +-1 ns of frame lane skew and the
# testbench's +-40 ppm of group clock offset, on top of which the testbench
# adds its slow wander of 8 ppm. Each distinct skew adds a time step per bit
# to the simulation, so the lanes take the two ends of the range only.
SKEW_LIMIT_PS = 1000
DRIFT_LIMIT_MPPM = 40000
POLL_PERIOD_PS = 500_000_000
WORD_240_PS = 83_333               # one 20-bit word at 240 Mb/s
REG_CORE_COUNTER = 0x1050
REG_SYS_COUNTER = 0x0010
# A poll is one control request of at most 64 reads (ardeer-srp Data
# Formats, section 10): STATUS, the configuration and offset monitor
# registers and every counter that a rule judges. EVENT_NUMBER, core counter
# 37 and system counters 0, 2, 4, 5, 7, 8 and 10, which no rule judges, are
# left out.
REG_STATUS = 0x1040
POLL_COUNTERS = ([REG_CORE_COUNTER + i for i in range(45) if i != 37]
                 + [REG_SYS_COUNTER + i for i in (1, 3, 6, 9, 11, 12, 13, 14, 15)])
POLL_ADDRESSES = ([REG_STATUS, srp.REG_CONFIG_STATUS, srp.REG_OFFSET_STATUS]
                  + [srp.REG_OFFSET_RANGE + i for i in range(8)] + POLL_COUNTERS)
REF_ACCEPT, REF_FLAGS, REF_SIDES, REF_TIME = 0, 1, 2, 3
TOKEN = {"SOF": 0x3F7FB, "EOF": 0x3FDF7}

# The character error counters and training records do not fit beside the
# poll, and 87 reads are more than one request holds, so they are read after
# the final poll in two requests: the 58 counters, then the 29 records.
REG_TRAIN_RECORD = 0x1140
REG_CODE_ERRORS = 0x1160
REG_DISPARITY_ERRORS = 0x1180
LANES = range(ls.TRAINED_LANES)
LANE_REQUESTS = (
    [REG_CODE_ERRORS + l for l in LANES] + [REG_DISPARITY_ERRORS + l for l in LANES],
    [REG_TRAIN_RECORD + l for l in LANES],
)

# Phase of each 240 Mb/s lane's bits after the machine clock edge, which is
# also a core clock edge, as the testbench has always set them.
LINK_PHASE_PS = {24: 700, 25: 1900, 26: 3100, 27: 400, 28: 2600}


class RunError(Exception):
    pass


# ============================================================================
# Stimulus
# ============================================================================
# Per-crystal table of 3 sigma of each crystal's own noise, the noise rms
# spread log-normally (0.3) around the nominal, as in the reduction figures.
TABLE_SIGMA = 3
TABLE_SPREAD = 0.3
TABLE_SEED = 1


def long_table():
    noise = reduction.crystal_noise(TABLE_SEED, TABLE_SPREAD)
    return tuple(int(v) for v in
                 reduction.table_counts(noise, TABLE_SIGMA).reshape(-1))


def run_config(window):
    return gen_cases.base_config(board_id=0x40, window_5x5=(window == 5),
                                 prim_timeout=100, bx_phase=2,
                                 table=long_table())


def draw_candidates(seed, count):
    rng = random.Random(seed * 1000 + 7)
    p = CANDIDATE_RATE_HZ * bt.BX_NS * 1e-9
    bx = BX_START - 1
    out = []
    for _ in range(count):
        gap = int(math.log(1.0 - rng.random()) / math.log(1.0 - p))
        bx += gap + 1
        out.append(bx)
    return out


def draw_plans(name, seed, p_high, p_medium, window, events):
    scenario = gen_cases.Scenario(name, seed, name, board_id=0x40,
                                  window_5x5=(window == 5), prim_timeout=100,
                                  bx_phase=2)
    plans = []
    for _ in range(events):
        truth = scenario.truth(p_high=p_high, p_medium=p_medium)
        plans.append(scenario.plan(truth))
    return plans


def token_values(tokens):
    return [TOKEN[t] if t in TOKEN else int(t, 16) for t in tokens]


def write_message(handle, event, reference, offset_ps, tokens):
    values = token_values(tokens)
    handle.write("%d %d %d %d\n" % (event, reference, offset_ps, len(values)))
    for i in range(0, len(values), 16):
        handle.write(" ".join("%05x" % v for v in values[i:i + 16]) + "\n")


def neighbor_parts(link, tokens, shift_ps):
    """(reference, offset_ps, tokens) of each part of an event message of a
    release 1.2 neighbor whose strobe comes shift_ps after this board's."""
    if link in ("nbr_e", "nbr_w"):
        if len(tokens) != 6:
            raise RunError("%s message of %d words" % (link, len(tokens)))
        return [(REF_ACCEPT, TAG_OFFSET_PS + shift_ps, tokens[:2]),
                (REF_FLAGS, SIDE_OFFSET_PS + shift_ps, tokens[2:])]
    if len(tokens) != 9:
        raise RunError("%s message of %d words" % (link, len(tokens)))
    return [(REF_ACCEPT, TAG_OFFSET_PS + shift_ps, tokens[:2]),
            (REF_FLAGS, ROWS_OFFSET_PS + shift_ps, tokens[2:5]),
            (REF_SIDES, CORNER_OFFSET_PS + shift_ps, tokens[5:])]


def incoming_payloads(number, plan, cfg):
    payloads = {}
    for link in srp.LINKS:
        valid = {p: not cfg.absent(p) for p in srp.LINK_PARTS[link]}
        payloads[link] = srp.incoming_payload(link, number, plan.truth, valid)
    return payloads


def lane_conditions(seed):
    """Skew of every frame lane and clock offset of every group. Each group
    has three lanes at each end of the skew range, and the groups hold both
    ends of the offset range."""
    rng = random.Random(seed * 1000 + 11)
    skew = []
    for _ in range(srp.GROUPS):
        values = [-SKEW_LIMIT_PS] * 3 + [SKEW_LIMIT_PS] * 3
        rng.shuffle(values)
        skew += values
    drift = [-DRIFT_LIMIT_MPPM, DRIFT_LIMIT_MPPM] + [
        rng.randint(-DRIFT_LIMIT_MPPM, DRIFT_LIMIT_MPPM) for _ in range(2)]
    rng.shuffle(drift)
    return skew, drift


def prepare(run, events, folder):
    name, seed, p_high, p_medium, window = run[:5]
    fault = run_fault(run, events)
    os.makedirs(folder, exist_ok=True)
    cfg = run_config(window)
    plans = draw_plans(name, seed, p_high, p_medium, window, events)
    candidates = draw_candidates(seed, 8 * events + 200)

    with open(os.path.join(folder, "candidates.txt"), "w") as handle:
        handle.write("events %d reaction %d bc0 %d\n"
                     % (events, REACTION_BX, FIRST_BC0))
        handle.write("\n".join("%d" % bx for bx in candidates) + "\n")

    # Frames are written with BX 0, and the testbench puts in the front
    # end's BX and the CRC once the accept is known.
    handles = {lane: open(os.path.join(folder, "events_%d.txt" % lane), "w")
               for lane in range(29)}
    strobes = run_strobes(name)
    for link in srp.LINKS:
        payload = srp.agreeing_config(cfg, link)
        for when in CONFIG_MESSAGE_PS:
            write_message(handles[LANE_INDEX[link]], 0, REF_TIME, when,
                          srp.message_tokens(payload))
    for k, plan in enumerate(plans):
        flags = srp.flags_payload(k, bt.own_flags(plan.truth))
        write_message(handles[24], k, REF_ACCEPT, FLAG_LATENCY_PS,
                      srp.message_tokens(flags))
        for payload in srp.primitives_payloads(k, bt.tower_words(plan)):
            write_message(handles[24], k, REF_ACCEPT, FLAG_LATENCY_PS,
                          srp.message_tokens(payload))
        for link, payload in incoming_payloads(k, plan, cfg).items():
            for reference, offset, tokens in neighbor_parts(
                    link, srp.message_tokens(payload), strobes[link] * CORE_PS):
                write_message(handles[LANE_INDEX[link]], k, reference, offset,
                              tokens)
        for unit in range(srp.UNITS):
            if (fault and fault["kind"] == "silent" and unit == fault["unit"]
                    and fault["first"] <= k <= fault["last"]):
                continue
            payload = srp.frame_payload(unit, k, 0, plan.fe_status[unit],
                                        plan.samples[unit])
            write_message(handles[unit], k, REF_ACCEPT, FLAG_LATENCY_PS,
                          srp.message_tokens(payload))
    for handle in handles.values():
        handle.close()

    end_ps = candidates[-1] * BX_PS + TAIL_PS
    skew, drift = lane_conditions(seed)
    with open(os.path.join(folder, "settings.txt"), "w") as handle:
        handle.write("end %d 0 0\n" % end_ps)
        handle.write("expect %d %d 0\n" % (events, 4 * events))
        for lane, value in enumerate(skew):
            handle.write("skew %d %d 0\n" % (lane, value))
        for group, value in enumerate(drift):
            handle.write("drift %d %d 0\n" % (group, value))
        for lane, value in sorted(LINK_PHASE_PS.items()):
            handle.write("phase %d %d 0\n" % (lane, value))
        handle.write("poll %d 0 0\n" % POLL_PERIOD_PS)
        if fault and fault["kind"] == "cut":
            handle.write("cut %d %d %d\n" % (fault["lane"],
                                             fault["start_us"] * 1_000_000,
                                             fault["length_us"] * 1_000_000))
    with open(os.path.join(folder, "poll.txt"), "w") as handle:
        handle.write("".join("%04x\n" % a for a in POLL_ADDRESSES))
    with open(os.path.join(folder, "lane_reads.txt"), "w") as handle:
        for request in LANE_REQUESTS:
            handle.write("%d\n" % len(request))
            handle.write("".join("%04x\n" % a for a in request))
    if fault and fault["kind"] == "pause":
        with open(os.path.join(folder, "pause.txt"), "w") as handle:
            for start_us, quanta in fault["pauses"]:
                handle.write("%d %d\n" % (start_us * 1_000_000, quanta))
    if fault and fault["kind"] == "group_reset":
        with open(os.path.join(folder, "control.txt"), "w") as handle:
            handle.write("%d 3 1\n02 %04x %08x\n"
                         % (fault["start_us"] * 1_000_000, srp.REG_GROUP_RESET,
                            1 << fault["group"]))
    with open(os.path.join(folder, "strobes.txt"), "w") as handle:
        handle.write("0 2\n")
    with open(os.path.join(folder, "config.txt"), "w") as handle:
        for address, data in cfg.cfg_registers() + cfg.table_registers():
            handle.write("%x %x\n" % (address, data))
    with open(os.path.join(folder, "run.pickle"), "wb") as handle:
        pickle.dump(dict(run=run[:5], fault=fault, events=events, cfg=cfg,
                         plans=plans, candidates=candidates, skew=skew,
                         drift=drift), handle)


def simulate(sim, folder, seed, timeout):
    command = [os.path.abspath(sim), "+case_dir=" + os.path.abspath(folder),
               "+verilator+seed+%d" % seed]
    started = time.monotonic()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=folder).returncode
        except subprocess.TimeoutExpired:
            code = -1
    return code, time.monotonic() - started


# ============================================================================
# Logs of the run
# ============================================================================
def read_keyed(path):
    if not os.path.exists(path):
        raise RunError("missing %s" % os.path.basename(path))
    out = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            out[key] = value
    return out


def read_trigger_log(path, partial=False):
    if not os.path.exists(path):
        raise RunError("missing trigger_log.txt")
    log = dict(accepts=[], withheld=[], lines={}, core_accepts=[], maps=[],
               outstanding=0, daq=[], summary=None)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            f = line.split()
            if not f:
                continue
            if partial and not line.endswith("\n"):
                break
            try:
                if f[0] == "accept":
                    if len(f) != 6:
                        raise ValueError
                    log["accepts"].append(tuple(int(x) for x in f[1:6]))
                elif f[0] == "withheld":
                    log["withheld"].append((int(f[1]), int(f[3])))
                elif f[0] == "line":
                    log["lines"].setdefault(f[1], []).append((int(f[3]),
                                                              int(f[2])))
                elif f[0] == "core_accept":
                    log["core_accepts"].append((int(f[1]), int(f[2])))
                elif f[0] == "map":
                    log["maps"].append((int(f[1]), int(f[2])))
                elif f[0] == "outstanding":
                    log["outstanding"] = max(log["outstanding"], int(f[1]))
                elif f[0] == "daq":
                    log["daq"].append((int(f[1]), int(f[2])))
                elif f[0] == "trigger":
                    log["summary"] = dict(zip(f[2::2], (int(x) for x in f[3::2])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise RunError("trigger_log.txt line %d does not parse: %s"
                               % (number, line.strip()))
    return log


def read_items(path, keyword, partial=False):
    if not os.path.exists(path):
        raise RunError("missing %s" % os.path.basename(path))
    items = []
    with open(path) as handle:
        for line in handle:
            if partial and not line.endswith("\n"):
                break
            body, _, comment = line.partition("#")
            f = body.split()
            if f and f[0] == keyword:
                items.append((f[1:], comment.strip()))
    return items


def level_time(edges, start, end):
    """Time a line is high between start and end, from its edge list."""
    total = 0
    level, since = 0, start
    for t, value in sorted(edges):
        t = min(max(t, start), end)
        if level:
            total += t - since
        level, since = value, t
    if level:
        total += end - since
    return total


def level_at(edges, t):
    level = 0
    for when, value in sorted(edges):
        if when > t:
            break
        level = value
    return level


# ============================================================================
# Expected output from the accept log
# ============================================================================
def bx_value(bx):
    if bx < FIRST_BC0:
        return srp.UNKNOWN
    return (bx - FIRST_BC0) % srp.BX_PER_ORBIT


def front_end_bx(bx):
    if bx < FIRST_BC0:
        return bx % srp.BX_PER_ORBIT
    return (bx - FIRST_BC0) % srp.BX_PER_ORBIT


def normal_record(cfg, number, bx, plan, missing=(), own_missing=False):
    part_state = {}
    neighbor_flags = {}
    for part in srp.PARTS:
        if cfg.absent(part):
            part_state[part] = srp.ABSENT
        elif part in missing:
            part_state[part] = srp.MISSING
        else:
            part_state[part] = srp.PRESENT
            for cell in srp.part_cells(part):
                neighbor_flags[cell] = plan.truth[cell]
    frames = [srp.frame_payload(u, number, front_end_bx(bx), plan.fe_status[u],
                                plan.samples[u]) for u in range(srp.UNITS)]
    return srp.EventRecord(
        event=number, bx=bx_value(bx),
        own_flags=None if own_missing else bt.own_flags(plan.truth),
        tower_words=bt.tower_words(plan), part_state=part_state,
        neighbor_flags=neighbor_flags, frames=frames)


def expected_outgoing(number, plan):
    view = {(r, c): flag for (r, c), flag in plan.truth.items()
            if srp.part_of_cell(r, c) in (None, "W", "E")}
    return srp.outgoing_messages(number, view, True, True, True)


# ============================================================================
# Rate model on the same stimulus
# ============================================================================
class ListTrigger(rate_model.Trigger):
    def __init__(self, candidates):
        super().__init__(random.Random(0), CANDIDATE_RATE_HZ)
        self.candidates = list(candidates)
        self.position = 0

    def next_candidate(self):
        if self.position >= len(self.candidates):
            raise RunError("rate model used up the candidates")
        self.bx = self.candidates[self.position]
        self.position += 1
        return self.bx


class Replay(rate_model.Simulation):
    """The rate model with the run's candidates and the fragment of each
    accept index from the bit-exact model."""

    def __init__(self, cfg, candidates, plans):
        super().__init__(0, CANDIDATE_RATE_HZ, cfg.window_5x5, len(plans),
                         cfg.prim_timeout)
        self.cfg = cfg
        self.trigger = ListTrigger(candidates)
        self.plans = plans
        self.accept_bx = []

    def _count(self, when, delta):
        if delta > 0:
            self.accept_bx.append(int(round(when / bt.BX_NS)))
        super()._count(when, delta)

    def _build_ready_events(self):
        while self.next_build < len(self.info):
            info = self.info[self.next_build]
            if "prims" not in info or "map" not in info:
                return
            missing, own_missing = info["missing"]
            k = self.next_build
            record = normal_record(self.cfg, k, 0, self.plans[k], missing,
                                   own_missing)
            entries = srp.make_map(self.cfg, record.own_flags,
                                   record.part_state, record.neighbor_flags)
            words = len(srp.build_fragment(self.cfg, record))
            zs_units = sum(1 for e in entries if not e.marked
                           and e.class_code == srp.CLASS_MEDIUM)
            if any(e.forced for e in entries):
                self.stats["forced"] += 1
            self.stats["fragment_words"] += words
            units = (info["frames"] + bt.FRAME_COPY_NS
                     + (bt.FILTER_NS if zs_units else 0.0))
            ready = max(info["map"], info["prims"], units) + bt.BUILD_START_NS
            release = self.daq.ship(words, ready)
            rate_model.heapq.heappush(self.releases, release)
            self.next_build += 1


def model_figures(cfg, candidates, plans):
    replay = Replay(cfg, candidates, plans)
    replay.run()
    s = replay.stats
    start = BX_START * bt.BX_NS
    span = replay.span - start
    accepts = len(replay.info)
    return dict(
        accepts=accepts,
        candidates=s["candidates"],
        accept_rate_khz=accepts / (span * 1e-9) / 1e3,
        withheld_busy=s["blocked_busy"],
        busy_accept_pct=100.0 * s["accepts_while_busy"] / accepts,
        busy_time_pct=100.0 * replay.busy_time / span,
        warning_time_pct=100.0 * replay.warning_time / span,
        peak_outstanding=s["max_outstanding"],
        overflows=s["overflows"],
        forced_events=s["forced"],
        worst_map_us=s["worst_map"] / 1e3,
        worst_side_us=s["worst_side"] / 1e3,
        mean_fragment_bytes=2.0 * s["fragment_words"] / accepts,
        daq_load_pct=100.0 * replay.daq.wire_bytes * bt.DAQ_BYTE_NS / span,
    ), replay.accept_bx


# ============================================================================
# Busy and DAQ load against the rate model
# ============================================================================
# The rate model replays the run's own candidates and events, so its busy and
# DAQ load figures are the stated rates that the RTL must show, within the
# scatter of a run of this many accepts, at 99.9 % confidence two-sided.
#
# Busy is judged as two counts, the accepts sent with busy asserted and the
# candidates due in the time with busy asserted (one per 10 us at 100 kHz).
# Counts a and b of exposures ea and eb (accepts, or the span) are taken as
# Poisson. Given a + b, a is then binomial with p = ea / (ea + eb), and the
# run fails when the exact two-sided probability of a is below 0.001.
#
# The DAQ load is the wire bytes over the span. Both sides ship the same
# events, which the fragment check compares word by word, so the loads differ
# only through the spans, that is through the candidates refused before the
# last accept (100 kHz x span - accepts). Taking those as Poisson counts, the
# loads may differ by 3.29 sigma of their difference, sqrt(refused RTL +
# refused model) candidates, over the model's candidates in its span.
RATE_ALPHA = 0.001
RATE_Z = 3.29
CANDIDATE_US = 1e6 / CANDIDATE_RATE_HZ


def binomial_tail(count, total, p):
    """P(X <= count) and P(X >= count) for X binomial(total, p)."""
    terms = [math.exp(math.lgamma(total + 1) - math.lgamma(k + 1) - math.lgamma(total - k + 1)
                      + (k * math.log(p) if k else 0.0)
                      + ((total - k) * math.log1p(-p) if total - k else 0.0))
             for k in range(total + 1)]
    return min(1.0, sum(terms[:count + 1])), min(1.0, sum(terms[count:]))


def count_probability(a, b, exposure_a, exposure_b):
    """Exact two-sided probability of Poisson counts a and b as far apart
    as this, given their sum, with rates proportional to the exposures."""
    if a + b == 0:
        return 1.0
    low, high = binomial_tail(a, a + b, exposure_a / (exposure_a + exposure_b))
    return min(1.0, 2.0 * min(low, high))


def count_band(b, exposure_a, exposure_b):
    """Least and greatest count a that passes against b."""
    def passes(a):
        return count_probability(a, b, exposure_a, exposure_b) >= RATE_ALPHA

    centre = int(round(b * exposure_a / exposure_b))
    lowest = centre
    while lowest > 0 and passes(lowest - 1):
        lowest -= 1
    step, greatest = 1, centre
    while passes(greatest + step):
        greatest += step
        step *= 2
    while step > 1:
        step //= 2
        if passes(greatest + step):
            greatest += step
    return lowest, greatest


def span_us(figures):
    return 1e3 * figures["accepts"] / figures["accept_rate_khz"]


def refused(figures):
    """Candidates refused before the last accept, from the run's candidate
    list, or for an older record from the span at 100 kHz."""
    if "refused_candidates" in figures:
        return figures["refused_candidates"]
    return max(0.0, span_us(figures) / CANDIDATE_US - figures["accepts"])


def refused_before(candidates, accept_bx):
    if not accept_bx:
        return 0
    return sum(1 for bx in candidates if bx <= accept_bx[-1]) - len(accept_bx)


def judge_rates(rtl, model):
    """Busy and DAQ load of the RTL against the rate model. Returns the
    failures and one line per figure for the record."""
    failures, lines = [], []
    rtl_span, model_span = span_us(rtl), span_us(model)

    counts = (
        ("busy accepts", "busy_accept_pct", rtl["accepts"], model["accepts"], 1.0),
        ("candidates due in busy time", "busy_time_pct", rtl_span, model_span, CANDIDATE_US),
    )
    for title, key, rtl_exposure, model_exposure, unit in counts:
        a = int(round(rtl[key] / 100.0 * rtl_exposure / unit))
        b = int(round(model[key] / 100.0 * model_exposure / unit))
        probability = count_probability(a, b, rtl_exposure, model_exposure)
        lowest, greatest = count_band(b, rtl_exposure, model_exposure)
        lines.append("%s: RTL %d, rate model %d, allowed %d to %d, probability %.3g"
                     % (title, a, b, lowest, greatest, probability))
        if probability < RATE_ALPHA:
            failures.append("%s %d, rate model %d, outside %d to %d at 99.9 %%"
                            % (title, a, b, lowest, greatest))

    refused_rtl = refused(rtl)
    refused_model = refused(model)
    tolerance = (model["daq_load_pct"] * RATE_Z * math.sqrt(max(1.0, refused_rtl + refused_model))
                 / (model["accepts"] + refused_model))
    difference = rtl["daq_load_pct"] - model["daq_load_pct"]
    lines.append("DAQ load: RTL %.2f %%, rate model %.2f %%, allowed +-%.2f %% "
                 "(%.0f and %.0f candidates refused)"
                 % (rtl["daq_load_pct"], model["daq_load_pct"], tolerance,
                    refused_rtl, refused_model))
    if abs(difference) > tolerance:
        failures.append("DAQ load %.2f %%, rate model %.2f %%, apart by more than %.2f %%"
                        % (rtl["daq_load_pct"], model["daq_load_pct"], tolerance))
    return failures, lines


# ============================================================================
# Fault windows and marks
# ============================================================================
class Marks:
    """Marks that one fragment carries in its header."""

    def __init__(self, words):
        status = words[4]
        self.own_missing = bool(status & 1)
        self.prims_missing = bool(status >> 1 & 1)
        self.parts = {p for p in srp.PARTS if status >> (2 + srp.PART_BIT[p]) & 1}
        self.at_deadline = bool(status >> 10 & 1)
        self.units = words[5] | (words[6] << 16)
        self.unlocked = words[7] | (words[8] << 16)
        self.links = words[9]

    def any(self):
        return (self.own_missing or self.prims_missing or self.parts
                or self.at_deadline or self.units or self.unlocked or self.links)


def fault_window(fault, t0, accepts):
    """Event numbers that may carry the fault's marks, those that must, and
    those that may show its lanes unlocked at readout only. An event is read
    out up to a frame timeout after its accept, so the last window reaches
    further back."""
    if fault is None or fault["kind"] == "pause":
        return set(), set(), set()
    if fault["kind"] == "silent":
        window = set(range(fault["first"], fault["last"] + fault["extra_events"] + 1))
        return window, set(range(fault["first"], fault["last"] + 1)), window
    start = t0 + fault["start_us"] * 1_000_000
    end = start + fault.get("length_us", 0) * 1_000_000

    def between(before_us, after_us):
        return {k for k, _, when, _, _ in accepts
                if start - before_us * 1_000_000 <= when <= end + after_us * 1_000_000}

    window = between(fault["before_us"], fault["after_us"])
    readout = between(fault.get("readout_before_us", fault["before_us"]), fault["after_us"])
    certain = set()
    if "certain" in fault:
        first, last = fault["certain"]
        certain = {k for k, _, when, _, _ in accepts
                   if start + first * 1_000_000 <= when <= end - last * 1_000_000}
    return window, certain, readout | window


def allowed_marks(fault, marks):
    """Marks outside those the fault may cause, as text."""
    units = sum(1 << u for u in fault.get("units", ()))
    links = sum(1 << srp.LINK_INDEX[l] for l in fault.get("links", ()))
    parts = set(fault.get("parts", ()))
    wrong = []
    if marks.own_missing:
        wrong.append("own flags missing")
    if marks.prims_missing:
        wrong.append("primitives missing")
    if marks.parts - parts:
        wrong.append("parts %s missing" % sorted(marks.parts - parts))
    if marks.at_deadline and not parts:
        wrong.append("map at the deadline")
    if marks.units & ~units:
        wrong.append("units %06x missing" % (marks.units & ~units))
    if marks.unlocked & ~units:
        wrong.append("frame lanes %06x unlocked" % (marks.unlocked & ~units))
    if marks.links & ~links:
        wrong.append("links %02x unlocked" % (marks.links & ~links))
    return wrong


def marked_record(cfg, number, bx, plan, marks):
    record = normal_record(cfg, number, bx, plan, missing=marks.parts,
                           own_missing=marks.own_missing)
    for u in range(srp.UNITS):
        if marks.units >> u & 1:
            record.frames[u] = None
    record.made_at_deadline = marks.at_deadline
    record.frame_unlocked = marks.unlocked
    record.link_unlocked = marks.links
    return record


def expected_relay(number, plan, valid_parts):
    view = {(r, c): flag for (r, c), flag in plan.truth.items()
            if srp.part_of_cell(r, c) in (None, "W", "E")}
    return srp.outgoing_messages(number, view, True, "W" in valid_parts,
                                 "E" in valid_parts)


# ============================================================================
# Counters read over the control port
# ============================================================================
def read_polls(path, keyword="poll"):
    """Polls of received_poll.txt, or the lane reads of received_lanes.txt:
    (number, sent, reply, {address: (status, data)})."""
    name = os.path.basename(path)
    if not os.path.exists(path):
        raise RunError("missing %s" % name)
    polls = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            f = line.split()
            if not f:
                continue
            try:
                if f[0] == keyword and len(f) == 5:
                    polls.append((int(f[1]), int(f[2]), int(f[3]), {}))
                elif f[0] == "reg" and len(f) == 4 and polls:
                    polls[-1][3][int(f[1], 16)] = (int(f[2], 16), int(f[3], 16))
                else:
                    raise ValueError
            except ValueError:
                raise RunError("%s line %d does not parse: %s"
                               % (name, number, line.strip()))
    return polls


def core(values, index):
    return values[REG_CORE_COUNTER + index][1]


def system(values, index):
    return values[REG_SYS_COUNTER + index][1]


def rises(edges):
    return sum(1 for _, value in edges if value)


def check_polls(polls, accepts, fault):
    """Rules for every poll taken while the run went on."""
    failures = []
    times = [a[2] for a in accepts]
    previous = None
    for number, sent, reply, values in polls:
        if reply < 0:
            failures.append("poll %d at %d ps not answered" % (number, sent))
            continue
        bad = [a for a in POLL_ADDRESSES if values.get(a, (1,))[0] != 0]
        if bad:
            failures.append("poll %d: no OK reply for %s"
                            % (number, " ".join("%04x" % a for a in bad[:4])))
            continue
        before = sum(1 for t in times if t < sent - 1_000_000)
        after = sum(1 for t in times if t <= reply)
        if not before <= core(values, 0) <= after:
            failures.append("poll %d: %d accepts counted, %d to %d sent"
                            % (number, core(values, 0), before, after))
        if core(values, 1):
            failures.append("poll %d: %d overflows" % (number, core(values, 1)))
        if values[REG_STATUS][1] & 0x1F > srp.SLOTS:
            failures.append("poll %d: %d outstanding" % (number, values[REG_STATUS][1] & 0x1F))
        if previous is not None:
            fell = [a for a in POLL_COUNTERS if values[a][1] < previous[a][1]]
            if fell:
                failures.append("poll %d: counters %s went down" % (
                    number, " ".join("%04x" % a for a in fell[:4])))
        previous = values
    return failures


def edges_between(edges, first, last):
    return [(t, v) for t, v in edges if first <= t <= last]


def expected_counters(n, observed, log, accepts, fault, first_poll, final_poll):
    """Final counter values, exact or as a range, keyed by register. Busy
    time and line rises count from the first poll, as the lines are logged
    from T0 and the counters from the core reset."""
    kind = fault["kind"] if fault else None
    last_bx = accepts[-1][1] if accepts else 0
    bc0 = len(range(FIRST_BC0, last_bx + 1, srp.BX_PER_ORBIT))
    # A poll reads its registers between its send and its reply, so an edge
    # inside the first poll may be counted in its values or after them.
    first_sent, first_reply, first_values = first_poll[1], first_poll[2], first_poll[3]
    final_reply = final_poll[2]
    lines = log["lines"]
    busy = edges_between(lines.get("busy", []), first_sent, final_reply)
    busy_low = level_time(lines.get("busy", []), first_reply, final_reply) / 1e6
    busy_high = level_time(lines.get("busy", []), first_sent, final_reply) / 1e6

    def rises_after(name, base):
        return (base + rises(edges_between(lines.get(name, []), first_reply, final_reply)),
                base + rises(edges_between(lines.get(name, []), first_sent, final_reply)))

    want = {
        REG_CORE_COUNTER + 0: n,
        REG_CORE_COUNTER + 1: 0,
        REG_CORE_COUNTER + 2: 1,
        REG_CORE_COUNTER + 3: bc0,
        REG_CORE_COUNTER + 4: 0,
        REG_CORE_COUNTER + 5: (core(first_values, 5) + int(busy_low) - rises(busy) - 2,
                               core(first_values, 5) + int(busy_high) + rises(busy) + 2),
        REG_CORE_COUNTER + 6: rises_after("warning", core(first_values, 6)),
        REG_CORE_COUNTER + 7: rises_after("error", core(first_values, 7)),
        REG_CORE_COUNTER + 8: n,
        REG_CORE_COUNTER + 9: srp.PRIM_MESSAGES * n,
        REG_CORE_COUNTER + 14: n,
        REG_CORE_COUNTER + 15: observed["deadline"],
        REG_CORE_COUNTER + 16: observed["part_or_own"],
        REG_CORE_COUNTER + 17: 0,
        REG_CORE_COUNTER + 18: observed["part"],
        REG_CORE_COUNTER + 19: 0,
        REG_CORE_COUNTER + 20: (n, 4 * n),
        REG_CORE_COUNTER + 24: srp.UNITS * n - observed["units"],
        REG_CORE_COUNTER + 30: observed["filter"],
        REG_CORE_COUNTER + 31: 0,
        REG_CORE_COUNTER + 32: n,
        REG_CORE_COUNTER + 33: observed["packets"],
        REG_CORE_COUNTER + 34: observed["unit_events"],
        REG_CORE_COUNTER + 35: 0,
        REG_CORE_COUNTER + 36: observed["split"],
        REG_CORE_COUNTER + 38: 0,
        REG_CORE_COUNTER + 39: 0,
        REG_SYS_COUNTER + 1: 0,
        REG_SYS_COUNTER + 3: 0,
        REG_SYS_COUNTER + 6: len(fault["pauses"]) if kind == "pause" else 0,
        REG_SYS_COUNTER + 9: 0,
        REG_SYS_COUNTER + 11: observed["packets"],
        REG_SYS_COUNTER + 12: 0,
        REG_SYS_COUNTER + 13: 0,
        REG_SYS_COUNTER + 14: 0,
        REG_SYS_COUNTER + 15: 0,
    }
    clean = {REG_CORE_COUNTER + i: 0 for i in (11, 12, 13, 21, 22, 23, 25, 26,
                                               27, 28, 29)}
    clean[REG_CORE_COUNTER + 10] = 4 * n
    if kind in ("cut", "group_reset", "silent"):
        # the missing units of the fragments are decided once each, by
        # one of the four reasons
        clean = {a: v for a, v in clean.items()
                 if a not in (REG_CORE_COUNTER + 25, REG_CORE_COUNTER + 26,
                              REG_CORE_COUNTER + 27, REG_CORE_COUNTER + 28,
                              REG_CORE_COUNTER + 29)}
        want["missing_reasons"] = observed["units"]
        # a reset or a cut can stop a frame while its bank writer copies it
        want[REG_CORE_COUNTER + 31] = (0, len(fault.get("units", ())))
    if fault and fault.get("links"):
        for i in (10, 11, 12, 13, 21, 22):
            clean.pop(REG_CORE_COUNTER + i)
        want[REG_CORE_COUNTER + 10] = (4 * n - len(observed["window"]), 4 * n)
        want[REG_CORE_COUNTER + 22] = (1, 4)
    want.update(clean)
    return want


# The offset of a tag is the whole core cycles from the sampling edge of the
# accept to the end of the tag word on the lane's word grid plus a constant
# of the board (gen_cases.OFFSET_CONSTANT, the bounds that the top-level
# cases use). A testbench neighbor sends its SOF TAG_OFFSET_PS after the
# strobe at the pin, on the next word boundary, so the least offset of a
# lane, a tag that waited at most one bit for the boundary, and the
# greatest, a tag that waited up to 19 bits, lie within these bounds, with
# one cycle more each side for the sampling edge and the rounding.
def offset_bounds(shift_cycles):
    end_bits = (TAG_OFFSET_PS / 1000.0) / bt.BIT_NS + 40 + 2 * shift_cycles
    low = math.floor(end_bits / 2) + gen_cases.OFFSET_CONSTANT[0] - 1
    high = math.ceil((end_bits + 1) / 2) + gen_cases.OFFSET_CONSTANT[1] + 1
    return low, high, math.ceil((end_bits + 19) / 2) + gen_cases.OFFSET_CONSTANT[1] + 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def check_agreement_and_offsets(cfg, values, strobes, t0):
    """Final CONFIG_STATUS, OFFSET_STATUS, OFFSET_RANGE and core counters 40
    to 44 of a run whose neighbors all agree and lie within the strobe
    alignment."""
    failures = []
    config_status = values[srp.REG_CONFIG_STATUS][1]
    agreed = srp.config_status_word([(srp.STATE_AGREED, 0)] * len(srp.LINKS))
    if config_status != agreed:
        failures.append("CONFIG_STATUS 0x%08x at the end, expected 0x%08x"
                        % (config_status, agreed))
    if values[srp.REG_OFFSET_STATUS][1]:
        failures.append("OFFSET_STATUS 0x%x at the end, expected 0"
                        % values[srp.REG_OFFSET_STATUS][1])
    limit = signed16(cfg.offset_limit)
    ranges = {}
    for k, link in enumerate(srp.LINKS):
        least = signed16(values[srp.REG_OFFSET_RANGE + 2 * k][1])
        greatest = signed16(values[srp.REG_OFFSET_RANGE + 2 * k + 1][1])
        ranges[link] = (least, greatest)
        low, high, top = offset_bounds(strobes[link])
        if not low <= least <= high:
            failures.append("%s least strobe offset %d, expected %d to %d"
                            % (link, least, low, high))
        if not least <= greatest <= top:
            failures.append("%s greatest strobe offset %d, expected %d to %d"
                            % (link, greatest, least, top))
        if least > limit:
            failures.append("%s least strobe offset %d above OFFSET_LIMIT %d"
                            % (link, least, limit))
    counters = {i: core(values, i) for i in range(40, 45)}
    for index, name in ((40, "late blocks"), (41, "configuration errors"),
                        (44, "release 1.1 messages")):
        if counters[index]:
            failures.append("%s (core counter %d) %d at the end, expected 0"
                            % (name, index, counters[index]))
    received = len(CONFIG_MESSAGE_PS) * len(srp.LINKS)
    if counters[42] != received:
        failures.append("configuration messages received (core counter 42) %d, "
                        "expected %d" % (counters[42], received))
    # one per output at the first due flag, then one per interval until run
    # enable, which comes before T0
    interval_ps = 1024 * CORE_PS
    most = len(srp.LINKS) * (t0 // interval_ps + 2)
    if not len(srp.LINKS) <= counters[43] <= most:
        failures.append("configuration messages sent (core counter 43) %d, "
                        "expected %d to %d" % (counters[43], len(srp.LINKS), most))
    return failures, dict(config_status=config_status, offset_ranges=ranges,
                          counters=counters)


def check_final_counters(values, want):
    failures = []
    for address, expected in sorted(want.items(), key=lambda x: str(x[0])):
        if address == "missing_reasons":
            got = sum(core(values, i) for i in (26, 27, 28, 29))
        else:
            got = values[address][1]
        if isinstance(expected, tuple):
            ok = expected[0] <= got <= expected[1]
            text = "%d to %d" % expected
        else:
            ok = got == expected
            text = "%d" % expected
        if not ok:
            label = (address if isinstance(address, str)
                     else "core counter %d" % (address - REG_CORE_COUNTER)
                     if address >= REG_CORE_COUNTER
                     else "system counter %d" % (address - REG_SYS_COUNTER))
            failures.append("%s is %d at the end, expected %s" % (label, got, text))
    return failures


# ============================================================================
# Lane records and character errors
# ============================================================================
# Every trained lane has a fixed offset from its data edges to its sampling
# edges: a frame lane's skew against its forwarded clock, and a 240 Mb/s
# lane's phase against the core clock, whose edges fall on the machine clock
# edges. A test point is good when no data edge, delayed by the point's tap,
# falls within the setup and hold of the input register model. The testbench
# rounds its edges to 1 ps and the group clocks wander by at most 48 ppm, so
# a point within EDGE_GUARD_PS of that boundary may go either way, and the
# expected records take every outcome of such points.
EDGE_GUARD_PS = 5.0
UNKNOWN_POINTS_MAX = 8
COUNT_MAX = 0xFFFFFFFF
TRAININGS_MAX = 255

# A lane held low loses lock at its fourth character error within 256
# characters, and the errors up to the loss are counted. Up to four more
# allow for the characters in the pipeline behind the loss.
CUT_ERRORS = (4, 8)


def lane_offset(lane, skew):
    return skew[lane] if ls.is_frame(lane) else LINK_PHASE_PS[lane]


def point_states(lane, offset_ps):
    """Each test point good (True), bad (False) or inside the guard (None)."""
    states = []
    for tap in ls.point_taps(lane):
        if ls.sampling_clean(lane, offset_ps, tap, EDGE_GUARD_PS):
            states.append(True)
        elif not ls.sampling_clean(lane, offset_ps, tap, -EDGE_GUARD_PS):
            states.append(False)
        else:
            states.append(None)
    return states


def training_of(good, step):
    """Record of a pass: the longest run of good points, the earliest of
    equal runs, placed at (first + last) x step / 2."""
    best = None
    start = None
    for point, flag in enumerate(list(good) + [False]):
        if flag and start is None:
            start = point
        elif not flag and start is not None:
            if best is None or point - 1 - start > best[1] - best[0]:
                best = (start, point - 1)
            start = None
    if best is None:
        return ls.Record(False, 0, 0, 0)
    return ls.Record(True, best[0], best[1], (best[0] + best[1]) * step // 2)


def possible_records(lane, offset_ps):
    states = point_states(lane, offset_ps)
    unknown = [i for i, state in enumerate(states) if state is None]
    if len(unknown) > UNKNOWN_POINTS_MAX:
        raise RunError("lane %d: %d test points inside the guard" % (lane, len(unknown)))
    records = set()
    for choice in range(1 << len(unknown)):
        good = list(states)
        for bit, point in enumerate(unknown):
            good[point] = bool(choice >> bit & 1)
        records.add(training_of(good, ls.point_step(lane)))
    return records


def expected_lanes(fault, skew):
    """Expected error counts, trainings and tap rule of every lane, keyed by
    lane. A lane that the fault makes retrain is judged by its record lying
    inside good points, as the pass that ends the fault may start during it."""
    want = {}
    for lane in LANES:
        want[lane] = dict(code=(0, 0), disparity=(0, 0), errors=(0, COUNT_MAX),
                          trainings=(1, 1), tap="nominal",
                          records=possible_records(lane, lane_offset(lane, skew)),
                          states=point_states(lane, lane_offset(lane, skew)))
    kind = fault["kind"] if fault else None
    if kind == "cut":
        want[fault["lane"]].update(code=(0, COUNT_MAX), disparity=(0, COUNT_MAX),
                                   errors=CUT_ERRORS, trainings=(2, TRAININGS_MAX),
                                   tap="inside")
    if kind == "group_reset":
        for lane in range(6 * fault["group"], 6 * fault["group"] + 6):
            want[lane].update(trainings=(2, 2))
    return want


def lane_label(lane):
    return "lane %d (%s)" % (lane, ls.lane_name(lane))


def check_lanes(values, want):
    """Error counters and training records read after the final poll.
    Returns the failures and one row per lane for the record."""
    failures, rows = [], []
    for lane in LANES:
        rule = want[lane]
        code = values[REG_CODE_ERRORS + lane][1]
        disparity = values[REG_DISPARITY_ERRORS + lane][1]
        word = values[REG_TRAIN_RECORD + lane][1]
        found, first, last = bool(word >> 7 & 1), word >> 8 & 0x1F, word >> 16 & 0x1F
        tap, trainings = word & 0x7F, word >> 24 & 0xFF
        step = ls.point_step(lane)
        label = lane_label(lane)
        for title, got, (low, high) in (("code errors", code, rule["code"]),
                                        ("disparity errors", disparity, rule["disparity"]),
                                        ("code and disparity errors", code + disparity,
                                         rule["errors"]),
                                        ("trainings", trainings, rule["trainings"])):
            if not low <= got <= high:
                failures.append("%s: %s %d, expected %s" % (
                    label, title, got, "%d" % low if low == high else "%d to %d" % (low, high)))
        if not found:
            failures.append("%s: record 0x%08x without a run found" % (label, word))
        elif first > last or last >= len(ls.point_taps(lane)) or tap != (first + last) * step // 2:
            failures.append("%s: record 0x%08x, points %d to %d do not give tap %d"
                            % (label, word, first, last, tap))
        elif rule["tap"] == "nominal":
            taps = sorted(r.tap for r in rule["records"] if r.found)
            if not taps or not taps[0] - step <= tap <= taps[-1] + step:
                failures.append("%s: tap %d, expected %s within one test point (%d taps)"
                                % (label, tap, " or ".join("%d" % t for t in taps) or "none",
                                   step))
        elif not all(rule["states"][p] is not False for p in range(first, last + 1)):
            failures.append("%s: points %d to %d of the record hold a bad point"
                            % (label, first, last))
        nominal = sorted(r.tap for r in rule["records"])
        rows.append(dict(lane=lane, code=code, disparity=disparity, trainings=trainings,
                         found=found, first=first, last=last, tap=tap,
                         model_tap=nominal[0] if len(nominal) == 1 else nominal,
                         rule=rule["tap"]))
    return failures, rows


def check_lane_reads(reads, end_ps):
    """The two lane requests: sent after the final poll, answered, with
    every address read OK in order. Returns the failures and the values
    read, or None when they cannot be judged."""
    if len(reads) != len(LANE_REQUESTS):
        return ["%d lane read requests after the final poll, %d expected"
                % (len(reads), len(LANE_REQUESTS))], None
    failures = []
    values = {}
    for (number, sent, reply, got), addresses in zip(reads, LANE_REQUESTS):
        if reply < 0:
            failures.append("lane read %d at %d ps not answered" % (number, sent))
            continue
        if sorted(got) != sorted(addresses):
            failures.append("lane read %d holds %d registers, %d expected"
                            % (number, len(got), len(addresses)))
            continue
        bad = [a for a in addresses if got[a][0] != 0]
        if bad:
            failures.append("lane read %d: no OK reply for %s"
                            % (number, " ".join("%04x" % a for a in bad[:4])))
            continue
        values.update(got)
    if reads[-1][2] != end_ps:
        failures.append("last lane read answered at %d ps, the run ended at %d ps"
                        % (reads[-1][2], end_ps))
    return failures, None if failures else values


# ============================================================================
# Relay and map times against the rate model
# ============================================================================
def body_start(comment):
    """Pin time of a message's first word after its tag: the monitor
    decodes a word one word time after it starts on the pin."""
    f = comment.split()
    if len(f) < 4 or f[2] != "body":
        raise RunError("neighbor line without a body time: %s" % comment)
    return int(f[3]) - WORD_240_PS


def compare_exchange(cfg, accepts, t0, maps, by_lane, skipped, strobes):
    """Relay body starts and maps of the events outside fault windows
    against the rate model's range for the same accepts and the run's
    earliest and latest neighbor strobe, widened by its tolerance. Times
    count from the start of the accept's BX."""
    if not hasattr(rate_model, "exchange_times"):
        return ["rate model has no exchange_times, relay and map times not compared"], {}
    shifts = [rate_model.CYCLE_BITS * c for c in strobes.values()]
    times = rate_model.exchange_times([a[1] for a in accepts], cfg.relay_deadline,
                                      cfg.map_deadline, (min(shifts), max(shifts)))
    tolerance = rate_model.EXCHANGE_TOLERANCE_NS
    edge = {a[0]: t0 + a[1] * BX_PS for a in accepts}
    failures, worst = [], dict(relay=0.0, map=0.0, compared=0)

    def judge(kind, event, got_ns, span):
        low, high = span
        off = max(low - tolerance - got_ns, got_ns - high - tolerance, 0.0)
        worst[kind] = max(worst[kind], off)
        if off > 0.0:
            failures.append("event %d %s at %.3f us, rate model %.3f to %.3f us"
                            % (event, kind, got_ns / 1e3, low / 1e3, high / 1e3))

    for k, (_, when) in enumerate(maps):
        if k < len(times) and k not in skipped:
            judge("map", k, (when - edge[k]) / 1e3, times[k]["map_ns"])
            worst["compared"] += 1
    for lane in ("nbr_n", "nbr_s"):
        for event, _, comment in by_lane[lane]:
            if event < len(times) and event not in skipped:
                judge("relay", event, (body_start(comment) - edge[event]) / 1e3,
                      times[event]["relay_ns"])
    if len(failures) > 20:
        failures = failures[:20] + ["%d relay or map times outside the rate model's range"
                                    % len(failures)]
    return failures, worst


# ============================================================================
# Judging one run
# ============================================================================
def check(folder, partial=False):
    """Return (failures, record) for a finished run folder. A partial check
    reads a run still in progress up to its last complete fragment."""
    failures = []
    with open(os.path.join(folder, "run.pickle"), "rb") as handle:
        saved = pickle.load(handle)
    name, seed, p_high, p_medium, window = saved["run"]
    cfg, plans, candidates = saved["cfg"], saved["plans"], saved["candidates"]
    events = saved["events"]
    fault = scaled_fault(name, events) if name in FAULTS else None

    log = read_trigger_log(os.path.join(folder, "trigger_log.txt"), partial)
    if partial:
        k, bx, when = log["accepts"][0][:3]
        t0 = when - bx * BX_PS - STROBE_DELAY_PS
        status = dict(t0_ps=t0, end_ps=when, reason="in progress")
    else:
        status = read_keyed(os.path.join(folder, "status.txt"))
        t0 = int(status["t0_ps"])
    with open(os.path.join(folder, "sim.log"), errors="replace") as handle:
        for line in handle:
            if " ERROR " in line or line.startswith("ERROR") or "%Error" in line:
                failures.append("simulation: " + line.strip())
    if status.get("reason") != "all expected items received":
        failures.append("run ended: %s" % status.get("reason"))

    # accepts, trigger rules and busy
    accepts = log["accepts"]
    if [a[0] for a in accepts] != list(range(len(accepts))):
        failures.append("accept log is not numbered in order")
    if len(accepts) != events:
        failures.append("%d accepts logged, %d wanted" % (len(accepts), events))
    accept_bx = [a[1] for a in accepts]
    try:
        bt.BoardRun._trigger_rules(accept_bx)
    except bt.CaseError as error:
        failures.append("trigger rules broken: %s" % error)
    busy_edges = log["lines"].get("busy", [])
    for k, bx, when, busy, busy_for in accepts:
        if when != t0 + bx * BX_PS + STROBE_DELAY_PS:
            failures.append("accept %d logged at %d ps, BX %d" % (k, when, bx))
        if busy and busy_for >= REACTION_BX * BX_PS:
            failures.append("accept %d sent %d BX after busy" % (k, busy_for // BX_PS))
    withheld = {bx for bx, _ in log["withheld"]}
    for bx, busy_for in log["withheld"]:
        if busy_for < REACTION_BX * BX_PS or not level_at(
                busy_edges, t0 + bx * BX_PS + STROBE_DELAY_PS):
            failures.append("candidate BX %d withheld without busy" % bx)
    taken = set(accept_bx)
    last_bx = accept_bx[-1] if accept_bx else 0
    history = []
    for bx in candidates:
        if bx > last_bx:
            break
        allowed = rate_model.Trigger(random.Random(0), 1.0)
        allowed.recent.extend(history[-8:])
        rules = allowed.allowed(bx)
        if bx in taken:
            history.append(bx)
            if not rules:
                failures.append("candidate BX %d taken against the rules" % bx)
        elif rules and bx not in withheld:
            failures.append("candidate BX %d dropped without a reason" % bx)

    # fragments and neighbor messages against the bit-exact model, each
    # fragment inside a fault's window with the marks it carries
    marked_window, certain, readout_window = fault_window(fault, t0, accepts)
    accept_of = {a[0]: a for a in accepts}
    expected = {}
    for k, bx, _, _, _ in accepts:
        if k < len(plans):
            expected[k] = (None, expected_outgoing(k, plans[k]))
    fragments = read_items(os.path.join(folder, "received_fragments.txt"),
                           "fragment", partial)
    if partial:
        fragments = [f for f in fragments if int(f[0][0]) < len(accepts)]
    forced_events = 0
    deadline_maps = 0
    fragment_words = 0
    mismatched = 0
    observed = dict(deadline=0, part_or_own=0, part=0, units=0, unit_events=0,
                    filter=0, packets=0, split=0, marked=0, window=marked_window)
    for i, (fields, comment) in enumerate(fragments):
        event = int(fields[0])
        words = [int(w, 16) for w in fields[2:]]
        fragment_words += len(words)
        marks = None
        if len(words) > 40:
            codes = [(words[35 + t // 4] >> (4 * (t % 4))) & 0xF for t in range(srp.TOWERS)]
            forced_events += any(c & 8 for c in codes)
            deadline_maps += bool(words[4] >> 10 & 1)
            marks = Marks(words)
        if event != i:
            failures.append("fragment %d is event %d (%s)" % (i, event, comment))
        if event not in expected:
            failures.append("fragment of event %d was never accepted" % event)
            continue
        plan = plans[event]
        bx = accept_of[event][1]
        record = normal_record(cfg, event, bx, plan)
        if marks is not None and marks.any():
            observed["marked"] += 1
            unlocked_only = not (marks.own_missing or marks.prims_missing or marks.parts
                                 or marks.at_deadline or marks.units)
            if event not in marked_window and not (unlocked_only and event in readout_window):
                failures.append("fragment of event %d carries marks outside any fault window"
                                % event)
            else:
                wrong = allowed_marks(fault, marks)
                if wrong:
                    failures.append("fragment of event %d: %s" % (event, ", ".join(wrong)))
                record = marked_record(cfg, event, bx, plan, marks)
        if event in certain and not (marks and marks.any()):
            failures.append("fragment of event %d has no mark of the fault" % event)
        valid = {p for p in ("W", "E") if record.part_state[p] == srp.PRESENT}
        expected[event] = (srp.build_fragment(cfg, record),
                           expected_relay(event, plan, valid))
        entries = srp.make_map(cfg, record.own_flags, record.part_state,
                               record.neighbor_flags)
        missing = record.missing_mask()
        packets = -(-len(words) // srp.PACKET_PAYLOAD_WORDS)
        observed["deadline"] += record.made_at_deadline
        observed["part_or_own"] += bool(record.own_flags is None or any(
            v == srp.MISSING for v in record.part_state.values()))
        observed["part"] += any(v == srp.MISSING for v in record.part_state.values())
        observed["units"] += bin(missing).count("1")
        observed["unit_events"] += bool(missing)
        observed["filter"] += sum(1 for u in range(srp.UNITS)
                                  if record.frames[u] is not None and not entries[u].marked
                                  and entries[u].class_code == srp.CLASS_MEDIUM)
        observed["packets"] += packets
        observed["split"] += packets > 1
        want = expected[event][0]
        if words != want:
            mismatched += 1
            bad = [j for j, (a, b) in enumerate(zip(words, want)) if a != b]
            if len(words) != len(want):
                bad.append("length %d against %d" % (len(words), len(want)))
            if mismatched <= 20:
                failures.append("fragment of event %d differs from the model at %s"
                                % (event, bad[:6]))
    if mismatched > 20:
        failures.append("%d fragments differ from the model in all" % mismatched)
    if len(fragments) < len(expected):
        failures.append("%d fragments received, %d events accepted"
                        % (len(fragments), len(expected)))
    if marked_window and not partial and not observed["marked"]:
        failures.append("no fragment carries a mark of the fault")

    neighbor = read_items(os.path.join(folder, "received_neighbor.txt"),
                          "neighbor", partial)
    by_lane = {lane: [] for lane in srp.LINKS}
    for fields, comment in neighbor:
        if partial and int(fields[1]) >= len(fragments):
            continue
        by_lane[fields[0]].append((int(fields[1]),
                                   [int(w, 16) for w in fields[2:]], comment))
    for lane in srp.LINKS:
        got = by_lane[lane]
        if len(got) != len(expected):
            failures.append("%s: %d messages, %d events accepted"
                            % (lane, len(got), len(expected)))
        for i, (event, words, comment) in enumerate(got):
            if event != i or i not in expected:
                failures.append("%s message %d is event %d" % (lane, i, event))
                continue
            if words != expected[i][1][lane]:
                failures.append("%s message of event %d is %s, model %s"
                                % (lane, i, " ".join("%04x" % w for w in words),
                                   " ".join("%04x" % w for w in expected[i][1][lane])))

    # map latency from the probe on map_valid
    maps = log["maps"][:len(fragments)] if partial else log["maps"]
    latencies = []
    for k, (slot, when) in enumerate(maps):
        if k >= len(accepts):
            failures.append("map %d without an accept" % k)
            break
        if slot != k % srp.SLOTS:
            failures.append("map %d made for slot %d" % (k, slot))
        latencies.append((when - accepts[k][2]) / 1e3)
    if len(maps) != len(accepts):
        failures.append("%d maps for %d accepts" % (len(maps), len(accepts)))
    worst_map = max(latencies) if latencies else float("nan")
    over_budget = sum(1 for t in latencies if t > MAP_BUDGET_NS)
    if over_budget:
        failures.append("%d maps later than %.1f us after their accept"
                        % (over_budget, MAP_BUDGET_NS / 1e3))

    # throttle, overflows and the DAQ port
    start = t0 + BX_START * BX_PS
    if partial:
        accepts = accepts[:len(fragments)]
        log["daq"] = [d for d in log["daq"] if d[0] < accepts[-1][2]]
    last = accepts[-1][2] if accepts else start + 1
    span = last - start
    oos_rises = [t for t, v in log["lines"].get("oos", []) if v and t > start]
    # A reserved accept is logged with its own slot already counted, and an
    # accept that overflows is never logged, so 16 reserved slots at an
    # accept is a full board, not an overflow. The overflow shows on the
    # out-of-sync line.
    overflows = len(oos_rises) + sum(1 for _, n in log["core_accepts"] if n > srp.SLOTS)
    if overflows:
        failures.append("%d overflows" % overflows)
    if forced_events and not fault:
        failures.append("%d events with forced towers" % forced_events)
    error_high = level_time(log["lines"].get("error", []), start, last)
    if marked_window:
        times = sorted(accept_of[k][2] for k in marked_window if k in accept_of)
        span_start = times[0] if times else last
        span_end = times[-1] + 2 * cfg.frame_timeout * 1_000_000 if times else start
        if "start_us" in fault:
            cut = t0 + fault["start_us"] * 1_000_000
            span_start = min(span_start, cut)
            span_end = max(span_end, cut + (fault.get("length_us", 0) + fault["after_us"])
                           * 1_000_000)
        error_high -= level_time(log["lines"].get("error", []), span_start,
                                 max(span_start, min(span_end, last)))
    if error_high:
        failures.append("error line asserted for %.1f us while running%s"
                        % (error_high / 1e6, " outside the fault window" if marked_window else ""))
    accept_time = {a[0]: a[2] for a in accepts}
    relay_out = [int(comment.split()[0]) - accept_time[event]
                 for lane in ("nbr_n", "nbr_s") for event, _, comment in by_lane[lane]
                 if event in accept_time]

    # margins: a relay counts from the start of its body on the pin, as its
    # start word and tag may leave early, and only events without marks count
    relay_sent = {}
    for lane in ("nbr_n", "nbr_s"):
        for event, _, comment in by_lane[lane]:
            if event in accept_time and event not in marked_window:
                sent = body_start(comment) - accept_time[event]
                relay_sent[event] = max(relay_sent.get(event, sent), sent)
    relay_deadline_ps = cfg.relay_deadline * bt.CORE_NS * 1000
    relay_margin_us = ((relay_deadline_ps - max(relay_sent.values())) / 1e6
                       if relay_sent else float("nan"))
    relays_late = sorted(e for e, t in relay_sent.items() if t > relay_deadline_ps)
    map_margin_us = (MAP_BUDGET_NS - worst_map) / 1e3

    # exchange times against the rate model
    strobes = run_strobes(name)
    exchange_failures, exchange_worst = compare_exchange(
        cfg, accepts, t0, maps, by_lane, marked_window, strobes)
    failures += exchange_failures

    # counters over the control port
    counter_final = {}
    monitor = {}
    lane_rows = []
    if not partial:
        polls = read_polls(os.path.join(folder, "received_poll.txt"))
        lanes_path = os.path.join(folder, "received_lanes.txt")
        lane_reads = read_polls(lanes_path, "read") if os.path.exists(lanes_path) else []
        lane_failures, lane_values = check_lane_reads(lane_reads, int(status["end_ps"]))
        failures += lane_failures
        final_ps = lane_reads[0][1] if lane_reads else int(status["end_ps"])
        final = [p for p in polls if p[2] == final_ps]
        if len(polls) < 2 or not final:
            failures.append("%d counter polls, %s final poll" % (len(polls), "a" if final else "no"))
        else:
            failures += check_polls(polls, accepts, fault)
            if polls[0][2] >= 0 and final[0][2] >= 0:
                want = expected_counters(len(accepts), observed, log, accepts, fault,
                                         polls[0], final[0])
                failures += check_final_counters(final[0][3], want)
                counter_final = {"%04x" % a: v[1] for a, v in final[0][3].items()}
                monitor_failures, monitor = check_agreement_and_offsets(
                    cfg, final[0][3], strobes, t0)
                failures += monitor_failures
        if lane_values is not None:
            lane_failures, lane_rows = check_lanes(lane_values,
                                                   expected_lanes(fault, saved["skew"]))
            failures += lane_failures
    wire_bytes = sum(n + 12 for t, n in log["daq"] if t >= start)
    port_busy = sum(max(0, min(t + 8000 * (n + 12), last) - max(t, start))
                    for t, n in log["daq"])
    summary = log["summary"] or {}
    rtl = dict(
        accepts=len(accepts),
        candidates=summary.get("candidates", 0),
        accept_rate_khz=len(accepts) / (span * 1e-12) / 1e3,
        withheld_busy=len(log["withheld"]),
        busy_accept_pct=100.0 * sum(a[3] for a in accepts) / max(1, len(accepts)),
        busy_time_pct=100.0 * level_time(busy_edges, start, last) / span,
        warning_time_pct=100.0 * level_time(log["lines"].get("warning", []), start, last) / span,
        peak_outstanding=log["outstanding"],
        overflows=overflows,
        forced_events=forced_events,
        worst_map_us=worst_map / 1e3,
        worst_relay_out_us=max(relay_out, default=0) / 1e6,
        relay_margin_us=relay_margin_us,
        relays_after_deadline=len(relays_late),
        map_margin_us=map_margin_us,
        mean_fragment_bytes=2.0 * fragment_words / max(1, len(fragments)),
        daq_load_pct=100.0 * wire_bytes * 8e3 / span,
        daq_window_pct=100.0 * port_busy / span,
    )
    model, model_bx = model_figures(cfg, candidates,
                                    plans[:len(accepts)] if partial else plans)
    same = sum(1 for a, b in zip(accept_bx, model_bx) if a == b)
    rtl["refused_candidates"] = refused_before(candidates, accept_bx)
    model["refused_candidates"] = refused_before(candidates, model_bx)

    # The rate model has no pause, cut, reset or silent unit, so a run with a
    # fault shows its rates unjudged.
    rates = []
    if not partial and fault is None:
        rate_failures, rates = judge_rates(rtl, model)
        failures += rate_failures
    record = dict(name=name, seed=seed, tower_high_pct=100 * p_high,
                  tower_medium_pct=100 * p_medium, window=window,
                  events=events, reaction_bx=REACTION_BX,
                  maps_at_deadline=deadline_maps, maps_over_budget=over_budget,
                  fragments_checked=len(fragments),
                  neighbor_checked=sum(len(v) for v in by_lane.values()),
                  accepts_same_as_model=same,
                  simulated_us=(int(status.get("end_ps", 0)) - t0) / 1e6,
                  fault=run_name_fault(saved), marked_events=observed["marked"],
                  fault_window_events=len(marked_window), counters=counter_final,
                  exchange=exchange_worst, rates=rates, strobes=strobes,
                  monitor=monitor, lanes=lane_rows,
                  rtl=rtl, model=model, failures=failures)
    return failures, record


FIGURES = [
    ("accepts", "Accepts", "%d"),
    ("accept_rate_khz", "Accept rate (kHz)", "%.1f"),
    ("withheld_busy", "Candidates withheld by busy", "%d"),
    ("busy_accept_pct", "Accepts with busy asserted (%)", "%.2f"),
    ("busy_time_pct", "Time with busy asserted (%)", "%.2f"),
    ("warning_time_pct", "Time with warning asserted (%)", "%.2f"),
    ("peak_outstanding", "Peak outstanding events", "%d"),
    ("overflows", "Overflows", "%d"),
    ("forced_events", "Events with forced towers", "%d"),
    ("worst_map_us", "Worst map after accept (us)", "%.2f"),
    ("mean_fragment_bytes", "Mean fragment (bytes)", "%.0f"),
    ("daq_load_pct", "DAQ port load (%)", "%.1f"),
]


def record_text(record):
    lines = ["%s  seed %d  towers high %.1f %% medium %.0f %%  window %dx%d  "
             "%d events  reaction %d BX"
             % (record["name"], record["seed"], record["tower_high_pct"],
                record["tower_medium_pct"], record["window"], record["window"],
                record["events"], record["reaction_bx"])]
    lines.append("%-34s %12s %12s" % ("Figure", "RTL", "Rate model"))
    for key, title, form in FIGURES:
        lines.append("%-34s %12s %12s" % (title, form % record["rtl"][key],
                                          form % record["model"][key]))
    for title, side, key, form in (
            ("DAQ port busy until the last accept (%)", "rtl", "daq_window_pct", "%.1f"),
            ("Latest north or south message out (us)", "rtl", "worst_relay_out_us", "%.2f"),
            ("Least relay margin (us)", "rtl", "relay_margin_us", "%.3f"),
            ("Least map margin (us)", "rtl", "map_margin_us", "%.3f"),
            ("Latest side message at the board (us)", "model", "worst_side_us", "%.2f")):
        value = form % record[side][key] if key in record[side] else "?"
        lines.append("%-34s %12s %12s" % (title, value if side == "rtl" else "-",
                                          value if side == "model" else "-"))
    lines.append("fragments checked %d, neighbor messages checked %d, maps at "
                 "the deadline %d, accepts at the same BX as the rate model %d"
                 % (record["fragments_checked"], record["neighbor_checked"],
                    record["maps_at_deadline"], record["accepts_same_as_model"]))
    if record.get("exchange"):
        lines.append("relay and map times of %d events against the rate model: "
                     "furthest outside its range by %.3f us (relay) and %.3f us (map)"
                     % (record["exchange"]["compared"], record["exchange"]["relay"] / 1e3,
                        record["exchange"]["map"] / 1e3))
    if record.get("monitor"):
        monitor = record["monitor"]
        strobes = record.get("strobes") or {}
        lines.append("neighbor strobes (core cycles after this board's): %s"
                     % ", ".join("%s %+d" % (k, v) for k, v in sorted(strobes.items())))
        lines.append("strobe offsets, least to greatest (core cycles): %s"
                     % ", ".join("%s %d to %d" % (k, v[0], v[1])
                                 for k, v in sorted(monitor["offset_ranges"].items())))
        lines.append("CONFIG_STATUS 0x%08x; core counters 40 to 44: %s"
                     % (monitor["config_status"],
                        " ".join("%d" % monitor["counters"][i]
                                 for i in sorted(monitor["counters"]))))
    if record.get("lanes"):
        rows = record["lanes"]
        lines.append("training records, lane: tap (model tap) trainings, * where the record "
                     "is judged by its good points only:")
        for start in range(0, len(rows), 8):
            lines.append("  " + "  ".join(
                "%2d: %3d (%s) %d%s" % (r["lane"], r["tap"], r["model_tap"], r["trainings"],
                                        "*" if r["rule"] != "nominal" else "")
                for r in rows[start:start + 8]))
        errors = ["%d: %d+%d" % (r["lane"], r["code"], r["disparity"])
                  for r in rows if r["code"] or r["disparity"]]
        lines.append("character errors, code+disparity: %s"
                     % (", ".join(errors) if errors else "none on any lane"))
    if record.get("rates"):
        lines.append("busy and DAQ load against the rate model, 99.9 % two-sided:")
        lines += ["  " + line for line in record["rates"]]
    elif record.get("fault"):
        lines.append("busy and DAQ load not judged: the rate model has no faults")
    if record["rtl"].get("relays_after_deadline"):
        lines.append("relayed messages on the pin after RELAY_DEADLINE: %d events"
                     % record["rtl"]["relays_after_deadline"])
    if record.get("fault"):
        lines.append("fault %s: %d fragments marked, %d events in its window"
                     % (record["fault"], record["marked_events"],
                        record["fault_window_events"]))
    lines.append("simulated %.0f us in %.0f s" % (record["simulated_us"],
                                                  record.get("wall_s", 0.0)))
    lines.append("verdict %s" % ("PASS" if not record["failures"] else "FAIL"))
    lines += ["  " + f for f in record["failures"][:40]]
    return "\n".join(lines) + "\n"


def judge_folder(folder, wall=None, code=0):
    try:
        failures, record = check(folder)
    except (RunError, OSError, KeyError, ValueError) as error:
        name = os.path.basename(os.path.normpath(folder))
        failures = ["run cannot be judged: %s" % error]
        record = dict(name=name, failures=failures)
    if code != 0:
        failures.insert(0, "simulation exit code %d" % code)
    previous = os.path.join(folder, "record.json")
    if wall is None and os.path.exists(previous):
        with open(previous) as handle:
            wall = json.load(handle).get("wall_s")
    if wall is not None:
        record["wall_s"] = wall
    with open(os.path.join(folder, "record.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    if "rtl" in record:
        with open(os.path.join(folder, "record.txt"), "w") as handle:
            handle.write(record_text(record))
    return failures, record


# ============================================================================
# Commands
# ============================================================================
def one_run(sim, run, events, out, timeout):
    folder = os.path.join(out, run[0])
    shutil.rmtree(folder, ignore_errors=True)
    if len(run) > 5:
        events = int(round(events * run[5]))
    prepare(run, events, folder)
    code, wall = simulate(sim, folder, run[1], timeout)
    failures, _ = judge_folder(folder, wall, code)
    return run[0], failures, wall


def command_run(args):
    runs = [r for r in RUNS if not args.names or r[0] in args.names]
    if not runs:
        print("FAIL no run named %s" % " ".join(args.names))
        return 1
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one_run, args.sim, run, args.events, args.out,
                               args.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            name, failures, wall = future.result()
            bad += bool(failures)
            print("%s %s (%.0f s)%s" % ("FAIL" if failures else "PASS", name,
                                        wall, ": " + failures[0] if failures else ""),
                  flush=True)
    return 1 if bad else 0


def read_known(path):
    """Runs listed as known failures, each with its reason."""
    known = {}
    if not path:
        return known
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                raise RunError("known failure %s has no reason" % name)
            known[name] = reason.strip()
    return known


def command_summary(args):
    names = args.names or [r[0] for r in RUNS]
    lines = []
    bad = 0
    known = read_known(getattr(args, "known", None))
    listed = 0
    for name in names:
        path = os.path.join(args.out, name, "record.json")
        if not os.path.exists(path):
            lines.append("%s: no record\n" % name)
            bad += 1
            continue
        with open(path) as handle:
            record = json.load(handle)
        if "rtl" not in record:
            lines.append("%s: %s\n" % (name, "; ".join(record["failures"])))
            bad += 1
            continue
        if record["failures"] and name in known:
            listed += 1
            lines.append(record_text(record) + "listed miss: %s\n" % known[name])
            continue
        if not record["failures"] and name in known:
            lines.append(record_text(record) + "listed miss now passes, take it off the list\n")
            continue
        bad += bool(record["failures"])
        lines.append(record_text(record))
    lines.append("busy and DAQ load of runs without a fault against the rate model: busy "
                 "accepts and candidates due in busy time as Poisson counts, failing below an "
                 "exact two-sided probability of %g; DAQ load within %.2f sigma of the "
                 "difference of the refused candidates\n" % (RATE_ALPHA, RATE_Z))
    lines.append("%d runs, %d failed, %d listed misses\n" % (len(names), bad, listed))
    text = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if bad else 0


def command_check(args):
    if args.partial:
        failures, record = check(args.folder, partial=True)
        print(record_text(record), end="")
        return 1
    failures, record = judge_folder(args.folder)
    if "rtl" in record:
        print(record_text(record), end="")
    else:
        print("\n".join(failures))
    return 1 if failures else 0


def plant(folder, scratch, file_name, change):
    shutil.rmtree(scratch, ignore_errors=True)
    shutil.copytree(folder, scratch)
    path = os.path.join(scratch, file_name)
    with open(path) as handle:
        lines = handle.read().split("\n")
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    failures, _ = judge_folder(scratch)
    return failures


def rate_plants(record):
    """Copies of a stored record's figures, each with one figure changed:
    (title, RTL figures, model figures, whether the judge must pass)."""
    rtl, model = dict(record["rtl"]), dict(record["model"])
    if record.get("fault"):
        # The rate model has no faults, so a fault run's RTL figures start
        # as the model's own.
        for key in ("accepts", "accept_rate_khz", "busy_accept_pct", "busy_time_pct",
                    "daq_load_pct", "refused_candidates"):
            if key in model:
                rtl[key] = model[key]
    plants = [("unchanged record", rtl, model, True)]

    counts = (("busy accepts", "busy_accept_pct", rtl["accepts"], model["accepts"], 1.0),
              ("busy time", "busy_time_pct", span_us(rtl), span_us(model), CANDIDATE_US))
    for title, key, rtl_exposure, model_exposure, unit in counts:
        b = int(round(model[key] / 100.0 * model_exposure / unit))
        lowest, greatest = count_band(b, rtl_exposure, model_exposure)
        for count, good, where in ((greatest, True, "at the top of its band"),
                                   (greatest + 1, False, "one above its band"),
                                   (lowest - 1, False, "one below its band")):
            if count < 0:
                continue
            changed = dict(rtl, **{key: 100.0 * count * unit / rtl_exposure})
            plants.append(("%s %s" % (title, where), changed, model, good))

    tolerance = (model["daq_load_pct"] * RATE_Z
                 * math.sqrt(max(1.0, refused(rtl) + refused(model)))
                 / (model["accepts"] + refused(model)))
    for factor, good, where in ((0.99, True, "just inside"), (1.01, False, "just above"),
                                (-1.01, False, "just below")):
        changed = dict(rtl, daq_load_pct=model["daq_load_pct"] + factor * tolerance)
        plants.append(("DAQ load %s its tolerance" % where, changed, model, good))
    return plants


def flip_last_word(lines, keyword):
    for i, line in enumerate(lines):
        body, _, comment = line.partition("#")
        f = body.split()
        if f and f[0] == keyword:
            f[-1] = "%04x" % (int(f[-1], 16) ^ 1)
            lines[i] = " ".join(f) + " #" + comment
            return lines
    raise RunError("no %s line to change" % keyword)


def command_selftest(args):
    """Each planted fault in a copy of a passing run must fail the check."""
    if args.out:
        # make long-runs names its runs after --out, and the first lands in
        # the folder argument
        names = ([args.folder] if args.folder else []) + args.names
        names = names or [r[0] for r in RUNS]
        passing = []
        for name in names:
            folder = os.path.join(args.out, name)
            if os.path.exists(os.path.join(folder, "run.pickle")):
                try:
                    if not check(folder)[0]:
                        passing.append(folder)
                except (RunError, OSError, KeyError, ValueError):
                    pass
        if not passing:
            print("FAIL selftest: no passing run to plant faults in")
            return 1
        args.folder = passing[0]
        print("selftest on %s" % args.folder)
    failures, _ = check(args.folder)
    if failures:
        print("FAIL selftest: the run itself fails: %s" % failures[0])
        return 1
    scratch = os.path.join(os.path.dirname(os.path.normpath(args.folder)),
                           "selftest_" + os.path.basename(os.path.normpath(args.folder)))

    def close_accepts(lines):
        accepts = [i for i, l in enumerate(lines) if l.startswith("accept ")]
        first = lines[accepts[0]].split()
        second = lines[accepts[1]].split()
        second[2] = str(int(first[2]) + 2)
        second[3] = str(int(first[3]) + 2 * BX_PS)
        lines[accepts[1]] = " ".join(second)
        return lines

    def late_map(lines):
        maps = [i for i, l in enumerate(lines) if l.startswith("map ")]
        f = lines[maps[-1]].split()
        f[2] = str(int(f[2]) + 7_000_000)
        lines[maps[-1]] = " ".join(f)
        return lines

    def drop_fragment(lines):
        index = max(i for i, l in enumerate(lines) if l.startswith("fragment "))
        return lines[:index] + lines[index + 1:]

    def overflow(lines):
        return lines + ["line oos 1 %d" % (10 ** 15)]

    def final_counter(lines):
        index = max(i for i, l in enumerate(lines) if l.startswith("reg 1050 "))
        f = lines[index].split()
        f[3] = "%08x" % (int(f[3], 16) + 1)
        lines[index] = " ".join(f)
        return lines

    def final_register(address, value):
        def change(lines):
            index = max(i for i, l in enumerate(lines)
                        if l.startswith("reg %04x " % address))
            f = lines[index].split()
            f[3] = "%08x" % value
            lines[index] = " ".join(f)
            return lines
        return change

    def early_map(lines):
        maps = [i for i, l in enumerate(lines) if l.startswith("map ")]
        f = lines[maps[0]].split()
        f[2] = str(int(f[2]) - 1_000_000)
        lines[maps[0]] = " ".join(f)
        return lines

    def unanswered(lines):
        index = [i for i, l in enumerate(lines) if l.startswith("poll ")][0]
        f = lines[index].split()
        f[3] = "-1"
        lines[index] = " ".join(f)
        return lines

    def late_relay(lines):
        for i, line in enumerate(lines):
            body, _, comment = line.partition("#")
            f = body.split()
            c = comment.split()
            if f and f[0] == "neighbor" and f[1] == "nbr_n" and len(c) >= 4:
                c[3] = str(int(c[3]) + 2_000_000)
                lines[i] = body + "# " + " ".join(c)
                return lines
        raise RunError("no north message line to change")

    def stray_mark(lines):
        for i, line in enumerate(lines):
            body, _, comment = line.partition("#")
            f = body.split()
            if f and f[0] == "fragment":
                f[2 + 5] = "%04x" % (int(f[2 + 5], 16) | 1)
                lines[i] = " ".join(f) + " #" + comment
                return lines
        raise RunError("no fragment line to change")

    def lane_register(address, change):
        def edit(lines):
            for i, line in enumerate(lines):
                f = line.split()
                if f[:2] == ["reg", "%04x" % address]:
                    f[3] = "%08x" % change(int(f[3], 16))
                    lines[i] = " ".join(f)
                    return lines
            raise RunError("no read of %04x to change" % address)
        return edit

    def two_points_earlier(word):
        return (word & ~0x1F1F7F) | ((word & 0x7F) - 8) | ((word >> 8 & 0x1F) - 2) << 8 \
            | ((word >> 16 & 0x1F) - 2) << 16

    def records_dropped(lines):
        index = [i for i, l in enumerate(lines) if l.startswith("read ")][-1]
        return lines[:index]

    plants = [
        ("code errors of frame lane 3 at 1", "received_lanes.txt",
         lane_register(REG_CODE_ERRORS + 3, lambda v: 1), "code errors 1, expected 0"),
        ("disparity errors of the flag lane at 1", "received_lanes.txt",
         lane_register(REG_DISPARITY_ERRORS + 24, lambda v: 1),
         "disparity errors 1, expected 0"),
        ("west lane trained twice", "received_lanes.txt",
         lane_register(REG_TRAIN_RECORD + 28, lambda v: v + (1 << 24)), "trainings 2"),
        ("frame lane 0 placed two test points earlier", "received_lanes.txt",
         lane_register(REG_TRAIN_RECORD + 0, two_points_earlier), "within one test point"),
        ("frame lane 5 without a run found", "received_lanes.txt",
         lane_register(REG_TRAIN_RECORD + 5, lambda v: v & 0xFF000000), "without a run found"),
        ("training records not read", "received_lanes.txt", records_dropped,
         "lane read requests"),
        ("fragment word", "received_fragments.txt",
         lambda l: flip_last_word(l, "fragment"), "differs from the model"),
        ("neighbor word", "received_neighbor.txt",
         lambda l: flip_last_word(l, "neighbor"), "model"),
        ("lost fragment", "received_fragments.txt", drop_fragment,
         "fragments received"),
        ("accepts 2 BX apart", "trigger_log.txt", close_accepts,
         "trigger rules broken"),
        ("map after the budget", "trigger_log.txt", late_map,
         "later than 6.4 us"),
        ("overflow", "trigger_log.txt", overflow, "overflows"),
        ("accepts counter one high", "received_poll.txt", final_counter,
         "core counter 0 is"),
        ("poll not answered", "received_poll.txt", unanswered, "not answered"),
        ("missing unit outside a fault", "received_fragments.txt", stray_mark,
         "outside any fault window"),
        ("relay 2 us late", "received_neighbor.txt", late_relay, "relay at"),
        ("map 1 us early", "trigger_log.txt", early_map, "rate model"),
        ("north least offset above OFFSET_LIMIT", "received_poll.txt",
         final_register(srp.REG_OFFSET_RANGE, srp.DEFAULT_OFFSET_LIMIT + 1),
         "above OFFSET_LIMIT"),
        ("east configuration differs", "received_poll.txt",
         final_register(srp.REG_CONFIG_STATUS,
                        srp.config_status_word([(srp.STATE_AGREED, 0),
                                                (srp.STATE_DIFFERS, srp.FIELD_WINDOW),
                                                (srp.STATE_AGREED, 0),
                                                (srp.STATE_AGREED, 0)])),
         "CONFIG_STATUS"),
    ]
    missed = 0
    for title, file_name, change, text in plants:
        got = plant(args.folder, scratch, file_name, change)
        caught = any(text in f for f in got)
        missed += not caught
        print("%s selftest: %s %s" % ("PASS" if caught else "FAIL", title,
                                      "caught" if caught else "not caught: %s" % got[:2]))
    shutil.rmtree(scratch, ignore_errors=True)

    # the stored lane reads against an expectation with one figure changed
    with open(os.path.join(args.folder, "run.pickle"), "rb") as handle:
        saved = pickle.load(handle)
    end_ps = int(read_keyed(os.path.join(args.folder, "status.txt"))["end_ps"])
    _, values = check_lane_reads(read_polls(os.path.join(args.folder, "received_lanes.txt"),
                                            "read"), end_ps)
    fault = saved.get("fault")
    for title, lane, change, text in (
            ("code errors of frame lane 0 expected at 1", 0, dict(code=(1, 1)),
             "code errors 0, expected 1"),
            ("north lane expected with two trainings", 25, dict(trainings=(2, 2)),
             "trainings 1, expected 2"),
            ("frame lane 7 expected at tap 20", 7, dict(records={ls.Record(True, 4, 6, 20)}),
             "expected 20 within one test point")):
        want = expected_lanes(fault, saved["skew"])
        want[lane].update(change)
        got = check_lanes(values, want)[0] if values else ["no lane reads"]
        caught = any(text in f for f in got)
        missed += not caught
        print("%s selftest: %s %s" % ("PASS" if caught else "FAIL", title,
                                      "caught" if caught else "not caught: %s" % got[:2]))

    # busy and DAQ load of the stored record, one figure changed at a time
    path = os.path.join(args.folder, "record.json")
    try:
        with open(path) as handle:
            plants = rate_plants(json.load(handle))
    except (OSError, KeyError, ValueError) as error:
        plants = []
        missed += 1
        print("FAIL selftest: no stored record to change figures in (%s)" % error)
    for title, rtl, model, good in plants:
        got, _ = judge_rates(rtl, model)
        right = not got if good else bool(got)
        missed += not right
        print("%s selftest: %s %s" % ("PASS" if right else "FAIL", title,
                                      ("passes" if not got else "fails: %s" % got[0])))

    summary_args = argparse.Namespace(out=os.path.dirname(os.path.normpath(args.folder)),
                                      names=["no_such_run"])
    with open(os.devnull, "w") as sink:
        stdout, sys.stdout = sys.stdout, sink
        try:
            code = command_summary(summary_args)
        finally:
            sys.stdout = stdout
    os.remove(os.path.join(summary_args.out, "summary.txt"))
    missed += code == 0
    print("%s selftest: missing record %s" % ("PASS" if code else "FAIL",
                                             "caught" if code else "not caught"))
    return 1 if missed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run")
    run.add_argument("--sim", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--events", type=int, default=1000)
    run.add_argument("--jobs", type=int, default=5)
    run.add_argument("--timeout", type=int, default=4 * 3600)
    run.add_argument("names", nargs="*")
    summary = sub.add_parser("summary")
    summary.add_argument("--out", required=True)
    summary.add_argument("--known", help="runs that fail for a listed reason")
    summary.add_argument("names", nargs="*")
    one = sub.add_parser("check")
    one.add_argument("folder")
    one.add_argument("--partial", action="store_true",
                     help="figures of a run in progress, never a pass")
    selftest = sub.add_parser("selftest")
    selftest.add_argument("folder", nargs="?")
    selftest.add_argument("--out", help="take the first passing run here")
    selftest.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    return {"run": command_run, "summary": command_summary,
            "check": command_check, "selftest": command_selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
