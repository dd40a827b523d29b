#!/usr/bin/env python3
# ============================================================================
# check_timing.py : exchange cycle counts against the model
# ============================================================================
"""Compare the figures printed by tb_exchange_timing with the exchange
cycles of model/board_timing.py. Any figure missing, unparsed or different
fails, as does a log without a PASS line.

Usage: check_timing.py LOG
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "..", "model"))
import board_timing  # noqa: E402

FIGURE = re.compile(r"^figure (\w+) +(-?\d+) +(-?\d+) +bits, (\d+) samples$")


def check(text, table):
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
    for name, figure in table.items():
        if name not in measured:
            problems.append("%s not measured" % name)
        elif measured[name] != tuple(figure):
            problems.append("%s measured %d to %d bits, the model has %d to %d"
                            % ((name,) + measured[name] + tuple(figure)))
    for name in measured:
        if name not in table:
            problems.append("%s measured but not in the model" % name)
    return problems


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        text = open(argv[1]).read()
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    problems = check(text, board_timing.EXCHANGE_BITS)
    for problem in problems:
        print("FAIL %s" % problem)
    if not problems:
        print("exchange cycles agree with the model (%d figures)"
              % len(board_timing.EXCHANGE_BITS))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
