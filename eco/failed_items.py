#!/usr/bin/env python3
import json
import sys

report_path, check, names = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(report_path) as source:
    report = json.load(source)

# A bench run is given by its plusargs, as the design JSON lists it.
items = {item["name"]: item for item in report["checks"][check]["items"]}
status = 0
for name in names:
    if name.startswith("+"):
        name = "run/" + name.lstrip("+").replace(" +", ",")
    if name not in items:
        print(f"{check} {name}: not in the report")
        status = 1
    elif items[name]["status"] == "pass":
        print(f"{check} {name}: passed on a bad input")
        status = 1
    else:
        print(f"{check} {name}: {items[name]['status']}, {items[name]['text']}")
sys.exit(status)
