import os
import re
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad.py VIEWS OUT")
source, target = sys.argv[1:3]
if os.path.exists(target):
    shutil.rmtree(target)


# unchanged views are linked, changed ones written anew so that the source stays as it is
def copy(path, destination):
    try:
        os.link(path, destination)
    except OSError:
        shutil.copy2(path, destination)


for level in ("gsb_slice", "gsb_top"):
    os.makedirs(os.path.join(target, level))
    for name in sorted(os.listdir(os.path.join(source, level))):
        copy(os.path.join(source, level, name), os.path.join(target, level, name))


def rewrite(level, name, change):
    path = os.path.join(target, level, name)
    text = open(path).read()
    os.remove(path)
    with open(path, "w") as file:
        file.write(change(text))


# clk of the top moved from the north edge to the top of the east edge, on the same layer
def move_clock(text):
    pin = re.search(r"  PIN clk\n.*?  END clk\n", text, re.S)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {width - (y2 - y1):.3f} {height - 2 - (x2 - x1):.3f} {width:.3f} {height - 2:.3f} ;"
    print(f"gsb_top.lef: clk moved from ({x1:.3f}, {y1:.3f}) on the north edge to the east edge")
    return text.replace(pin.group(0), pin.group(0).replace(rect.group(0), moved))


# the fast slice model cut off in the middle of a pin
def cut(text):
    print("gsb_slice_fast.lib: cut after half its lines")
    lines = text.split("\n")
    return "\n".join(lines[:len(lines) // 2]) + "\n"


# the clock tree paths at clk of the slow top model swapped, as when the slice's own latency is lost
def swap_latency(text):
    start = text.index('pin("clk")')
    block = text[start:text.index("    pin(", start + 1)]
    early = re.search(r"min_clock_tree_path;(.*?)\n      \}", block, re.S).group(1)
    late = re.search(r"max_clock_tree_path;(.*?)\n      \}", block, re.S).group(1)
    swapped = block.replace(early, "EARLY").replace(late, early).replace("EARLY", late)
    print("gsb_top_slow.lib: min and max clock tree paths at clk swapped")
    return text[:start] + swapped + text[start + len(block):]


rewrite("gsb_top", "gsb_top.lef", move_clock)
rewrite("gsb_slice", "gsb_slice_fast.lib", cut)
rewrite("gsb_top", "gsb_top_slow.lib", swap_latency)
os.remove(os.path.join(target, "gsb_top", "gsb_top.shift.sdc"))
print("gsb_top.shift.sdc: removed")
