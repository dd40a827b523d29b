#!/usr/bin/env python3
# ============================================================================
# check_enable_loops.py : flip-flops enabled by their own output
# ============================================================================

import argparse
import json
import sys
from collections import deque

# A flip-flop whose clock enable depends on its own output gets no LUT
# packed with it, so the placer may move it far from its enable logic, and
# then both long nets fall into one path. This lists every TRELLIS_FF of a
# synthesized netlist, within the given hierarchies, whose enable cone holds
# its own Q.

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}


class CheckError(Exception):
    pass


def load_module(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    return modules[top]


def drivers_of(cells):
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise CheckError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    return drivers


def in_cone(cells, drivers, start, target, depth):
    seen, queue = set(), deque([(start, 0)])
    while queue:
        bit, level = queue.popleft()
        if not isinstance(bit, int) or bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        name = drivers[bit]
        if name == target:
            return level
        cell = cells[name]
        if cell["type"] not in COMBINATIONAL or level >= depth:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                queue.extend((b, level + 1) for b in bits)
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Flip-flops whose clock enable depends on "
                                     "their own output.")
    parser.add_argument("--netlist", required=True, help="Yosys write_json output")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--scope", action="append", required=True,
                        help="hierarchy that a cell name must contain, repeatable")
    parser.add_argument("--depth", type=int, default=8, help="LUT levels searched")
    args = parser.parse_args(argv)

    try:
        cells = load_module(args.netlist, args.top).get("cells", {})
        drivers = drivers_of(cells)
    except CheckError as error:
        print(f"check_enable_loops: FAIL, {error}")
        return 1

    checked, loops = 0, []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF" or not any(scope in name for scope in args.scope):
            continue
        checked += 1
        enable = cell["connections"].get("CE")
        if not enable:
            continue
        level = in_cone(cells, drivers, enable[0], name, args.depth)
        if level is not None:
            source = cell.get("attributes", {}).get("src", "").split("|")[0]
            loops.append((name, source, level))

    if checked == 0:
        print(f"check_enable_loops: FAIL, no flip-flop within {', '.join(args.scope)}")
        return 1
    for name, source, level in loops:
        print(f"  {level} LUT levels  {source}  {name}")
    if loops:
        print(f"check_enable_loops: FAIL, {len(loops)} of {checked} flip-flops "
              f"take their own output into their enable")
        return 1
    print(f"check_enable_loops: PASS, {checked} flip-flops, none enabled by its own output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
