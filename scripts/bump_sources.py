"""Write the top's supply feed points for sign-off, from the bump array above the block.

Run inside OpenROAD on a top database with its power grid:
    openroad -python -exit scripts/bump_sources.py build/gsb_top/results/asap7/gsb_top/base/6_final.odb
The [power] source lines are printed for signoff/gsb_top.toml. The exit status is 1 if a
bump finds no strap of its net under its pad.
"""

import sys

import odb

BUMP_PITCH_UM = 40.0
PAD_UM = 16.0
POINT_STEP_UM = 4.0
LAYER = "M9"

# VDD bumps on a grid centred on the die, VSS bumps half a pitch off in both directions
OFFSETS = {"VDD": 0.0, "VSS": BUMP_PITCH_UM / 2}

if len(sys.argv) != 2:
    sys.exit("usage: bump_sources.py TOP.odb")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x1, die_y1 = die.xMin() / dbu, die.yMin() / dbu
die_x2, die_y2 = die.xMax() / dbu, die.yMax() / dbu


def grid_positions(low, high, offset):
    centre = (low + high) / 2 + offset
    reach = int((high - low) / BUMP_PITCH_UM) + 1
    positions = []
    for index in range(-reach, reach + 1):
        position = centre + index * BUMP_PITCH_UM
        if position - PAD_UM / 2 >= low and position + PAD_UM / 2 <= high:
            positions.append(position)
    return positions


failed = False
lines = []
for net_name, offset in OFFSETS.items():
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources: no net {net_name}")

    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            straps.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"bump_sources: {net_name} has no {LAYER} straps")

    points = []
    bumps = 0
    for x in grid_positions(die_x1, die_x2, offset):
        for y in grid_positions(die_y1, die_y2, offset):
            bumps += 1
            found = 0
            for x1, y1, x2, y2 in straps:
                centre = (x1 + x2) / 2
                if abs(centre - x) > PAD_UM / 2:
                    continue
                top = min(y2, y + PAD_UM / 2)
                point_y = max(y1, y - PAD_UM / 2)
                while point_y <= top:
                    points.append((centre, point_y))
                    point_y += POINT_STEP_UM
                    found += 1
            if found == 0:
                print(f"bump_sources: {net_name} bump at ({x:.2f}, {y:.2f}) has no strap under its pad")
                failed = True

    print(f"# {net_name}: {bumps} bumps, {len(points)} feed points")
    entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
    lines.append(f"sources.{net_name} = [{entries}]")

for line in lines:
    print(line)
sys.exit(1 if failed else 0)
