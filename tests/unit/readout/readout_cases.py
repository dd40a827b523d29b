#!/usr/bin/env python3
# ============================================================================
# readout_cases.py : readout_core unit cases and their checker
# ============================================================================
"""Cases for the readout_core testbench, and the check of its results.

    readout_cases.py generate OUTDIR      write OUTDIR/<case>/stimulus.txt
                                          and OUTDIR/<case>/expected.json
    readout_cases.py check CASEDIR        compare CASEDIR/results.txt with
                                          CASEDIR/expected.json
    readout_cases.py corrupt CASEDIR      lower the last sample of crystal 0 of
                                          the first frame of unit 0 by one, so
                                          the stimulus no longer matches

Expected fragments and packets come from the bit-exact model (build_fragment,
cut_packets, make_map). A stimulus line is "<cycles to wait> <command> ...",
read by tb_readout.sv.
"""

import json
import os
import random
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srp_model as M  # noqa: E402

ENTRY_BODY, ENTRY_FIRST, ENTRY_LAST, ENTRY_BAD = 0, 1, 2, 3
BAD_CRC = 0x0001

COUNT_NAMES = (
    "written", "dropped", "marker", "later", "unlock", "timeout", "filter",
    "malformed", "fragments", "packets", "unit_miss", "prim_miss", "split",
    "stall_us", "abandoned", "skipped",
)
COUNT_INDEX = {name: k for k, name in enumerate(COUNT_NAMES)}

ABSENT_PARTS = {part: M.ABSENT for part in M.PARTS}

# A frame is committed at least a frame time (6.9 us) after its accept. The
# cases keep 100 cycles, above the few cycles that the slot probe needs.
FRAME_DELAY = 100


# ============================================================================
# Case builder
# ============================================================================
class Case:
    def __init__(self, name, seed, weights, thresholds, frame_timeout=200,
                 board_id=0x5A):
        self.name = name
        self.rng = random.Random(seed)
        self.cfg = M.Config(board_id=board_id, neighbor_absent=0xFF,
                            weights=tuple(weights),
                            frame_timeout=frame_timeout)
        self.lines = []
        self.fragments = []          # [event, words, abandoned, words if wired]
        self.counts = {name: 0 for name in COUNT_NAMES
                       if name not in ("stall_us",)}
        self.release_after = []      # [event, cycles after its accept]
        self.release_before = []     # [event, cycles after its accept]
        self.silent_windows = []     # [unit, event timed out, event after]
        self.lossy = False           # packets may be lost to a system reset
        self.link_unlocked = 0
        self.frame_timeout = frame_timeout
        self.lines.append("0 board %02x" % board_id)
        self.lines.append("0 timeout %d" % frame_timeout)
        self.set_filter(weights, thresholds)

    def set_filter(self, weights, thresholds):
        # Only medium units are filtered, so the medium one of the class
        # thresholds goes in every entry of the table.
        self.cfg.weights = tuple(weights)
        self.cfg.table = (thresholds[1] & 0xFFFFFFFF,) * M.TABLE_ENTRIES
        for s, w in enumerate(weights):
            self.lines.append("0 weight %d %04x" % (s, w & 0xFFFF))
        for u in range(M.UNITS):
            for c in range(M.CRYSTALS):
                self.lines.append("0 table %d %d %08x" % (u, c, self.cfg.table[M.table_index(u, c)]))

    def cmd(self, delay, text):
        self.lines.append("%d %s" % (delay, text))

    # ------------------------------------------------------------------------
    # lane content
    # ------------------------------------------------------------------------
    def samples(self, pulses=0, pedestal=40, noise=8):
        words = []
        hit = set(self.rng.sample(range(M.CRYSTALS), pulses)) if pulses else set()
        for c in range(M.CRYSTALS):
            height = self.rng.randint(300, 3000) if c in hit else 0
            for s in range(M.SAMPLES):
                shape = (0, 0, 1, 4, 8, 10, 8, 5, 3, 1)[s]
                adc = pedestal + self.rng.randint(-noise, noise) + height * shape // 10
                adc = max(0, min(4095, adc))
                words.append((M.GAIN_X12 << 12) | adc)
        return words

    def frame(self, unit, event, bx, samples=None):
        if samples is None:
            samples = self.samples(pulses=self.rng.randint(0, 6))
        return M.frame_payload(unit, event, bx, 0x0C00 | unit, samples)

    def send_frame(self, delay, unit, payload):
        self.cmd(delay, "frame %d %d %s" % (unit, len(payload),
                                             " ".join("%04x" % w for w in payload)))

    def send_entry(self, delay, unit, kind, data):
        self.cmd(delay, "entry %d %05x" % (unit, (kind << 16) | data))

    def send_partial(self, delay, unit, payload, count):
        """First entry and count - 1 body entries, with no last entry."""
        self.send_entry(delay, unit, ENTRY_FIRST, payload[0])
        for w in payload[1:count]:
            self.send_entry(0, unit, ENTRY_BODY, w)

    # ------------------------------------------------------------------------
    # map and primitives
    # ------------------------------------------------------------------------
    def map_of(self, flags):
        entries = M.make_map(self.cfg, flags, ABSENT_PARTS, {})
        return entries, M.map_words(entries)

    def send_map(self, delay, event, flags, made_at_deadline=False):
        entries, words = self.map_of(flags)
        status = (int(made_at_deadline) << 10) | (int(self.cfg.window_5x5) << 11)
        self.cmd(delay, "map %d %s %04x" % (event % M.SLOTS,
                                            " ".join("%04x" % w for w in words),
                                            status))
        return entries

    def towers(self, flags):
        return [M.tower_word(t, flags[t], self.rng.randint(0, 255))
                for t in range(M.TOWERS)]

    def send_prim(self, delay, event, towers, missing=False):
        words = towers if towers is not None else [0xDEAD] * M.TOWERS
        self.cmd(delay, "prim %d %d %s" % (event % M.SLOTS, int(missing),
                                           " ".join("%04x" % w for w in words)))

    # ------------------------------------------------------------------------
    # expected results
    # ------------------------------------------------------------------------
    def expect(self, event, bx, flags, towers, frames, frame_unlocked=0,
               made_at_deadline=False, abandoned=False, count=True, silent=0):
        def fragment(unlocked):
            record = M.EventRecord(event=event, bx=bx, own_flags=flags,
                                   tower_words=towers, part_state=ABSENT_PARTS,
                                   neighbor_flags={}, frames=frames,
                                   made_at_deadline=made_at_deadline,
                                   frame_unlocked=unlocked,
                                   link_unlocked=self.link_unlocked)
            return M.build_fragment(self.cfg, record)
        # Units whose lane is silent when the builder starts the event show
        # as unlocked in the header once readout_core carries lane_silent
        # into its frame_silent output.
        words = fragment(frame_unlocked)
        wired = fragment(frame_unlocked | silent) if silent else None
        self.fragments.append([event, words, abandoned, wired])
        if not count:
            return words
        entries, _ = self.map_of(flags)
        packets = -(-len(words) // M.PACKET_PAYLOAD_WORDS)
        present = [u for u in range(M.UNITS) if frames[u] is not None]
        self.counts["filter"] += sum(1 for u in present if not entries[u].marked
                                     and entries[u].class_code == M.CLASS_MEDIUM)
        # an abandoned fragment was counted when it started; its committed
        # packets are added by the check
        self.counts["unit_miss"] += int(len(present) < M.UNITS)
        self.counts["prim_miss"] += int(towers is None)
        self.counts["split"] += int(packets > 1)
        if not abandoned:
            self.counts["fragments"] += 1
            self.counts["packets"] += packets
        return words

    def standard_event(self, event, bx, flags, gap=400, missing=(),
                       prim_missing=False, map_first=False, frames=None,
                       frame_unlocked=0, abandoned=False, silent=0):
        """Accept, frames of every unit not listed missing, map, primitives."""
        self.cmd(gap, "accept %d %d" % (event, bx))
        if frames is None:
            frames = [None if u in missing else self.frame(u, event, bx)
                      for u in range(M.UNITS)]
        towers = None if prim_missing else self.towers(flags)
        if map_first:
            self.send_map(30, event, flags)
        for u in range(M.UNITS):
            if frames[u] is not None:
                self.send_frame(FRAME_DELAY if u == 0 else 0, u, frames[u])
                self.counts["written"] += 1
        if not map_first:
            self.send_map(30, event, flags)
        self.send_prim(5, event, towers, prim_missing)
        self.expect(event, bx, flags, towers, frames, frame_unlocked,
                    abandoned=abandoned, silent=silent)
        return frames

    def write(self, outdir):
        folder = os.path.join(outdir, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.txt"), "w") as f:
            f.write("\n".join(self.lines) + "\n")
        with open(os.path.join(folder, "expected.json"), "w") as f:
            json.dump({"fragments": self.fragments, "counts": self.counts,
                       "release_after": self.release_after,
                       "release_before": self.release_before,
                       "silent_windows": self.silent_windows,
                       "frame_timeout": self.frame_timeout,
                       "lossy": self.lossy}, f)


def flags_mixed(rng, high=1, medium=6):
    flags = [rng.choice((0, 1)) for _ in range(M.TOWERS)]
    for t in rng.sample(range(M.TOWERS), high + medium)[:high]:
        flags[t] = rng.choice((4, 5, 6, 7))
    for t in rng.sample(range(M.TOWERS), medium):
        if flags[t] < 4:
            flags[t] = rng.choice((2, 3))
    return flags


PULSE_WEIGHTS = (0, 0, 2, 6, 10, 12, 10, 6, 3, 1)


# ============================================================================
# Cases
# ============================================================================
def case_nominal():
    c = Case("nominal", 11, PULSE_WEIGHTS, (0, 6000, 0))
    c.cmd(0, "pattern 2")
    c.cmd(10, "resync")

    # stray and truncated entries on lane 3 before the first frame
    c.send_entry(5, 3, ENTRY_BODY, 0x1234)
    c.send_entry(0, 3, ENTRY_LAST, 0x5678)
    c.counts["malformed"] += 1

    rng = c.rng
    for event in range(6):
        flags = flags_mixed(rng, high=rng.randint(0, 2), medium=rng.randint(3, 10))
        bx = rng.randint(0, 3563)
        if event == 1:
            # a frame cut short by a new first entry, then the real frame
            c.cmd(400, "accept %d %d" % (event, bx))
            frames = [c.frame(u, event, bx) for u in range(M.UNITS)]
            c.send_partial(FRAME_DELAY, 3, frames[3], 12)
            c.counts["malformed"] += 1
            # a good frame of an event that is not reserved
            c.send_frame(0, 4, c.frame(4, 0x0999, bx))
            c.counts["dropped"] += 1
            for u in range(M.UNITS):
                c.send_frame(0, u, frames[u])
                c.counts["written"] += 1
            c.send_map(30, event, flags)
            towers = c.towers(flags)
            c.send_prim(5, event, towers)
            c.expect(event, bx, flags, towers, frames)
        else:
            c.standard_event(event, bx, flags, prim_missing=(event == 3),
                             map_first=(event == 4))
    return c


def case_damaged_number():
    """Second review case 2: the damaged frame of event 37 reads 34."""
    c = Case("damaged_number", 12, PULSE_WEIGHTS, (0, 6000, 0))
    c.cmd(10, "resync")
    rng = c.rng
    low = [0] * M.TOWERS
    for event in range(34):
        c.standard_event(event, rng.randint(0, 3563), low, gap=300)

    bx = {e: rng.randint(0, 3563) for e in range(34, 38)}
    marked = list(low)
    marked[5] = 4
    marked[6] = 4
    frames = {e: [c.frame(u, e, bx[e]) for u in range(M.UNITS)] for e in range(34, 38)}
    frames[37][5] = None

    for e in range(34, 38):
        c.cmd(300, "accept %d %d" % (e, bx[e]))
    for e in range(34, 38):
        for u in range(M.UNITS):
            if frames[e][u] is not None:
                c.send_frame(0, u, frames[e][u])
                c.counts["written"] += 1
        if e == 36:
            # the frame of event 37 failed its CRC: only a marker reaches the bank
            c.send_entry(0, 5, ENTRY_BAD, BAD_CRC)
            c.counts["marker"] += 1
    # a good frame of unit 6 that repeats number 34 with other data
    c.send_frame(0, 6, c.frame(6, 34, bx[34]))
    c.counts["dropped"] += 1

    towers = {e: c.towers(marked) for e in range(34, 38)}
    for e in range(34, 38):
        c.send_map(3000 if e == 34 else 10, e, marked)
        c.send_prim(5, e, towers[e])
        c.expect(e, bx[e], marked, towers[e], frames[e])
    return c


def case_missing():
    """A later frame marks an older event missing; a timeout marks the last."""
    c = Case("missing", 13, PULSE_WEIGHTS, (0, 6000, 0), frame_timeout=30)
    c.cmd(10, "resync")
    rng = c.rng
    flags = {}
    for event in range(5):
        flags[event] = flags_mixed(rng, high=1, medium=8)
        flags[event][7] = 2
    for event in range(5):
        missing = set()
        if event == 2:
            missing.add(7)
        if event == 4:
            missing.add(8)
        c.standard_event(event, rng.randint(0, 3563), flags[event], gap=500,
                         missing=missing, silent=(1 << 8) if event == 4 else 0)
    c.counts["later"] += 1
    c.counts["timeout"] += 1
    c.release_after.append([4, 30 * 120])
    return c


def case_unlock():
    """Lane 9 unlocked: its undecided events and those accepted meanwhile."""
    c = Case("unlock", 14, PULSE_WEIGHTS, (0, 6000, 0))
    c.cmd(10, "resync")
    rng = c.rng
    flags = [flags_mixed(rng, high=1, medium=6) for _ in range(5)]
    for f in flags:
        f[9] = 4
    c.standard_event(0, 100, flags[0])
    c.cmd(0, "idle")

    c.cmd(10, "links 05")          # flag lane and neighbor lanes 1 and 3 locked
    c.link_unlocked = 0x1A
    frames = {}
    for event in (1, 2):
        c.cmd(200, "accept %d %d" % (event, 200 + event))
        frames[event] = [None if u == 9 else c.frame(u, event, 200 + event)
                         for u in range(M.UNITS)]
        for u in range(M.UNITS):
            if frames[event][u] is not None:
                c.send_frame(FRAME_DELAY if u == 0 else 0, u, frames[event][u])
                c.counts["written"] += 1
    c.cmd(300, "lock 9 0")
    c.counts["unlock"] += 2
    c.cmd(300, "accept 3 203")
    frames[3] = [None if u == 9 else c.frame(u, 3, 203) for u in range(M.UNITS)]
    for u in range(M.UNITS):
        if frames[3][u] is not None:
            c.send_frame(FRAME_DELAY if u == 0 else 0, u, frames[3][u])
            c.counts["written"] += 1
    c.counts["unlock"] += 1
    for event in (1, 2, 3):
        towers = c.towers(flags[event])
        c.send_map(50, event, flags[event])
        c.send_prim(5, event, towers)
        c.expect(event, 200 + event, flags[event], towers, frames[event],
                 frame_unlocked=1 << 9)
    c.cmd(0, "idle")
    c.cmd(10, "lock 9 1")
    c.cmd(10, "links 1f")
    c.link_unlocked = 0
    c.standard_event(4, 400, flags[4])
    return c


def crafted_samples(case, adcs_per_crystal, gains=None):
    words = []
    for c in range(M.CRYSTALS):
        adcs = adcs_per_crystal[c]
        for s in range(M.SAMPLES):
            gain = gains.get((c, s), M.GAIN_X12) if gains else M.GAIN_X12
            words.append((gain << 12) | adcs[s])
    return words


def case_filter():
    """Threshold edges, gain switch, negative weights and threshold."""
    weights = (1, -2, 3, 4, 5, 6, 7, 8, 9, 10)
    threshold = 5000
    c = Case("filter", 15, weights, (0, threshold, 0))
    c.cmd(10, "resync")
    rng = c.rng
    flags = [2] * M.TOWERS            # every tower medium, none marked

    def base():
        return [[rng.randint(0, 40) for _ in range(M.SAMPLES)] for _ in range(M.CRYSTALS)]

    edge = base()
    edge[0] = [0] * 9 + [500]                           # S == T, kept
    edge[1] = [9] + [0] * 8 + [499]                     # S == T - 1, dropped
    edge[2] = [0] * 9 + [100]                           # below, gain switched
    edge[3] = [1] + [0] * 8 + [500]                     # S == T + 1, kept
    edge[4] = [0, 4095] + [0] * 7 + [1300]              # negative term, dropped
    edge[5] = [4095] * 10                               # largest sum, kept
    edge[24] = [0] * 9 + [500]                          # last row, kept
    gains = {(2, 4): 0, (7, 9): 2, (13, 0): 3}

    bx = 77
    c.cmd(400, "accept 0 %d" % bx)
    frames = []
    for u in range(M.UNITS):
        if u == 0:
            samples = crafted_samples(c, edge, gains)
        elif u == 1:
            samples = crafted_samples(c, [[0] * 10 for _ in range(M.CRYSTALS)])
        elif u == 2:
            samples = crafted_samples(c, [[4095] * 10 for _ in range(M.CRYSTALS)])
        else:
            samples = c.samples(pulses=rng.randint(0, 12), pedestal=60, noise=30)
        frames.append(c.frame(u, 0, bx, samples))
    for u in range(M.UNITS):
        c.send_frame(FRAME_DELAY if u == 0 else 0, u, frames[u])
        c.counts["written"] += 1
    towers = c.towers(flags)
    c.send_map(30, 0, flags)
    c.send_prim(5, 0, towers)
    c.expect(0, bx, flags, towers, frames)
    mask = M.keep_mask(c.cfg, frames[0], 0)
    assert mask & 0b101101 == 0b101101 and not mask & 0b10010, hex(mask)
    assert mask >> 24 & 1

    # signed threshold: S == -100 kept, S == -101 dropped
    c.cmd(0, "idle")
    c.set_filter(weights, (0, -100, 0))
    negative = [[0] * 10 for _ in range(M.CRYSTALS)]
    negative[0] = [0, 50] + [0] * 8
    negative[1] = [1, 51] + [0] * 8
    negative[2] = [0, 49] + [0] * 8
    c.cmd(400, "accept 1 88")
    frames = [c.frame(u, 1, 88, crafted_samples(c, negative) if u == 3 else None)
              for u in range(M.UNITS)]
    for u in range(M.UNITS):
        c.send_frame(FRAME_DELAY if u == 0 else 0, u, frames[u])
        c.counts["written"] += 1
    towers = c.towers(flags)
    c.send_map(30, 1, flags)
    c.send_prim(5, 1, towers)
    c.expect(1, 88, flags, towers, frames)
    mask = M.keep_mask(c.cfg, frames[3], 3)
    assert mask & 0b111 == 0b101, hex(mask)
    return c


def case_split():
    """Fragments above 1,464 bytes, with the DAQ buffer held full."""
    c = Case("split", 16, PULSE_WEIGHTS, (0, 4000, 0))
    c.cmd(10, "resync")
    c.cmd(0, "hold 1")
    high = [4] * M.TOWERS
    c.standard_event(0, 1000, high)
    c.cmd(12000, "hold 0")
    c.cmd(0, "pattern 1")
    medium = [2] * M.TOWERS
    c.standard_event(1, 1001, medium, gap=10)
    mixed = flags_mixed(c.rng, high=3, medium=12)
    c.standard_event(2, 1002, mixed, gap=10, missing=(4,), silent=1 << 4)
    c.counts["timeout"] += 1
    return c


def case_resync():
    """Resync while a fragment is being written: the fragment is abandoned."""
    c = Case("resync", 17, PULSE_WEIGHTS, (0, 6000, 0), frame_timeout=20)
    c.cmd(10, "resync")
    c.cmd(0, "hold 1")
    high = [4] * M.TOWERS
    c.standard_event(0, 500, high, abandoned=True)
    # event 1 waits behind event 0 and times out, except the frame of unit 2
    # that is cut by the resync
    c.cmd(100, "accept 1 501")
    partial = c.frame(2, 1, 501)
    c.send_partial(FRAME_DELAY, 2, partial, 100)
    c.counts["timeout"] += M.UNITS
    c.cmd(6000, "resync")
    c.counts["abandoned"] += 1
    for w in partial[100:-1]:
        c.send_entry(0, 2, ENTRY_BODY, w)
    c.send_entry(0, 2, ENTRY_LAST, partial[-1])
    c.cmd(200, "hold 0")
    rng = c.rng
    for event in range(3):
        c.standard_event(event, 600 + event, flags_mixed(rng, 2, 8), gap=600)
    return c


def case_sysreset():
    """System reset while a packet is written: whole packets or none."""
    c = Case("sysreset", 18, PULSE_WEIGHTS, (0, 6000, 0))
    c.lossy = True
    c.cmd(10, "resync")
    c.cmd(0, "hold 1")
    c.standard_event(0, 300, [4] * M.TOWERS)
    c.cmd(2000, "sysreset 40")
    c.cmd(200, "hold 0")
    rng = c.rng
    for event in range(1, 4):
        c.standard_event(event, 300 + event, flags_mixed(rng, 2, 8), gap=800)
    return c


def case_resync_full():
    """Resync with every slot decided: no decision outlives it."""
    c = Case("resync_full", 19, PULSE_WEIGHTS, (0, 6000, 0))
    c.cmd(10, "resync")
    c.cmd(0, "hold 1")
    high = [4] * M.TOWERS
    c.standard_event(0, 700, high, abandoned=True)
    # the builder stays on event 0, so events 1 to 15 are decided and kept
    # in every slot when the resync comes
    for event in range(1, M.SLOTS):
        c.cmd(300, "accept %d %d" % (event, 700 + event))
        for u in range(M.UNITS):
            c.send_frame(FRAME_DELAY if u == 0 else 0, u, c.frame(u, event, 700 + event))
            c.counts["written"] += 1
        c.send_map(30, event, high)
        c.send_prim(5, event, c.towers(high))
    c.cmd(3000, "resync")
    c.counts["abandoned"] += 1
    c.cmd(200, "hold 0")
    rng = c.rng
    for event in range(M.SLOTS):
        c.standard_event(event, 800 + event, flags_mixed(rng, 1, 6), gap=500)
    return c


def case_silent():
    """Lane 7 locked and silent: one timeout, then missing at once until a frame."""
    timeout = 200
    c = Case("silent", 20, PULSE_WEIGHTS, (0, 6000, 0), frame_timeout=timeout)
    c.cmd(10, "resync")
    rng = c.rng
    flags = [flags_mixed(rng, high=1, medium=6) for _ in range(5)]
    for f in flags:
        f[7] = 2

    # the first event of the silent lane waits for its frame timeout
    c.standard_event(0, 100, flags[0], missing=(7,), silent=1 << 7)
    c.counts["timeout"] += 1
    c.release_after.append([0, timeout * 120])
    c.silent_windows.append([7, 0, 3])
    c.cmd(0, "idle")

    # later events are decided missing at once, well before a timeout
    for event in (1, 2):
        c.standard_event(event, 100 + event, flags[event], gap=600, missing=(7,),
                         silent=1 << 7)
        c.counts["timeout"] += 1
        c.release_before.append([event, timeout * 120 // 2])
    c.cmd(0, "idle")

    # a late frame of event 2 is dropped, and its first entry ends the silence
    c.send_frame(0, 7, c.frame(7, 2, 102))
    c.counts["dropped"] += 1

    # the unit is back with its next frame
    for event in (3, 4):
        c.standard_event(event, 100 + event, flags[event], gap=600)
        c.release_before.append([event, timeout * 120 // 2])
    return c


CASES = (case_nominal, case_damaged_number, case_missing, case_unlock,
         case_filter, case_split, case_resync, case_resync_full, case_sysreset,
         case_silent)


# ============================================================================
# Check
# ============================================================================
def read_results(path):
    result = {"packets": [], "releases": [], "counts": {}, "timeout": False,
              "overflows": None, "end": None, "accepts": {}, "silent": [],
              "frame_silent": None}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "packet":
                result["packets"].append([int(w, 16) for w in fields[1:]])
            elif key == "release":
                result["releases"].append([int(v) for v in fields[1:4]])
            elif key == "accept":
                result["accepts"][int(fields[1])] = int(fields[2])
            elif key == "count":
                result["counts"][int(fields[1])] = int(fields[2])
            elif key == "timeout":
                result["timeout"] = True
            elif key == "overflows":
                result["overflows"] = int(fields[1])
            elif key == "end":
                result["end"] = int(fields[1])
            elif key == "silent":
                result["silent"].append([int(v) for v in fields[1:4]])
            elif key == "frame_silent":
                result["frame_silent"] = int(fields[1], 16)
    return result


def check_packet(actual, expected, where, errors):
    if actual == expected:
        return True
    if len(actual) != len(expected):
        errors.append("%s: %d words, expected %d" % (where, len(actual), len(expected)))
    for k, (a, e) in enumerate(zip(actual, expected)):
        if a != e:
            errors.append("%s: word %d is %04x, expected %04x" % (where, k, a, e))
            break
    return False


def check_lossy(expected, packets, errors):
    """Packets lost to a system reset: every packet that arrives is whole and
    equal to the expected packet of its sequence number, the sequence only
    grows, and the fragments after the reset arrive complete."""
    wanted = {}
    sequence = 0
    last_packet = []
    for event, words, _abandoned in expected["fragments"]:
        cut = M.cut_packets(words, event, sequence)
        for packet in cut:
            wanted[packet[2]] = packet
        last_packet.append(cut[-1][2])
        sequence += len(cut)
    seen = []
    for k, packet in enumerate(packets):
        if len(packet) < 4 or packet[2] not in wanted:
            errors.append("packet %d is not an expected packet" % k)
            continue
        check_packet(packet, wanted[packet[2]], "sequence %d" % packet[2], errors)
        if seen and packet[2] <= seen[-1]:
            errors.append("sequence %d after %d" % (packet[2], seen[-1]))
        seen.append(packet[2])
    if seen and seen[-1] != sequence - 1:
        errors.append("last packet has sequence %d, expected %d" % (seen[-1], sequence - 1))
    tail = set(range(last_packet[-2] + 1, sequence)) if len(last_packet) > 1 else set()
    if not tail <= set(seen):
        errors.append("the last fragment after the reset is incomplete")
    if len(seen) == sequence:
        errors.append("no packet was lost, the reset missed the packet stream")
    expected["counts"]["packets"] = sequence


def check(folder):
    with open(os.path.join(folder, "expected.json")) as f:
        expected = json.load(f)
    result = read_results(os.path.join(folder, "results.txt"))
    errors = []

    if result["end"] is None:
        errors.append("simulation did not finish")
    if result["timeout"]:
        errors.append("design did not go idle")
    if result["overflows"]:
        errors.append("%d accepts overflowed in the testbench" % result["overflows"])

    # readout_core reports silent lanes once its frame_silent output is
    # wired, and then the headers carry them
    if result["frame_silent"] is None:
        errors.append("no frame_silent line in the results")
    wired = bool(result["frame_silent"])
    expected["fragments"] = [[event, wired_words if wired and wired_words else words, abandoned]
                             for event, words, abandoned, wired_words in expected["fragments"]]

    packets = result["packets"]
    if expected.get("lossy"):
        check_lossy(expected, packets, errors)
        index = len(packets)
        expected["fragments"] = []
    else:
        index = 0
    sequence = 0
    for event, words, abandoned in expected["fragments"]:
        wanted = M.cut_packets(words, event, sequence)
        if abandoned:
            taken = 0
            while (taken < len(wanted) - 1 and index < len(packets)
                   and packets[index] == wanted[taken]):
                taken += 1
                index += 1
            sequence += taken
            expected["counts"]["packets"] += taken
            continue
        for k, packet in enumerate(wanted):
            where = "event %d packet %d" % (event, k)
            if index >= len(packets):
                errors.append("%s: missing" % where)
                break
            check_packet(packets[index], packet, where, errors)
            index += 1
        sequence += len(wanted)
        if len(errors) > 20:
            break
    if index < len(packets):
        errors.append("%d packets more than expected" % (len(packets) - index))

    for name, value in expected["counts"].items():
        got = result["counts"].get(COUNT_INDEX[name])
        if got != value:
            errors.append("counter %s is %s, expected %d" % (name, got, value))

    released = [event for _slot, event, _cycle in result["releases"]]
    for event, after in expected["release_after"]:
        cycles = [c for _s, e, c in result["releases"] if e == event]
        if not cycles or event not in result["accepts"] \
                or cycles[0] - result["accepts"][event] < after:
            errors.append("event %d released before its frame timeout" % event)

    for unit, first, after in expected.get("silent_windows", []):
        edges = [[v, c] for u, v, c in result["silent"] if u == unit]
        accepts = result["accepts"]
        timeout_cycles = (expected["frame_timeout"] - 1) * 120
        if [v for v, _c in edges] != [1, 0] or first not in accepts or after not in accepts:
            errors.append("unit %d silent edges %s, expected one rise and one fall"
                          % (unit, edges))
        elif edges[0][1] - accepts[first] < timeout_cycles or edges[1][1] >= accepts[after]:
            errors.append("unit %d silent from %d to %d, expected after %d and before %d"
                          % (unit, edges[0][1], edges[1][1], accepts[first] + timeout_cycles,
                             accepts[after]))
    if expected.get("silent_windows") is not None:
        wanted = {unit for unit, _first, _after in expected["silent_windows"]}
        others = sorted({u for u, _v, _c in result["silent"]} - wanted)
        if expected["silent_windows"] and others:
            errors.append("units %s went silent" % others)

    for event, before in expected.get("release_before", []):
        cycles = [c for _s, e, c in result["releases"] if e == event]
        if not cycles or event not in result["accepts"] \
                or cycles[0] - result["accepts"][event] >= before:
            errors.append("event %d not released within %d cycles of its accept"
                          % (event, before))

    if errors:
        print("FAIL %s" % os.path.basename(folder))
        for e in errors[:20]:
            print("  " + e)
        return False
    print("PASS %s: %d packets, %d releases" % (os.path.basename(folder),
                                                len(packets), len(released)))
    return True


def corrupt(folder):
    path = os.path.join(folder, "stimulus.txt")
    with open(path) as f:
        lines = f.read().split("\n")
    for k, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 4 and fields[1] == "frame" and fields[2] == "0":
            word = int(fields[4 + 13], 16)
            fields[4 + 13] = "%04x" % (word - 1)
            lines[k] = " ".join(fields)
            break
    with open(path, "w") as f:
        f.write("\n".join(lines))


def main(argv):
    if len(argv) == 3 and argv[1] == "corrupt":
        corrupt(argv[2])
        return 0
    if len(argv) == 3 and argv[1] == "generate":
        for make in CASES:
            make().write(argv[2])
        return 0
    if len(argv) == 3 and argv[1] == "check":
        return 0 if check(argv[2]) else 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
