# nextpnr pre-pack script: fix each link's receive FIFO block RAM to the free EBR site nearest its receive clock
# pad. The write side of that FIFO runs on the 150 MHz receive clock, while its read side feeds the hub on the
# core clock, so left free the placer pulls the RAM toward the hub and the receiver's write data and state logic
# cross the device in the fast domain (run 13 seed 3, link 0 receive at 112.74 MHz). The core side has the
# slower clock and a registered RAM output, so it takes the long wire instead.
# ND_LPF names the pin file.
import os
import re

pads = {}
for line in open(os.environ["ND_LPF"]):
    m = re.match(r'LOCATE COMP "l(\d)_rx_clk" SITE "\w+";\s*# bank \d+ R(\d+)C(\d+)', line)
    if m:
        pads[m.group(1)] = (int(m.group(3)), int(m.group(2)))

free = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        free.append((location.x, location.y, str(bel)))

fixed = {}
for name, cell in ctx.cells:
    m = re.match(r"g_link\[(\d)\]\.link\.layer\.receive_fifo\.", name)
    if cell.type != "DP16KD" or not m:
        continue
    if m.group(1) not in pads:
        raise SystemExit(f"receive_fifo_sites: no receive clock pad for link {m.group(1)}")
    x, y = pads[m.group(1)]
    bel = min(free, key=lambda site: abs(site[0] - x) + abs(site[1] - y))
    free.remove(bel)
    cell.setAttr("BEL", bel[2])
    fixed.setdefault(m.group(1), []).append(bel[2])

for link in sorted(pads):
    print(f"receive_fifo_sites: link {link} receive FIFO at {', '.join(fixed.get(link, []))}")
if sorted(fixed) != sorted(pads):
    raise SystemExit(f"receive_fifo_sites: receive FIFO RAM found for links {sorted(fixed)}, pads for {sorted(pads)}")
