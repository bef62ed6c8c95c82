import os
import re

# TRANSMIT PIN BANKS
banks = {}
for line in open(os.environ["ND_LPF"]):
    m = re.match(r'LOCATE COMP "l(\d)_tx_clk" SITE "\w+";\s*# bank (\d+) ', line)
    if m:
        banks[m.group(1)] = m.group(2)

# ECLKSYNCB AND LOGIC TILES
edge_tiles = {}
logic_tiles = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bel_type = ctx.getBelType(bel)
    m = re.fullmatch(r"X\d+/Y\d+/ECLKSYNC\d_BK(\d+)", str(bel))
    if bel_type == "ECLKSYNCB" and m:
        edge_tiles.setdefault(m.group(1), set()).add((location.x, location.y))
    if bel_type == "TRELLIS_COMB":
        logic_tiles.add((location.x, location.y))


def driver_of(cell, port):
    for name, info in cell.ports:
        if name == port and info.net is not None and info.net.driver.cell is not None:
            return info.net.driver.cell
    return None


# STOP PATH OF EACH LINK
# The cells are found from the transmit ECLKSYNCB back, since Yosys names the flop and the OR after their nets.
stop_cells = {}
for name, cell in ctx.cells:
    m = re.fullmatch(r"g_link\[(\d)\]\.link\.phy\.tx_edge_sync", name)
    if cell.type != "ECLKSYNCB" or not m:
        continue
    link = m.group(1)
    join = driver_of(cell, "STOP")
    if join is None or join.type != "LUT4":
        raise SystemExit(f"tx_stop_sites: STOP of {name} is not driven by a LUT4")
    flops = [driver_of(join, port) for port in "ABCD"]
    flops = [flop for flop in flops if flop is not None and flop.type == "TRELLIS_FF"
             and "CLKMUX" in flop.params and str(flop.params["CLKMUX"]).strip() == "INV"]
    if len(flops) != 1:
        raise SystemExit(f"tx_stop_sites: {join.name} has {len(flops)} falling-edge flop inputs, expected 1")
    synced = driver_of(flops[0], "DI")
    meta = driver_of(synced, "DI") if synced is not None else None
    if synced is None or meta is None or synced.type != "TRELLIS_FF" or meta.type != "TRELLIS_FF":
        raise SystemExit(f"tx_stop_sites: no synchronizer flops before {flops[0].name}")
    stop_cells[link] = (join, flops[0], meta, synced)

if sorted(stop_cells) != sorted(banks):
    raise SystemExit(f"tx_stop_sites: stop path found for links {sorted(stop_cells)}, pins for {sorted(banks)}")

fixed = {}
for name, cell in ctx.cells:
    if "BEL" in cell.attrs:
        fixed[str(cell.attrs["BEL"]).strip()] = name

# SITES
# The OR goes to the second LUT of slice C in the logic tile two rows above the ECLKSYNCB, the shortest route to
# STOP among the tiles around it (0.18 ns, against 0.24 ns one row above), and the falling-edge flop to the same
# slice. nextpnr takes one clock, clock polarity and LSR for every flop of a logic tile, so the rising-edge
# synchronizer gets the next tile up. A clash between fixed cells only logs a failed validity check and nextpnr
# still exits 0, so both tiles must be free of other fixed cells.
for link in sorted(banks):
    tiles = edge_tiles.get(banks[link], set())
    if len(tiles) != 1:
        raise SystemExit(f"tx_stop_sites: bank {banks[link]} has ECLKSYNCB tiles {sorted(tiles)}, expected one")
    edge_x, edge_y = tiles.pop()
    row = [tile for tile in logic_tiles if tile[1] == edge_y - 2]
    if not row:
        raise SystemExit(f"tx_stop_sites: no logic tile in row Y{edge_y - 2}")
    stop_tile = min(row, key=lambda tile: abs(tile[0] - edge_x))
    sync_tile = (stop_tile[0], stop_tile[1] - 1)
    if sync_tile not in logic_tiles:
        raise SystemExit(f"tx_stop_sites: no logic tile at X{sync_tile[0]}/Y{sync_tile[1]}")

    stop_prefix = f"X{stop_tile[0]}/Y{stop_tile[1]}/"
    sync_prefix = f"X{sync_tile[0]}/Y{sync_tile[1]}/"
    taken = [bel for bel in fixed if bel.startswith(stop_prefix) or bel.startswith(sync_prefix)]
    if taken:
        raise SystemExit(f"tx_stop_sites: link {link} tiles already hold fixed cells at {', '.join(taken)}")

    join, flop, meta, synced = stop_cells[link]
    sites = [(join, stop_prefix + "SLICEC.K1"), (flop, stop_prefix + "SLICEC.FF1"),
             (meta, sync_prefix + "SLICED.FF0"), (synced, sync_prefix + "SLICED.FF1")]
    for cell, bel in sites:
        cell.setAttr("BEL", bel)
        fixed[bel] = cell.name
    print(f"tx_stop_sites: link {link} ECLKSYNCB tile X{edge_x}/Y{edge_y}, "
          + ", ".join(f"{cell.name} at {bel}" for cell, bel in sites))
