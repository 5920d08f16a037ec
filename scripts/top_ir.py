"""Static drop of the top with the slices' current spread over the via stacks on their pins.

    python3 scripts/top_ir.py [--odb TOP.odb] [--run build/signoff/gsb_top]
        [--block gsb_slice=build/signoff/gsb_slice] [--out DIR] [--threads 3]

Sign-off puts a hardened block's whole current on the middle of each of its pin straps, so
its figure for the top says little. This check solves the same grid with the same bumps,
resistances and instance powers, with each slice's power shared by the via stacks that land
on its pins. The top's worst drop is held to its own limit, and that drop plus the slice's
own sign-off drop to the specification's limit per rail. The exit status is 1 on any miss
and on any input that can't be read.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TOTAL_LIMIT_PCT = 2.5
# typical corner of the kit, which sign-off's [power] takes by default
SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
LOAD_PREFIX = "ir_spread_"

parser = argparse.ArgumentParser(prog="top_ir.py")
parser.add_argument("--odb", default="build/gsb_top/results/asap7/gsb_top/base/6_final.odb")
parser.add_argument("--config", default="signoff/gsb_top.toml")
parser.add_argument("--run", default="build/signoff/gsb_top", help="the top's sign-off folder")
parser.add_argument("--block", action="append", metavar="MASTER=RUN",
                    help="a hardened block and its sign-off folder")
parser.add_argument("--out", default="build/top_ir")
parser.add_argument("--threads", type=int, default=3)
options = parser.parse_args()
blocks = dict(item.split("=", 1) for item in (options.block or ["gsb_slice=build/signoff/gsb_slice"]))

failures = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def judge(name, value, limit, where=""):
    ok = value <= limit
    print(f"{'PASS' if ok else 'FAIL'} {name} = {value:.3f}% (limit {limit}%){where}")
    if not ok:
        failures.append(name)


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# limits, macro powers and bumps
config = read_toml(options.config)
limits = read_toml(config.get("include", ""))
top_limit = limits.get("limits", {}).get("ir_drop_pct")
if top_limit is None:
    fail(f"{config.get('include')} has no [limits] ir_drop_pct")
macro_mw = limits.get("power", {}).get("macro_mw", {}) | config.get("power", {}).get("macro_mw", {})
sources = config.get("power", {}).get("sources", {})
for net in NETS:
    if not sources.get(net):
        fail(f"{options.config} has no [power] sources.{net}")

# hardened blocks: their power and their own drop, from their sign-off reports
block_mw = {}
block_drop = {}
for master, run in blocks.items():
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
        block_mw[master] = report["figures"]["power_mw"]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power or ir figures of {path}: {error!r}")
    if report.get("name") != master:
        fail(f"{path} is the report of {report.get('name')}, not of {master}")
    for net in NETS:
        match = re.match(r"\s*([0-9.]+) %", items.get(f"drop/{net}", {}).get("text", ""))
        if not match:
            fail(f"cannot read the {net} drop of {master} from {path}")
        block_drop[master, net] = float(match.group(1))
    print(f"INFO {master}: {block_mw[master]:.3f} mW, own drop VDD {block_drop[master, 'VDD']:.3f}%, "
          f"VSS {block_drop[master, 'VSS']:.3f}% ({path})")

# instance powers, as sign-off counts them
cells = {}
powers = {}
path = os.path.join(options.run, "power", "instances.tsv")
try:
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    for row in rows:
        cells[row["instance"]] = row["cell"]
        watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000
        if row["cell"] in block_mw:
            watts = block_mw[row["cell"]] / 1000
        powers[row["instance"]] = watts
except (OSError, KeyError, TypeError, ValueError) as error:
    fail(f"cannot read {path}: {error!r}")
if not rows:
    fail(f"{path} is empty")
for master in block_mw:
    if master not in cells.values():
        fail(f"{path} has no instance of {master}")
total_w = sum(powers.values())
print(f"INFO {len(powers)} instances, {total_w * 1000:.3f} mW ({path})")

os.makedirs(options.out, exist_ok=True)
with open(os.path.join(options.out, "powers.tsv"), "w") as stream:
    for name, watts in powers.items():
        stream.write(f"{name}\t{watts!r}\n")
with open(os.path.join(options.out, "sources.tsv"), "w") as stream:
    for net in NETS:
        for layer, x, y in sources[net]:
            stream.write(f"{net}\t{layer}\t{x}\t{y}\n")

# solve
if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")
for stale in [f"{net}.{kind}.csv" for net in NETS for kind in ("voltage", "current")] + ["loads.tsv"]:
    if os.path.exists(os.path.join(options.out, stale)):
        os.remove(os.path.join(options.out, stale))
environment = dict(os.environ, IR_ODB=os.path.abspath(options.odb), IR_NETS=" ".join(NETS),
                   IR_OUT=os.path.abspath(options.out), IR_SUPPLY=str(SUPPLY_V),
                   IR_BLOCKS=" ".join(block_mw),
                   IR_POWERS=os.path.abspath(os.path.join(options.out, "powers.tsv")),
                   IR_SOURCES=os.path.abspath(os.path.join(options.out, "sources.tsv")))
log_text = ""
for stage, marker in (("prepare", "TOP_IR PREPARED"), ("solve", "TOP_IR FINISHED")):
    log_path = os.path.join(options.out, f"{stage}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(options.threads),
                                     "-exit", os.path.join(SCRIPTS, "top_ir.tcl")],
                                    env=dict(environment, IR_STAGE=stage), stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start OpenROAD: {error}")
    text = open(log_path).read()
    if result.returncode != 0 or marker not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        fail(f"OpenROAD stopped in {stage} (status {result.returncode}): "
             f"{errors[-1] if errors else 'no message'} ({log_path})")
    log_text += text

for line in log_text.splitlines():
    if line.startswith(("SPREAD", "SOURCES", "POWERS")):
        print(f"INFO {line}")
unfed = [line for line in log_text.splitlines() if line.startswith("UNFED")]
for line in unfed:
    print(f"FAIL pin strap with no via stack: {line.split(' ', 1)[1]}")
    failures.append("unfed")

# the solver must have seen every watt
reported = [float(value) for value in re.findall(r"Total power\s*:\s*(\S+) W", log_text)]
if len(reported) != len(NETS):
    fail(f"the solve log holds {len(reported)} power reports, not {len(NETS)}")
for net, watts in zip(NETS, reported):
    if abs(watts - total_w) > 0.005 * total_w:
        fail(f"{net} was solved with {watts * 1000:.3f} mW, not {total_w * 1000:.3f} mW")

# worst drop by kind of instance
for net in NETS:
    path = os.path.join(options.out, f"{net}.voltage.csv")
    worst = {}
    try:
        for row in csv.DictReader(open(path)):
            volts = float(row["Voltage"])
            drop = (SUPPLY_V - volts if net == "VDD" else volts) / SUPPLY_V * 100
            name = row["Instance"].replace("\\", "")
            if name.startswith(LOAD_PREFIX):
                kind = "slice pins"
            elif cells.get(name) in macro_mw:
                kind = "SRAMs"
            else:
                kind = "cells"
            if kind not in worst or drop > worst[kind][0]:
                worst[kind] = (drop, name, row["X location"], row["Y location"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error!r}")
    for kind in ("cells", "SRAMs", "slice pins"):
        if kind not in worst:
            fail(f"{path} has no {kind}")
        drop, name, x, y = worst[kind]
        judge(f"top {net} {kind}", drop, top_limit, f" at {name} ({x}, {y})")
    top_drop = max(value[0] for value in worst.values())
    for master in block_mw:
        own = block_drop[master, net]
        judge(f"top + {master} {net}", top_drop + own, TOTAL_LIMIT_PCT,
              f" ({top_drop:.3f}% at the top, {own:.3f}% in {master})")

if failures:
    print(f"FAIL: {len(failures)} misses")
    sys.exit(1)
print("PASS: static drop within the limits")
