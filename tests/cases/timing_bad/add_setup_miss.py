#!/usr/bin/env python3
# ==========================================================================
# add_setup_miss.py  Sign-off report with one more failing setup endpoint
# ==========================================================================

import json
import re
import sys

source, target = sys.argv[1], sys.argv[2]
report = json.load(open(source))
for item in report["checks"]["slack"]["items"]:
    if item["name"] != "setup/func/slow_1p08V_125C":
        continue
    found = re.search(r"([0-9]+) of ([0-9]+) endpoints miss", item["text"])
    if found:
        item["text"] = item["text"].replace(found.group(0),
                                            f"{int(found.group(1)) + 1} of {found.group(2)} endpoints miss")
    else:
        item["text"] += "; 1 of 1 endpoints miss"
    break
else:
    sys.exit("add_setup_miss: no setup/func/slow item")
json.dump(report, open(target, "w"), indent=1)
