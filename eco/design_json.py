#!/usr/bin/env python3
# ==============================================================================
# design_json.py  Design description of the patched copy
# ==============================================================================
"""Writes the release 1.1 design description: the patched copy's own
description with its sources, bench and model taken from the copy, run from
the project's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    root = args.root.rstrip("/")

    def moved(path):
        return root + "/" + path

    # Sources, bench, cases and model come from the copy. The specification,
    # flow settings and constraints are the project's own, which the patch
    # leaves alone.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [entry + " +cases=" + moved("tests/cases") for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    for path in design["files"] + bench["files"]:
        if not path.startswith(root + "/"):
            sys.exit("design_json: %s lies outside the copy" % path)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
