#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# BANK PLAN
# first match wins: port pattern, allowed banks, IO_TYPE
PLAN = [
    (r"clk_ref|rst_n|status\[\d+\]", {7}, "LVCMOS25"),
    (r"alert_n\[\d+\]", {2}, "LVCMOS25"),
    (r"l0_(rx|tx)_(clk|data\[\d+\])", {7}, "LVDS"),
    (r"l1_(rx|tx)_(clk|data\[\d+\])", {2}, "LVDS"),
    (r"sd0_.*", {0, 1}, "LVCMOS33"),
    (r"sd1_(dq\[\d+\]|dqm|clk)", {1}, "LVCMOS33"),
    (r"sd1_.*", {4}, "LVCMOS33"),
    (r"sd2_.*", {6}, "LVCMOS33"),
    (r"sd3_.*", {3}, "LVCMOS33"),
]
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 6: "3.3", 7: "2.5", 8: "3.3"}
IO_VCCIO = {"LVCMOS25": "2.5", "LVDS": "2.5", "LVCMOS33": "3.3"}
TRUE_LVDS_BANKS = {2, 3, 6, 7}
CONFIGURATION_BANK = 8

# SPECIAL PINS
# port: (pin functions allowed, frequency in MHz)
CLOCKS = {
    "clk_ref": ({"PCLKT7_0", "PCLKT7_1", "ULC_GPLL0T_IN"}, 25.0),
    "l0_rx_clk": ({"PCLKT7_0", "PCLKT7_1"}, 300.0),
    "l1_rx_clk": ({"PCLKT2_0", "PCLKT2_1"}, 300.0),
}
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


def load_ports(netlist_path, top):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(top)
    if module is None:
        raise ValueError(f"{netlist_path} has no module {top}")
    ports = {}
    for name, port in module.get("ports", {}).items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            ports[name] = port["direction"]
        else:
            for index in range(offset, offset + width):
                ports[f"{name}[{index}]"] = port["direction"]
    if not ports:
        raise ValueError(f"module {top} has no ports")
    return ports


def load_balls(db_path):
    with open(db_path) as handle:
        database = json.load(handle)
    info = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, where in database["packages"][PACKAGE].items():
        location = (where["row"], where["col"], where["pio"])
        meta = info[location]
        balls[ball] = {"bank": meta["bank"], "function": meta.get("function", ""), "location": location}
    by_location = {entry["location"]: ball for ball, entry in balls.items()}
    for entry in balls.values():
        row, col, pio = entry["location"]
        entry["partner"] = by_location.get((row, col, PARTNER[pio]))
    return balls


def parse_lpf(lpf_path):
    text = Path(lpf_path).read_text()
    text = "\n".join(re.split(r"#|//", line, maxsplit=1)[0] for line in text.splitlines())
    locates, iobufs, frequencies, problems = {}, {}, {}, []
    commands = text.split(";")
    if commands[-1].strip():
        problems.append(f"unterminated command at end of file: {commands[-1].strip()!r}")
    for command in commands[:-1]:
        words = command.split()
        if not words:
            continue
        verb = words[0]
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            locates.setdefault(words[2].strip('"'), []).append(words[4].strip('"'))
        elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            settings = iobufs.setdefault(words[2].strip('"'), {})
            for setting in words[3:]:
                key, _, value = setting.partition("=")
                if key in settings and settings[key] != value:
                    problems.append(f"{words[2]}: {key} set to both {settings[key]} and {value}")
                settings[key] = value
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] == "PORT" and words[4].upper() == "MHZ":
            frequencies[words[2].strip('"')] = float(words[3])
        elif verb == "SYSCONFIG":
            continue
        else:
            problems.append(f"unsupported LPF command: {' '.join(words)}")
    return locates, iobufs, frequencies, problems


def plan_for(port):
    for pattern, banks, io_type in PLAN:
        if re.fullmatch(pattern, port):
            return banks, io_type
    return None, None


def check(ports, balls, locates, iobufs, frequencies):
    problems = []
    owner = {}

    for name in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if name not in ports:
            problems.append(f"{name}: constrained but not a port of the top level")

    for port in sorted(ports):
        sites = locates.get(port, [])
        if len(sites) != 1:
            problems.append(f"{port}: {len(sites)} LOCATE constraints, expected exactly one")
            continue
        ball = sites[0]
        io_type = iobufs.get(port, {}).get("IO_TYPE")
        if io_type is None:
            problems.append(f"{port}: no IO_TYPE")
        if ball not in balls:
            problems.append(f"{port}: ball {ball} is not a {PACKAGE} I/O")
            continue
        pin = balls[ball]
        bank = pin["bank"]

        taken = [ball]
        if io_type == "LVDS":
            if pin["location"][2] not in ("A", "C") or pin["partner"] is None:
                problems.append(f"{port}: LVDS on {ball} is not the true side of a pair")
            else:
                taken.append(pin["partner"])
            if ports[port] != "input" and (bank not in TRUE_LVDS_BANKS or pin["location"][2] != "A"):
                problems.append(f"{port}: LVDS output on {ball} (bank {bank} PIO {pin['location'][2]}) "
                                "is not a true LVDS A/B pair")
        for used in taken:
            if used in owner:
                problems.append(f"{port}: ball {used} already used by {owner[used]}")
            else:
                owner[used] = port

        banks, planned_type = plan_for(port)
        if banks is None:
            problems.append(f"{port}: not in the bank plan")
            continue
        if bank not in banks:
            problems.append(f"{port}: ball {ball} is in bank {bank}, the plan puts it in bank "
                            f"{' or '.join(str(b) for b in sorted(banks))}")
        if bank == CONFIGURATION_BANK:
            problems.append(f"{port}: bank {bank} is reserved for configuration")
        if io_type is not None and io_type != planned_type:
            problems.append(f"{port}: IO_TYPE {io_type}, the plan says {planned_type}")
        if io_type in IO_VCCIO and IO_VCCIO[io_type] != BANK_VCCIO[bank]:
            problems.append(f"{port}: {io_type} needs {IO_VCCIO[io_type]} V, bank {bank} is {BANK_VCCIO[bank]} V")

        if port in CLOCKS:
            functions, frequency = CLOCKS[port]
            if pin["function"] not in functions:
                problems.append(f"{port}: ball {ball} ({pin['function'] or 'plain I/O'}) is not one of "
                                f"{', '.join(sorted(functions))}")
            if frequencies.get(port) != frequency:
                problems.append(f"{port}: FREQUENCY {frequencies.get(port)} MHz, expected {frequency} MHz")
    return problems, owner


def main():
    parser = argparse.ArgumentParser(description="Check the nd_top pin constraints against the netlist and the bank plan.")
    parser.add_argument("netlist", help="Yosys JSON netlist containing the top module")
    parser.add_argument("lpf", help="LPF constraint file")
    parser.add_argument("--db", default=DEFAULT_DB, help="iodb.json of the LFE5U-85F")
    parser.add_argument("--top", default="nd_top")
    arguments = parser.parse_args()
    try:
        ports = load_ports(arguments.netlist, arguments.top)
        balls = load_balls(arguments.db)
        locates, iobufs, frequencies, problems = parse_lpf(arguments.lpf)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_pins: FAIL: {error}", file=sys.stderr)
        return 1
    found, owner = check(ports, balls, locates, iobufs, frequencies)
    problems += found
    for problem in problems:
        print(f"check_pins: {problem}", file=sys.stderr)
    if problems:
        print(f"check_pins: FAIL: {len(problems)} problems", file=sys.stderr)
        return 1
    print(f"check_pins: PASS: {len(ports)} port bits on {len(owner)} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
