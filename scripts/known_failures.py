#!/usr/bin/env python3
# ============================================================================
# known_failures.py : gate a test run against the listed misses
# ============================================================================
"""Reads the PASS and FAIL lines of a run and the list of known misses.

A failing test that is not listed fails the gate. A listed test that fails
is reported as a listed miss with its reason. A listed test that passes is
reported so that it can be taken off the list. A run without any result
line, or a list entry without a reason, fails the gate.
"""

import re
import sys


def main():
    run_path, list_path = sys.argv[1], sys.argv[2]
    results = {}
    for line in open(run_path, errors="replace"):
        match = re.match(r"^(PASS|FAIL) ([\w.-]+)", line)
        if match:
            results[match[2]] = match[1]
    listed = {}
    for line in open(list_path):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        name, _, reason = text.partition(" ")
        if not reason.strip():
            print(f"known_failures: FAIL, entry {name} has no reason")
            return 1
        listed[name] = reason.strip()
    if not results:
        print(f"known_failures: FAIL, no result lines in {run_path}")
        return 1

    unlisted = sorted(n for n, r in results.items() if r == "FAIL" and n not in listed)
    misses = sorted(n for n, r in results.items() if r == "FAIL" and n in listed)
    healed = sorted(n for n, r in results.items() if r == "PASS" and n in listed)
    missing = sorted(n for n in listed if n not in results)
    for name in misses:
        print(f"known_failures: listed miss {name}: {listed[name]}")
    for name in healed:
        print(f"known_failures: listed miss {name} now passes, take it off the list")
    for name in missing:
        print(f"known_failures: listed {name} did not run")
    for name in unlisted:
        print(f"known_failures: UNLISTED FAILURE {name}")
    passed = sum(1 for r in results.values() if r == "PASS")
    print(f"known_failures: {passed} passed, {len(misses) + len(unlisted)} failed "
          f"({len(misses)} listed misses, {len(unlisted)} unlisted)")
    return 1 if unlisted or missing else 0


if __name__ == "__main__":
    sys.exit(main())
