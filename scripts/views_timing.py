#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import DESIGN, PORT_LOAD, read_liberty, table_at, numbers  # noqa: E402

# PORT GROUPS
# The first pattern that matches names the group.
GROUPS = [
    ("read requests", "input", r"core\d_rd\d_(valid|addr\[\d+\])"),
    ("read results", "output", r"core\d_rd\d_(data\[\d+\]|not_ready)"),
    ("writebacks and waits", "input", r"core\d_(wb_valid|wb_addr\[\d+\]|wb_data\[\d+\]|wait_valid|wait_thread\[\d+\])"),
    ("writeback hold", "output", r"core\d_wb_hold"),
    ("message beats", "input", r"msg_(valid|header\[\d+\]|words\[\d+\])"),
    ("credits", "output", r"msg_credit\[\d+\]"),
    ("core reset", "input", r"core_rst_n"),
    ("AHB inputs", "input", r"ahb_\w+(\[\d+\])?"),
    ("AHB outputs", "output", r"ahb_\w+(\[\d+\])?"),
    ("fabric reset", "input", r"fabric_rst_n"),
    ("scan enable", "input", r"scan_en"),
    ("scan in, chains 0 to 14", "input", r"scan_in\[([0-9]|1[0-4])\]"),
    ("scan out, chains 0 to 14", "output", r"scan_out\[([0-9]|1[0-4])\]"),
    ("scan in, chain 15", "input", r"scan_in\[15\]"),
    ("scan out, chain 15", "output", r"scan_out\[15\]"),
]


def group_of(name, direction):
    for label, kind, pattern in GROUPS:
        if kind == direction and re.fullmatch(pattern, name):
            return label
    return None


def constraint(timing):
    return max(numbers(" ".join(table["attrs"]["values"]))[0]
               for table in timing["groups"] if table["type"] in ("rise_constraint", "fall_constraint"))


def corner_figures(path):
    _, pins = read_liberty(path)
    figures = {}
    clocks = {}
    for name, pin in pins.items():
        direction = pin["attrs"].get("direction")
        for timing in (item for item in pin["groups"] if item["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "")
            if kind.endswith("_clock_tree_path"):
                values = [numbers(" ".join(table["attrs"]["values"]))[0]
                          for table in timing["groups"] if table["type"] in ("cell_rise", "cell_fall")]
                clocks.setdefault(name, []).extend(values)
                continue
            group = group_of(name, direction)
            if group is None:
                raise ValueError(f"{path}: port {name} is in no group")
            entry = figures.setdefault(group, {"ports": set(), "clocks": set()})
            entry["ports"].add(name)
            entry["clocks"].add(timing["attrs"].get("related_pin"))
            if kind in ("setup_rising", "setup_falling"):
                entry["setup"] = max(entry.get("setup", float("-inf")), constraint(timing))
            elif kind in ("hold_rising", "hold_falling"):
                entry["hold"] = max(entry.get("hold", float("-inf")), constraint(timing))
            elif kind in ("rising_edge", "falling_edge"):
                delays = [table_at(table, PORT_LOAD) for table in timing["groups"]
                          if table["type"] in ("cell_rise", "cell_fall")]
                entry["fastest"] = min(entry.get("fastest", float("inf")), *delays)
                entry["slowest"] = max(entry.get("slowest", float("-inf")), *delays)
    return figures, {name: (min(values), max(values)) for name, values in clocks.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--macro-ports", required=True, help="log of views_sdc.tcl with its 'macro' lines")
    options = parser.parse_args()
    corners = options.corners.split()
    views = Path(options.views)

    results = {corner: corner_figures(views / f"{DESIGN}_{corner}.lib") for corner in corners}
    print(f"Port timing of {views} in ps, clock-to-output at {PORT_LOAD:g} fF")
    print(f"{'':34}" + "".join(f"{corner:>18}" for corner in corners))

    for label, kind, _ in GROUPS:
        entries = [results[corner][0].get(label) for corner in corners]
        if not any(entries):
            print(f"{label + ', no arc':34}")
            continue
        clocks = sorted(set().union(*(entry["clocks"] for entry in entries if entry)))
        ports = max(len(entry["ports"]) for entry in entries if entry)
        print(f"{label} ({ports} ports, {' '.join(clocks)})")
        rows = [("setup", "setup"), ("hold", "hold")] if kind == "input" else [("clock-to-output", None)]
        for title, key in rows:
            cells = []
            for entry in entries:
                if not entry:
                    cells.append("-")
                elif key:
                    cells.append(f"{entry[key]:.1f}")
                else:
                    cells.append(f"{entry['fastest']:.1f} to {entry['slowest']:.1f}")
            print(f"  {title:32}" + "".join(f"{cell:>18}" for cell in cells))

    print("insertion delay")
    for name in sorted(results[corners[0]][1]):
        cells = [f"{results[corner][1][name][0]:.1f} to {results[corner][1][name][1]:.1f}" for corner in corners]
        print(f"  {name:32}" + "".join(f"{cell:>18}" for cell in cells))

    lines = Path(options.macro_ports).read_text().splitlines()
    if not any(line.startswith("reference ") for line in lines):
        raise SystemExit(f"{options.macro_ports} is no complete log of views_sdc.tcl")
    touching = sorted(line.split()[2] for line in lines if line.startswith("macro "))
    clocks = set(results[corners[0]][1])
    data = [name for name in touching if name not in clocks]
    print("ports with a path to or from a register-file pin: "
          + (" ".join(data) if data else f"none but the clocks ({' '.join(sorted(set(touching) & clocks))})"))


if __name__ == "__main__":
    main()
