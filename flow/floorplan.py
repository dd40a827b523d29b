# ============================================================================
# floorplan.py : nextpnr pre-place regions
# ============================================================================

import re

# The block RAMs of each frame group (its lane FIFOs and 8b/10b decode
# tables) are kept in the block RAM rows beside the group's pins, so their
# slow outputs reach the group's logic over short routes. Only block RAMs are
# constrained: regions on the logic cells stalled the placer's legaliser at
# 71 % flip-flop use.
REGIONS = {
    "left_rams": (0, 40, 40, 95),
    "right_rams": (86, 40, 126, 95),
}

for name, box in REGIONS.items():
    ctx.createRectangularRegion(name, *box)

group = re.compile(r"^g_group\[([0-9]+)\]\.")
counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    match = group.match(cell_name)
    if match and cell.type == "DP16KD":
        region = "left_rams" if int(match.group(1)) < 2 else "right_rams"
        ctx.constrainCellToRegion(cell_name, region)
        counts[region] += 1

for region, count in counts.items():
    print(f"floorplan: {count} block RAMs in region {region}")
