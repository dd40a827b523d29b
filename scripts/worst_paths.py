#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : failing setup endpoints of a routed run, grouped
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import check_hold as sdf_reader
from check_crossings import CheckError, load_netlist, load_report

# nextpnr prints one critical path per clock. This lists every endpoint that
# misses its clock period, from the maximum delays of the run's own SDF,
# grouped by the hierarchy of the launching and capturing cells.


# ============================================================================
# SDF, maximum delays and setup figures
# ============================================================================

def load_max_timing(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read SDF {path}: {error}")
    lines = sdf_reader.Lines(text, path)
    arcs, setups, scale = [], {}, None
    for item in sdf_reader.expressions(text, lines):
        where = lines.at(item[0])
        if item[1] in sdf_reader.HEADER:
            continue
        if item[1] == "TIMESCALE":
            unit = "".join(str(part) for part in item[2:])
            if unit not in sdf_reader.TIMESCALE:
                raise CheckError(f"{where}: unparsed TIMESCALE {unit!r}")
            scale = sdf_reader.TIMESCALE[unit]
            continue
        if item[1] != "CELL" or scale is None:
            raise CheckError(f"{where}: unparsed item {item[1]!r}")
        instance = next((sdf_reader.unescape(p[2]) if len(p) > 2 else "" for p in item[2:]
                         if p[1] == "INSTANCE"), None)
        for part in item[2:]:
            if part[1] == "DELAY":
                for block in part[2:]:
                    for entry in block[2:]:
                        arcs.append(read_arc(entry, instance, scale, where))
            elif part[1] == "TIMINGCHECK":
                for entry in part[2:]:
                    if entry[1] in ("SETUPHOLD", "SETUP"):
                        _, pin = sdf_reader.port_of(entry[2], where)
                        _, clock = sdf_reader.port_of(entry[3], where)
                        value = sdf_reader.value_range(entry[4], scale, where)
                        setups[(instance, pin)] = (clock, 0.0 if value is None else value[1])
    if not setups:
        raise CheckError(f"{path}: no setup checks (nextpnr --sdf of the routed design?)")
    return arcs, setups


def read_arc(entry, instance, scale, where):
    if entry[1] == "INTERCONNECT":
        source = sdf_reader.split_pin(entry[2], where)
        sink = sdf_reader.split_pin(entry[3], where)
        _, maximum = sdf_reader.delay_pair(entry[4:], scale, where)
        return source[0], source[1], sink[0], sink[1], maximum
    if entry[1] == "IOPATH":
        _, source = sdf_reader.port_of(entry[2], where)
        _, sink = sdf_reader.port_of(entry[3], where)
        _, maximum = sdf_reader.delay_pair(entry[4:], scale, where)
        return instance, source, instance, sink, maximum
    raise CheckError(f"{where}: unparsed delay entry {entry[1]!r}")


# ============================================================================
# Longest arrival per launch clock
# ============================================================================

def failing_endpoints(arcs, setups, netlist, periods):
    clock_pins = {(cell, clock) for (cell, _), (clock, _) in setups.items()}
    forward, starts = defaultdict(list), []
    for from_cell, from_pin, to_cell, to_pin, delay in arcs:
        if from_cell == to_cell and (from_cell, from_pin) in clock_pins:
            starts.append(((to_cell, to_pin), delay, from_cell, from_pin))
        elif (from_cell, from_pin) not in clock_pins and (to_cell, to_pin) not in clock_pins:
            forward[(from_cell, from_pin)].append(((to_cell, to_pin), delay))

    best = {}
    for node, delay, cell, pin in starts:
        clock = netlist.clock_of(cell, pin)
        stack = [(node, delay)]
        while stack:
            current, arrival = stack.pop()
            key = (clock, current)
            if key in best and best[key][0] >= arrival:
                continue
            best[key] = (arrival, cell)
            for target, step in forward.get(current, ()):
                stack.append((target, arrival + step))

    rows = []
    for (cell, pin), (clock_pin, setup) in setups.items():
        clock = netlist.clock_of(cell, clock_pin)
        found = best.get((clock, (cell, pin)))
        if found is None or clock not in periods:
            continue
        slack = periods[clock] - found[0] - setup
        if slack < 0:
            rows.append((slack, clock, found[1], cell))
    return sorted(rows)


def group_of(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(_TRELLIS|_LUT4|_CCU2C|\$DPRAM|\$RAMW|\.mem\.).*", "", name)


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Setup endpoints that miss their clock, "
                                     "grouped by launching and capturing hierarchy.")
    parser.add_argument("--report", required=True, help="nextpnr --report file")
    parser.add_argument("--netlist", required=True, help="nextpnr --write file of the same run")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf file of the same run")
    parser.add_argument("--show", type=int, default=30, help="groups to print")
    args = parser.parse_args(argv)

    try:
        report = load_report(args.report)
        clocks = {e["launch"][1] for e in report["entries"]} | set(report["fmax"])
        netlist = load_netlist(args.netlist, clocks)
        arcs, setups = load_max_timing(args.sdf)
    except CheckError as error:
        print(f"worst_paths: FAIL, {error}")
        return 1
    periods = {name: 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    rows = failing_endpoints(arcs, setups, netlist, periods)

    counts, worst = Counter(), {}
    for slack, clock, source, sink in rows:
        key = (clock, group_of(source), group_of(sink))
        counts[key] += 1
        worst[key] = min(worst.get(key, 0.0), slack)
    print(f"{len(rows)} setup endpoints miss their clock period")
    print(f"{'endpoints':>9s}  {'worst ns':>8s}  clock | launching hierarchy -> capturing hierarchy")
    for key in sorted(counts, key=lambda k: worst[k])[:args.show]:
        clock, source, sink = key
        print(f"{counts[key]:9d}  {worst[key]:8.2f}  {clock} | {source} -> {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
