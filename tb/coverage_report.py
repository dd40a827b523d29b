#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : RTL line coverage from Verilator coverage files
# ============================================================================
"""Merge Verilator coverage files and report the line coverage of rtl/."""

import argparse
import os
import subprocess
import sys


def read_info(path):
    """Return {source: {line: hits}} from an lcov info file."""
    files = {}
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith('SF:'):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith('DA:') and current is not None:
                number, hits = line[3:].split(',')[:2]
                current[int(number)] = current.get(int(number), 0) + int(hits)
            elif line == 'end_of_record':
                current = None
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--root', required=True, help='repository root')
    parser.add_argument('--out', required=True, help='folder for the merged files')
    parser.add_argument('--target', type=float, default=90.0, help='percent')
    parser.add_argument('data', nargs='*', help='coverage.dat files')
    args = parser.parse_args()

    data = [d for d in args.data if os.path.exists(d)]
    if not data:
        print('FAIL coverage: no coverage files')
        return 1
    info = os.path.join(args.out, 'coverage.info')
    result = subprocess.run(['verilator_coverage', '--write-info', info] + data,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        print(result.stdout)
        print('FAIL coverage: verilator_coverage did not run')
        return 1

    rtl = os.path.realpath(os.path.join(args.root, 'rtl')) + os.sep
    rows = []
    for source, lines in sorted(read_info(info).items()):
        if not source.startswith(rtl):
            continue
        hit = sum(1 for h in lines.values() if h > 0)
        rows.append((os.path.relpath(source, args.root), hit, len(lines)))
    if not rows:
        print('FAIL coverage: no RTL lines in the coverage files')
        return 1

    total_hit = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    percent = 100.0 * total_hit / total
    report = os.path.join(args.out, 'coverage.txt')
    with open(report, 'w') as handle:
        handle.write('%-50s %8s %8s %7s\n' % ('File', 'Hit', 'Lines', 'Percent'))
        for name, hit, count in rows:
            handle.write('%-50s %8d %8d %6.1f%%\n' % (name, hit, count, 100.0 * hit / count))
        handle.write('%-50s %8d %8d %6.1f%%\n' % ('Total', total_hit, total, percent))
    with open(report) as handle:
        print(handle.read(), end='')
    verdict = 'PASS' if percent >= args.target else 'FAIL'
    print('%s coverage: %.1f%% of %d RTL lines, target %.0f%%' % (verdict, percent, total, args.target))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
