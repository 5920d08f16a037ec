"""Placement and supply wiring of two databases of one level.

Compares the instances (name, master, location, orientation, placement status) and the special
wiring (every shape of every supply net) of a database written before a change with one written
after it. Filler cells and the cells of the top's hold repair on the routed top are reported apart;
every other added, removed, moved, resized or swapped instance, and every supply shape that differs,
is a miss.

usage: openroad -python -exit scripts/compare_placement.py BEFORE.odb AFTER.odb
         [--step NAME=DB] [--hold-repair-cells REPORT] [--list N]

A named step is a scripted step of the flow that changes cells, given with the database that it
writes. An instance that differs between the two databases and is in the after database exactly
as the step left it (master, location, orientation) is the step's change and is reported apart,
under the step's name; so is an instance that the step's database and the after database both
lack. A step's change that a later step altered again is a miss.

A cell of the hold repair is one that the repair's report (5_4_eco_cells.rpt: name and master of
every cell that the repair added or resized) lists with the master that the after database gives
it; without a report no difference counts as the repair's.
"""

import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(prog="compare_placement.py", description=__doc__.splitlines()[0])
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--hold-repair-cells", help="cells of the top's hold repair on the routed top (5_4_eco_cells.rpt)")
parser.add_argument("--step", action="append", default=[], metavar="NAME=DB",
                    help="a named cell-changing step and the database that it writes (repeatable)")
parser.add_argument("--list", type=int, default=10, help="differences listed per kind (default 10)")
options = parser.parse_args(sys.argv[1:])

FILLER = re.compile(r"^FILLER")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"can't read {path}")
    return db.getChip().getBlock()


def is_filler(inst):
    master = inst.getMaster()
    return master.isFiller() or FILLER.match(master.getName()) is not None


def instances(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(),
                                 inst.getPlacementStatus(), is_filler(inst))
    return found


def supply_shapes(block):
    shapes = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = f"via {via.getName() if via else '?'}"
                else:
                    kind = box.getTechLayer().getName()
                shapes[(net.getName(), kind, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                        str(box.getWireShapeType()))] += 1
    return shapes


def repair_cells(path):
    if path is None:
        return {}
    if not os.path.isfile(path):
        stop(f"no hold repair report {path}")
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            stop(f"{path} line {number} is not a name and a master: {line.rstrip()}")
        cells[fields[0]] = fields[1]
    return cells


before_block = load(options.before)
after_block = load(options.after)
if before_block.getName() != after_block.getName():
    stop(f"the databases hold different designs: {before_block.getName()} and {after_block.getName()}")
print(f"level {after_block.getName()}: {options.before} -> {options.after}")
repaired = repair_cells(options.hold_repair_cells)

steps = []
for text in options.step:
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        stop(f"--step takes NAME=DB, not {text}")
    step_block = load(path)
    if step_block.getName() != after_block.getName():
        stop(f"step {name}'s database holds {step_block.getName()}")
    steps.append((name, path, instances(step_block)))
    print(f"named step {name}: {path}")

before = instances(before_block)
after = instances(after_block)
by_step = collections.defaultdict(collections.Counter)


def step_removal(name):
    """The first named step whose database no longer holds the instance."""
    for step, _, found in steps:
        if name not in found:
            by_step[step]["removed"] += 1
            return True
    return False


def step_change(name, item):
    """The first named step that left the instance as the after database has it."""
    for step, _, found in steps:
        if name in found and found[name][:4] == item[:4]:
            old = before.get(name)
            if old is None:
                by_step[step]["added"] += 1
            else:
                for index, kind in ((0, "resized"), (1, "moved"), (2, "moved"), (3, "turned")):
                    if old[index] != item[index]:
                        by_step[step][kind] += 1
                        break
            return True
    return False

differences = collections.defaultdict(list)
fillers_before = sum(1 for item in before.values() if item[5])
fillers_after = sum(1 for item in after.values() if item[5])
hold_cells = []
hold_resized = []


def by_repair(name, item):
    return repaired.get(name) == item[0]


for name, item in before.items():
    if name not in after:
        if item[5]:
            differences["filler removed"].append(f"{name} ({item[0]})")
        elif not step_removal(name):
            differences["removed"].append(f"{name} ({item[0]})")
        continue
    other = after[name]
    if item[:4] != other[:4] and step_change(name, other):
        continue
    if item[0] != other[0] and by_repair(name, other):
        hold_resized.append(name)
    elif item[0] != other[0]:
        differences["resized or swapped"].append(f"{name}: {item[0]} -> {other[0]}")
    if item[1:3] != other[1:3]:
        differences["moved"].append(f"{name}: ({item[1]}, {item[2]}) -> ({other[1]}, {other[2]})")
    if item[3] != other[3]:
        differences["turned"].append(f"{name}: {item[3]} -> {other[3]}")
    if item[4] != other[4] and not item[5]:
        differences["placement status"].append(f"{name}: {item[4]} -> {other[4]}")
for name, item in after.items():
    if name in before:
        continue
    if item[5]:
        continue
    if by_repair(name, item):
        hold_cells.append(name)
    elif step_change(name, item):
        continue
    else:
        differences["added"].append(f"{name} ({item[0]})")
missing_repair = set(repaired) - set(hold_cells) - set(hold_resized)
if missing_repair:
    differences["hold repair cell not found"].extend(sorted(missing_repair))

supply_before = supply_shapes(before_block)
supply_after = supply_shapes(after_block)
for shape in sorted((supply_before - supply_after).elements()):
    differences["supply shape removed"].append(" ".join(str(part) for part in shape))
for shape in sorted((supply_after - supply_before).elements()):
    differences["supply shape added"].append(" ".join(str(part) for part in shape))
if not supply_before:
    differences["no supply wiring"].append(options.before)

print(f"instances: {len(before)} before, {len(after)} after")
print(f"filler cells (apart): {fillers_before} before, {fillers_after} after")
for step, path, _ in steps:
    counts = by_step[step]
    print(f"named step {step} (apart): {counts['added']} cells added, {counts['removed']} removed, "
          f"{counts['resized']} resized, {counts['moved']} moved, {counts['turned']} turned in place")
print(f"hold repair on the routed top (apart): {len(hold_cells)} cells added, {len(hold_resized)} resized")
print(f"supply shapes: {sum(supply_before.values())} before, {sum(supply_after.values())} after")
misses = 0
for kind in ("removed", "added", "resized or swapped", "moved", "turned", "placement status",
             "filler removed", "hold repair cell not found", "supply shape removed", "supply shape added",
             "no supply wiring"):
    items = differences.get(kind, [])
    if kind == "filler removed":
        print(f"filler cells removed (apart): {len(items)}")
        continue
    print(f"{'PASS' if not items else 'FAIL'} {kind}: {len(items)}")
    misses += len(items)
    for text in items[:options.list]:
        print(f"  {text}")
    if len(items) > options.list:
        print(f"  ... {len(items) - options.list} more")
print("PLACEMENT KEPT" if misses == 0 else f"PLACEMENT CHANGED: {misses} differences")
sys.exit(0 if misses == 0 else 1)
