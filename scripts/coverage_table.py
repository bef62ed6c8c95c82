#!/usr/bin/env python3
"""Line coverage per RTL file from an lcov file written by verilator_coverage --write-info."""
import argparse
import pathlib
import re
import sys


def read_info(path):
    lines = {}
    source = None
    for text in path.read_text().splitlines():
        if text.startswith("SF:"):
            source = text[3:].strip()
            lines.setdefault(source, {})
        elif text.startswith("DA:") and source is not None:
            number, count = text[3:].split(",")[:2]
            hits = lines[source]
            hits[int(number)] = max(hits.get(int(number), 0), int(count))
        elif text.startswith("end_of_record"):
            source = None
    return lines


def rtl_name(source, root):
    path = pathlib.Path(source)
    if path.is_absolute():
        try:
            path = path.resolve().relative_to(root)
        except ValueError:
            return None
    name = path.as_posix()
    while name.startswith("./"):
        name = name[2:]
    return name if name.startswith("rtl/") else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage in percent")
    parser.add_argument("--least", type=int, default=8, help="least covered files to list")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    info = pathlib.Path(args.info)
    if not info.is_file():
        sys.exit(f"coverage: {info} does not exist")

    per_file = {}
    for source, hits in read_info(info).items():
        name = rtl_name(source, root)
        if name is None:
            continue
        merged = per_file.setdefault(name, {})
        for number, count in hits.items():
            merged[number] = max(merged.get(number, 0), count)

    # Verilator counts lines of procedural code only, so a file of instances and assigns has none. Any other
    # listed file must appear, or the figure would leave it out unseen.
    listed = [line.strip() for line in (root / "rtl/files.f").read_text().splitlines()
              if line.strip() and not line.strip().startswith("#")]
    procedural = re.compile(r"^\s*(always|always_ff|always_comb|always_latch|initial|final)\b", re.MULTILINE)
    structural = [name for name in listed if name not in per_file and
                  not procedural.search((root / name).read_text())]
    absent = [name for name in listed if name not in per_file and name not in structural]

    rows = []
    for name in sorted(per_file):
        total = len(per_file[name])
        covered = sum(1 for count in per_file[name].values() if count > 0)
        rows.append((name, covered, total))

    print(f"{'file':40} {'covered':>8} {'lines':>7} {'percent':>8}")
    for name, covered, total in rows:
        print(f"{name:40} {covered:8} {total:7} {100.0 * covered / total:7.1f}%")
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * covered / total if total else 0.0
    print(f"{'total':40} {covered:8} {total:7} {percent:7.1f}%")
    if structural:
        print("without procedural code: " + ", ".join(structural))

    print("least covered:")
    for name, file_covered, file_total in sorted(rows, key=lambda row: row[1] / row[2])[:args.least]:
        print(f"  {name} {file_total - file_covered} of {file_total} lines not reached")

    for name in absent:
        print(f"coverage: {name} has no line in the coverage file")
    if total == 0:
        print("coverage: FAIL, no RTL line in the coverage file")
        return 1
    if percent < args.minimum:
        print(f"coverage: FAIL, {percent:.1f}% of RTL lines covered, below {args.minimum:.0f}%")
        return 1
    if absent:
        print(f"coverage: FAIL, {percent:.1f}% of the RTL lines found, but {len(absent)} file(s) missing")
        return 1
    print(f"coverage: pass, {percent:.1f}% of RTL lines covered, at least {args.minimum:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
