#!/usr/bin/env python3
# ============================================================================
# mutation.py : draw planted faults and check that the tests catch them
# ============================================================================
"""Planted-fault check.

draw    picks lines at random from a seed and gives each one fault from the
        fixed operator list below. Named as path=check, only that file is
        drawn from, optionally only among the lines that contain a given
        text or that lie under given ruled section titles. Named with --pool, the file is drawn too, from every design
        source and constraint file outside the --exclude folders, and the
        row takes the check that CHECKS gives its folder. A line and fault
        already in the table, or removed from it, is not drawn again. New
        rows are appended to the table, and rows in it are kept as they are.
remove  takes rows that do not build, or whose logic was deleted, out of
        the table into tests/mutation/removed.tsv with the reason. A row is
        taken out for not building only when the synthesis front end
        (read_slang) reads the checkout and refuses the planted copy.
locate  finds every row's line and applies its fault in memory, so that
        a merge that moved or rewrote a line is seen before any run.
carry   moves a row to the rewritten or moved text of its line. The row
        keeps its id, operator and check.
run     copies the checkout once per row, plants the row's fault on the line
        whose text the row holds, requires a design copy to pass the
        synthesis front end, runs the row's check there and requires it to
        fail. A check that times out counts as a miss. Each row ends in a
        PASS or FAIL line that make mutation gates against the listed misses
        of tests/known_failures_mutation.txt. A row whose line is no longer
        found is an error until carry moves it. With --baseline every
        check is first run on an unplanted copy, and a row whose check
        fails there is an error rather than caught.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "mutation" / "table.tsv"
REMOVED = ROOT / "tests" / "mutation" / "removed.tsv"
FIELDS = ["id", "file", "occurrence", "operator", "line", "check"]
REMOVED_FIELDS = FIELDS + ["reason", "evidence"]

# ============================================================================
# Operators
# ============================================================================
# name: (file kinds, pattern, replacement)
OPERATORS = {
    "eq_to_ne":      ("sv", r"(?<![=!<>])==(?!=)", "!="),
    "ne_to_eq":      ("sv", r"!=(?!=)", "=="),
    "and_to_or":     ("sv", r"&&", "||"),
    "or_to_and":     ("sv", r"\|\|", "&&"),
    "plus_to_minus": ("sv", r"(?<=\w) \+ (?=\w)", " - "),
    "lt_to_le":      ("sv", r"(?<=\w) < (?=\w)", " <= "),
    "bit_flip":      ("sv", r"1'b([01])", None),
    "invert_if":     ("sv", r"\bif \((.*)\)(?=\s*(begin)?\s*$|\s+\w)", None),
    "lpf_partner":   ("lpf", r'SITE "(\w+)"', None),
    "lpf_frequency": ("lpf", r"(\d+) MHZ", None),
    "lpf_iotype":    ("lpf", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "flow_drop_lpf": ("flow", r" --lpf \$\(LPF\)", ""),
}


# Check of a file drawn with --pool, by the first matching path prefix. A
# file that no unit testbench covers takes the top-level nominal case.
CHECKS = [
    ("rtl/common/cdc_fifo.sv",     "bash tests/unit/common/run.sh"),
    ("rtl/common/block_ram_1k.sv", "bash tests/unit/common/run.sh"),
    ("rtl/readout/",               "bash tests/unit/readout/run.sh"),
    ("rtl/lanes/",                 "bash tests/unit/lanes/run.sh lanes"),
    ("rtl/link/crc16_word.sv",     "bash tests/unit/exchange/run.sh exchange"),
    ("rtl/link/",                  "bash tests/unit/lanes/run.sh sim"),
    ("rtl/ethernet/",              "bash tests/unit/ethernet/run.sh"),
    ("rtl/exchange/",              "bash tests/unit/exchange/run.sh exchange"),
    ("rtl/control/",               "bash tests/unit/control/run.sh"),
    ("rtl/",                       "make --no-print-directory sim CASE=nominal PYTHON=python3"),
    ("constraints/",               "python3 -m pytest -q tests/pins -k frozen"),
]

# Seconds a check took with three rows side by side on three cores, to start
# the longest rows first. A check not listed is taken as the longest.
CHECK_SECONDS = {
    "bash tests/unit/lanes/run.sh sim":                         505,
    "make --no-print-directory sim CASE=test_messages_clean PYTHON=python3": 140,
    "bash tests/unit/lanes/run.sh scan":                        56,
    "bash tests/unit/control/run.sh commission":                43,
    "bash tests/unit/exchange/run.sh testmsg":                  34,
    "make --no-print-directory sim CASE=nominal PYTHON=python3": 351,
    "bash tests/unit/exchange/run.sh exchange":                 200,
    "bash tests/unit/ethernet/run.sh":                          125,
    "bash tests/unit/common/run.sh":                            103,
    "bash tests/unit/readout/run.sh":                           40,
    "bash tests/unit/readout/run.sh filter":                    33,
    "bash tests/unit/lanes/run.sh lanes":                       24,
    "python3 -m pytest -q tests/pins -k frozen":                1,
}


# The exchange testbench is 78 MB of C++, whose compile at -Os took 440 s of
# the check's 470 s on one core. With its own code at -O0 the check took
# 112 s on three cores (66 s build, 46 s simulation) with the same log, and
# at -O1 also 112 s but with twice the compile, so the rows of that check
# build it at -O0. The runtime library stays at -Os, which saved 16 s.
CHECK_ENV = {
    "bash tests/unit/exchange/run.sh exchange": {"MAKEFLAGS": "OPT_FAST=-O0"},
}


def check_seconds(check):
    return CHECK_SECONDS.get(check, float("inf"))


def check_env(check):
    return {**os.environ, **CHECK_ENV.get(check, {})}


# rtl/cells only declares vendor cells for synthesis
POOL_SKIP = ("rtl/cells/",)


def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


def partner_site(site):
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_pins import load_iodb
    pins = load_iodb(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    pin = pins[site]
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
    for candidate in pins.values():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (pin["row"], pin["col"], other):
            return candidate["name"]
    raise ValueError(f"no partner for {site}")


def apply_operator(operator, text):
    kind, pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, text)
    if match is None:
        return None
    if operator == "bit_flip":
        new = "1'b1" if match[1] == "0" else "1'b0"
    elif operator == "invert_if":
        new = f"if (!({match[1]}))"
    elif operator == "lpf_partner":
        new = f'SITE "{partner_site(match[1])}"'
    elif operator == "lpf_frequency":
        new = f"{int(match[1]) // 2} MHZ"
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


# ============================================================================
# Table
# ============================================================================

def read_rows(path):
    if not path.exists():
        return []
    with open(path) as handle:
        return list(csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t"))


def read_table():
    return read_rows(TABLE)


def write_rows(path, rows, fields, banner):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(banner)
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def write_table(rows):
    write_rows(TABLE, rows, FIELDS, "# generated by scripts/mutation.py draw; rows are only ever added\n")


def write_removed(rows):
    write_rows(REMOVED, rows, REMOVED_FIELDS,
               "# written by scripts/mutation.py remove: rows taken out of table.tsv, each\n"
               "# because it does not build or because its logic was deleted\n")


RULE = re.compile(r"^(//|#) ?={20,}$")


def section_titles(lines):
    """Title of the ruled section each line is in, '' before the first."""
    titles, title = [], ""
    for number, text in enumerate(lines):
        above = lines[number - 1].strip() if number else ""
        below = lines[number + 1].strip() if number + 1 < len(lines) else ""
        if RULE.match(above) and RULE.match(below):
            title = text.strip().lstrip("/#").strip()
        titles.append(title)
    return titles


def candidate_lines(path, match=None, sections=()):
    kind = kind_of(path)
    lines = (ROOT / path).read_text().splitlines()
    titles = section_titles(lines)
    found = []
    for number, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        if match is not None and match not in stripped:
            continue
        if sections and titles[number] not in sections:
            continue
        for operator, (op_kind, pattern, _) in OPERATORS.items():
            if op_kind == kind and re.search(pattern, stripped):
                occurrence = sum(1 for t in lines[:number] if t.strip() == stripped)
                found.append((stripped, occurrence, operator))
    return found


def pool_files(excluded):
    tracked = subprocess.run(["git", "ls-files", "rtl", "constraints"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout.split()
    files = []
    for path in sorted(tracked):
        if kind_of(path) == "flow" or path.startswith(POOL_SKIP):
            continue
        if any(path.startswith(prefix) for prefix in excluded):
            continue
        files.append(path)
    return files


def check_of(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    sys.exit(f"mutation: no check for {path}")


def draw(args):
    rows = read_table()
    removed = read_rows(REMOVED)
    rng = random.Random(args.seed)
    next_id = max([int(r["id"]) for r in rows + removed], default=0) + 1
    taken = {(r["file"], r["line"], r["occurrence"], r["operator"]) for r in rows + removed}
    excluded = [prefix.rstrip("/") + "/" for prefix in args.exclude]

    if args.pool:
        if args.file or args.match or args.section:
            sys.exit("mutation: --pool draws its own files, give no path=check or --match")
        groups = [(path, check_of(path)) for path in pool_files(excluded)]
    else:
        groups = [tuple(spec.split("=", 1)) for spec in args.file]
        for path, _ in groups:
            if any(path.startswith(prefix) for prefix in excluded):
                sys.exit(f"mutation: {path} is in an excluded folder")
    if not groups:
        sys.exit("mutation: nothing to draw from")

    # one draw over every candidate of the pool, or per named file
    pools = []
    if args.pool:
        pools.append([(path, check) + found for path, check in groups
                      for found in candidate_lines(path)])
    else:
        for path, check in groups:
            found = [(path, check) + f for f in candidate_lines(path, args.match, args.section)]
            if not found:
                sys.exit(f"mutation: no candidate line in {path}"
                         + (f" containing {args.match!r}" if args.match else "")
                         + (f" in {', '.join(args.section)}" if args.section else ""))
            pools.append(found)

    for candidates in pools:
        fresh = [c for c in candidates if (c[0], c[2], str(c[3]), c[4]) not in taken]
        for _ in range(args.count):
            if not fresh:
                sys.exit("mutation: every candidate is already in the table")
            path, check, line, occurrence, operator = rng.choice(fresh)
            fresh.remove((path, check, line, occurrence, operator))
            taken.add((path, line, str(occurrence), operator))
            rows.append({"id": str(next_id), "file": path, "occurrence": str(occurrence),
                         "operator": operator, "line": line, "check": check})
            print(f"mutation: drew row {next_id}: {path}: {operator}: {line}")
            next_id += 1
    write_table(rows)
    print(f"mutation: table has {len(rows)} rows")


# ============================================================================
# Remove
# ============================================================================
# The synthesis front end alone, on the sources and cell declarations that
# make synth reads, taken from the Makefile so that both read the same list.
def front_end(tree):
    listing = subprocess.run(
        ["make", "-s", "--no-print-directory", "--eval",
         "mutation-sources: ; @echo $(CELLS_BB) $(SYNTH_CELLS) $(RTL) ; echo $(TOP)",
         "mutation-sources"],
        cwd=tree, capture_output=True, text=True)
    lines = listing.stdout.split("\n")
    if listing.returncode != 0 or len(lines) < 2 or not lines[0].strip() or not lines[1].strip():
        raise RuntimeError(f"no source list from the Makefile: {listing.stderr.strip()}")
    sources, top = lines[0].split(), lines[1].strip()
    script = f"read_slang {' '.join(sources)} --top {top} --keep-hierarchy; hierarchy -top {top}"
    result = subprocess.run(["yosys", "-p", script], cwd=tree, capture_output=True, text=True)
    log = (result.stdout + result.stderr).splitlines()
    errors = [l.strip() for l in log if ": error:" in l] + [l.strip() for l in log if "ERROR:" in l]
    return result.returncode, errors


def copy_tree(tracked, target):
    for name in tracked:
        path = target / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).exists():
            shutil.copy2(ROOT / name, path)


def remove(args):
    rows = read_table()
    removed = read_rows(REMOVED)
    chosen = [r for r in rows if r["id"] in args.id]
    if sorted(r["id"] for r in chosen) != sorted(set(args.id)):
        sys.exit(f"mutation: no row {' '.join(sorted(set(args.id) - {r['id'] for r in chosen}))}")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()

    if args.reason == "build":
        with tempfile.TemporaryDirectory(prefix="mutant-build-", dir=args.workdir) as temp:
            tree = Path(temp) / "tree"
            copy_tree(tracked, tree)
            try:
                code, errors = front_end(tree)
            except RuntimeError as exc:
                sys.exit(f"mutation: {exc}")
            if code != 0:
                sys.exit("mutation: the checkout itself does not build, nothing removed: "
                         + (errors[0] if errors else f"yosys exit {code}"))
            print("mutation: the checkout builds")
            for row in chosen:
                if kind_of(row["file"]) != "sv":
                    sys.exit(f"mutation: row {row['id']} is not in the design, the build cannot refuse it")
                mutant = Path(temp) / f"row{row['id']}"
                copy_tree(tracked, mutant)
                try:
                    plant(mutant, row)
                except RuntimeError as exc:
                    sys.exit(f"mutation: {exc}")
                code, errors = front_end(mutant)
                if code == 0:
                    sys.exit(f"mutation: row {row['id']} builds, nothing removed")
                row["evidence"] = errors[0] if errors else f"yosys exit {code}"
                row["reason"] = "does not build: read_slang refuses the planted copy"
                print(f"mutation: row {row['id']} does not build: {row['evidence']}")
    else:
        if not args.note:
            sys.exit("mutation: give --note with the commit and the logic that was deleted")
        for row in chosen:
            path = ROOT / row["file"]
            if path.exists() and row["line"] in {l.strip() for l in path.read_text().splitlines()}:
                sys.exit(f"mutation: row {row['id']}: its line is still in {row['file']}")
            row["evidence"] = args.note
            row["reason"] = "logic deleted"

    removed += [{k: row[k] for k in REMOVED_FIELDS} for row in chosen]
    write_removed(removed)
    write_table([r for r in rows if r["id"] not in args.id])
    print(f"mutation: removed {len(chosen)} rows, table has {len(rows) - len(chosen)} rows")


# ============================================================================
# Locate and carry
# ============================================================================

def find_line(row):
    """Line number of the row's line, or None."""
    lines = (ROOT / row["file"]).read_text().splitlines() if (ROOT / row["file"]).exists() else []
    seen = 0
    for number, text in enumerate(lines):
        if text.strip() == row["line"]:
            if seen == int(row["occurrence"]):
                return number
            seen += 1
    return None


def locate(args):
    failed = 0
    for row in read_table():
        number = find_line(row)
        if number is None:
            print(f"mutation: row {row['id']} LOST: {row['file']}: {row['line']}")
            failed += 1
        elif apply_operator(row["operator"], row["line"]) in (None, row["line"]):
            print(f"mutation: row {row['id']} operator {row['operator']} does not apply: {row['line']}")
            failed += 1
        else:
            print(f"mutation: row {row['id']} {row['file']}:{number + 1}: {row['operator']}: {row['line']}")
    return 1 if failed else 0


def carry(args):
    rows = read_table()
    chosen = [r for r in rows if r["id"] == args.id]
    if not chosen:
        sys.exit(f"mutation: no row {args.id}")
    row = dict(chosen[0])
    row["file"] = args.file or row["file"]
    row["line"] = args.line.strip()
    row["occurrence"] = str(args.occurrence)
    number = find_line(row)
    if number is None:
        sys.exit(f"mutation: {row['file']} has no occurrence {args.occurrence} of: {row['line']}")
    if apply_operator(row["operator"], row["line"]) in (None, row["line"]):
        sys.exit(f"mutation: operator {row['operator']} does not apply to: {row['line']}")
    if kind_of(row["file"]) != kind_of(chosen[0]["file"]):
        sys.exit("mutation: a row stays in its kind of file")
    chosen[0].update(row)
    write_table(rows)
    print(f"mutation: row {row['id']} carried to {row['file']}:{number + 1}: {row['line']}")
    return 0


# ============================================================================
# Run
# ============================================================================

def plant(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            if seen == int(row["occurrence"]):
                mutated = apply_operator(row["operator"], text)
                if mutated is None or mutated == text:
                    raise RuntimeError(f"row {row['id']}: operator {row['operator']} does not apply")
                lines[index] = mutated
                path.write_text("".join(lines))
                return text.strip(), mutated.strip()
            seen += 1
    raise RuntimeError(f"row {row['id']}: line not found in {row['file']}: {row['line']}")


def check_name(check):
    return re.sub(r"\W+", "_", check.replace("tests/unit/", "")).strip("_")


def save_log(args, name, result):
    if args.logs:
        Path(args.logs).mkdir(parents=True, exist_ok=True)
        (Path(args.logs) / f"{name}.log").write_text(result.stdout + result.stderr)


def failure_lines(output):
    return [l.strip() for l in output.splitlines() if re.search(r"\bFAIL|%Error|Error:", l)]


def run_clean(check, tracked, args):
    """Run one check on an unplanted copy. Returns the report line and
    whether the check passed."""
    with tempfile.TemporaryDirectory(prefix="clean-", dir=args.workdir) as temp:
        copy = Path(temp) / "tree"
        copy_tree(tracked, copy)
        (copy / "build").mkdir()
        started = time.monotonic()
        try:
            result = subprocess.run(check, shell=True, cwd=copy, capture_output=True,
                                    text=True, timeout=args.timeout, env=check_env(check))
        except subprocess.TimeoutExpired:
            return f"mutation: baseline [{check}] timed out after {args.timeout} s", False, ""
        passed = result.returncode == 0
        save_log(args, f"clean-{check_name(check)}", result)
        return (f"mutation: baseline [{check}] {'passes' if passed else 'FAILS'} on the "
                f"unplanted copy ({time.monotonic() - started:.0f} s)"), passed, result.stdout


def run_row(row, tracked, args):
    """Plant one row in its own copy and run its check. Returns the
    report line and whether the fault was caught."""
    with tempfile.TemporaryDirectory(prefix=f"mutant{row['id']}-", dir=args.workdir) as temp:
        copy = Path(temp) / "tree"
        copy_tree(tracked, copy)
        (copy / "build").mkdir()
        try:
            before, after = plant(copy, row)
        except RuntimeError as exc:
            return f"mutation: row {row['id']} ERROR {exc}", False, ""

        # A copy that synthesis cannot read is no fault of the design, so the
        # row fails until remove takes it out of the table.
        if kind_of(row["file"]) == "sv":
            try:
                code, errors = front_end(copy)
            except RuntimeError as exc:
                return f"mutation: row {row['id']} ERROR {exc}", False, ""
            if code != 0:
                return (f"mutation: row {row['id']} DOES NOT BUILD: {row['file']}: {before} -> "
                        f"{after}: {errors[0] if errors else 'yosys exit %d' % code}"), False, ""

        started = time.monotonic()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True,
                                    text=True, timeout=args.timeout, env=check_env(row["check"]))
        except subprocess.TimeoutExpired:
            return f"mutation: row {row['id']} ERROR check timed out after {args.timeout} s", False, ""
        caught = result.returncode != 0
        save_log(args, f"row{row['id']}", result)
        verdict = "caught" if caught else "MISSED"
        return (f"mutation: row {row['id']} {verdict}: {row['file']}: {before} -> {after} "
                f"[{row['check']}] ({time.monotonic() - started:.0f} s)"), caught, result.stdout


def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("mutation: FAIL, fewer than three rows in the table")
    if not any(kind_of(r["file"]) != "sv" for r in rows):
        sys.exit("mutation: FAIL, no row in constraints or flow settings")
    overlap = {r["id"] for r in rows} & {r["id"] for r in read_rows(REMOVED)}
    if overlap:
        sys.exit(f"mutation: FAIL, rows {' '.join(sorted(overlap))} are both in the table and removed")
    selected = [r for r in rows if not args.id or r["id"] in args.id]
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()

    # rows side by side, longest checks first, reported in table order
    order = sorted(selected, key=lambda row: -check_seconds(row["check"]))
    checks = sorted({row["check"] for row in selected}, key=lambda check: -check_seconds(check))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        clean = {check: pool.submit(run_clean, check, tracked, args)
                 for check in (checks if args.baseline else [])}
        futures = {row["id"]: pool.submit(run_row, row, tracked, args) for row in order}
        outcomes = [futures[row["id"]].result() for row in selected]
        baseline = {check: future.result() for check, future in clean.items()}
    for line, _, _ in baseline.values():
        print(line)

    # A check that fails unplanted catches nothing. The failure lines that
    # only the planted copy shows are reported to help judge the row.
    for index, row in enumerate(selected):
        if row["check"] in baseline and not baseline[row["check"]][1]:
            clean_lines = set(failure_lines(baseline[row["check"]][2]))
            new = [l for l in failure_lines(outcomes[index][2]) if l not in clean_lines]
            outcomes[index] = (f"mutation: row {row['id']} ERROR its check fails on the "
                               f"unplanted copy too [{row['check']}]; {len(new)} failure lines "
                               f"of the planted copy only" + (f", first: {new[0]}" if new else ""),
                               False, "")
    missed = 0
    for line, caught, _ in outcomes:
        print(line)
        missed += not caught
    # one result line per row for scripts/known_failures.py
    for row, (_, caught, _) in zip(selected, outcomes):
        print(f"{'PASS' if caught else 'FAIL'} mutation_row_{row['id']}")
    print(f"mutation: {len(selected) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, default=1)
    p_draw.add_argument("--match", help="draw only from lines that contain this text")
    p_draw.add_argument("--section", action="append", default=[], metavar="TITLE",
                        help="draw only from lines under this ruled section title")
    p_draw.add_argument("--pool", action="store_true",
                        help="draw the files too, from rtl/ and constraints/")
    p_draw.add_argument("--exclude", action="append", default=[], metavar="FOLDER",
                        help="never draw from this folder")
    p_draw.add_argument("file", nargs="*", help="path=check command")
    p_remove = sub.add_parser("remove")
    p_remove.add_argument("--id", nargs="+", required=True)
    p_remove.add_argument("--reason", choices=("build", "deleted"), required=True)
    p_remove.add_argument("--note", help="the commit and the logic it deleted")
    p_remove.add_argument("--workdir", default=None)
    p_run = sub.add_parser("run")
    p_run.add_argument("--id", nargs="*")
    p_run.add_argument("--timeout", type=int, default=900)
    p_run.add_argument("--workdir", default=None)
    p_run.add_argument("--jobs", type=int, default=1, help="rows run side by side")
    p_run.add_argument("--baseline", action="store_true",
                       help="first run every check on an unplanted copy")
    p_run.add_argument("--logs", help="folder for each check's output")
    sub.add_parser("locate")
    p_carry = sub.add_parser("carry")
    p_carry.add_argument("--id", required=True)
    p_carry.add_argument("--line", required=True, help="the line's text as it is now")
    p_carry.add_argument("--occurrence", type=int, default=0)
    p_carry.add_argument("--file", help="the file the line moved to")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "remove":
        remove(args)
        return 0
    if args.command == "locate":
        return locate(args)
    if args.command == "carry":
        return carry(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
