#!/usr/bin/env python3
"""Logic of a synthesized ECP5 netlist counted by the register, RAM or output that it feeds."""
import argparse
import collections
import json
import pathlib
import re
import sys

# ABC drops the source of every LUT it maps, so a LUT is charged to the storage that its outputs reach through
# other LUTs and carry cells. A LUT that reaches several is shared evenly between them.
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
OUTPUTS = {"LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}, "PFUMX": {"Z"}, "L6MUX21": {"Z"}}
SECTION = re.compile(r"^\s*//\s*([A-Z0-9][A-Z0-9 ,/&()'-]*[A-Z0-9)])\s*$")
SOURCE = re.compile(r"^(.*?):(\d+)")


def load(path, top):
    try:
        netlist = json.loads(pathlib.Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"lut_sources: cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top is None:
        tops = [name for name, body in modules.items() if int(str(body.get("attributes", {}).get("top", 0)), 2)]
        if len(tops) != 1:
            sys.exit(f"lut_sources: give --module, {len(tops)} top modules found")
        top = tops[0]
    if top not in modules:
        sys.exit(f"lut_sources: no module {top} in {path}")
    return modules[top]


def rtl_source(cell):
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        match = SOURCE.match(part.strip())
        if match and not match.group(1).startswith("/"):
            return match.group(1), int(match.group(2))
    return None


# SECTIONS OF A SOURCE FILE
# A line belongs to the closest capitals comment above it, or to its module
def section_names(path, cache={}):
    if path not in cache:
        names = {}
        current = "(no section)"
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError:
            lines = []
        for number, line in enumerate(lines, 1):
            module = re.match(r"^\s*module\s+(\w+)", line)
            if module:
                current = f"module {module.group(1)}"
            match = SECTION.match(line)
            if match:
                current = match.group(1)
            names[number] = current
        cache[path] = names
    return cache[path]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened JSON netlist from synth_ecp5")
    parser.add_argument("--module", help="module to count, the top module by default")
    parser.add_argument("--by", choices=["section", "register"], default="section")
    parser.add_argument("--rows", type=int, default=30, help="rows to print, largest first")
    parser.add_argument("--root", default=".", help="folder that the source paths are relative to")
    args = parser.parse_args()
    module = load(args.netlist, args.module)
    cells = module.get("cells", {})

    # NAMES OF THE STORAGE BITS
    bit_names = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_names or len(name) < len(bit_names[bit])):
                bit_names[bit] = name

    # SINKS OF EVERY NET
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        outputs = OUTPUTS.get(cell["type"], {"Q", "DO", "DOA", "DOB"})
        for port, bits in cell["connections"].items():
            if port in outputs or re.match(r"^(Q|DO|DOA|DOB)\d*$", port):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append(name)
    output_bits = collections.defaultdict(list)
    for port, body in module.get("ports", {}).items():
        if body["direction"] in ("output", "inout"):
            for bit in body["bits"]:
                if isinstance(bit, int):
                    output_bits[bit].append(f"output {port}")

    # ENDPOINT GROUPS
    def group_of(name):
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            bit = cell["connections"]["Q"][0]
            label = re.sub(r"\[\d+\]$", "", bit_names.get(bit, name))
        else:
            label = re.sub(r"\.\d+\.\d+$", "", name)
        source = rtl_source(cell) or declared(label)
        if source is None:
            return label, "(no source)", "", 0
        section = section_names(str(pathlib.Path(args.root) / source[0])).get(source[1], "(unknown)")
        return label, section, source[0], source[1]

    # Registers that synthesis left without a source are placed by their declaration, when one file has it
    declarations = collections.defaultdict(set)
    for path in sorted(pathlib.Path(args.root).glob("rtl/**/*.sv")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.match(r"^\s*(?:logic|reg|bit|[a-z_]+_t)\b[^;=]*?\b(\w+)\s*(?:\[[^;]*)?;", line)
            if match:
                declarations[match.group(1)].add((str(path.relative_to(args.root)), number))

    def declared(label):
        places = declarations.get(re.sub(r"^.*\.", "", label), set())
        return next(iter(places)) if len(places) == 1 else None

    groups = {}
    reach = {}

    def endpoints(name, stack=()):
        if name in reach:
            return reach[name]
        cell = cells[name]
        found = set()
        if cell["type"] in COMBINATIONAL and name not in stack:
            for port in OUTPUTS[cell["type"]]:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    for sink in sinks.get(bit, []):
                        if cells[sink]["type"] in COMBINATIONAL:
                            found |= endpoints(sink, stack + (name,))
                        else:
                            found.add(sink)
                    found |= {f"@{label}" for label in output_bits.get(bit, [])}
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(100000)
    totals = collections.defaultdict(collections.Counter)

    def charge(key, kind, share):
        totals[key][kind] += share

    def key_of(endpoint):
        if endpoint.startswith("@"):
            return (endpoint[1:], "(outputs)", "", 0)
        if endpoint not in groups:
            groups[endpoint] = group_of(endpoint)
        return groups[endpoint]

    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            targets = endpoints(name)
            keys = collections.Counter(key_of(target) for target in targets) if targets else \
                collections.Counter({("(unused)", "(unused)", "", 0): 1})
            # each group gets a share in proportion to the bits it holds among the endpoints
            total = sum(keys.values())
            for key, count in keys.items():
                charge(key, kind, count / total)
        elif kind in ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"):
            charge(key_of(name), kind, 1)

    # TABLE
    def lut_equivalent(counts):
        return sum(counts[kind] * sites for kind, sites in LUT_SITES.items())

    merged = collections.defaultdict(collections.Counter)
    lines = {}
    for (label, section, file, line), counts in totals.items():
        if args.by == "register":
            key = (label, f"{pathlib.Path(file).name}:{line}" if file else section)
        else:
            key = (f"{pathlib.Path(file).name} {section}" if file else section, "")
            low, high = lines.get(key, (line, line))
            lines[key] = (min(low, line), max(high, line))
        merged[key].update(counts)
    rows = sorted(merged.items(), key=lambda item: -lut_equivalent(item[1]))
    overall = collections.Counter()
    for _, counts in rows:
        overall.update(counts)

    first = "register, RAM or output" if args.by == "register" else "section"
    print(f"| {first} | where | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT total |")
    print("|---|---|---:|---:|---:|---:|---:|---:|")
    for key, counts in rows[:args.rows]:
        where = key[1] if args.by == "register" else "%d-%d" % lines[key] if lines[key][0] else ""
        print(f"| {key[0]} | {where} | {counts['LUT4']:.0f} | {counts['CCU2C']:.0f} | {counts['TRELLIS_DPR16X4']:.0f}"
              f" | {counts['TRELLIS_FF']:.0f} | {counts['DP16KD']:.0f} | {lut_equivalent(counts):.0f} |")
    print(f"| all | | {overall['LUT4']:.0f} | {overall['CCU2C']:.0f} | {overall['TRELLIS_DPR16X4']:.0f}"
          f" | {overall['TRELLIS_FF']:.0f} | {overall['DP16KD']:.0f} | {lut_equivalent(overall):.0f} |")


if __name__ == "__main__":
    main()
