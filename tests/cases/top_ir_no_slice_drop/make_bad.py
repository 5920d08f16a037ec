"""Write a copy of a slice sign-off report whose ir check has lost its VSS item.

    python3 tests/cases/top_ir_no_slice_drop/make_bad.py REPORT.json OUT_FOLDER
"""

import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad.py REPORT.json OUT_FOLDER")
report = json.load(open(sys.argv[1]))
items = report["checks"]["ir"]["items"]
kept = [item for item in items if item["name"] != "drop/VSS"]
if len(kept) != len(items) - 1:
    sys.exit(f"{sys.argv[1]} has no drop/VSS item to remove")
report["checks"]["ir"]["items"] = kept
os.makedirs(sys.argv[2], exist_ok=True)
with open(os.path.join(sys.argv[2], "report.json"), "w") as stream:
    json.dump(report, stream, indent=1)
print(f"removed drop/VSS from the ir check of {report['name']}")
