#!/usr/bin/env python3
"""Check the routed path from each transmit stop flop to its ECLKSYNCB STOP against one edge-clock period."""
import argparse
import copy
import json
import math
import pathlib
import re
import sys

LINKS = (0, 1)
DIVIDE = 2                                        # CLKDIVF DIV "2.0"
MATCH = 0.005                                     # ns, path sum against the net's own arrival

# Names that follow the RTL hierarchy. The net from the stop flop is named by Yosys after the LUT input it
# drives unless it keeps its register name, so both forms are accepted.
CLOCK = r"(?:\$glbnet\$)?g_link\[{link}\]\.link\.tx_clk"
FLOP = r"g_link\[{link}\]\.link\.layer\..+"
FLOP_NET = r"g_link\[{link}\]\.link\.layer\.tx_stop_(?:word|LUT4_Z_[A-D])(?:\[0\])?"
STOP_NET = r"g_link\[{link}\]\.link\.(?:layer\.)?tx_stop"
SINK = r"g_link\[{link}\]\.link\.phy\.tx_edge_sync"
STEPS = ["clk-to-q", "routing", "logic", "routing"]


class CheckError(Exception):
    pass


def delay(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise CheckError(f"{what}: figure {value!r} is not a delay")
    return float(value)


def named(pattern, link, text):
    return isinstance(text, str) and re.fullmatch(pattern.format(link=link), text) is not None


def section(report, name):
    items = report.get(name) if isinstance(report, dict) else None
    if not isinstance(items, (list, dict)) or not items:
        raise CheckError(f"the report has no {name} section")
    return items


# EDGE-CLOCK PERIOD
def edge_period(report, link):
    clocks = [value for name, value in section(report, "fmax").items() if named(CLOCK, link, name)]
    if len(clocks) != 1 or not isinstance(clocks[0], dict):
        raise CheckError(f"link {link}: the report gives no single frequency for tx_clk of link {link}")
    frequency = delay(clocks[0].get("constraint"), f"link {link}: tx_clk constraint")
    if frequency == 0:
        raise CheckError(f"link {link}: tx_clk constraint is 0 MHz")
    return 1000.0 / (frequency * DIVIDE)


# STOP PATH
def stop_path(report, link):
    """Clock-to-output, both nets and the LUT of the worst path from the falling edge of tx[link] to STOP."""
    paths = [item for item in section(report, "critical_paths")
             if isinstance(item, dict) and item.get("to") == "<async>"
             and isinstance(item.get("from"), str) and item["from"].startswith("negedge ")
             and named(CLOCK, link, item["from"][len("negedge "):])]
    if not paths:
        raise CheckError(f"link {link}: no path from the falling edge of tx_clk to an untimed sink in the report")
    steps = paths[0].get("path")
    kinds = [step.get("type") for step in steps] if isinstance(steps, list) else None
    if kinds != STEPS:
        raise CheckError(f"link {link}: the falling-edge path has steps {kinds}, not flop, net, LUT, net")
    flop, flop_net, lut, stop_net = steps

    ends = [(step.get("from") or {}, step.get("to") or {}) for step in steps]
    if not named(SINK, link, ends[3][1].get("cell")) or ends[3][1].get("port") != "STOP":
        raise CheckError(f"link {link}: the falling-edge path ends at {ends[3][1].get('cell')} "
                         f"{ends[3][1].get('port')}, not at the STOP of tx_edge_sync")
    if not named(FLOP, link, ends[0][0].get("cell")) or ends[0][0].get("port") != "Q":
        raise CheckError(f"link {link}: the falling-edge path starts at {ends[0][0].get('cell')}, "
                         f"not at a flop of the link layer")
    for step, pattern, what in ((flop_net, FLOP_NET, "flop to LUT"), (stop_net, STOP_NET, "LUT to STOP")):
        if not named(pattern, link, step.get("net")):
            raise CheckError(f"link {link}: the {what} net is {step.get('net')!r}, which does not match "
                             f"{pattern.format(link=link)}")
    lut_cell = ends[2][0].get("cell")
    if (ends[1][0] != ends[0][0] or ends[1][1].get("cell") != lut_cell or ends[2][1].get("cell") != lut_cell
            or ends[3][0].get("cell") != lut_cell):
        raise CheckError(f"link {link}: the steps of the falling-edge path do not join up")

    return [delay(step.get("delay"), f"link {link}: {step.get('type')} delay") for step in steps]


def stop_arrivals(report, link):
    """Arrival times at STOP that the report gives for the net into it."""
    arrivals = []
    for net in section(report, "detailed_net_timings"):
        if isinstance(net, dict) and named(STOP_NET, link, net.get("net")):
            for endpoint in net.get("endpoints") or []:
                if named(SINK, link, endpoint.get("cell")) and endpoint.get("port") == "STOP":
                    figures = endpoint.get("delay")
                    if not isinstance(figures, list) or len(figures) != 2:
                        raise CheckError(f"link {link}: STOP arrival {figures!r} is not a minimum and maximum")
                    arrivals.append(delay(figures[1], f"link {link}: STOP arrival"))
    if not arrivals:
        raise CheckError(f"link {link}: no net into the STOP of tx_edge_sync in detailed_net_timings")
    return arrivals


# CHECK
def check(report, insertion, show):
    over = 0
    for link in LINKS:
        clock_to_q, flop_net, lut, stop_net = stop_path(report, link)
        routed = clock_to_q + flop_net + lut + stop_net
        if not any(abs(routed - arrival) <= MATCH for arrival in stop_arrivals(report, link)):
            raise CheckError(f"link {link}: the path adds up to {routed:.3f} ns, which is no STOP arrival of "
                             f"the net into it")
        total = insertion + routed
        budget = edge_period(report, link)
        verdict = "ok" if total <= budget else "OVER"
        over += verdict == "OVER"
        show(f"link {link}: insertion {insertion:.3f} (assumed) + clock-to-output {clock_to_q:.3f} "
             f"+ flop to LUT {flop_net:.3f} + LUT {lut:.3f} + LUT to STOP {stop_net:.3f} = {total:.3f} ns, "
             f"budget {budget:.3f} ns, margin {budget - total:.3f} ns, {verdict}")
    return over


def load(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


# SELF-TEST
def small_report(routes):
    """A report with the stop paths of both links, routes giving (flop to LUT, LUT to STOP) per link."""
    report = {"fmax": {}, "critical_paths": [], "detailed_net_timings": []}
    for link, (first, second) in zip(LINKS, routes):
        scope = f"g_link[{link}].link"
        flop = {"cell": f"{scope}.layer.tx_stop_LUT4_Z_C_TRELLIS_FF_Q", "port": "Q"}
        lut_in = {"cell": f"{scope}.layer.tx_stop_LUT4_Z", "port": "C"}
        lut_out = dict(lut_in, port="F")
        sink = {"cell": f"{scope}.phy.tx_edge_sync", "port": "STOP"}
        report["fmax"][f"$glbnet${scope}.tx_clk"] = {"achieved": 200.0, "constraint": 150.015}
        report["critical_paths"].append({"from": f"negedge $glbnet${scope}.tx_clk", "to": "<async>", "path": [
            {"type": "clk-to-q", "delay": 0.395, "from": flop, "to": flop},
            {"type": "routing", "delay": first, "net": f"{scope}.layer.tx_stop_LUT4_Z_C[0]", "from": flop,
             "to": lut_in},
            {"type": "logic", "delay": 0.18, "from": lut_in, "to": lut_out},
            {"type": "routing", "delay": second, "net": f"{scope}.tx_stop", "from": lut_out, "to": sink}]})
        report["detailed_net_timings"].append({"net": f"{scope}.tx_stop", "endpoints": [
            dict(sink, delay=[0.0, 0.395 + first + 0.18 + second]), dict(sink, delay=[0.0, 1.0])]})
    return report


def self_test():
    good = small_report([(0.8, 0.9), (1.5, 1.2)])

    def changed(edit):
        report = copy.deepcopy(good)
        edit(report)
        return report

    def steps(report, link):
        return report["critical_paths"][link]["path"]

    cases = [
        ("routed within the budget", good, 0),
        ("link 1 over the budget", small_report([(0.8, 0.9), (1.8, 1.2)]), 1),
        ("both links over the budget", small_report([(2.0, 0.9), (1.8, 1.2)]), 2),
        ("within the budget until an insertion is assumed", good, "insertion"),
        ("LUT to STOP net missing from the path",
         changed(lambda r: steps(r, 0).pop(3)), "not flop, net, LUT, net"),
        ("LUT to STOP net renamed", changed(lambda r: steps(r, 0)[3].update(net="g_link[0].link.other")),
         "does not match"),
        ("STOP net missing from detailed_net_timings",
         changed(lambda r: r["detailed_net_timings"].pop(0)), "no net into the STOP"),
        ("sink is not STOP", changed(lambda r: steps(r, 1)[3]["to"].update(port="ECLKI")), "not at the STOP"),
        ("link 1 missing", changed(lambda r: r["critical_paths"].pop(1)), "link 1: no path"),
        ("link 0 clock missing", changed(lambda r: r["fmax"].pop("$glbnet$g_link[0].link.tx_clk")),
         "no single frequency"),
        ("figure not parsed", changed(lambda r: steps(r, 0)[1].update(delay="1.8")), "is not a delay"),
        ("arrival disagrees with the path",
         changed(lambda r: r["detailed_net_timings"][0]["endpoints"][0].update(delay=[0.0, 1.5])),
         "no STOP arrival"),
        ("no critical_paths section", changed(lambda r: r.pop("critical_paths")), "no critical_paths section"),
    ]
    problems = 0
    for name, report, expected in cases:
        lines = []
        insertion = 0.3 if expected == "insertion" else 0.0
        try:
            outcome = check(report, insertion, lines.append)
        except CheckError as error:
            outcome = str(error)
        if expected == "insertion":
            passed = check(report, 0.0, lambda line: None) == 0 and outcome == 1
        elif isinstance(expected, int):
            passed = outcome == expected and len(lines) == len(LINKS)
        else:
            passed = expected in str(outcome)
        problems += not passed
        print(f"{'pass' if passed else 'FAIL'}   self-test {name}: {outcome}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="nextpnr report JSON of a routed run (--detailed-timing-report)")
    parser.add_argument("--insertion", type=float, default=0.0,
                        help="ns of tx_clk insertion from the ECLKSYNCB input to the stop flop (0 unless given)")
    parser.add_argument("--self-test", action="store_true", help="run the check on small reports first")
    args = parser.parse_args()
    if not args.reports and not args.self_test:
        parser.error("no report given")
    if not math.isfinite(args.insertion) or args.insertion < 0:
        parser.error("--insertion must be a delay")

    failures = 0
    try:
        if args.self_test:
            failures += self_test()
        for path in args.reports:
            over = check(load(path), args.insertion, print)
            print(f"transmit stop: {len(LINKS)} links checked, {over} over the budget")
            failures += over
    except CheckError as error:
        print(f"FAIL   check_tx_stop: {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
