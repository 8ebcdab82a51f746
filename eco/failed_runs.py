#!/usr/bin/env python3
import json
import sys

report_path, runs = sys.argv[1], sys.argv[2:]
with open(report_path) as source:
    report = json.load(source)

items = {item["name"]: item for item in report["checks"]["bench"]["items"]}
status = 0
for run in runs:
    name = "run/" + run.lstrip("+").replace(" +", ",")
    if name not in items:
        print(f"{name}: not in the report")
        status = 1
    elif items[name]["status"] == "pass":
        print(f"{name}: passed on the unchanged RTL")
        status = 1
    else:
        print(f"{name}: {items[name]['status']}, {items[name]['text']}")
sys.exit(status)
