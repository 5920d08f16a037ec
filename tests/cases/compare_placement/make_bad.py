"""Writes a copy of a database with one standard cell moved by one placement site and another
resized to the next drive strength of its family, for the placement comparison's fault case.

usage: openroad -python -exit tests/cases/compare_placement/make_bad.py IN.odb OUT.odb
"""

import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
libs = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

# the first buffers by name, so that the copy repeats on the same database
buffers = sorted((inst for inst in block.getInsts()
                  if re.match(r"BUFx2_ASAP7_75t_[LR]$", inst.getMaster().getName())
                  and inst.getPlacementStatus() in ("PLACED", "LOCKED")),
                 key=lambda inst: inst.getName())
if len(buffers) < 2:
    sys.exit("make_bad: fewer than two placed BUFx2 cells")
moved, resized = buffers[:2]
x, y = moved.getLocation()
site = moved.getMaster().getSite().getWidth()
moved.setLocation(x + site, y)
print(f"make_bad: moved {moved.getName()} from ({x}, {y}) to ({x + site}, {y})")
old = resized.getMaster().getName()
new = old.replace("BUFx2_", "BUFx3_")
if new not in libs or not resized.swapMaster(libs[new]):
    sys.exit(f"make_bad: can't resize {resized.getName()} to {new}")
print(f"make_bad: resized {resized.getName()} from {old} to {new}")
odb.write_db(db, target)
