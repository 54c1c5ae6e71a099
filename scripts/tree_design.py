#!/usr/bin/env python3
"""Design file of a patched tree: the tree's design.json with its RTL and bench paths taken into the tree."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(os.path.join(args.tree, "design.json")))
design["files"] = [os.path.join(args.tree, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(args.tree, path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        raise SystemExit(f"tree design: {path} is not in the patched tree")
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
