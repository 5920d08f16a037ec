import argparse
import bisect
import collections
import os
import re
import sys

import odb

TRUNK_LAYERS = {"gsb_slice": ("M5", "M6"), "gsb_top": ("M6", "M7")}
CLOCK_PORTS = {"gsb_slice": ("clk",), "gsb_top": ("clk", "pclk")}
RESERVED = {"gsb_slice": ("M6", "SLICE_RESERVED_M6_EVERY"), "gsb_top": ("M7", "TOP_RESERVED_M7_EVERY")}
HARDENED = {"gsb_slice": (), "gsb_top": ("gsb_slice",)}
LEAF_SINKS = {"register clock pin", "SRAM clock pin", "other pin"}
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
OPCODE_MASK = 0x1F
RECT_OPCODE = 14

# A trunk may leave its layers only to reach a pin: the via stack stands on the pin, and the
# router may jog up to 1 um (about twenty M5 pitches) on the lower layers to a free track.
PIN_ACCESS_UM = 1.0

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(prog="route_rules.py", description="Trunk layers and reserved tracks "
                                 "of a level, from its routed database.")
parser.add_argument("level", choices=sorted(TRUNK_LAYERS))
parser.add_argument("odb")
parser.add_argument("--config", help="flow settings of the level (default flow/LEVEL/config.mk)")
options = parser.parse_args(sys.argv[1:])
level = options.level
config_path = options.config or os.path.join(repository, "flow", level, "config.mk")

failures = []


def report(name, value, ok):
    print(f"{'PASS' if ok else 'FAIL'} {name} = {value}")
    if not ok:
        failures.append(name)


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_settings(path):
    if not os.path.isfile(path):
        stop(f"no flow settings {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(value):
    return value / dbu


def at(box):
    return (f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) to "
            f"({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")


def via_boxes(via, x, y, layer_names):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layer_names:
            boxes.append((layer.getName(),
                          odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def wire_shapes(wire, layer_names):
    """Wires, via metal and patches on the named layers, as (kind, layer, box, length)."""
    shapes = []
    walker = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for name, box in via_boxes(via, x, y, layer_names):
                    shapes.append(("via", name, box, 0))
            elif shape.getTechLayer().getName() in layer_names:
                box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append(("wire", shape.getTechLayer().getName(), box, shape.getLength()))
    return shapes + wire_patches(wire, layer_names)


def wire_patches(wire, layer_names):
    """Patches of a routed wire on the named layers, which the path iterator leaves out."""
    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            anchors.append((point, decoder.getLayer().getName()))
    if not anchors:
        return []

    # The binding cannot return a patch's offsets from the decoder, so they are read from the
    # wire's own opcodes (RECT, then three operands), and both counts must agree.
    offsets = [[wire.getData(index + k) for k in range(4)] for index in range(wire.length())
               if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    if len(offsets) != len(anchors) or any(point is None for point, _ in anchors):
        stop(f"cannot read the patches of {wire.getNet().getName()}")
    patches = []
    for ((x, y), layer), (x1, y1, x2, y2) in zip(anchors, offsets):
        if layer in layer_names:
            patches.append(("patch", layer, odb.Rect(x + x1, y + y1, x + x2, y + y2), 0))
    return patches


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
    return boxes


def outside_length(box, length, zones):
    """Length of a shape's centre line outside every zone, at least 1 for a via or patch outside."""
    if box.dx() >= box.dy():
        across = (box.yMin() + box.yMax()) / 2
        low, high = box.xMin() + box.dy() / 2, box.xMax() - box.dy() / 2
        spans = [(z.xMin(), z.xMax()) for z in zones if z.yMin() <= across <= z.yMax()]
    else:
        across = (box.xMin() + box.xMax()) / 2
        low, high = box.yMin() + box.dx() / 2, box.yMax() - box.dx() / 2
        spans = [(z.yMin(), z.yMax()) for z in zones if z.xMin() <= across <= z.xMax()]
    if length == 0 or high <= low:
        inside = any(z.xMin() <= box.xMin() and box.xMax() <= z.xMax() and z.yMin() <= box.yMin()
                     and box.yMax() <= z.yMax() for z in zones)
        return 0 if inside else max(length, 1)
    covered = 0
    reach = low
    for start, end in sorted(spans):
        start, end = max(start, reach), min(end, high)
        if end > start:
            covered += end - start
            reach = end
    return max(0, round(length * (1 - covered / (high - low))))


def sink_kind(iterm):
    """What a clock net drives through one input pin, and the nets that carry the clock on."""
    inst = iterm.getInst()
    master = inst.getMaster()
    name = master.getName()
    if master.getType() == "BLOCK":
        return ("block clock pin" if name in HARDENED[level] else "SRAM clock pin"), []
    if name.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
        return "clock gate", [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
    if master.isSequential():
        return ("register clock pin" if iterm.getMTerm().getSigType() == "CLOCK" else "other pin"), []
    if BUFFER.match(name):
        following = [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
        # a buffer or inverter with a floating output is a balancing load of the tree builder
        return ("buffer" if following else "load cell"), following
    return "other pin", []


def clock_tree(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        stop(f"no clock port {port} on {level}")
    tree = []
    seen = set()
    frontier = [bterm.getNet()]
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = collections.Counter()
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                kind, following = sink_kind(iterm)
                sinks[kind] += 1
                frontier.extend(following)
        tree.append((net, sinks))
    return tree


def net_class(sinks):
    driven = {kind: number for kind, number in sinks.items() if kind != "load cell"}
    if not driven:
        return "unloaded"
    if LEAF_SINKS & driven.keys():
        return "leaf"
    if driven == {"block clock pin": 1}:
        return "block leaf"
    return "trunk"


def driver_name(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName()
    return "port" if net.getBTerms() else "none"


def check_trunks(port):
    allowed = TRUNK_LAYERS[level]
    routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    allowance = round(PIN_ACCESS_UM * dbu)
    tree = clock_tree(port)
    classes = collections.Counter(net_class(sinks) for _, sinks in tree)
    kinds = collections.Counter()
    for _, sinks in tree:
        kinds.update(sinks)
    print(f"clock {port}: {len(tree)} nets, {classes['trunk']} trunk, {classes['leaf']} leaf, "
          f"{classes['block leaf']} from a buffer to one block clock pin alone (counted as leaves), "
          f"{classes['unloaded']} unloaded")
    print("  sinks: " + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items())))

    lengths = collections.Counter()
    off_layer = 0
    violations = []
    violating = set()
    unrouted = []
    for net, sinks in tree:
        if net_class(sinks) != "trunk":
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        zones = [odb.Rect(b.xMin() - allowance, b.yMin() - allowance,
                          b.xMax() + allowance, b.yMax() + allowance) for b in pin_boxes(net)]
        outside = {}
        for kind, layer, box, length in wire_shapes(wire, routing_layers):
            lengths[layer] += length
            if layer in allowed:
                continue
            extra = outside_length(box, length, zones)
            if extra:
                entry = outside.setdefault(layer, [0, 0, "", 0])
                entry[0] += extra if kind == "wire" else 0
                entry[1] += 1
                if box.dx() + box.dy() > entry[3]:
                    entry[2], entry[3] = at(box), box.dx() + box.dy()
        rule = net.getNonDefaultRule()
        rule = rule.getName() if rule else "default"
        for layer, (length, count, where, _) in sorted(outside.items()):
            off_layer += length
            violating.add(net.getName())
            shapes = "shape" if count == 1 else "shapes"
            violations.append(f"{net.getName()} (driven by {driver_name(net)}, rule {rule}): {layer} "
                              f"{um(length):.3f} um outside pin access in {count} {shapes}, largest {where}")

    print("  trunk wiring: " + (", ".join(f"{layer} {um(lengths[layer]):.3f} um" for layer in routing_layers
                                          if lengths[layer]) or "none"))
    report(f"{port} trunk nets without a routed wire", len(unrouted), not unrouted)
    for name in unrouted:
        print(f"  {name}")
    report(f"{port} trunk wiring off {'-'.join(allowed)} outside pin access",
           f"{um(off_layer):.3f} um on {len(violating)} nets", not violations)
    for line in violations:
        print(f"  {line}")


def check_tracks():
    layer_name, every_setting = RESERVED[level]
    every = settings.get(every_setting, "")
    if not every.isdigit() or int(every) < 1:
        stop(f"{every_setting} = '{every}' in {config_path} is not a track count")
    every = int(every)
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer) if layer else None
    if grid is None:
        stop(f"no {layer_name} track grid in {options.odb}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    die = block.getDieArea()
    low, high = (die.yMin(), die.yMax()) if horizontal else (die.xMin(), die.xMax())

    # as the floorplan reserves them: every nth of the whole grid, then those over the die
    reserved = [track for track in tracks[::every] if low <= track <= high]
    if not reserved:
        stop(f"no {layer_name} tracks found over the die")
    half = layer.getWidth() // 2
    print(f"reserved {layer_name} tracks: {len(reserved)} (every {every} of {len(tracks)}) from "
          f"{um(reserved[0]):.3f} to {um(reserved[-1]):.3f} um; a shape is on a track when it overlaps "
          f"the centre line widened by {um(half):.3f} um")

    if level == "gsb_top":
        print("M6 tracks reserved in the slices belong to the top and are not checked here")

    checked = collections.Counter()
    hits = collections.Counter()
    violations = []

    def check(net, kind, box):
        checked[kind] += 1
        start, end = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
        index = bisect.bisect_right(reserved, start - half)
        if index < len(reserved) and reserved[index] < end + half:
            hits[kind] += 1
            violations.append(f"{net.getName()} {kind} on {layer_name} at {at(box)}, track "
                              f"{um(reserved[index]):.3f} um")

    unrouted = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None:
            for kind, _, box, _ in wire_shapes(wire, (layer_name,)):
                check(net, f"{'supply' if supply else 'signal'} {kind}", box)
        elif not supply and len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for _, box in via_boxes(via, x, y, (layer_name,)):
                        check(net, f"{'supply' if supply else 'special'} via", box)
                elif sbox.getTechLayer().getName() == layer_name:
                    check(net, f"{'supply' if supply else 'special'} wire",
                          odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        check(net, "pin", box)

    report("signal nets of two or more pins without a routed wire", len(unrouted), not unrouted)
    for name in unrouted[:20]:
        print(f"  {name}")
    print(f"{layer_name} shapes checked: {sum(checked.values())} (" +
          ", ".join(f"{number} {kind}" for kind, number in sorted(checked.items())) + ")")
    report(f"shapes on reserved {layer_name} tracks",
           f"{len(violations)} (" + ", ".join(f"{hits[kind]} {kind}" for kind in sorted(checked)) + ")",
           not violations)
    for line in violations:
        print(f"  {line}")


settings = read_settings(config_path)
if settings.get("DESIGN_NAME") != level:
    stop(f"{config_path} is for {settings.get('DESIGN_NAME')}, not {level}")
if not os.path.isfile(options.odb):
    stop(f"no database {options.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{options.odb} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
if block.getName() != level:
    stop(f"{options.odb} holds {block.getName()}, not {level}")
routed = sum(1 for net in block.getNets() if net.getWire() is not None)
if routed == 0:
    stop(f"{options.odb} has no routed wires")
print(f"level {level} ({options.odb}), {routed} routed nets")

# trunk layers
print(f"trunk layers {'-'.join(TRUNK_LAYERS[level])}, pin access within {PIN_ACCESS_UM:g} um of a net's pins")
for port in CLOCK_PORTS[level]:
    check_trunks(port)

# reserved tracks
check_tracks()

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} misses")
sys.exit(1 if failures else 0)
