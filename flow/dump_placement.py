import os

path = os.environ.get("ND_PLACEMENT", "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            handle.write(f"{name} {cell.bel}\n")
