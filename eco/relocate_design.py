#!/usr/bin/env python3
import json
import sys

path, prefix, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(path) as source:
    design = json.load(source)

# Paths in the design JSON are taken from the project's root.
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
if runs:
    design["bench"]["plusargs"] = runs

with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
