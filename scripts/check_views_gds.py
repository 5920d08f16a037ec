import os
import re
import sys

import klayout.db

if len(sys.argv) != 4:
    sys.exit("usage: check_views_gds.py LEVEL VIEWS/LEVEL FACTS")
level, views, facts_path = sys.argv[1:]
failures = 0


def result(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def read(path):
    layout = klayout.db.Layout()
    layout.read(path)
    return layout


def shape_count(layout, cell, counted=None):
    """Shapes of a cell and of every cell below it, each placement counted."""
    counted = {} if counted is None else counted
    if cell.cell_index() not in counted:
        total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for instance in cell.each_inst():
            total += shape_count(layout, instance.cell, counted) * instance.size()
        counted[cell.cell_index()] = total
    return counted[cell.cell_index()]


def contents(layout, cell):
    """The distinct shapes by layer and the placements of one cell, and how many shapes repeat."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    # an instance prints its cell's index, which differs between layouts
    instances = sorted(re.sub(r"cell_index=\d+ ", f"{instance.cell.name} ", str(instance))
                       for instance in cell.each_inst())
    return set(shapes), instances, len(shapes) - len(set(shapes))


def below(cell):
    names = {cell.name}
    for index in cell.called_cells():
        names.add(cell.layout().cell(index).name)
    return names


def placements(cell, name):
    return sum(instance.size() for instance in cell.each_inst() if instance.cell.name == name)


outline = None
blocks = []
for line in open(facts_path):
    words = line.split()
    if words[0] == "outline":
        outline = (float(words[1]), float(words[2]))
    elif words[0] in ("hardened", "macro"):
        blocks.append((words[0], words[1], int(words[2])))
if outline is None:
    sys.exit(f"{facts_path} gives no outline")

layout = read(os.path.join(views, f"{level}.gds"))
tops = [cell.name for cell in layout.top_cells()]
result(tops == [level], f"{level}.gds has the one top cell {level} (found {', '.join(tops) or 'none'})")
top = layout.cell(level)
if top is None:
    sys.exit(1)
box = top.dbbox()
result(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - outline[0]) < 1e-6
       and abs(box.top - outline[1]) < 1e-6,
       f"layout extent {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}) "
       f"equals the die {outline[0]:.3f} x {outline[1]:.3f} um")

# a hardened block must carry its own layout, a kit macro may stand as an empty cell
for kind, name, count in blocks:
    cell = layout.cell(name)
    placed = placements(top, name) if cell is not None else 0
    if kind == "macro":
        shapes = shape_count(layout, cell) if cell is not None else 0
        result(placed == count, f"{name}: {placed} of {count} placed, {shapes} shapes"
               f"{' (the kit has no layout for it)' if shapes == 0 else ''}")
        continue
    own = read(os.path.join(os.path.dirname(views), name, f"{name}.gds"))
    different = []
    repeated = 0
    for other in sorted(below(own.top_cells()[0])):
        merged = layout.cell(other)
        if merged is None:
            different.append(other)
            continue
        want_shapes, want_instances, _ = contents(own, own.cell(other))
        have_shapes, have_instances, twice = contents(layout, merged)
        repeated += twice > 0
        if have_shapes != want_shapes or have_instances != want_instances:
            different.append(other)
    result(placed == count and cell is not None and not different,
           f"{name}: {placed} of {count} placed, {len(below(own.top_cells()[0]))} cells of {name}.gds "
           f"merged with the same shapes and placements{', not ' + ', '.join(different[:5]) if different else ''}")
    if repeated:
        print(f"  {repeated} of those cells hold repeated shapes in {level}.gds, each copy on the other")
sys.exit(1 if failures else 0)
