import bisect
import os
import re
import sys

import odb

if len(sys.argv) != 4 or sys.argv[1] not in ("track", "trunk"):
    sys.exit("usage: make_bad.py track|trunk ROUTED.odb OUT.odb")
fault, source, target = sys.argv[1:4]
repository = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
settings = open(os.path.join(repository, "flow", "gsb_slice", "config.mk")).read()
every = int(re.search(r"SLICE_RESERVED_M6_EVERY\s*=\s*(\d+)", settings).group(1))

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def segments(net, layer_name):
    found = []
    walker = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and shape.getTechLayer().getName() == layer_name:
                found.append((shape.getLength(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def add_segment(net, layer, start, end):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


if fault == "track":
    # the longest M6 wire of a signal net, copied onto the nearest reserved track
    m6 = tech.findLayer("M6")
    reserved = block.findTrackGrid(m6).getGridY()[::every]
    candidates = []
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and net.getWire() is not None:
            candidates += [(segment, net.getName()) for segment in segments(net, "M6")]
    if not candidates:
        sys.exit(f"{source} has no M6 signal wire")
    (length, x1, y1, x2, y2), name = max(candidates)
    net = block.findNet(name)
    centre = (y1 + y2) // 2
    index = bisect.bisect_left(reserved, centre)
    track = min(reserved[max(index - 1, 0):index + 1], key=lambda t: abs(t - centre))
    half = (y2 - y1) // 2
    add_segment(net, m6, (x1 + half, track), (x2 - half, track))
    print(f"{name}: M6 wire of {length / dbu:.3f} um added on the reserved track at {track / dbu:.3f} um, "
          f"from x = {(x1 + half) / dbu:.3f} to {(x2 - half) / dbu:.3f} um")
else:
    # 10 um of M3 beside the middle of the west trunk's longest M5 wire, far from its pins
    net = block.findNet("clktrunk_west_clk")
    if net is None or net.getWire() is None or not segments(net, "M5"):
        sys.exit(f"{source} has no routed M5 wire of clktrunk_west_clk")
    length, x1, y1, x2, y2 = max(segments(net, "M5"))
    x = (x1 + x2) // 2
    middle = (y1 + y2) // 2
    half = 5 * dbu
    add_segment(net, tech.findLayer("M3"), (x, middle - half), (x, middle + half))
    print(f"{net.getName()}: M3 wire of 10.000 um added at x = {x / dbu:.3f} um, "
          f"y = {(middle - half) / dbu:.3f} to {(middle + half) / dbu:.3f} um")
odb.write_db(db, target)
