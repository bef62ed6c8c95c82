#!/usr/bin/env python3
"""Write the placement regions of the image, as a nextpnr-ecp5 --pre-place script, from the pin plan and unit sizes."""
import argparse
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import resources  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F")

# Regions and the instances whose cells they hold
REGIONS = {
    "shard0": [r"g_shard\[0\]\.", r"channel0\."],
    "shard1": [r"g_shard\[1\]\.", r"channel1\."],
    "shard2": [r"g_shard\[2\]\.", r"channel2\."],
    "shard3": [r"g_shard\[3\]\.", r"channel3\."],
    "link0": [r"g_link\[0\]\."],
    "link1": [r"g_link\[1\]\."],
    "hub": [r"hub\."],
}
SHARDS = ["shard0", "shard1", "shard2", "shard3"]
# The SDRAM pin flops stay free to sit at their own pads, which for channel 1 are on two edges
EXCLUDED = [r"channel\d\.phy\."]
PIN_GROUPS = {
    "shard0": ["SDRAM CHANNEL 0"],
    "shard1": ["SDRAM CHANNEL 1 DATA", "SDRAM CHANNEL 1 COMMAND"],
    "shard2": ["SDRAM CHANNEL 2"],
    "shard3": ["SDRAM CHANNEL 3"],
    "link0": ["LINK 0"],
    "link1": ["LINK 1"],
}
PLACED_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"]

# A home holds no more than this share of its LUT sites, and each region then reaches this many tiles into its
# neighbours, so two neighbours share a band the placer can use for either.
HOME_FILL = 0.85
OVERLAP = 3
EBR_MARGIN = 1.1


# DEVICE
def read_device(database):
    tiles = json.loads((database / "tilegrid.json").read_text())
    logic, ebr = set(), []
    for name, tile in tiles.items():
        m = re.match(r"R(\d+)C(\d+):PLC2$", name)
        if m:
            logic.add((int(m.group(2)), int(m.group(1))))
        # The four block RAMs of each group of nine EBR tiles sit at its even tiles. Beside the centre a clock mux
        # tile takes the name of the first tile of one group in each half.
        m = re.match(r"MIB_R(\d+)C(\d+):(MIB_EBR[0246]|EBR_CMUX_UR|EBR_CMUX_LR)$", name)
        if m:
            ebr.append((int(m.group(2)), int(m.group(1))))
    if not logic or not ebr:
        sys.exit(f"floorplan: no logic or block RAM tiles in {database / 'tilegrid.json'}")
    return logic, sorted(ebr)


def read_pins(lpf, iodb):
    package = json.loads(iodb.read_text())["packages"]["CABGA756"]
    groups, section = {}, None
    for line in lpf.read_text().splitlines():
        m = re.match(r"#\s+([A-Z0-9 ]+)$", line.strip())
        if m:
            section = m.group(1)
        m = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if m:
            if m.group(2) not in package:
                sys.exit(f"floorplan: ball {m.group(2)} of {m.group(1)} is not in the CABGA756 package")
            pin = package[m.group(2)]
            groups.setdefault(section, []).append((pin["col"], pin["row"]))
    return groups


# DEMAND
def demand(netlist):
    modules = resources.load(netlist)
    top = resources.find_top(modules, None)
    instances, unknown = {}, {}
    resources.walk(modules, top, "", instances, unknown)
    totals = {region: {"luts": 0, "ebr": 0} for region in REGIONS}
    free = 0
    for path, instance in instances.items():
        counts = instance["counts"]
        owner = next((region for region, patterns in REGIONS.items()
                      if any(re.match(p, path + ".") for p in patterns)), None)
        if any(re.match(p, path + ".") for p in EXCLUDED):
            owner = None
        luts = resources.lut_equivalent(counts)
        if owner:
            totals[owner]["luts"] += luts
            totals[owner]["ebr"] += counts["EBR"]
        else:
            free += luts
    if any(total["luts"] == 0 for total in totals.values()):
        sys.exit("floorplan: a region has no cells; do the instance names in the netlist still match?")
    return totals, free


# LAYOUT
class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def grown(self, margin, limit):
        return Box(max(limit.x0, self.x0 - margin), max(limit.y0, self.y0 - margin),
                   min(limit.x1, self.x1 + margin), min(limit.y1, self.y1 + margin))

    def holds(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def tiles(self, logic):
        return sum(1 for x, y in logic if self.holds(x, y))

    def __repr__(self):
        return f"X{self.x0}-{self.x1} Y{self.y0}-{self.y1}"


def rows_between(logic, y0, y1):
    return len({y for _, y in logic if y0 <= y <= y1})


def layout(logic, pins, need, fill):
    """Homes sized to the demand: two shards across the top, two in the lower corners, the links beside their banks
    and the hub in the middle."""
    xs = sorted({x for x, _ in logic})
    ys = sorted({y for _, y in logic})
    device = Box(xs[0], ys[0], xs[-1], ys[-1])
    width = len(xs)

    # Top shards: a band from the top edge, split where their demands balance
    top_sites = (need["shard0"] + need["shard1"]) / fill
    bottom = ys[0]
    while rows_between(logic, ys[0], bottom) * width * 8 < top_sites:
        bottom += 1
    split = xs[0] + round(width * need["shard0"] / (need["shard0"] + need["shard1"])) - 1
    homes = {"shard0": Box(xs[0], ys[0], split, bottom), "shard1": Box(split + 1, ys[0], xs[-1], bottom)}

    # Lower shards: from the lowest pin of the banks beside them to the bottom edge, as wide as they need
    low = min(y for group in ("SDRAM CHANNEL 2", "SDRAM CHANNEL 3") for _, y in pins[group])
    low_rows = rows_between(logic, low, ys[-1])
    for region, left in (("shard2", True), ("shard3", False)):
        columns = -(-need[region] / fill // (low_rows * 8))
        columns = int(columns)
        homes[region] = (Box(xs[0], low, xs[0] + columns - 1, ys[-1]) if left
                         else Box(xs[-1] - columns + 1, low, xs[-1], ys[-1]))

    # Links: between the top band and the lower shards, beside their banks
    link_rows = rows_between(logic, bottom + 1, low - 1)
    for region, left in (("link0", True), ("link1", False)):
        columns = int(-(-need[region] / fill // (link_rows * 8)))
        homes[region] = (Box(xs[0], bottom + 1, xs[0] + columns - 1, low - 1) if left
                         else Box(xs[-1] - columns + 1, bottom + 1, xs[-1], low - 1))

    # Hub: the middle, from under the top band to the bottom edge
    homes["hub"] = Box(max(homes["link0"].x1, homes["shard2"].x1) + 1, bottom + 1,
                       min(homes["link1"].x0, homes["shard3"].x0) - 1, ys[-1])
    return homes, device


def assign_ebr(ebr, regions, need):
    """Give each region block RAM sites of its own, taking the nearest pairs of region and site first, and within a
    region the sites nearest its centre. A full assignment shows that every block RAM can be placed."""
    def distance(box, site):
        x, y = site
        outside = max(box.x0 - x, 0, x - box.x1) + max(box.y0 - y, 0, y - box.y1)
        return outside, abs(2 * x - box.x0 - box.x1) + abs(2 * y - box.y0 - box.y1)

    pairs = sorted((distance(box, site), name, site) for name, box in regions.items() for site in ebr)
    sites, taken = {name: [] for name in regions}, set()
    for _, name, site in pairs:
        if site not in taken and len(sites[name]) < need[name]:
            sites[name].append(site)
            taken.add(site)
    for name in regions:
        if len(sites[name]) < need[name]:
            sys.exit(f"floorplan: region {name} needs {need[name]} block RAMs and gets {len(sites[name])}")
    return sites


# OUTPUT
SCRIPT = '''\
import re

REGIONS = {regions}
MEMBERS = {members}
EXCLUDED = re.compile("|".join(f"(?:{{p}})" for p in {excluded}))
PLACED_TYPES = {types}

# Copy the bel list first, because a comprehension cannot iterate nextpnr's own iterator
all_bels = list(ctx.getBels())

# REGIONS
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

capacity = {{name: {{kind: 0 for kind in PLACED_TYPES}} for name in REGIONS}}
for bel in all_bels:
    kind = ctx.getBelType(bel)
    if kind not in PLACED_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name][kind] += 1

# CONSTRAIN
# Block RAMs stay free. Their rows are fixed, and the static placer stalled in its final annealing when each region
# had block RAM sites of its own.
used = {{name: {{kind: 0 for kind in PLACED_TYPES}} for name in REGIONS}}
patterns = {{name: re.compile("|".join(f"(?:{{p}})" for p in members)) for name, members in MEMBERS.items()}}
for cell_name, cell in list(ctx.cells):
    if cell.type not in PLACED_TYPES or EXCLUDED.match(cell_name):
        continue
    for name, pattern in patterns.items():
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            used[name][cell.type] += 1
            break

# CHECK
errors = []
for name in REGIONS:
    summary = ", ".join(f"{{kind}} {{used[name][kind]}}/{{capacity[name][kind]}}" for kind in PLACED_TYPES)
    print(f"floorplan: {{name}} {{REGIONS[name]}}: {{summary}}")
    if used[name]["TRELLIS_COMB"] == 0:
        errors.append(f"{{name}} holds no cells")
    for kind in PLACED_TYPES:
        if used[name][kind] > capacity[name][kind]:
            errors.append(f"{{name}} needs {{used[name][kind]}} {{kind}} and holds {{capacity[name][kind]}}")
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized design, hierarchy kept")
    parser.add_argument("output", help="pre-place script to write")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "nd_top.lpf"))
    parser.add_argument("--database", default=str(DATABASE), help="Trellis database folder of the LFE5U-85F")
    parser.add_argument("--table", help="write the region table (Markdown) here")
    parser.add_argument("--home-fill", type=float, default=HOME_FILL,
                        help="share of a shard's or link's home that its logic may fill")
    parser.add_argument("--only", default="shards",
                        help="regions to constrain, comma-separated, or 'shards' (the default) or 'all'")
    args = parser.parse_args()

    database = pathlib.Path(args.database)
    for path in (database / "tilegrid.json", database / "iodb.json", pathlib.Path(args.lpf)):
        if not path.is_file():
            sys.exit(f"floorplan: {path} is missing")
    logic, ebr = read_device(database)
    pins = read_pins(pathlib.Path(args.lpf), database / "iodb.json")
    for region, groups in PIN_GROUPS.items():
        for group in groups:
            if not pins.get(group):
                sys.exit(f"floorplan: the LPF has no pins under '# {group}' for region {region}")
    totals, free = demand(args.netlist)
    need = {name: total["luts"] for name, total in totals.items()}
    if not 0.5 <= args.home_fill <= 1.0:
        sys.exit(f"floorplan: home fill {args.home_fill} is outside 0.5 to 1.0")
    homes, device = layout(logic, pins, need, args.home_fill)
    kept = {"all": list(REGIONS), "shards": SHARDS}.get(args.only, args.only.split(","))
    unknown = [name for name in kept if name not in REGIONS]
    if unknown:
        sys.exit(f"floorplan: no region named {', '.join(unknown)}")

    # FIT
    errors = []
    total_need = sum(need.values()) + free
    if total_need > len(logic) * 8:
        errors.append(f"the design needs {total_need} LUT sites and the device has {len(logic) * 8}")
    regions = {name: home.grown(OVERLAP, device) for name, home in homes.items()}
    for name, home in homes.items():
        if name in kept and (home.x0 > home.x1 or home.y0 > home.y1):
            errors.append(f"{name} has no room left ({home})")
    ebr_sites = assign_ebr(ebr, regions, {name: math.ceil(total["ebr"] * EBR_MARGIN) for name, total in totals.items()})
    if sum(total["ebr"] for total in totals.values()) > len(ebr):
        errors.append("more block RAMs than the device has")

    lines = ["| region | home | region with overlap | LUT need | home sites | region sites | region fill | "
             "EBR need | EBR sites |", "|---|---|---|---|---|---|---|---|---|"]
    for name in REGIONS:
        home_sites = homes[name].tiles(logic) * 8
        region_sites = regions[name].tiles(logic) * 8
        if name in kept and region_sites < need[name]:
            errors.append(f"{name} needs {need[name]} LUT sites and its region holds {region_sites}")
        outside = sum(1 for site in ebr_sites[name] if not regions[name].holds(*site))
        lines.append(f"| {name} | {homes[name]} | {regions[name]} | {need[name]} | {home_sites} | {region_sites} | "
                     f"{need[name] / max(region_sites, 1):.0%} | {totals[name]['ebr']} | "
                     f"{len(ebr_sites[name])}, {outside} outside |")
    lines.append(f"\nunconstrained logic (registers, clocks, top level): {free} LUT sites; "
                 f"device {len(logic) * 8} LUT sites, {len(ebr)} block RAMs")
    table = "\n".join(lines)
    print(table)
    if args.table:
        pathlib.Path(args.table).write_text(table + "\n")
    if errors:
        for error in errors:
            print(f"floorplan: {error}", file=sys.stderr)
        return 1

    script = SCRIPT.format(
        regions={n: (b.x0, b.y0, b.x1, b.y1) for n, b in regions.items() if n in kept},
        members={n: REGIONS[n] for n in kept}, types=PLACED_TYPES,
        excluded=EXCLUDED)
    pathlib.Path(args.output).write_text(script)
    return 0


if __name__ == "__main__":
    sys.exit(main())
