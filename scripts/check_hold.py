#!/usr/bin/env python3
# ============================================================================
# check_hold.py : hold margins of a routed design per clock
# ============================================================================

import argparse
import bisect
import heapq
import re
import sys
from collections import defaultdict

from check_crossings import ASYNC, CheckError, load_netlist, load_report

# ============================================================================
# Figures
# ============================================================================
# Skew between any two sinks of one clock net. nextpnr gives the global clock
# network zero delay, so this figure is ASSUMED, not taken from the tool.
CLOCK_SKEW_NS = 0.30   # assumed

# A launch and a capture in the same logic tile take their clock from the same
# tile clock input, so no skew is added between them.

# The nextpnr ECP5 model (0.11.1, speed 8), as written to its SDF, for reference.
# The check reads every figure per instance from the SDF of the run itself.
#   cell         pin               clock-to-out min   hold max
#   TRELLIS_FF   Q                 0.329 ns
#   TRELLIS_FF   DI                                   0.232 ns
#   TRELLIS_FF   M                                    0.231 ns
#   TRELLIS_FF   CE                                   0.116 ns
#   TRELLIS_FF   LSR                                  0.000 ns
#   TRELLIS_COMB WD, WAD (LUT RAM)                    0.278 ns
#   DP16KD       DOA, DOB          4.074, 4.246 ns
#   DP16KD       ADA, ADB                             0.005, 0.086 ns
#   DP16KD       DIA, WEA                             0.030, 0.088 ns
#   SIOLOGIC     RXDATA            0.500 ns
#   SIOLOGIC     TXDATA, LSR                          0.000 ns
# The model lists a zero setup and a positive hold for fabric DI and M, the
# reverse of most fabric flip-flops. The hold figure is used as it stands,
# which can only make the check stricter.

# Minimum arrival is found over every path, cell and route minimum delays
# from the SDF. The report alone cannot give it, because its minimum arrival
# carries the maximum route delay on every net.

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"}
HEADER = {"SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DIVIDER", "VOLTAGE",
          "PROCESS", "TEMPERATURE"}
TIMESCALE = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0}
EDGE_PARAMETER = {"TRELLIS_FF": {"": "CLKMUX"}, "DP16KD": {"A": "CLKAMUX", "B": "CLKBMUX"},
                  "TRELLIS_COMB": {"": "WCKMUX"}}


# ============================================================================
# SDF
# ============================================================================

TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()"\\])+)|(\S))')


class Lines:
    def __init__(self, text, path):
        self.path = path
        self.breaks = [m.start() for m in re.finditer("\n", text)]

    def at(self, offset):
        return f"{self.path}:{bisect.bisect_left(self.breaks, offset) + 1}"


def expressions(text, lines):
    # each item of the DELAYFILE as a nested list, headed by its offset
    stack = []
    for match in TOKEN.finditer(text):
        opening, closing, string, atom, stray = match.groups()
        if stray:
            raise CheckError(f"{lines.at(match.start())}: unparsed character {stray!r}")
        if opening:
            stack.append([match.start()])
        elif closing:
            if not stack:
                raise CheckError(f"{lines.at(match.start())}: unbalanced ')'")
            item = stack.pop()
            if len(stack) == 1:
                yield item
            elif stack:
                stack[-1].append(item)
            elif item[1:2] != ["DELAYFILE"]:
                raise CheckError(f"{lines.at(item[0])}: item outside the DELAYFILE")
        elif not stack:
            raise CheckError(f"{lines.at(match.start())}: text outside the DELAYFILE")
        else:
            stack[-1].append(string or atom)
    if stack:
        raise CheckError(f"{lines.path}: unbalanced '(' at end of file")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, where):
    for index in range(len(text) - 1, 0, -1):
        if text[index] == "/" and text[index - 1] != "\\":
            return unescape(text[:index]), text[index + 1:]
    raise CheckError(f"{where}: unparsed pin {text!r}")


def port_of(item, where):
    # plain port or (posedge port)
    if isinstance(item, str):
        return None, item
    if len(item) == 3 and item[1] in ("posedge", "negedge") and isinstance(item[2], str):
        return item[1], item[2]
    raise CheckError(f"{where}: unparsed port {item[1:]!r}")


def value_range(item, scale, where):
    # (min:typ:max) or (value) or ()
    if isinstance(item, str) or len(item) > 2:
        raise CheckError(f"{where}: unparsed value {item!r}")
    if len(item) == 1:
        return None
    try:
        numbers = [float(part) for part in item[1].split(":")]
    except ValueError:
        raise CheckError(f"{where}: unparsed value {item[1]!r}")
    if len(numbers) not in (1, 3):
        raise CheckError(f"{where}: unparsed value {item[1]!r}")
    return min(numbers) * scale, max(numbers) * scale


def delay_pair(values, scale, where):
    ranges = [value_range(v, scale, where) for v in values]
    ranges = [r for r in ranges if r is not None]
    if not ranges or len(values) > 2:
        raise CheckError(f"{where}: unparsed delay")
    return min(r[0] for r in ranges), max(r[1] for r in ranges)


class Timing:
    def __init__(self):
        self.arcs = []          # (from cell, from pin, to cell, to pin, minimum)
        self.holds = {}         # (cell, pin, clock pin, edge) -> hold maximum
        self.cell_types = {}


def load_sdf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read SDF {path}: {error}")
    first = text.lstrip()[:12]
    if not first.startswith("(DELAYFILE"):
        raise CheckError(f"{path}: not an SDF DELAYFILE")

    timing = Timing()
    scale = None
    lines = Lines(text, path)
    for item in expressions(text, lines):
        where = lines.at(item[0])
        keyword = item[1] if len(item) > 1 else None
        if keyword in HEADER:
            continue
        if keyword == "TIMESCALE":
            unit = "".join(str(part) for part in item[2:])
            if unit not in TIMESCALE:
                raise CheckError(f"{where}: unparsed TIMESCALE {unit!r}")
            scale = TIMESCALE[unit]
            continue
        if keyword != "CELL":
            raise CheckError(f"{where}: unparsed item {keyword!r}")
        if scale is None:
            raise CheckError(f"{where}: CELL before TIMESCALE")
        read_cell(item, scale, timing, where)
    if scale is None or not timing.holds:
        raise CheckError(f"{path}: no timing checks (nextpnr --sdf of the routed design?)")
    return timing


def read_cell(item, scale, timing, where):
    cell_type, instance = None, None
    for part in item[2:]:
        if isinstance(part, str):
            raise CheckError(f"{where}: unparsed text {part!r}")
        keyword = part[1]
        if keyword == "CELLTYPE":
            cell_type = part[2].strip('"')
        elif keyword == "INSTANCE":
            instance = unescape(part[2]) if len(part) > 2 else ""
        elif keyword == "DELAY":
            for block in part[2:]:
                if isinstance(block, str) or block[1] != "ABSOLUTE":
                    raise CheckError(f"{where}: unparsed DELAY block")
                for entry in block[2:]:
                    read_delay(entry, instance, scale, timing, where)
        elif keyword == "TIMINGCHECK":
            for entry in part[2:]:
                read_check(entry, instance, scale, timing, where)
        else:
            raise CheckError(f"{where}: unparsed cell item {keyword!r}")
    if instance is None or cell_type is None:
        raise CheckError(f"{where}: cell without CELLTYPE or INSTANCE")
    if instance:
        timing.cell_types[instance] = cell_type


def read_delay(entry, instance, scale, timing, where):
    if isinstance(entry, str) or len(entry) < 5:
        raise CheckError(f"{where}: unparsed delay entry")
    keyword = entry[1]
    if keyword == "INTERCONNECT":
        source = split_pin(entry[2], where)
        sink = split_pin(entry[3], where)
        minimum, _ = delay_pair(entry[4:], scale, where)
        timing.arcs.append((source[0], source[1], sink[0], sink[1], minimum))
    elif keyword == "IOPATH":
        _, source = port_of(entry[2], where)
        _, sink = port_of(entry[3], where)
        minimum, _ = delay_pair(entry[4:], scale, where)
        timing.arcs.append((instance, source, instance, sink, minimum))
    else:
        raise CheckError(f"{where}: unparsed delay entry {keyword!r}")


def read_check(entry, instance, scale, timing, where):
    if isinstance(entry, str):
        raise CheckError(f"{where}: unparsed timing check")
    keyword = entry[1]
    if keyword == "SETUPHOLD" and len(entry) == 6:
        _, pin = port_of(entry[2], where)
        edge, clock = port_of(entry[3], where)
        value = value_range(entry[5], scale, where)
    elif keyword in ("HOLD", "REMOVAL") and len(entry) == 5:
        _, pin = port_of(entry[2], where)
        edge, clock = port_of(entry[3], where)
        value = value_range(entry[4], scale, where)
    elif keyword in ("SETUP", "RECOVERY", "WIDTH", "PERIOD"):
        return
    else:
        raise CheckError(f"{where}: unparsed timing check {keyword!r}")
    key = (instance, pin, clock, edge or "posedge")
    hold = 0.0 if value is None else value[1]
    timing.holds[key] = max(hold, timing.holds.get(key, hold))


# ============================================================================
# Minimum arrival
# ============================================================================

def launch_edge(netlist, cell, clock_pin):
    info = netlist.cells[cell]
    names = EDGE_PARAMETER.get(info["type"], {})
    parameter = names.get(clock_pin[-1:] if info["type"] == "DP16KD" else "")
    if parameter and str(info["parameters"].get(parameter, "")).strip() == "INV":
        return "negedge"
    return "posedge"


def analyse(timing, netlist, skew):
    named = set(timing.cell_types) | {a[0] for a in timing.arcs} | {a[2] for a in timing.arcs}
    for cell in sorted(named):
        if cell not in netlist.cells:
            raise CheckError(f"SDF cell {cell} is not in the netlist (files from different runs?)")

    def clock_net(cell, pin):
        bit = netlist.cells[cell]["pins"].get(pin)
        return None if bit is None else netlist.name_of(bit)

    clock_pins = {(cell, clock) for cell, _, clock, _ in timing.holds}
    clock_pins |= {(cell, pin) for cell, pin, to_cell, _, _ in timing.arcs
                   if cell == to_cell and pin in CLOCK_PINS}

    # graph of data arcs, and the clock-to-out arcs that start it
    index = {}

    def node(cell, pin):
        key = (cell, pin)
        if key not in index:
            index[key] = len(index)
        return index[key]

    forward = defaultdict(list)
    starts = defaultdict(list)
    origin_of = {}
    clock_to_out = defaultdict(lambda: float("inf"))
    for from_cell, from_pin, to_cell, to_pin, minimum in timing.arcs:
        if from_cell == to_cell and (from_cell, from_pin) in clock_pins:
            net = clock_net(from_cell, from_pin)
            if net is None:
                continue
            key = (net, launch_edge(netlist, from_cell, from_pin))
            starts[key].append((node(to_cell, to_pin), minimum))
            origin_of[node(to_cell, to_pin)] = from_cell
            kind = timing.cell_types.get(from_cell, "?")
            clock_to_out[(kind, to_pin.rstrip("0123456789"))] = min(
                clock_to_out[(kind, to_pin.rstrip("0123456789"))], minimum)
        elif (from_cell, from_pin) in clock_pins or (to_cell, to_pin) in clock_pins:
            continue
        else:
            forward[node(from_cell, from_pin)].append((node(to_cell, to_pin), minimum))

    # shortest path from every launch of one clock edge
    arrival = {}
    launched_by = {}
    for key, sources in starts.items():
        best = {}
        launch = {}
        queue = []
        for target, delay in sources:
            if delay < best.get(target, float("inf")):
                best[target] = delay
                launch[target] = origin_of[target]
                heapq.heappush(queue, (delay, target))
        while queue:
            delay, current = heapq.heappop(queue)
            if delay > best[current]:
                continue
            for target, step in forward.get(current, ()):
                total = delay + step
                if total < best.get(target, float("inf")):
                    best[target] = total
                    launch[target] = launch[current]
                    heapq.heappush(queue, (total, target))
        arrival[key] = best
        launched_by[key] = launch

    results = []
    for (cell, pin, clock_pin, edge), hold in timing.holds.items():
        net = clock_net(cell, clock_pin)
        if net is None:
            raise CheckError(f"{cell}/{clock_pin}: checked clock pin is not connected in the netlist")
        where = index.get((cell, pin))
        best = arrival.get((net, edge), {})
        if where is None or where not in best:
            continue
        source = launched_by[(net, edge)][where]
        tile = netlist.tile_of(cell)
        same_tile = tile is not None and tile == netlist.tile_of(source)
        used_skew = 0.0 if same_tile else skew
        results.append({"clock": net, "edge": edge, "cell": cell, "pin": pin,
                        "arrival": best[where], "hold": hold, "same_tile": same_tile,
                        "margin": best[where] - hold - used_skew})
    return results, arrival, index, clock_to_out


def compare_with_report(report, timing, arrival, index):
    # every same-clock endpoint of the report must have a hold figure and an
    # arrival, and that arrival must not be later than the report's minimum
    held = {(cell, pin) for cell, pin, _, _ in timing.holds}
    confirmed = set()
    counts = defaultdict(int)
    for entry in report["entries"]:
        counts[(entry["cell"], entry["port"], entry["capture"])] += 1
    for entry in report["entries"]:
        launch, capture = entry["launch"], entry["capture"]
        if launch != capture or launch[1] == ASYNC:
            continue
        if (entry["cell"], entry["port"]) not in held:
            raise CheckError(f"report endpoint {entry['cell']}/{entry['port']} has no hold "
                             "figure in the SDF")
        where = index.get((entry["cell"], entry["port"]))
        best = arrival.get((capture[1], capture[0]), {})
        if where is None or where not in best:
            raise CheckError(f"report endpoint {entry['cell']}/{entry['port']} ({capture[0]} "
                             f"{capture[1]}) was not reached in the SDF timing graph")
        if counts[(entry["cell"], entry["port"], capture)] == 1 and \
                best[where] > entry["minimum"] + 0.002:
            raise CheckError(f"{entry['cell']}/{entry['port']}: SDF minimum {best[where]:.3f} ns "
                             f"above the report minimum {entry['minimum']:.3f} ns")
        confirmed.add((entry["cell"], entry["port"]))
    return len(confirmed)


# ============================================================================
# Output
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Hold check of a routed ECP5 design: minimum arrival over every "
                    "same-clock path against the hold requirement plus an assumed skew.")
    parser.add_argument("--report", required=True, help="nextpnr --report file, with "
                        "--detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="nextpnr --write file of the same run")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf file of the same run")
    parser.add_argument("--skew", type=float, default=CLOCK_SKEW_NS,
                        help=f"clock skew in ns (default {CLOCK_SKEW_NS}, assumed)")
    parser.add_argument("--show", type=int, default=20, help="failures to print")
    args = parser.parse_args(argv)

    try:
        report = load_report(args.report)
        clocks = {e["launch"][1] for e in report["entries"]} | set(report["fmax"])
        netlist = load_netlist(args.netlist, clocks)
        timing = load_sdf(args.sdf)
        results, arrival, index, clock_to_out = analyse(timing, netlist, args.skew)
        matched = compare_with_report(report, timing, arrival, index)
    except CheckError as error:
        print(f"check_hold: FAIL, {error}")
        return 1
    if not results:
        print("check_hold: FAIL, no same-clock endpoint was found")
        return 1

    print(f"hold margin = minimum arrival - hold - {args.skew:.3f} ns clock skew (assumed), "
          "no skew when launch and capture share a logic tile")
    print(f"{sum(r['same_tile'] for r in results)} endpoints launched from their own tile")
    print(f"{len(results)} endpoints checked, {matched} report endpoints confirmed")
    print()
    print("clock-to-out minimum from the SDF")
    for (kind, pin), minimum in sorted(clock_to_out.items()):
        print(f"  {kind:14s} {pin:10s} {minimum:6.3f} ns")
    print()

    worst = {}
    for result in results:
        key = (result["clock"], result["edge"])
        if key not in worst or result["margin"] < worst[key]["margin"]:
            worst[key] = result
    counts = defaultdict(int)
    for result in results:
        counts[(result["clock"], result["edge"])] += 1
    width = max(len(clock) for clock, _ in worst) + 8
    print(f"{'clock':{width}s} {'endpoints':>9s} {'margin ns':>10s} {'arrival':>8s} "
          f"{'hold':>6s}  worst endpoint")
    for (clock, edge), result in sorted(worst.items()):
        print(f"{edge + ' ' + clock:{width}s} {counts[(clock, edge)]:9d} {result['margin']:10.3f} "
              f"{result['arrival']:8.3f} {result['hold']:6.3f}  {result['cell']}/{result['pin']}")

    failures = sorted((r for r in results if r["margin"] < 0), key=lambda r: r["margin"])
    for result in failures[:args.show]:
        print(f"FAIL {result['edge']} {result['clock']} {result['cell']}/{result['pin']}: "
              f"margin {result['margin']:.3f} ns (arrival {result['arrival']:.3f}, "
              f"hold {result['hold']:.3f})")
    if len(failures) > args.show:
        print(f"... {len(failures) - args.show} more")
    if failures:
        print(f"check_hold: FAIL, {len(failures)} endpoints with negative hold margin")
        return 1
    low = min(result["margin"] for result in results)
    print(f"check_hold: PASS, worst margin {low:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
