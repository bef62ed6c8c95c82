#!/usr/bin/env python3
"""Check that every two-flop synchronizer in a Yosys netlist samples a flop of its source clock through wires."""
import argparse
import json
import sys

SYNC_MODULES = ("nd_sync", "nd_pulse_sync")
RESET_MODULE = "nd_reset_sync"
CONSTANTS = ("0", "1", "x", "z")

# Flops of the mapped netlist and of the elaborated one: data, output, clock and enable ports.
FLOPS = {
    "TRELLIS_FF": ("DI", "Q", "CLK", "CE"),
    "$dff": ("D", "Q", "CLK", None), "$dffe": ("D", "Q", "CLK", "EN"),
    "$adff": ("D", "Q", "CLK", None), "$adffe": ("D", "Q", "CLK", "EN"),
    "$aldff": ("D", "Q", "CLK", None), "$aldffe": ("D", "Q", "CLK", "EN"),
    "$sdff": ("D", "Q", "CLK", None), "$sdffe": ("D", "Q", "CLK", "EN"), "$sdffce": ("D", "Q", "CLK", "EN"),
    "$dffsr": ("D", "Q", "CLK", None), "$dffsre": ("D", "Q", "CLK", "EN"),
}

# Hard cells whose outputs are registered in one of their own clocks, by output port prefix.
CLOCKED_OUTPUTS = {
    "DP16KD": (("DOA", "CLKA"), ("DOB", "CLKB")),
    "IDDRX1F": (("Q", "SCLK"),),
    "IDDRX2F": (("Q", "SCLK"),),
}

# Outputs that may feed a synchronizer although no flop drives them, each with its reason.
WAIVED = {
    ("EHXPLLL", "LOCK"): "lock output of a PLL, listed among the asynchronous sources of the crossing table",
}


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


class Netlist:
    """The hierarchy flattened: nets are joined through module ports and buffers, cells keep their full path."""

    def __init__(self, data, source):
        if not isinstance(data, dict) or not isinstance(data.get("modules"), dict) or not data["modules"]:
            fail(f"{source}: no modules section")
        self.source = source
        self.modules = data["modules"]
        tops = [name for name, module in self.modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{source}: {len(tops)} top modules, expected one")
        self.parent = {}
        self.cells = []          # (path, type, parameters, {port: (direction, [node, ...])}, instance path)
        self.instances = []      # (path, module name)
        self.pins = {}           # node of a top-level input bit: pin name
        self.expand(tops[0], "", None)

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first

    def expand(self, module_name, path, bindings):
        module = self.modules[module_name]
        for section in ("ports", "cells", "netnames"):
            if not isinstance(module.get(section), dict):
                fail(f"{self.source}: module {module_name} has no {section} section")

        def node(bit):
            if isinstance(bit, str):
                if bit not in CONSTANTS:
                    fail(f"{self.source}: module {module_name} has an unknown bit {bit!r}")
                return ("const", bit)
            return (path, bit)

        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if bindings is not None:
                    outer = bindings.get(port_name)
                    if outer is not None and index < len(outer):
                        self.join(outer[index], node(bit))
                elif port["direction"] == "input":
                    self.pins[node(bit)] = port_name if len(port["bits"]) == 1 else f"{port_name}[{index}]"
        self.instances.append((path, module_name))

        for cell_name, cell in module["cells"].items():
            cell_type = cell.get("type")
            connections = cell.get("connections")
            if cell_type is None or not isinstance(connections, dict):
                fail(f"{self.source}: cell {path}{cell_name} has no type or connections")
            cell_path = f"{path}{cell_name}"
            wired = {port: [node(bit) for bit in bits] for port, bits in connections.items()}
            child = self.modules.get(cell_type)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                self.expand(cell_type, cell_path + ".", wired)
                continue
            if cell_type in ("$buf", "$pos"):
                for outer, inner in zip(wired["A"], wired["Y"]):
                    self.join(outer, inner)
                continue
            if cell_type in ("$specify2", "$specify3", "$meminit_v2", "$scopeinfo", "$print", "$check"):
                continue
            directions = cell.get("port_directions")
            if not isinstance(directions, dict):
                fail(f"{self.source}: cell {cell_path} of type {cell_type} has no port directions")
            ports = {port: (directions.get(port, "input"), nodes) for port, nodes in wired.items()}
            self.cells.append((cell_path, cell_type, cell.get("parameters", {}), ports, path))

    def index(self):
        """Drivers and loads of every net, and the flops bit by bit."""
        self.driver = {}
        self.loads = {}
        self.flops = []          # (cell number, bit, clock net, data net, output net, enabled)
        self.memory_clocks = {}  # (instance path, memory id): write clock nets
        for number, (path, cell_type, parameters, ports, owner) in enumerate(self.cells):
            for port, (direction, nodes) in ports.items():
                for bit, node in enumerate(nodes):
                    net = self.find(node)
                    if direction == "output":
                        self.driver[net] = (number, port, bit)
                    else:
                        self.loads.setdefault(net, []).append((number, port, bit))
            if cell_type in FLOPS:
                data, output, clock, enable = FLOPS[cell_type]
                for port in (data, output, clock):
                    if port not in ports:
                        fail(f"{self.source}: flop {path} has no {port} connection")
                clock_net = self.find(ports[clock][1][0])
                enabled = False
                if cell_type == "TRELLIS_FF":
                    enabled = str(parameters.get("CEMUX", "1")).strip() not in ("1", "0") and "CE" in ports and \
                        self.find(ports["CE"][1][0]) != ("const", "1")
                elif enable is not None:
                    enabled = True
                for bit, (data_node, output_node) in enumerate(zip(ports[data][1], ports[output][1])):
                    self.flops.append((number, bit, clock_net, self.find(data_node), self.find(output_node),
                                       enabled))
            if cell_type == "$memwr_v2":
                key = (owner, str(parameters.get("MEMID")))
                self.memory_clocks.setdefault(key, set()).add(self.find(ports["CLK"][1][0]))
        self.flop_at = {}
        for index, flop in enumerate(self.flops):
            self.flop_at[(flop[0], flop[1])] = index
        self.pin_of = {self.find(node): name for node, name in self.pins.items()}

    def names(self, wanted):
        """The shortest hierarchical name of each wanted net."""
        best = {}
        for path, module_name in self.instances:
            for net_name, net in self.modules[module_name]["netnames"].items():
                if net.get("hide_name"):
                    continue
                bits = net.get("bits", [])
                for index, bit in enumerate(bits):
                    node = ("const", bit) if isinstance(bit, str) else (path, bit)
                    root = self.find(node)
                    if root not in wanted:
                        continue
                    name = f"{path}{net_name}" + (f"[{index}]" if len(bits) > 1 else "")
                    if root not in best or (name.count("."), len(name)) < (best[root].count("."), len(best[root])):
                        best[root] = name
        return best


def cone_sources(netlist, net, memo):
    """What the combinational cone of a net starts at: ("flop", index), ("clocked", clock net, cell number),
    ("memory", clock net, cell number), ("pin", net), ("cell", cell number, port), ("const", value) or
    ("undriven", net)."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net[0] == "const":
        result = frozenset([("const", net[1])])
    elif net in netlist.pin_of:
        result = frozenset([("pin", net)])
    elif net not in netlist.driver:
        result = frozenset([("undriven", net)])
    else:
        number, port, bit = netlist.driver[net]
        path, cell_type, parameters, ports, owner = netlist.cells[number]
        clocked = [clock for prefix, clock in CLOCKED_OUTPUTS.get(cell_type, ()) if port.startswith(prefix)]
        found = set()
        if cell_type in FLOPS:
            found.add(("flop", netlist.flop_at[(number, bit)]))
        elif clocked:
            found.add(("clocked", netlist.find(ports[clocked[0]][1][0]), number))
        elif cell_type == "$memrd_v2" and int(str(parameters.get("CLK_ENABLE", "0")), 2):
            found.add(("clocked", netlist.find(ports["CLK"][1][0]), number))
        elif cell_type == "$memrd_v2" or cell_type == "TRELLIS_DPR16X4":
            # An asynchronous read port gives data written in the write clock, chosen by its address.
            if cell_type == "TRELLIS_DPR16X4":
                clocks = {netlist.find(ports["WCK"][1][0])}
                address = ("RAD",)
            else:
                clocks = netlist.memory_clocks.get((owner, str(parameters.get("MEMID"))), set())
                address = ("ADDR",)
            for clock in clocks:
                found.add(("memory", clock, number))
            for in_port in address:
                for node in ports.get(in_port, ("input", []))[1]:
                    found |= cone_sources(netlist, netlist.find(node), memo)
        elif cell_type.startswith("$") or cell_type in ("LUT4", "CCU2C", "PFUMX", "L6MUX21"):
            for in_port, (direction, nodes) in ports.items():
                if direction == "input":
                    for node in nodes:
                        found |= cone_sources(netlist, netlist.find(node), memo)
        else:
            found.add(("cell", number, port))
        result = frozenset(found)
    memo[net] = result
    return result


def source_clock(netlist, source):
    if source[0] == "flop":
        return netlist.flops[source[1]][2]
    if source[0] in ("clocked", "memory"):
        return source[1]
    return None


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def check(data, path, listing, report=print):
    """Check one netlist and return its number of failing synchronizers."""
    netlist = Netlist(data, path)
    netlist.index()
    if not netlist.flops:
        fail(f"{path}: no flops")

    # FIRST STAGES
    # A first stage is a flop bit whose output feeds exactly one flop bit of its own clock and nothing else. In an
    # nd_sync or nd_pulse_sync instance every flop bit of that shape is one unless a flop of its own instance and
    # clock drives it. Anywhere else a flop bit of that shape is one when it has no clock enable and its data cone
    # starts only at flops of other clocks, memories written in other clocks, pins, hard cells and constants, at
    # least one of them not constant. That leaves out the data registers of a handshake or a FIFO read port,
    # whose cone holds a flop of their own clock (the pointer or the handshake) or which have an enable. Flop bits
    # fed by a constant alone are stages of reset synchronizers and are only counted, because their input from
    # the other clock is the asynchronous reset.
    module_of = {instance: module_name.split("$")[0] for instance, module_name in netlist.instances}
    memo = {}
    stages = []
    reset_stages = 0
    for index, (number, bit, clock, data_net, output_net, enabled) in enumerate(netlist.flops):
        loads = netlist.loads.get(output_net, [])
        if len(loads) != 1:
            continue
        load_cell, load_port, load_bit = loads[0]
        load = netlist.flop_at.get((load_cell, load_bit))
        if load is None or load_port != FLOPS[netlist.cells[load_cell][1]][0] or netlist.flops[load][2] != clock:
            continue
        owner = netlist.cells[number][4]
        driver = netlist.driver.get(data_net)
        if driver is not None and (driver[0], driver[2]) in netlist.flop_at:
            source = netlist.flops[netlist.flop_at[(driver[0], driver[2])]]
            if netlist.cells[source[0]][4] == owner and source[2] == clock:
                continue
        sources = cone_sources(netlist, data_net, memo)
        in_module = module_of.get(owner, "") in SYNC_MODULES
        if all(kind[0] == "const" for kind in sources):
            reset_stages += module_of.get(owner, "") == RESET_MODULE
            continue
        foreign = all(source_clock(netlist, kind) != clock for kind in sources)
        if in_module or (foreign and not enabled):
            stages.append((index, in_module, sources))
    if not stages:
        fail(f"{path}: no synchronizer found")

    # SOURCES
    wanted = set()
    for index, in_module, sources in stages:
        wanted.add(netlist.flops[index][2])
        wanted.add(netlist.flops[index][3])
        wanted.update(clock for clock in (source_clock(netlist, kind) for kind in sources) if clock is not None)
    names = netlist.names(wanted)

    def net_name(net):
        return netlist.pin_of.get(net) or names.get(net) or f"net {net[0]}{net[1]}"

    def flop_name(index):
        number, bit = netlist.flops[index][:2]
        width = len(netlist.cells[number][3][FLOPS[netlist.cells[number][1]][1]][1])
        return netlist.cells[number][0] + (f"[{bit}]" if width > 1 else "")

    def describe(kind):
        if kind[0] == "flop":
            return f"{flop_name(kind[1])} ({net_name(source_clock(netlist, kind))})"
        if kind[0] in ("clocked", "memory"):
            return f"{netlist.cells[kind[2]][1]} {netlist.cells[kind[2]][0]} ({net_name(kind[1])})"
        if kind[0] == "pin":
            return f"pin {netlist.pin_of[kind[1]]}"
        if kind[0] == "cell":
            return f"{netlist.cells[kind[1]][1]} {netlist.cells[kind[1]][0]} {kind[2]}"
        if kind[0] == "const":
            return f"constant {kind[1]}"
        return f"undriven {net_name(kind[1])}"

    failures = notes = waived = 0
    for index, in_module, sources in sorted(stages, key=lambda stage: flop_name(stage[0])):
        number, bit, clock, data_net = netlist.flops[index][:4]
        name = f"{flop_name(index)} ({net_name(clock)}) D {net_name(data_net)}"
        driver = netlist.driver.get(data_net)
        direct = driver is not None and (driver[0], driver[2]) in netlist.flop_at and \
            netlist.cells[driver[0]][1] in FLOPS and driver[1] == FLOPS[netlist.cells[driver[0]][1]][1]
        if direct:
            source = ("flop", netlist.flop_at[(driver[0], driver[2])])
            if source_clock(netlist, source) != clock:
                if listing:
                    report(f"pass   {name} from {describe(source)}")
            else:
                # A synchronizer of one clock is no crossing, so it is shown and not failed.
                notes += 1
                report(f"note   {name} from {describe(source)}, a flop of its own clock")
            continue
        if driver is not None and (netlist.cells[driver[0]][1], driver[1]) in WAIVED:
            waived += 1
            reason = WAIVED[(netlist.cells[driver[0]][1], driver[1])]
            report(f"waived {name} from {describe(('cell', driver[0], driver[1]))}: {reason}")
            continue
        failures += 1
        shown = sorted(describe(kind) for kind in sources)
        more = f" and {len(shown) - 6} more" if len(shown) > 6 else ""
        if driver is not None:
            cell = netlist.cells[driver[0]]
            report(f"FAIL   {name} from {cell[1]} {cell[0]} over {', '.join(shown[:6])}{more}")
        else:
            report(f"FAIL   {name} from {', '.join(shown[:6])}{more}")

    in_modules = sum(1 for stage in stages if stage[1])
    report(f"{path}: {len(stages)} first-stage flop bits ({in_modules} in nd_sync and nd_pulse_sync, "
          f"{len(stages) - in_modules} elsewhere), {reset_stages} reset synchronizer stages not checked, "
          f"{notes} within one clock, {waived} waived, {failures} failing")
    return failures


# SELF TEST
# Small netlists in the mapped cell set, each with the outcome the check must give.
def flop(clock, data, output):
    return {"type": "TRELLIS_FF", "parameters": {"CEMUX": "1 "},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "Q": [output]}}


def lut(inputs, output):
    return {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "C": ["0"], "D": ["0"], "Z": [output]}}


def design(cells, modules=None):
    # Bits 2 and 3 are the two clocks, 4 the output.
    top = {"attributes": {"top": "1"},
           "ports": {"clk_a": {"direction": "input", "bits": [2]}, "clk_b": {"direction": "input", "bits": [3]},
                     "out": {"direction": "output", "bits": [4]}},
           "cells": cells, "netnames": {"clk_a": {"bits": [2]}, "clk_b": {"bits": [3]}, "out": {"bits": [4]}}}
    return {"modules": dict({"top": top}, **(modules or {}))}


def sync_module():
    return {"nd_sync$top.sync": {
        "ports": {"clk": {"direction": "input", "bits": [2]}, "d": {"direction": "input", "bits": [3]},
                  "q": {"direction": "output", "bits": [4]}},
        "cells": {"meta": flop(2, 3, 5), "q": flop(2, 5, 4)}, "netnames": {"meta": {"bits": [5]}}}}


def self_test():
    instance = {"type": "nd_sync$top.sync", "port_directions": {"clk": "input", "d": "input", "q": "output"},
                "connections": {"clk": [3], "d": [10], "q": [4]}}
    cases = [
        ("hand-written from a flop", design({"source": flop(2, 4, 10), "meta": flop(3, 10, 11),
                                             "second": flop(3, 11, 4)}), 0),
        ("hand-written from a LUT", design({"a": flop(2, 4, 8), "b": flop(2, 4, 9), "decode": lut([8, 9], 10),
                                            "meta": flop(3, 10, 11), "second": flop(3, 11, 4)}), 1),
        ("nd_sync from a flop", design({"source": flop(2, 4, 10), "sync": instance}, sync_module()), 0),
        ("nd_sync from a LUT", design({"a": flop(2, 4, 8), "b": flop(2, 4, 9), "decode": lut([8, 9], 10),
                                       "sync": instance}, sync_module()), 1),
        ("nd_sync from a pin", design({"sync": dict(instance, connections={"clk": [3], "d": [2], "q": [4]})},
                                      sync_module()), 1),
        ("no synchronizer", design({"a": flop(2, 4, 10), "b": flop(2, 10, 4)}), "no synchronizer found"),
        ("no cells section", {"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "netnames": {}}}},
         "has no cells section"),
        ("no modules section", {"creator": "test"}, "no modules section"),
    ]
    problems = 0
    for name, data, expected in cases:
        try:
            outcome = check(data, f"self-test {name}", False, lambda line: print(f"       | {line}"))
        except CheckError as error:
            outcome = str(error)
        good = outcome == expected if isinstance(expected, int) else expected in str(outcome)
        problems += not good
        print(f"{'pass' if good else 'FAIL'}   self-test {name}: {outcome}")
    try:
        load("/nonexistent/nd_top.json")
        problems += 1
        print("FAIL   self-test unreadable file was read")
    except CheckError as error:
        print(f"pass   self-test unreadable file: {error}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help="Yosys JSON netlists of the whole design, hierarchy kept")
    parser.add_argument("--list", action="store_true", help="print the passing synchronizers too")
    parser.add_argument("--self-test", action="store_true", help="run the check on small netlists first")
    args = parser.parse_args()
    if not args.netlists and not args.self_test:
        parser.error("no netlist given")
    failures = 0
    try:
        if args.self_test:
            failures += self_test()
        for path in args.netlists:
            failures += check(load(path), path, args.list)
    except CheckError as error:
        print(f"FAIL   {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
