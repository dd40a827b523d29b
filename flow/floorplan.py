# ============================================================================
# floorplan.py : nextpnr pre-place regions, left and right halves
# ============================================================================

import re

# Frame groups 0 and 1 and units 0 to 11 enter on the left side, the rest on
# the right. Each half keeps a margin past the centre so the crossbar root
# and the exchange can sit between them.
HALVES = {
    "left": (0, 0, 70, 95),
    "right": (56, 0, 126, 95),
}

for name, box in HALVES.items():
    ctx.createRectangularRegion(name, *box)

rules = [
    (re.compile(r"^g_group\[([0-9]+)\]\."), lambda n: "left" if n < 2 else "right"),
    (re.compile(r"^u_readout_core\.g_unit\[([0-9]+)\]\."), lambda n: "left" if n < 12 else "right"),
]

counts = {name: 0 for name in HALVES}
for cell_name, cell in ctx.cells:
    for pattern, side in rules:
        match = pattern.match(cell_name)
        if match:
            region = side(int(match.group(1)))
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in region {region}")
