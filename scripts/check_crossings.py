#!/usr/bin/env python3
"""Check the routed delay of every clock crossing in the clock document's table against its bound."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Domain names of the clock document and the clock nets nextpnr reports for them
DOMAINS = {
    "management": r"clk_ref(\$TRELLIS_IO_IN)?",
    "core": r"clk_core",
    "sdram": r"clk_sdram",
    "capture": r"clk_capture",
    "rx[0]": r"g_link\[0\]\.link\.rx_clk",
    "rx[1]": r"g_link\[1\]\.link\.rx_clk",
    "tx[0]": r"g_link\[0\]\.link\.tx_clk",
    "tx[1]": r"g_link\[1\]\.link\.tx_clk",
}
LOG_DELAY = re.compile(r"Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([0-9.]+) ns")


# TABLE OF THE CLOCK DOCUMENT
def read_rows(path):
    """The rows of the list-table under the heading 'Clock crossings', as lists of cell texts."""
    lines = path.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == "Clock crossings" and i + 1 < len(lines) and lines[i + 1].startswith("---"))
    except StopIteration:
        raise SystemExit(f"check_crossings: {path} has no 'Clock crossings' section")
    rows, table = [], False
    for line in lines[start + 2:]:
        if re.match(r"\S", line) and table:
            break
        if line.startswith(".. list-table::"):
            table = True
            continue
        if not table:
            continue
        m = re.match(r"\s+\* - (.*)", line)
        if m:
            rows.append([m.group(1)])
            continue
        m = re.match(r"\s+- (.*)", line)
        if m and rows:
            rows[-1].append(m.group(1))
            continue
        if line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise SystemExit(f"check_crossings: no crossing table under 'Clock crossings' in {path}")
    header, body = rows[0], rows[1:]
    if len(header) != 4 or "bound" not in header[3].lower():
        raise SystemExit(f"check_crossings: the crossing table's columns are not understood: {header}")
    return body


def expand(name):
    name = re.sub(r"\(per channel\)", "", name.replace("``", "")).strip()
    if "[p]" in name:
        return [name.replace("[p]", f"[{p}]") for p in (0, 1)]
    if name not in DOMAINS:
        raise SystemExit(f"check_crossings: domain '{name}' of the crossing table is not known")
    return [name]


def side(text):
    return [domain for part in re.split(r",\s*|\s+and\s+", text) if part.strip() for domain in expand(part)]


def read_crossings(path):
    """Bounds by (source domain, destination domain); rows without a bound are returned apart."""
    bounds, unbounded = {}, []
    for row in read_rows(path):
        if len(row) != 4:
            raise SystemExit(f"check_crossings: row with {len(row)} cells in the crossing table: {row}")
        pairs, bound_text = row[0], row[3]
        # "none, ..." may give a reason with a time in it, which is not a bound
        if bound_text.strip().lower().startswith("none"):
            unbounded.append(pairs)
            continue
        values = [float(v) for v in re.findall(r"([0-9]+(?:\.[0-9]+)?)\s*ns", bound_text)]
        if not values:
            raise SystemExit(f"check_crossings: bound '{bound_text}' of '{pairs}' is not understood")

        # A row is one or more clauses "A to B"; a clause without "to" adds to its neighbour's sources or
        # destinations ("rx[p], tx[p] to core", "core to rx[p], tx[p]")
        clauses, pending = [], []
        for piece in re.split(r",\s*(?![^()]*\))", pairs):
            if " to " in piece:
                source, destination = piece.split(" to ", 1)
                clauses.append([pending + [source], [destination]])
                pending = []
            elif clauses:
                clauses[-1][1].append(piece)
            else:
                pending.append(piece)
        if pending or not clauses:
            raise SystemExit(f"check_crossings: crossing '{pairs}' is not understood")
        if len(values) not in (1, len(clauses)):
            raise SystemExit(f"check_crossings: '{pairs}' has {len(clauses)} clauses and {len(values)} bounds")
        for index, (sources, destinations) in enumerate(clauses):
            bound = values[index] if len(values) > 1 else values[0]
            for source_text in sources:
                for destination_text in destinations:
                    # "rx[p] to tx[p]" pairs the two sides of one port only
                    same_port = "[p]" in source_text and "[p]" in destination_text
                    for source in side(source_text):
                        for destination in side(destination_text):
                            if same_port and source[-3:] != destination[-3:]:
                                continue
                            key = (source, destination)
                            bounds[key] = min(bound, bounds.get(key, bound))
    return bounds, unbounded


# REPORT
def clock_name(text):
    return re.sub(r"^(posedge|negedge)\s+", "", text).replace("$glbnet$", "")


def read_report(path):
    """Worst routed delay by (source clock, destination clock) from a report JSON or a nextpnr log."""
    text = path.read_text(errors="replace")
    delays = {}
    if path.suffix == ".json":
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            raise SystemExit(f"check_crossings: {path} is not JSON: {error}")
        paths = report.get("critical_paths") if isinstance(report, dict) else None
        if not isinstance(paths, list):
            raise SystemExit(f"check_crossings: {path} has no critical_paths section")
        for item in paths:
            source, destination = clock_name(item["from"]), clock_name(item["to"])
            if source != destination and "<async>" not in (source, destination):
                delay = sum(step["delay"] for step in item["path"])
                delays[(source, destination)] = max(delay, delays.get((source, destination), 0.0))
    else:
        # The routed figures follow the last routing message; earlier ones are placement estimates
        marks = [m.end() for m in re.finditer(r"Routing complete|Router2 time", text)]
        if not marks:
            raise SystemExit(f"check_crossings: {path} has no routed timing")
        for source, destination, delay in LOG_DELAY.findall(text[marks[-1]:]):
            source, destination = clock_name(source), clock_name(destination)
            delays[(source, destination)] = float(delay)
    if not delays:
        raise SystemExit(f"check_crossings: {path} reports no path between two clocks")
    return delays


def domain_of(clock):
    found = [name for name, pattern in DOMAINS.items() if re.fullmatch(pattern, clock)]
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr report JSON (--report) or log of a routed run")
    parser.add_argument("--doc", default=str(ROOT / "doc" / "clocks.rst"), help="the clock document")
    args = parser.parse_args()

    for path in (pathlib.Path(args.report), pathlib.Path(args.doc)):
        if not path.is_file():
            raise SystemExit(f"check_crossings: {path} is missing")
    bounds, unbounded = read_crossings(pathlib.Path(args.doc))
    delays = read_report(pathlib.Path(args.report))

    errors, seen, checked = [], set(), 0
    print("| from | to | routed ns | bound ns | result |")
    print("|---|---|---|---|---|")
    for (source, destination), delay in sorted(delays.items()):
        pair = (domain_of(source), domain_of(destination))
        bound = bounds.get(pair)
        if None in pair or bound is None:
            verdict = "NOT IN TABLE"
            errors.append(f"{source} to {destination} ({delay:.2f} ns) is not in the crossing table")
        elif delay > bound:
            verdict = "OVER"
            errors.append(f"{pair[0]} to {pair[1]}: {delay:.2f} ns over the bound of {bound:.2f} ns")
        else:
            verdict = "ok"
        if bound is not None and None not in pair:
            checked += 1
        seen.add(pair)
        shown = f"{bound:.2f}" if bound is not None else "-"
        print(f"| {source} | {destination} | {delay:.2f} | {shown} | {verdict} |")
    for pair in sorted(set(bounds) - seen):
        errors.append(f"{pair[0]} to {pair[1]} is in the crossing table but not in the report")
        print(f"| {pair[0]} | {pair[1]} | - | {bounds[pair]:.2f} | MISSING |")
    for row in unbounded:
        print(f"not bounded by the table: {row}")
    for error in errors:
        print(f"check_crossings: {error}")
    print(f"crossings: {checked} routed pairs checked against the table, {len(errors)} failures")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
