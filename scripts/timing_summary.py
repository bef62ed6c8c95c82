#!/usr/bin/env python3
"""Summarize place-and-route runs: utilization, every clock's result, hold, and the closure verdict.

The first run given is the committed seed. Closure needs every clock met and no hold violation on it and on at
least one of the others. A run whose log or report is missing or cannot be read fails.
"""
import json
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|MULT18X18D):\s+(\d+)/\s*(\d+)")


def read_run(folder):
    folder = pathlib.Path(folder)
    log = folder / "nextpnr.log"
    if not log.is_file():
        return {"folder": str(folder), "error": "no nextpnr.log"}
    text = log.read_text(errors="replace")
    run = {"folder": str(folder), "clocks": {}, "hold": 0, "util": {}, "error": None}
    # The last block of fmax lines is the routed result
    for name, achieved, verdict, target in FMAX.findall(text):
        run["clocks"][name.replace("$glbnet$", "")] = (float(achieved), float(target), verdict)
    for count in HOLD.findall(text):
        run["hold"] = max(run["hold"], int(count))
    for line in text.splitlines():
        m = UTIL.match(line)
        if m:
            run["util"][m.group(1)] = (int(m.group(2)), int(m.group(3)))
    result = folder / "result"
    run["exit"] = result.read_text().strip() if result.is_file() else "missing"
    run["routed"] = "Routing complete" in text or "Router2 time" in text or "Finished routing" in text
    if not run["clocks"]:
        run["error"] = "no clock results in the log"
    return run


def met(run):
    return (run["error"] is None and run["routed"] and run["exit"] == "0" and run["hold"] == 0
            and all(v == "PASS" for _, _, v in run["clocks"].values()))


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: timing_summary.py RUN_FOLDER...")
    runs = [read_run(f) for f in folders]
    for run in runs:
        print(f"## {run['folder']}")
        if run.get("exit") == "124":
            print("stopped at the time limit (PNR_LIMIT)")
        if run["error"]:
            print(f"error: {run['error']}")
            continue
        util = ", ".join(f"{k} {u}/{a}" for k, (u, a) in sorted(run["util"].items()))
        print(f"nextpnr exit {run['exit']}, routed {run['routed']}, hold violations {run['hold']}")
        if not run["routed"]:
            print("not routed: the clock figures below are the placer's estimates")
        print(f"utilization: {util}")
        print("| clock | achieved MHz | target MHz | result |")
        print("|---|---|---|---|")
        for name, (achieved, target, verdict) in sorted(run["clocks"].items()):
            print(f"| {name} | {achieved:.2f} | {target:.2f} | {verdict} |")
        print()
    committed = met(runs[0])
    others = [met(r) for r in runs[1:]]
    print(f"committed seed met: {committed}; other seeds met: {sum(others)} of {len(others)}")
    return 0 if committed and any(others) else 1


if __name__ == "__main__":
    sys.exit(main())
