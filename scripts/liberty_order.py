#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty model in a fixed order.

write_timing_model writes the timing groups of a pin that has arcs to more
than one clock (scan_en, to core_clk and fabric_clk) in an order that changes
from one session to the next, so two builds of the same database gave files
that differ only in that order. This script sorts each run of consecutive
timing() groups by related_pin, timing_type, timing_sense and when, keeping
each group's text and every other line as they are, and fails on a line it
cannot place in the group structure.

usage: liberty_order.py FILE   (rewrites FILE)
"""
import re
import sys

OPEN = re.compile(r"^\s*[A-Za-z_][\w]*\s*\(.*\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
KEYS = ("related_pin", "timing_type", "timing_sense", "when")


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []  # lines and groups
        self.tail = None

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.tail)
        return out

    def key(self):
        found = {}
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$", item)
                if match and match.group(1) in KEYS:
                    found[match.group(1)] = match.group(2).strip('"')
        return tuple(found.get(name, "") for name in KEYS) + ("\n".join(self.lines()),)


def parse(text):
    root = Group(None)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        if OPEN.match(line):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                sys.exit(f"liberty_order: line {number} closes a group that was never opened")
            stack.pop().tail = line
        elif "{" in line or "}" in line:
            sys.exit(f"liberty_order: line {number} has a brace that is not a group of its own: {line.strip()}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit("liberty_order: the file ends inside a group")
    return root


def order(group):
    items, run, moved = [], [], 0
    for item in group.items + [None]:
        if isinstance(item, Group) and TIMING.match(item.head):
            run.append(item)
            continue
        if run:
            ordered = sorted(run, key=Group.key)
            moved += sum(a is not b for a, b in zip(run, ordered))
            items.extend(ordered)
            run = []
        if item is not None:
            items.append(item)
    group.items = items
    for item in items:
        if isinstance(item, Group):
            moved += order(item)
    return moved


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    path = sys.argv[1]
    text = open(path).read()
    root = parse(text)
    moved = order(root)
    out = []
    for item in root.items:
        out.extend(item.lines() if isinstance(item, Group) else [item])
    result = "\n".join(out)
    if sorted(result.split("\n")) != sorted(text.split("\n")):
        sys.exit("liberty_order: the ordered file does not hold the same lines")
    open(path, "w").write(result)
    print(f"liberty_order: {path}: {moved} timing groups moved")


if __name__ == "__main__":
    main()
