#!/usr/bin/env python3
# ============================================================================
# check_timing.py : exchange cycle counts, written out and checked
# ============================================================================
"""Read the figures printed by tb_exchange_timing, check that every one was
measured and that the side step is no longer than in release 1.1, and
optionally write them as JSON or compare them with the exchange cycles of
model/board_timing.py. A figure missing, unparsed or different, or a log
without a PASS line, fails.

Usage: check_timing.py LOG [--write JSON] [--model]
"""

import json
import os
import re
import sys

FIGURE = re.compile(r"^figure (\w+) +(-?\d+) +(-?\d+) +bits, (\d+) samples$")

# Counts in 240 Mb/s bit periods (4.17 ns) over the input phases.
FIGURES = {
    "rx_flags":     "flags message end to its decision",
    "rx_north":     "north message end to its decision",
    "rx_east":      "east message end to its decision",
    "rx_south":     "south message end to its decision",
    "rx_west":      "west message end to its decision",
    "tx_side":      "own flags decision to an east or west body",
    "tx_own":       "own flags decision to a north or south own-row step",
    "tx_relay":     "last of own, east and west decisions to a corner step",
    "map_last":     "last decision to the map",
    "relay_action": "relay deadline to a corner step, own rows already sent",
    "relay_both":   "relay deadline to both steps in one release",
    "relay_side":   "relay deadline to an east or west body",
    "map_action":   "map deadline to the map",
    "tx_gap":       "end of a message to the next start",
    "tx_queue":     "end of a message to a waiting body or own-row step",
    "side_tail":    "east or west body to the message end",
    "relay_tail":   "corner step to the message end",
    "tx_tag":       "sampled accept to the tag at the pin",
    "rx_tag":       "tag at the pin to the cycle its offset counts to",
}

# East or west body after the own flags decision in release 1.1
# (ardeer-srp Specification, section 6.2, as released).
SIDE_RELEASE_1_1 = (26, 46)


def parse(text):
    problems = []
    measured = {}
    for line in text.splitlines():
        if line.startswith("figure"):
            match = FIGURE.match(line.strip())
            if not match:
                problems.append("unparsed line: %s" % line.strip())
                continue
            name, low, high, samples = match.groups()
            measured[name] = (int(low), int(high))
            if int(samples) == 0:
                problems.append("%s has no sample" % name)
    if "tb_exchange_timing: PASS" not in text:
        problems.append("the testbench did not pass")
    for name in FIGURES:
        if name not in measured:
            problems.append("%s not measured" % name)
    for name in measured:
        if name not in FIGURES:
            problems.append("%s measured but not known" % name)
    return measured, problems


def check_side(measured):
    if "tx_side" not in measured:
        return []
    low, high = measured["tx_side"]
    if low > SIDE_RELEASE_1_1[0] or high > SIDE_RELEASE_1_1[1]:
        return ["tx_side measured %d to %d bits, release 1.1 had %d to %d"
                % ((low, high) + SIDE_RELEASE_1_1)]
    return []


def check_model(measured):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                    "..", "..", "..", "model"))
    import board_timing
    table = board_timing.EXCHANGE_BITS
    problems = []
    for name, figure in table.items():
        if name not in measured:
            problems.append("%s in the model but not measured" % name)
        elif measured[name] != tuple(figure):
            problems.append("%s measured %d to %d bits, the model has %d to %d"
                            % ((name,) + measured[name] + tuple(figure)))
    for name in measured:
        if name not in table:
            problems.append("%s measured but not in the model" % name)
    return problems


def main(argv):
    args = argv[1:]
    write = None
    model = False
    if "--write" in args:
        at = args.index("--write")
        if at + 1 >= len(args):
            print(__doc__.strip().splitlines()[-1])
            return 2
        write = args[at + 1]
        del args[at:at + 2]
    if "--model" in args:
        model = True
        args.remove("--model")
    if len(args) != 1:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        text = open(args[0]).read()
    except OSError as error:
        print("FAIL %s" % error)
        return 1

    measured, problems = parse(text)
    problems += check_side(measured)
    if model and not problems:
        problems += check_model(measured)
    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        return 1

    if write:
        table = {name: list(measured[name]) for name in FIGURES}
        with open(write, "w") as out:
            json.dump({"unit": "240 Mb/s bit periods", "bit_ns": 250.0 / 3 / 20,
                       "figures": table, "meaning": FIGURES}, out, indent=2)
            out.write("\n")
        print("EXCHANGE_BITS = {")
        for name in FIGURES:
            low, high = measured[name]
            print("    %-15s (%d, %d)," % ('"%s":' % name, low, high))
        print("}")
    if model:
        print("exchange cycles agree with the model (%d figures)" % len(measured))
    else:
        print("exchange cycles measured (%d figures), tx_side %d to %d bits"
              % ((len(measured),) + measured["tx_side"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
