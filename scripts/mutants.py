#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutants.tsv, and check that CI catches every row.

draw   picks lines at random from the RTL or the constraints and a fault for each from a fixed list of operators,
       and appends rows. Rows are never rewritten by this script.
check  plants each row in its own copy of the tree, runs the row's check there, and fails unless that check fails.
"""
import argparse
import concurrent.futures
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
COLUMNS = ["id", "file", "operator", "check", "anchor"]

# OPERATORS
# Each is (name, pattern, replacement); the first match in the anchored line is replaced.
RTL_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("increment_to_decrement", r"\+\s*1'b1", "- 1'b1"),
    ("less_to_less_equal", r"(?<![<=])<(?![<=])", "<="),
    ("invert_condition", r"\bif\s*\((.*)\)\s*(begin)?\s*$", r"if (!(\1)) \2"),
    ("true_to_false", r"<=\s*1'b1\s*;", "<= 1'b0;"),
    ("false_to_true", r"<=\s*1'b0\s*;", "<= 1'b1;"),
]
CONSTRAINT_OPERATORS = [
    ("drop_line", r"^.*$", ""),
    ("halve_frequency", r"FREQUENCY\s+(PORT|NET)\s+(\"[^\"]+\")\s+([0-9.]+)\s+MHZ",
     lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33_to_lvcmos25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
]
OPERATORS = {name: (pattern, repl) for name, pattern, repl in RTL_OPERATORS + CONSTRAINT_OPERATORS}

# Which CI check is expected to catch a fault in each place
CHECKS = [
    ("rtl/sdram/", "tb/unit/sdram/run.sh"),
    ("rtl/link/", "tb/unit/link/run.sh"),
    ("rtl/shard/", "tb/unit/shard/run.sh"),
    ("rtl/hub/", "tb/unit/hub/run.sh"),
    ("rtl/", "tb/top/run.sh ci"),
    ("constraints/", "make --no-print-directory pins constraints"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    sys.exit(f"mutants: no check is known for {path}")


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if number == 1:
            if line.split("\t") != COLUMNS:
                sys.exit(f"mutants: {TABLE} has an unexpected header")
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {TABLE}:{number} has {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_rows(rows):
    new = not TABLE.exists()
    with TABLE.open("a") as handle:
        if new:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")


def apply(text, operator, anchor):
    """Return text with the operator applied to the one line equal to anchor (whitespace-trimmed)."""
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) != 1:
        raise ValueError(f"anchor found {len(hits)} times: {anchor!r}")
    pattern, repl = OPERATORS[operator]
    index = hits[0]
    mutated, count = re.subn(pattern, repl, lines[index], count=1)
    if count == 0 or mutated == lines[index] and operator != "drop_line":
        raise ValueError(f"operator {operator} does not apply to {anchor!r}")
    if operator == "drop_line":
        del lines[index]
    else:
        lines[index] = mutated
    return "\n".join(lines)


def candidate_lines(path, operators):
    text = (ROOT / path).read_text()
    lines = [line.strip() for line in text.split("\n")]
    counts = {}
    for line in lines:
        counts[line] = counts.get(line, 0) + 1
    found = []
    for line in lines:
        if not line or counts[line] != 1 or line.startswith(("//", "#")):
            continue
        for name, pattern, _ in operators:
            if name == "drop_line" and not line.startswith(("LOCATE", "IOBUF", "FREQUENCY")):
                continue
            if re.search(pattern, line):
                found.append((line, name))
    return found


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table()
    next_id = max((int(r["id"][1:]) for r in rows), default=0) + 1
    if args.kind == "rtl":
        lines = (ROOT / "rtl" / "files.f").read_text().splitlines()
        pool = [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]
        pool = [p for p in pool if not p.endswith("nd_pkg.sv")]
        operators = RTL_OPERATORS
    else:
        pool = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "constraints").glob("*.lpf"))
        operators = CONSTRAINT_OPERATORS
    added = []
    while len(added) < args.count:
        path = rng.choice(pool)
        candidates = candidate_lines(path, operators)
        if not candidates:
            continue
        line, operator = rng.choice(candidates)
        if any(r["file"] == path and r["anchor"] == line for r in rows + added):
            continue
        added.append({"id": f"m{next_id}", "file": path, "operator": operator,
                      "check": check_for(path), "anchor": line})
        next_id += 1
    write_rows(added)
    for row in added:
        print("\t".join(row[c] for c in COLUMNS))


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def plant_and_run(row, timeout):
    """Plant one row in its own copy of the tree; return (caught, message)."""
    work = ROOT / "build" / "mutants" / row["id"]
    copy_tree(work / "tree")
    target = work / "tree" / row["file"]
    try:
        target.write_text(apply(target.read_text(), row["operator"], row["anchor"]))
    except (ValueError, FileNotFoundError) as error:
        return False, f"{row['id']}: cannot plant in {row['file']}: {error}"
    log = work / "check.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=work / "tree", stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"{row['id']}: check '{row['check']}' timed out after {timeout} s"
    if result.returncode != 0:
        return True, f"{row['id']}: caught by '{row['check']}' ({row['operator']} in {row['file']})"
    return False, (f"{row['id']}: NOT caught by '{row['check']}' ({row['operator']} in {row['file']}: "
                   f"{row['anchor']})")


def check(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit(f"mutants: the table holds {len(rows)} rows, at least three are required")
    if not any(r["file"].startswith("constraints/") for r in rows):
        sys.exit("mutants: no row plants a fault in the constraints or flow settings")
    selected = [r for r in rows if not args.only or r["id"] in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: plant_and_run(row, args.timeout), selected))
    caught = sum(1 for ok, _ in outcomes if ok)
    escaped = len(outcomes) - caught
    for _, message in outcomes:
        print(message)
    print(f"planted faults: {caught} passed, {escaped} failed")
    return 0 if escaped == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--kind", choices=["rtl", "constraints"], required=True)
    c = sub.add_parser("check")
    c.add_argument("--only", nargs="*")
    c.add_argument("--timeout", type=int, default=1500)
    c.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
