# ============================================================================
# gen_commission.py : link commissioning cases of the testbench
# ============================================================================
"""Cases of the long scan and the training record.

The scan registers are read beside the accesses of the board model. The
board model plays the events, the run enable and the resets, and this module
adds the scan accesses, whose replies come from the window predictions of
link_scan. A refused write changes nothing, so it stays out of the board
model, and a run enable that is taken goes into it.

The tap time of a scan is known only roughly: a tap inside the window waits
for the comma of an idle word, one outside it for a comma in random bits.
Reads are therefore placed only where the state is certain: at the start,
after a bound on the whole scan, and after a cut. The bounds are
FRAME_TAP_BOUND_NS and LINK_TAP_BOUND_NS a tap, about twice the expected
tap time of ardeer-srp Specification, section 10.4.
"""

from dataclasses import dataclass

import board_timing as bt
import gen_cases as kit
import gen_test_messages as tm
import link_scan as ls
import srp_model as srp

SCAN_K = 4
FRAME_TAP_BOUND_NS = 1000.0
LINK_TAP_BOUND_NS = 1800.0
RETRAIN_NS = 40000.0               # scan end to the lane trained and locked
GROUP_RELOCK_NS = 40000.0          # group reset to its lanes locked
REQUEST_GAP_NS = 3000.0
TABLE_READ_NS = bt.REQUEST_NS + 64 * bt.COMMAND_NS + 2000.0

REG_SCAN_CONTROL = 0x100D
REG_TEST_CONTROL = 0x100E
REG_SCAN_STATUS = 0x1046
REG_TRAIN_RECORD = 0x1140
REG_SCAN_TABLE = 0x1200
ACCEPTS_COUNTED = srp.REG_CORE_COUNTERS + 0
FRAME_SKEWS = [-20 * n for n in range(51)] + [20 * n for n in range(1, 51)]
LINK_PHASES = range(0, 4166, 50)
ALL_FRAMES = (1 << srp.UNITS) - 1
ALL_LINKS = 0x1F
END_LIMIT_NS = 700000


# ============================================================================
# Accesses
# ============================================================================
@dataclass
class Access:
    t: float
    op: str
    addr: int
    data: int = 0
    check: tuple = ("reg", 0, 0)   # see expected_line
    order: int = 0

    def stimulus_line(self):
        text = "reg %d %s %04x" % (self.t, self.op, self.addr)
        return text + (" %08x" % self.data if self.op == "w" else "")

    def expected_line(self, position):
        kind = self.check[0]
        if kind == "reg":
            return "reg %04x %02x %08x" % (self.addr, self.check[1], self.check[2])
        if kind == "mask":
            return "reg_mask %04x 00 %08x %08x" % (self.addr, self.check[1], self.check[2])
        if kind == "within":
            return "reg_within %04x 00 %08x %08x" % (self.addr, self.check[1], self.check[2])
        if kind == "near":
            return "reg_near %04x 00 %d %d %d" % (self.addr, position[id(self.check[1])],
                                                  self.check[2], self.check[3])
        if kind == "scan":
            low, high, reference = self.check[1:]
            text = "reg_scan %04x 00 %s %s" % (self.addr, entry_text(low), entry_text(high))
            return text if reference is None else text + " %d" % position[id(reference)]
        raise bt.CaseError("unknown check %r" % (self.check,))


def entry_text(entry):
    if entry == ls.NONZERO:
        return "nz"
    if entry == ls.ANY:
        raise bt.CaseError("scan entry without a prediction")
    return "%04x" % entry


class Plan:
    """The scan accesses of one case, in the order they are added."""

    def __init__(self, case):
        self.case = case
        self.accesses = []
        self.polls = []                 # (t, [(address, value or None)])
        self.messages = []              # msg lines beside the board model's

    def add(self, t, op, addr, data=0, check=("reg", 0, 0), order=0):
        access = Access(float(int(t)), op, addr, data, check, order)
        self.accesses.append(access)
        return access

    def read(self, t, addr, value, order=0):
        return self.add(t, "r", addr, check=("reg", srp.STATUS_OK, value), order=order)

    def masked(self, t, addr, mask, value, order=0):
        return self.add(t, "r", addr, check=("mask", mask, value & mask), order=order)

    def start(self, t, lane, k=SCAN_K, status=srp.STATUS_OK, order=0):
        return self.add(t, "w", REG_SCAN_CONTROL, ls.control_word(lane, k),
                        ("reg", status, 0), order)

    def abort(self, t, order=0):
        return self.add(t, "w", REG_SCAN_CONTROL, 0, ("reg", srp.STATUS_OK, 0), order)

    def running(self, t, lane, k=SCAN_K):
        return self.masked(t, REG_SCAN_STATUS, ls.STATUS_FIELDS_NO_TAP,
                           ls.status_word(ls.RUNNING, lane, k))

    def record(self, t, lane):
        value = ls.training_record(lane, self.case.windows[lane]).word()
        return self.masked(t, REG_TRAIN_RECORD + lane, ls.FIELDS_MASK, value)

    def retrained(self, t, lane, before, trainings=1):
        return self.add(t, "r", REG_TRAIN_RECORD + lane,
                        check=("near", before, trainings << 24, trainings << 24))

    def poll(self, t, checks):
        """One request from inside a core reset, sent again after every
        core down reply, each address with its value or None."""
        kit.require(len(checks) <= bt.REQUEST_COMMANDS, "poll of %d addresses" % len(checks))
        self.polls.append((float(int(t)), list(checks)))

    def table(self, t, entries, reference=None):
        for j, (low, high) in enumerate(ls.table_pairs(entries)):
            self.add(t, "r", REG_SCAN_TABLE + j, check=("scan", low, high, reference))


# ============================================================================
# Scenario
# ============================================================================
class CommissionCase(kit.Scenario):
    def __init__(self, name, seed, title, **cfg_changes):
        super().__init__(name, seed, title, **cfg_changes)
        self.spec.end_limit_ns = END_LIMIT_NS
        self.windows = {}
        self.scan = Plan(self)
        self.lines = []                # expected lines beside the replies

    def window(self, lane, win):
        """Give the lane its window, with a skew or phase that keeps the
        input register's own bad taps out of it."""
        name = ls.lane_name(lane)
        offset = ls.clean_offset(lane, win, FRAME_SKEWS if ls.is_frame(lane) else LINK_PHASES)
        self.windows[lane] = win
        self.spec.options += [win.option(lane), "skew_ps %s %d" % (name, offset)]


def scan_bound(lane):
    taps = ls.scan_limit(lane) + 1
    return taps * (FRAME_TAP_BOUND_NS if ls.is_frame(lane) else LINK_TAP_BOUND_NS)


def released_by(run):
    """Time after which no event of the first passes is outstanding."""
    ends = [end for _, end in run._reserved()]
    ships = [ev.daq_end for ev in run.events if ev.delivered]
    return max(ends + ships + [0.0])


def quiet_between(run, first, last):
    """No event outstanding, no accept and no fragment on the wire between
    the two times, which is what a scan must see."""
    for accept, end in run._reserved():
        kit.require(end + bt.MARGIN_NS <= first or accept >= last + bt.MARGIN_NS,
                    "event of %.0f ns outstanding during the scan" % accept)
    for ev in run.events:
        if ev.delivered:
            kit.require(ev.daq_end <= first or ev.time >= last,
                        "fragment of event %d sent during the scan" % ev.number)


def stopped_after_first_run(case, high=()):
    """One event, then a stop once it is released. Returns the stop time."""
    case.accept(400, p_medium=0.1, high=list(high))
    stop = next_us(released_by(kit.run_checked(case)) + 2000.0)
    case.reg(stop, "w", srp.REG_RUN_CONTROL, 0)
    return stop


def finish(case):
    run = kit.run_checked(case)
    run.commission = list(case.scan.accesses)
    run.commission_lines = list(case.lines)
    run.commission_polls = list(case.scan.polls)
    run.commission_messages = list(case.scan.messages)
    return run


def next_us(t, step=1000.0):
    return float(int(t // step + 1) * step)


# ============================================================================
# Cases
# ============================================================================
def scan_and_second_run(case, lane, first_run_bx=(400, 800), unit_high=None):
    """A run, a stop, a whole scan of the lane with the accesses around it,
    a second run. Returns the run and the time of the second resync."""
    plan = case.scan
    high = [unit_high] if unit_high else []
    for bx in first_run_bx:
        case.accept(bx, p_medium=0.1, high=high)
    draft = kit.run_checked(case)

    before = plan.record(3000, lane)
    stop = next_us(released_by(draft) + 2000.0)
    case.reg(stop, "w", srp.REG_RUN_CONTROL, 0)

    start = stop + 5000.0
    plan.start(start, lane)
    plan.running(start, lane)
    locked = ALL_FRAMES & ~(1 << lane) if ls.is_frame(lane) else ALL_FRAMES
    links = ALL_LINKS & ~(1 << (lane - ls.FLAG_LANE)) if not ls.is_frame(lane) else ALL_LINKS
    plan.read(start + REQUEST_GAP_NS, srp.REG_FRAME_LOCKED, locked)
    plan.read(start + REQUEST_GAP_NS, srp.REG_LINK_STATUS, links)
    plan.masked(start + REQUEST_GAP_NS, srp.REG_STATUS, 0x1F, 0)
    plan.read(start + REQUEST_GAP_NS, ACCEPTS_COUNTED, len(first_run_bx))

    done = next_us(start + scan_bound(lane))
    plan.read(done, REG_SCAN_STATUS, ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane)))
    plan.read(done, ACCEPTS_COUNTED, len(first_run_bx))
    plan.table(done + REQUEST_GAP_NS, ls.scan_entries(lane, case.windows[lane], SCAN_K))

    after = next_us(max(done + RETRAIN_NS, done + REQUEST_GAP_NS + TABLE_READ_NS))
    plan.retrained(after, lane, before)
    plan.read(after, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.read(after, srp.REG_LINK_STATUS, ALL_LINKS)
    plan.read(after, REG_SCAN_STATUS, ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane)))

    enable = after + REQUEST_GAP_NS
    case.reg(enable, "w", srp.REG_RUN_CONTROL, 1)
    resync_bx = int((enable + 8000.0) // bt.BX_NS)
    case.spec.resyncs.append(resync_bx)
    for offset in (400, 800):
        case.accept(resync_bx + offset, p_medium=0.1, high=high)
    run = finish(case)
    quiet_between(run, start, done)
    return run


def case_scan_frame_lane():
    case = CommissionCase("scan_frame_lane", 301, "Long scan of frame lane 14 with "
                          "taps 30 to 70 good, between two runs", board_id=0x51)
    case.window(14, ls.window(30, 70))
    # unit 14 is tower (2, 2), read in full in both runs
    run = scan_and_second_run(case, 14, unit_high=(2, 2))
    return case, run


def case_scan_flag_lane():
    case = CommissionCase("scan_flag_lane", 302, "Long scan of the tower-flag lane "
                          "with taps 16 to 100 good", board_id=0x52)
    case.window(ls.FLAG_LANE, ls.window(16, 100))
    run = scan_and_second_run(case, ls.FLAG_LANE)
    kit.require(kit.forced_count(run) == 0, "own flags missing in a run")
    return case, run


def case_scan_neighbor_west():
    case = CommissionCase("scan_neighbor_west", 303, "Long scan of the west input "
                          "with taps 40 to 127 good", board_id=0x53)
    west = ls.NEIGHBOR_LANES["nbr_w"]
    case.window(west, ls.window(40, 127))
    run = scan_and_second_run(case, west)
    kit.require(kit.forced_count(run) == 0, "west parts missing in a run")

    # the relock while stopped clears the west configuration
    last = max(a.t for a in case.scan.accesses)
    case.scan.read(last, srp.REG_CONFIG_STATUS, kit.AGREED & 0x00FFFFFF)
    run.commission = list(case.scan.accesses)
    return case, run


def case_scan_refused():
    case = CommissionCase("scan_refused", 304, "Scan starts refused while a run "
                          "can use the lane, then taken", board_id=0x54)
    plan = case.scan
    lane = 9
    case.window(lane, ls.window(20, 60))
    refused = srp.STATUS_REFUSED
    idle = ls.status_word(ls.IDLE)

    # running, then waiting for the resync after a stop and a new run enable
    plan.start(3000, lane, status=refused)
    stop = stopped_after_first_run(case)
    case.reg(stop + 5000.0, "w", srp.REG_RUN_CONTROL, 1)
    plan.start(stop + 10000.0, lane, status=refused)
    resync_bx = int((stop + 16000.0) // bt.BX_NS)
    case.spec.resyncs.append(resync_bx)

    # stopped with an event held by its late frame
    plan_late = case.accept(resync_bx + 400, p_medium=0.1, medium=[(0, 5)])
    plan_late.frame_delay[5] = 25000.0
    draft = kit.run_checked(case)
    late = draft.events[-1]
    stop = next_us(late.time + 3000.0)
    case.reg(stop, "w", srp.REG_RUN_CONTROL, 0)
    held = stop + 5000.0
    kit.require(late.release > held + bt.MARGIN_NS + bt.REG_LATENCY_NS,
                "late event released before the refused start")
    plan.start(held, lane, status=refused)
    plan.start(held + REQUEST_GAP_NS, 29, status=refused)
    plan.start(held + REQUEST_GAP_NS, lane, k=21, status=refused)
    plan.read(held + REQUEST_GAP_NS, REG_SCAN_STATUS, idle)
    for j in (0, 31, 63):
        plan.read(held + REQUEST_GAP_NS, REG_SCAN_TABLE + j, 0xFFFFFFFF)

    # released: taken, and a second start refused while it runs
    start = next_us(released_by(draft) + 3000.0)
    plan.start(start, lane)
    plan.start(start + REQUEST_GAP_NS, 3, status=refused)
    plan.running(start + REQUEST_GAP_NS, lane)
    done = next_us(start + scan_bound(lane))
    plan.read(done, REG_SCAN_STATUS, ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane)))
    plan.table(done + REQUEST_GAP_NS, ls.scan_entries(lane, case.windows[lane], SCAN_K))
    run = finish(case)
    late = run.events[-1]
    kit.require(late.delivered and held + bt.MARGIN_NS + bt.REG_LATENCY_NS < late.release < start,
                "late event not held over the refused start alone")
    quiet_between(run, start, done)
    return case, run


def case_run_refused_in_scan():
    case = CommissionCase("run_refused_in_scan", 305, "Run enable refused during a "
                          "scan and the test mode, and met by a scan start in one "
                          "request", board_id=0x55)
    plan = case.scan
    lane = 2
    case.window(lane, ls.window(10, 50))
    refused = srp.STATUS_REFUSED

    # during a scan
    start = stopped_after_first_run(case) + 5000.0
    plan.start(start, lane)
    plan.add(start + REQUEST_GAP_NS, "w", srp.REG_RUN_CONTROL, 1, ("reg", refused, 0))
    plan.read(start + REQUEST_GAP_NS, srp.REG_RUN_CONTROL, 0)
    done = next_us(start + scan_bound(lane))
    plan.read(done, REG_SCAN_STATUS, ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane)))

    # during the test mode
    test = done + REQUEST_GAP_NS
    plan.add(test, "w", REG_TEST_CONTROL, 1, ("reg", srp.STATUS_OK, 1))
    plan.add(test, "w", srp.REG_RUN_CONTROL, 1, ("reg", refused, 0))
    plan.add(test, "w", REG_TEST_CONTROL, 0, ("reg", srp.STATUS_OK, 0))

    # The mode is set over the two commands after its write, so each output
    # starts at most two test messages, or none behind a configuration
    # message, from sequence 0 of the core reset.
    set_ns = 2 * bt.COMMAND_NS
    most = int(set_ns // tm.SLOT_NS) + 1
    kit.require(most == 2, "test mode set for %.0f ns" % set_ns)
    case.lines += ["test_out %s 0 0 %d" % (lane, most) for lane in tm.LANES]

    # scan start first: taken, run enable refused, then an abort
    pair = test + REQUEST_GAP_NS
    plan.start(pair, lane, order=-2)
    plan.add(pair, "w", srp.REG_RUN_CONTROL, 1, ("reg", refused, 0), order=-1)
    plan.abort(pair + REQUEST_GAP_NS)
    plan.masked(pair + REQUEST_GAP_NS, REG_SCAN_STATUS, ls.STATUS_FIELDS_NO_TAP,
                ls.status_word(ls.CUT, lane, SCAN_K, cause=ls.CAUSE_ABORT))

    # run enable first: taken, scan start refused
    enable = next_us(pair + REQUEST_GAP_NS + RETRAIN_NS)
    case.reg(enable, "w", srp.REG_RUN_CONTROL, 1)
    plan.start(enable, lane, status=refused, order=1)
    resync_bx = int((enable + 8000.0) // bt.BX_NS)
    case.spec.resyncs.append(resync_bx)
    case.accept(resync_bx + 400, p_medium=0.3, high=[(0, 2)])
    run = finish(case)
    quiet_between(run, start, pair + REQUEST_GAP_NS)
    return case, run


def case_scan_cut_group_reset():
    case = CommissionCase("scan_cut_group_reset", 306, "Scan of lane 14 cut by a "
                          "reset of group 2", board_id=0x56)
    plan = case.scan
    lane = 14
    win = ls.window(30, 70)
    case.window(lane, win)

    # about tap 45 at half the bound a tap
    start = stopped_after_first_run(case, [(2, 2)]) + 5000.0
    plan.start(start, lane)
    cut = start + 45 * FRAME_TAP_BOUND_NS / 2
    case.reg(cut, "w", srp.REG_GROUP_RESET, 1 << ls.group_of(lane))
    after = next_us(cut + REQUEST_GAP_NS)
    status = plan.masked(after, REG_SCAN_STATUS, ls.STATUS_FIELDS_NO_TAP,
                         ls.status_word(ls.CUT, lane, SCAN_K, cause=ls.CAUSE_GROUP))
    plan.add(after, "r", REG_SCAN_STATUS,
             check=("within", ls.status_word(ls.CUT, lane, SCAN_K, 15, ls.CAUSE_GROUP),
                    ls.status_word(ls.CUT, lane, SCAN_K, 95, ls.CAUSE_GROUP)))
    plan.table(after + REQUEST_GAP_NS, ls.scan_entries(lane, win, SCAN_K), status)

    relocked = next_us(cut + GROUP_RELOCK_NS + TABLE_READ_NS)
    plan.read(relocked, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.start(relocked + REQUEST_GAP_NS, lane)
    done = next_us(relocked + REQUEST_GAP_NS + scan_bound(lane))
    plan.read(done, REG_SCAN_STATUS, ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane)))
    plan.table(done + REQUEST_GAP_NS, ls.scan_entries(lane, win, SCAN_K))
    run = finish(case)
    quiet_between(run, start, done)
    return case, run


def test_out_lines(set_ns, reply_ns, stop_ns, last_ns):
    """test_out lines of the four outputs with the mode set by a request
    at set_ns, answered by reply_ns, and ended between stop_ns and last_ns."""
    low = max(0, int((stop_ns - reply_ns - 2 * tm.SLOT_NS) // tm.SLOT_NS))
    high = int(-(-(last_ns - set_ns + 2 * tm.SLOT_NS) // tm.SLOT_NS))
    return ["test_out %s 0 %d %d" % (lane, low, high) for lane in tm.LANES]


def case_scan_cut_core_reset():
    case = CommissionCase("scan_cut_core_reset", 309, "Core reset during a scan "
                          "of the tower-flag lane with the test mode set", board_id=0x59)
    plan = case.scan
    lane = ls.FLAG_LANE
    case.window(lane, ls.window(16, 100))

    start = stopped_after_first_run(case) + 5000.0
    plan.start(start, lane)
    plan.running(start, lane)

    # test mode set in mid-scan, ended by the core reset alone
    test = start + 20000.0
    plan.add(test, "w", REG_TEST_CONTROL, 1, ("reg", srp.STATUS_OK, 1))
    plan.read(test, REG_TEST_CONTROL, 1)
    reset = next_us(test + 20000.0)
    kit.require(reset < start + scan_bound(lane) / 4, "core reset after the scan")
    case.spec.resets.append(("core", int(reset), int(bt.CORE_RESET_MAX_NS + bt.LINK_RELOCK_NS)))
    case.lines += test_out_lines(test, test + bt.REQUEST_NS + 2 * bt.COMMAND_NS,
                                 reset, reset + bt.REG_EXECUTE_NS)

    # First reply after the table is cleared. The poll is kept short, since
    # a request of core down replies takes about 0.35 us a command and one
    # of them must fall in the 6.4 us sweep.
    plan.poll(reset + 300, [(REG_SCAN_STATUS, ls.status_word(ls.IDLE)), (REG_TEST_CONTROL, 0),
                            (REG_SCAN_TABLE, 0xFFFFFFFF), (REG_SCAN_TABLE + 63, 0xFFFFFFFF)])
    table = next_us(reset + bt.CORE_DOWN_MAX_NS + bt.REG_LATENCY_NS)
    for j in range(1, 63):
        plan.read(table, REG_SCAN_TABLE + j, 0xFFFFFFFF)

    relocked = next_us(reset + bt.CORE_RESET_MAX_NS + RETRAIN_NS)
    plan.read(relocked, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.read(relocked, srp.REG_LINK_STATUS, ALL_LINKS)
    for index in range(ls.TRAINED_LANES):
        plan.masked(relocked, REG_TRAIN_RECORD + index, 0xFF000000, 1 << 24)
    plan.masked(relocked, REG_TRAIN_RECORD + lane, ls.FIELDS_MASK,
                ls.training_record(lane, case.windows[lane]).word())
    plan.read(relocked, REG_SCAN_STATUS, ls.status_word(ls.IDLE))
    plan.read(relocked, REG_TEST_CONTROL, 0)
    run = finish(case)
    quiet_between(run, start, reset + bt.CORE_DOWN_MAX_NS)
    return case, run


def case_scan_clock_stopped():
    case = CommissionCase("scan_clock_stopped", 310, "Scan of lane 8 refused while "
                          "the group 1 clock is stopped, then cut by a second stop",
                          board_id=0x5A)
    plan = case.scan
    lane = 8
    group = ls.group_of(lane)
    win = ls.window(24, 64)
    case.window(lane, win)

    # start refused while the clock is stopped
    first_stop = stopped_after_first_run(case) + 5000.0
    case.spec.resets.append(("group%d" % group, int(first_stop), 10000))
    refused = first_stop + bt.GROUP_DETECT_NS + REQUEST_GAP_NS
    plan.start(refused, lane, status=srp.STATUS_REFUSED)
    plan.read(refused, REG_SCAN_STATUS, ls.status_word(ls.IDLE))
    plan.read(refused, REG_SCAN_TABLE, 0xFFFFFFFF)

    # about tap 30 at half the bound a tap
    start = next_us(first_stop + 10000.0 + GROUP_RELOCK_NS)
    plan.read(start, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.start(start + REQUEST_GAP_NS, lane)
    plan.running(start + REQUEST_GAP_NS, lane)
    cut = next_us(start + REQUEST_GAP_NS + 30 * FRAME_TAP_BOUND_NS / 2)

    # the cut and its measured taps are read while the clock is still stopped
    after = cut + bt.GROUP_DETECT_NS + REQUEST_GAP_NS
    length = int(after + REQUEST_GAP_NS + TABLE_READ_NS + 5000.0 - cut)
    case.spec.resets.append(("group%d" % group, int(cut), length))
    status = plan.masked(after, REG_SCAN_STATUS, ls.STATUS_FIELDS_NO_TAP,
                         ls.status_word(ls.CUT, lane, SCAN_K, cause=ls.CAUSE_GROUP))
    plan.add(after, "r", REG_SCAN_STATUS,
             check=("within", ls.status_word(ls.CUT, lane, SCAN_K, 15, ls.CAUSE_GROUP),
                    ls.status_word(ls.CUT, lane, SCAN_K, 60, ls.CAUSE_GROUP)))
    plan.table(after + REQUEST_GAP_NS, ls.scan_entries(lane, win, SCAN_K), status)

    relocked = next_us(cut + length + GROUP_RELOCK_NS)
    plan.read(relocked, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.add(relocked, "r", REG_SCAN_STATUS, check=("near", status, 0, 0))
    run = finish(case)
    quiet_between(run, first_stop, relocked)
    return case, run


COUNTED_LANES = (0, 14, ls.NEIGHBOR_LANES["nbr_n"])
SAMPLED_TABLE = (0, 14, 15, 35, 36, 47, 48, 63)
TEST_BURST = 16


def read_commission(plan, t, reference=None, records=None, counts=0, status=0, entries=None):
    """The commissioning registers at t: the four single registers, the 29
    records, the 24 latched counts, the error counts of a few lanes and a
    sample of the table. The first set is checked against the scan's status
    and table, every later one against the first, with the records allowed
    to gain the trainings given per lane as (low, high). Returns the set."""
    found = {}
    if reference is None:
        found["status"] = plan.read(t, REG_SCAN_STATUS, status)
    else:
        found["status"] = plan.add(t, "r", REG_SCAN_STATUS, check=("near", reference["status"], 0, 0))
    plan.read(t, REG_SCAN_CONTROL, 0)
    plan.read(t, REG_TEST_CONTROL, 0)
    plan.read(t, tm.REG_TEST_LATCH, 0)
    for lane in range(ls.TRAINED_LANES):
        if reference is None:
            found["record", lane] = plan.add(t, "r", REG_TRAIN_RECORD + lane, check=("mask", 0, 0))
        else:
            low, high = (records or {}).get(lane, (0, 0))
            found["record", lane] = plan.add(t, "r", REG_TRAIN_RECORD + lane,
                                             check=("near", reference["record", lane], low << 24, high << 24))
    for n in range(len(tm.LANES)):
        for k, value in enumerate((counts, 0, 0, 0, 0, 0)):
            plan.read(t, tm.REG_TEST_COUNTS + 6 * n + k, value)
    for lane in COUNTED_LANES:
        plan.read(t, tm.REG_CODE_ERRORS + lane, 0)
        plan.read(t, tm.REG_DISPARITY_ERRORS + lane, 0)
    for j in SAMPLED_TABLE:
        if reference is None:
            low, high = ls.table_pairs(entries)[j]
            found["table", j] = plan.add(t, "r", REG_SCAN_TABLE + j, check=("scan", low, high, None))
        else:
            found["table", j] = plan.add(t, "r", REG_SCAN_TABLE + j, check=("near", reference["table", j], 0, 0))
    return found


def commission_read_end(t):
    """Reply of the last request of a set, with the counter block reads at
    2 us each (measured 1.4 us)."""
    commands = 4 + ls.TRAINED_LANES + 24 + 2 * len(COUNTED_LANES) + len(SAMPLED_TABLE)
    return next_us(t + 2 * bt.REQUEST_NS + commands * bt.COMMAND_NS + 2 * len(COUNTED_LANES) * 2000.0)


def case_commission_resets():
    case = CommissionCase("commission_resets", 311, "Commissioning registers after "
                          "a group, system, receive and core reset in mid-traffic",
                          board_id=0x5B)
    plan = case.scan
    lane = 14
    win = ls.window(30, 70)
    case.window(lane, win)

    # a done scan and latched test message counts to keep
    start = stopped_after_first_run(case, [(2, 2)]) + 5000.0
    plan.start(start, lane)
    for name in tm.LANES:
        plan.messages += tm.lane_lines(name, tm.TestLane(TEST_BURST), start + 5000.0)
    done = next_us(start + scan_bound(lane))
    final = ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane))
    plan.add(done, "w", tm.REG_TEST_LATCH, 1, ("reg", srp.STATUS_OK, 0))
    reference = read_commission(plan, done, counts=TEST_BURST, status=final,
                                entries=ls.scan_entries(lane, win, SCAN_K))

    # second run, each reset between its events
    enable = commission_read_end(done)
    case.reg(enable, "w", srp.REG_RUN_CONTROL, 1)
    resync_bx = int((enable + 8000.0) // bt.BX_NS)
    case.spec.resyncs.append(resync_bx)
    case.accept(resync_bx + 400, p_medium=0.02)
    group = next_us(released_by(kit.run_checked(case)) + 2000.0)

    # group 0 reset: its records gain a training once the lanes retrain
    case.reg(group, "w", srp.REG_GROUP_RESET, 1)
    read_commission(plan, group, reference, counts=TEST_BURST)
    retrained = {index: (0, 1) for index in range(6)}
    sys_start = commission_read_end(group) + 1000.0
    case.accept(int(sys_start // bt.BX_NS) - 400, p_medium=0.02, high=[(0, 1)])
    kit.require(sys_start > group + GROUP_RELOCK_NS, "group 0 not relocked before the system reset")

    # system reset, read once the control port answers again
    case.spec.resets.append(("sys", int(sys_start), 2000))
    after_sys = next_us(sys_start + 2000.0 + bt.SYS_RECOVERY_NS + 1000.0)
    read_commission(plan, after_sys, reference, {**retrained}, counts=TEST_BURST)
    retrained = {index: (1, 1) for index in range(6)}

    ethrx = commission_read_end(after_sys) + 1000.0
    case.accept(int(ethrx // bt.BX_NS) - 300, p_medium=0.02)
    case.spec.resets.append(("ethrx1", int(ethrx), 2000))
    after_ethrx = next_us(ethrx + 2000.0 + bt.ETHRX_RECOVERY_NS + 1000.0)
    read_commission(plan, after_ethrx, reference, retrained, counts=TEST_BURST)

    # core reset, everything back to its reset value
    draft = kit.run_checked(case)
    core = max(commission_read_end(after_ethrx), next_us(released_by(draft) + 2000.0))
    case.spec.resets.append(("core", int(core), int(bt.CORE_RESET_MAX_NS + bt.LINK_RELOCK_NS)))
    plan.poll(core + 300, [(REG_SCAN_STATUS, ls.status_word(ls.IDLE)), (REG_TEST_CONTROL, 0),
                           (tm.REG_TEST_COUNTS, 0), (REG_SCAN_TABLE + 15, 0xFFFFFFFF)])
    cleared = next_us(core + bt.CORE_DOWN_MAX_NS + bt.REG_LATENCY_NS)
    plan.read(cleared, REG_SCAN_STATUS, ls.status_word(ls.IDLE))
    plan.read(cleared, REG_SCAN_CONTROL, 0)
    plan.read(cleared, REG_TEST_CONTROL, 0)
    plan.read(cleared, tm.REG_TEST_LATCH, 0)
    for k in range(24):
        plan.read(cleared, tm.REG_TEST_COUNTS + k, 0)
    for j in SAMPLED_TABLE:
        plan.read(cleared, REG_SCAN_TABLE + j, 0xFFFFFFFF)
    relocked = next_us(max(core + bt.CORE_RESET_MAX_NS + RETRAIN_NS,
                           cleared + bt.REQUEST_NS + 36 * bt.COMMAND_NS + 1000.0))
    for index in range(ls.TRAINED_LANES):
        plan.masked(relocked, REG_TRAIN_RECORD + index, 0xFF000000, 1 << 24)
    for index in COUNTED_LANES:
        plan.read(relocked, tm.REG_CODE_ERRORS + index, 0)
        plan.read(relocked, tm.REG_DISPARITY_ERRORS + index, 0)
    run = finish(case)
    quiet_between(run, start, done)
    return case, run


def case_scan_abort():
    case = CommissionCase("scan_abort", 307, "Abort writes while idle, in mid-scan "
                          "and after done", board_id=0x57)
    plan = case.scan
    lane = 20
    win = ls.window(0, 40)
    case.window(lane, win)
    idle = stopped_after_first_run(case) + 5000.0
    plan.abort(idle)
    plan.read(idle, REG_SCAN_STATUS, ls.status_word(ls.IDLE))
    plan.read(idle, REG_SCAN_TABLE, 0xFFFFFFFF)

    start = idle + 5000.0
    plan.start(start, lane)
    middle = start + 30 * FRAME_TAP_BOUND_NS / 2
    plan.abort(middle)
    status = plan.masked(middle, REG_SCAN_STATUS, ls.STATUS_FIELDS_NO_TAP,
                         ls.status_word(ls.CUT, lane, SCAN_K, cause=ls.CAUSE_ABORT))
    plan.table(middle + REQUEST_GAP_NS, ls.scan_entries(lane, win, SCAN_K), status)

    again = next_us(middle + REQUEST_GAP_NS + TABLE_READ_NS + RETRAIN_NS)
    plan.read(again, srp.REG_FRAME_LOCKED, ALL_FRAMES)
    plan.start(again, lane)
    done = next_us(again + scan_bound(lane))
    final = ls.status_word(ls.DONE, lane, SCAN_K, ls.scan_limit(lane))
    plan.read(done, REG_SCAN_STATUS, final)
    plan.abort(done + REQUEST_GAP_NS)
    plan.read(done + REQUEST_GAP_NS, REG_SCAN_STATUS, final)
    plan.table(done + 2 * REQUEST_GAP_NS, ls.scan_entries(lane, win, SCAN_K))
    run = finish(case)
    quiet_between(run, start, done)
    return case, run


def case_training_record():
    case = CommissionCase("training_record", 308, "Training records of windows on "
                          "one frame lane a group, the north input and a split "
                          "window on the tower-flag lane", board_id=0x58)
    windows = {3: ls.window(8, 40), 10: ls.window(44, 90), 13: ls.window(0, 13, 60, 80),
               22: ls.window(20, 21), ls.NEIGHBOR_LANES["nbr_n"]: ls.window(24, 90),
               ls.FLAG_LANE: ls.window(0, 30, 88, 127)}
    for lane, win in windows.items():
        case.window(lane, win)
    case.accept(400, p_medium=0.3)
    case.accept(800, p_medium=0.3, high=[(0, 3), (1, 4), (3, 4)])
    # one training each since the core reset of the start-up
    for lane, win in windows.items():
        case.scan.read(5000, REG_TRAIN_RECORD + lane, ls.training_record(lane, win).word(1))
    run = finish(case)
    flag = ls.training_record(ls.FLAG_LANE, windows[ls.FLAG_LANE])
    kit.require((flag.first, flag.last, flag.tap) == (11, 15, 104), "split window record")
    return case, run


CASES = [case_scan_frame_lane, case_scan_refused, case_run_refused_in_scan,
         case_scan_cut_group_reset, case_scan_abort, case_training_record,
         case_scan_flag_lane, case_scan_neighbor_west, case_scan_cut_core_reset,
         case_scan_clock_stopped, case_commission_resets]


# ============================================================================
# Case files
# ============================================================================
def _line_time(line):
    fields = line.split()
    if fields[0] in ("accept", "bc0", "resync"):
        return int(fields[1]) * bt.BX_NS
    if fields[0] in ("msg", "reset"):
        return float(fields[2])
    return float(fields[1])


TIMED = ("accept", "bc0", "resync", "msg", "reg", "poll", "reset", "pause")


def merged_lines(run, stimulus, expected):
    """Stimulus and expected lines with the scan accesses placed among the
    board model's accesses in time order."""
    accesses = getattr(run, "commission", None)
    if not accesses:
        return stimulus, expected
    expected = expected + getattr(run, "commission_lines", [])
    for t, checks in getattr(run, "commission_polls", []):
        stimulus = stimulus + ["poll %d %s" % (t, " ".join("%04x" % a for a, _ in checks))]
        expected = expected + ["poll %04x %s" % (a, "????????" if v is None else "%08x" % v)
                               for a, v in checks]
    stimulus = stimulus + getattr(run, "commission_messages", [])
    own = [line for line in stimulus if line.startswith("reg ")]
    own_expected = [line for line in expected if line.split()[0].startswith("reg")]
    kit.require(len(own) == len(own_expected) and
                all(line.startswith("reg ") for line in own_expected),
                "board model replies do not pair with its accesses")

    items = [(_line_time(line), 0, n, line, reply) for n, (line, reply) in enumerate(zip(own, own_expected))]
    items += [(a.t, a.order, len(own) + n, a.stimulus_line(), a) for n, a in enumerate(accesses)]
    items.sort(key=lambda item: item[:3])
    position = {id(item[4]): n for n, item in enumerate(items) if isinstance(item[4], Access)}
    replies = [item[4] if isinstance(item[4], str) else item[4].expected_line(position) for item in items]

    # every access is served by the control port in time
    queue = [(item[0], None, None, None) for item in items]
    starts, port_end = bt.control_queue(queue)
    for (t, _, _, line, _), begin in zip(items, starts):
        kit.require(begin <= t + bt.QUEUE_SLACK_NS or line.split()[3].startswith("12"),
                    "access %s waits for the control port until %.0f ns" % (line, begin))

    head = [line for line in stimulus if line.split()[0] not in TIMED]
    timed = [line for line in stimulus if line.split()[0] in TIMED and not line.startswith("reg ")]
    timed += [item[3] for item in items]
    timed.sort(key=_line_time)
    end = max(float(kit.end_time(run)), port_end + 10000.0, max(a.t for a in accesses) + 10000.0)
    end = int(-(-end // 1000)) * 1000
    head = ["option end_ns %d" % end if line.startswith("option end_ns ") else line for line in head]

    first = min(n for n, line in enumerate(expected) if line.startswith("reg")) if own_expected else len(expected)
    rest = [line for line in expected if not line.startswith("reg")]
    first = min(first, len(rest))
    return head + timed, rest[:first] + replies + rest[first:]
