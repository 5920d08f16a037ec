import argparse
import datetime
import hashlib
import json
import os
import re
import statistics
import sys

LEVELS = ("gsb_slice", "gsb_top")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
SRAMS = ("fakeregfile_64x64", "fakeregfile_128x64")
SRAM_MW = 1.8

parser = argparse.ArgumentParser(prog="integration_tables.py", description="Tables of the integration "
                                 "notes, from the hand-off views and the sign-off and flat timing results.")
parser.add_argument("--views", default="build/views")
parser.add_argument("--build", default="build")
parser.add_argument("--out", default="doc/integration_tables.rst")
options = parser.parse_args()


def stop(message):
    sys.exit(f"integration_tables: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"missing or empty {path}")
    return path


def stamp(path):
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def read_lef(path):
    text = open(need(path)).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if size is None:
        stop(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block is None:
        stop(f"{path} has no OBS")
    layer = None
    for line in block.group(1).split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def edge_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    for name, hit, along in (("west", x1 == 0, (y1 + y2) / 2), ("east", x2 == width, (y1 + y2) / 2),
                             ("south", y1 == 0, (x1 + x2) / 2), ("north", y2 == height, (x1 + x2) / 2)):
        if hit:
            return name, along
    return "inside", None


def clock_tree_path(path, side, pin="clk"):
    text = open(need(path)).read()
    start = text.find(f'pin("{pin}")')
    found = re.compile(side + r"_clock_tree_path;.*?cell_rise.*?values\(\"([-\d.eE+]+)\"\)", re.S).search(text, start)
    if start < 0 or found is None:
        stop(f"{path} has no {side}_clock_tree_path at {pin}")
    return float(found.group(1))


def bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def span(bits):
    if bits[0] is None:
        return ""
    return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"


# sources
results = {level: os.path.join(options.build, level, "results", "asap7", level, "base") for level in LEVELS}
databases = {level: need(os.path.join(results[level], "6_final.odb")) for level in LEVELS}
hashes = {level: digest(databases[level]) for level in LEVELS}
reports = {}
source_rows = []
for level in LEVELS:
    report_path = os.path.join(options.build, "signoff", level, "report.json")
    report = json.load(open(report_path)) if os.path.isfile(report_path) else None
    same = report is not None and report["inputs"].get(databases[level]) == hashes[level]
    reports[level] = report if same else None
    verdict = (f"SIGNOFF {report['verdict']}, {stamp(report_path)}" if same
               else "none on this database")
    source_rows.append([f"``{level}``", f"``{hashes[level][:12]}``, {stamp(databases[level])}", verdict])

# outline and pins of the top
width, height, pins, obstructions = read_lef(os.path.join(options.views, "gsb_top", "gsb_top.lef"))
slice_width, slice_height, _, _ = read_lef(os.path.join(options.views, "gsb_slice", "gsb_slice.lef"))
groups = {}
power = {}
for name, (use, shapes) in pins.items():
    if use in ("POWER", "GROUND"):
        power[name] = shapes
        continue
    if not shapes:
        stop(f"pin {name} has no shape")
    edge, along = edge_of(shapes[0], width, height)
    base, index = bit(name)
    groups.setdefault((edge, shapes[0][0], base), []).append((index, along))

# a bus is split where its pins along the edge are more than 5 um apart
edge_order = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}
pin_rows = []
for (edge, layer, base), members in groups.items():
    members.sort(key=lambda member: (member[0] is None, member[0] or 0))
    runs = [[members[0]]]
    for member in members[1:]:
        if abs(member[1] - runs[-1][-1][1]) > 5.0:
            runs.append([])
        runs[-1].append(member)
    for run in runs:
        places = [member[1] for member in run]
        pin_rows.append((edge_order[edge], min(places), [
            edge, layer, f"``{base}{span([member[0] for member in run])}``", str(len(run)),
            f"{min(places):.3f} to {max(places):.3f}" if len(run) > 1 else f"{places[0]:.3f}"]))
pin_rows = [row for _, _, row in sorted(pin_rows, key=lambda row: (row[0], row[1]))]

# pin size along and across the edge, by layer
sizes = {}
for name, (use, shapes) in pins.items():
    if use not in ("POWER", "GROUND"):
        for layer, x1, y1, x2, y2 in shapes:
            edge, _ = edge_of((layer, x1, y1, x2, y2), width, height)
            along, across = (y2 - y1, x2 - x1) if edge in ("west", "east") else (x2 - x1, y2 - y1)
            sizes.setdefault(layer, set()).add((round(along, 3), round(across, 3)))
size_text = ", ".join(f"{' or '.join(f'{a:.3f} x {b:.3f}' for a, b in sorted(sizes[layer]))} um on {layer}"
                      for layer in sorted(sizes))

power_rows = []
for name in sorted(power):
    shapes = power[name]
    layers = sorted({shape[0] for shape in shapes})
    lefts = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
    widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
    pitch = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
    power_rows.append([f"``{name}``", ", ".join(layers), str(len(shapes)), ", ".join(f"{w:.3f}" for w in widths),
                       ", ".join(f"{p:.3f}" for p in pitch),
                       f"centres x {lefts[0]:.3f} to {lefts[-1]:.3f}, y {min(s[2] for s in shapes):.3f} to "
                       f"{max(s[4] for s in shapes):.3f}"])

# tracks left open on M7: the gaps between the M7 obstructions
strips = sorted(obstructions.get("M7", []))
if not strips:
    stop("the top's LEF has no M7 obstruction")
gaps = [(left[2] + right[0]) / 2 for left, right in zip(strips, strips[1:])]
clear = statistics.median(right[0] - left[2] for left, right in zip(strips, strips[1:])) / 2
if strips[0][0] - clear >= 0:
    gaps.insert(0, strips[0][0] - clear)
if strips[-1][2] + clear <= width:
    gaps.append(strips[-1][2] + clear)
gap_pitch = sorted({round(b - a, 3) for a, b in zip(gaps, gaps[1:])})
blocked = sorted(layer for layer in obstructions if layer != "M7" and layer.startswith("M"))

# clock
latency_rows = []
for corner, kit in CORNERS:
    top_lib = os.path.join(options.views, "gsb_top", f"gsb_top_{corner}.lib")
    slice_lib = os.path.join(options.views, "gsb_slice", f"gsb_slice_{corner}.lib")
    log = os.path.join(options.build, "flat_timing", "gsb_top", f"func.{kit}.log")
    flat = "not run"
    if os.path.isfile(log):
        found = re.search(rf"clock core_clk {kit} insertion ([\d.]+) ps skew ([\d.]+) ps", open(log).read())
        newer = os.path.getmtime(log) > max(os.path.getmtime(path) for path in databases.values())
        if found and newer:
            flat = f"{found.group(1)} ps, skew {found.group(2)} ps ({stamp(log)})"
        elif found:
            flat = "older than the databases"
    latency_rows.append([kit, f"{clock_tree_path(top_lib, 'min'):.1f} to {clock_tree_path(top_lib, 'max'):.1f} ps",
                         f"{clock_tree_path(slice_lib, 'min'):.1f} to {clock_tree_path(slice_lib, 'max'):.1f} ps",
                         flat, f"{clock_tree_path(top_lib, 'min', 'pclk'):.1f} to "
                         f"{clock_tree_path(top_lib, 'max', 'pclk'):.1f} ps"])
clock = pins.get("clk")
if clock is None:
    stop("the top's LEF has no clk pin")
clock_edge, clock_along = edge_of(clock[1][0], width, height)

# SRAM power
counts = {}
for level in LEVELS:
    netlist = open(need(os.path.join(options.views, level, f"{level}.v"))).read()
    counts[level] = {sram: len(re.findall(rf"^\s*{sram}\s+\S+\s*\(", netlist, re.M)) for sram in SRAMS}
slices = len(re.findall(r"^\s*gsb_slice\s+\S+\s*\(", open(os.path.join(options.views, "gsb_top", "gsb_top.v")).read(),
                        re.M))
kit_power = {}
for level in LEVELS:
    path = os.path.join(options.build, "signoff", level, "power", "instances.tsv")
    if reports[level] is None or not os.path.isfile(path):
        continue
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] in SRAMS:
            kit_power.setdefault(fields[1], []).append(float(fields[5]) * 1000)
power_table = []
for sram in SRAMS:
    in_slice = counts["gsb_slice"][sram]
    in_band = counts["gsb_top"][sram]
    kit = (f"{statistics.mean(kit_power[sram]):.2f} mW" if sram in kit_power else "no sign-off power on these databases")
    power_table.append([f"``{sram}``", str(in_slice), str(in_band), str(slices * in_slice + in_band),
                        f"{SRAM_MW} mW", kit])
sram_total = sum(slices * counts["gsb_slice"][sram] + counts["gsb_top"][sram] for sram in SRAMS)

figure_rows = []
for level in LEVELS:
    report = reports[level]
    if report is None:
        figure_rows.append([f"``{level}``", "no sign-off run on this database", "", ""])
        continue
    figures = report["figures"]
    figure_rows.append([f"``{level}``", f"{figures['power_mw']:.1f} mW", f"{figures['macro_power_mw']:.1f} mW",
                        f"{figures['ir_drop_pct']:.2f}%"])

def part(name, body):
    return f".. begin {name}\n\n{body}\n.. end {name}\n\n"


sources = part("sources", f"""The tables of these notes are generated by ``scripts/integration_tables.py`` from the
hand-off views (``make views``) and from the sign-off reports and flat timing logs of the final
databases below, and every figure in them belongs to these databases.

{table(["level", "database (sha256, date)", "sign-off report"], source_rows, [16, 44, 40])}""")

outline = part("outline", table(["level", "outline (um)", "area (um2)"], [
    ["``gsb_top``", f"{width:.3f} x {height:.3f}", f"{width * height:,.1f}"],
    ["``gsb_slice``", f"{slice_width:.3f} x {slice_height:.3f}", f"{slice_width * slice_height:,.1f}"]], [30, 40, 30]))

pin_part = part("pins", f"""Positions are pin centres along the edge, in um from the southwest corner (x on the north and
south edges, y on the west and east edges). Signal pins are {size_text}, along and across the edge.

{table(["edge", "layer", "port", "pins", "position (um)"], pin_rows, [12, 10, 38, 10, 30])}""")

power_pins = part("power pins", table(["net", "layer", "straps", "width (um)", "pitch (um)", "extent (um)"],
                                      power_rows, [10, 10, 10, 14, 14, 42]))

clock_part = part("clock", f"""``clk`` is on the {clock_edge} edge on {clock[1][0][0]}, centred at {clock_along:.3f} um, {width - clock_along:.3f} um
from the northeast corner. The Liberty figures are the clock tree paths of the views, without
on-chip variation, from the earliest to the latest register or SRAM clock pin. The flat figure is
the latest arrival with 5% on-chip variation, from ``scripts/flat_timing.sh`` on both netlists.

{table(["corner", "clk, gsb_top Liberty", "clk, gsb_slice Liberty", "clk, flat through both levels",
        "pclk, gsb_top Liberty"], latency_rows, [10, 22, 22, 26, 20])}""")

tracks = part("tracks", table(["item", "figure"], [
    ["M7 tracks left open", f"{len(gaps):,}"],
    ["first and last (x, um)", f"{gaps[0]:.3f}, {gaps[-1]:.3f}"],
    ["pitch (um)", ", ".join(f"{p:.3f}" for p in gap_pitch)],
    ["M7 obstructions", f"{len(strips):,} strips, full height"],
    ["layers blocked whole", ", ".join(blocked)]], [40, 60]))

sram_part = part("sram power", f"""{table(["macro", "per slice", "in the band", "in the block", "specification",
        "kit Liberty on the workload (mean)"], power_table, [22, 11, 11, 11, 15, 30])}
The block holds {sram_total} SRAMs.
""")

figure_part = part("power figures", table(["level", "power (estimate)", "macros and slices (estimate)",
                                           "static drop (estimate)"], figure_rows, [16, 28, 28, 28]))

text = (".. This file is written by scripts/integration_tables.py. Edit the script, not the file.\n\n"
        + sources + outline + pin_part + power_pins + clock_part + tracks + sram_part + figure_part)
with open(options.out, "w") as file:
    file.write(text)
print(f"integration_tables: wrote {options.out}")
