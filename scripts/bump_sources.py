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

# The two nets' bumps form one staggered array at half the pitch, as many rows and
# columns as fit and centred on the die. VDD takes the even rows and columns, VSS the odd.
PARITY = {"VDD": 0, "VSS": 1}

if len(sys.argv) != 2:
    sys.exit("usage: bump_sources.py TOP.odb")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x1, die_y1 = die.xMin() / dbu, die.yMin() / dbu
die_x2, die_y2 = die.xMax() / dbu, die.yMax() / dbu


def array_lines(low, high):
    step = BUMP_PITCH_UM / 2
    count = int((high - low - PAD_UM) / step) + 1
    first = low + (high - low - (count - 1) * step) / 2
    return [first + index * step for index in range(count)]


failed = False
lines = []
for net_name, parity in PARITY.items():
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
    for x in array_lines(die_x1, die_x2)[parity::2]:
        for y in array_lines(die_y1, die_y2)[parity::2]:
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
