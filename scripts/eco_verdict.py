#!/usr/bin/env python3
# ==============================================================================
# eco_verdict.py  Whether an extracted block's timing is clean
# ==============================================================================
"""Prints one line per judged check of a sign-off timing report and exits 1
unless every one of them passed."""

import json
import sys

JUDGED = ("slack", "electrical", "clocks")


def main(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {path}: {error}")
        return 1
    clean = True
    for name in JUDGED:
        check = checks.get(name)
        if check is None:
            print(f"FAIL  {name}: not in the report")
            clean = False
            continue
        misses = [item for item in check.get("items", []) if item.get("status") != "pass"]
        if check.get("status") != "pass" or misses:
            clean = False
            for item in misses:
                print(f"FAIL  {name} {item.get('name')}: {item.get('text')}")
            if not misses:
                print(f"FAIL  {name}: {check.get('status')}")
        else:
            print(f"PASS  {name}: {len(check.get('items', []))} items")
    return 0 if clean else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: eco_verdict.py REPORT.json")
    sys.exit(main(sys.argv[1]))
