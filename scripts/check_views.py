#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "ackee_mdp"
SUPPLY_LAYER = "M9"
PORT_LOAD = 5.0           # fF, the SDC's port load, where clock-to-output is read
FAST_RATIO_LIMIT = 0.8    # fast over slow worst clock-to-output
TOLERANCE = 0.001         # um
SESSION_TIMEOUT = 900     # s
GDS_METALS = {(19, 0): "M1", (20, 0): "M2", **{(10 * n, 0): f"M{n}" for n in range(3, 10)}}
HERE = Path(__file__).resolve().parent

results = []


def judge(ok, text):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)


def note(text):
    print(f"      {text}", flush=True)


def run_check(name, function, *arguments):
    try:
        function(*arguments)
    except Exception as error:
        judge(False, f"{name}: could not run ({error})")


# PARSERS

def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {DESIGN} in {path}")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    declared = {item.strip() for item in header.group(1).split(",")}
    bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if declared != bases:
        raise ValueError(f"header and declarations of {path} differ: {sorted(declared ^ bases)[:5]}")
    cells = [cell for cell in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", text, re.M) if cell != "module"]
    return ports, cells


LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS",
                "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER",
                "RECT", "POLYGON", "OBS", "END"}


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    target = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in LEF_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise ValueError(f"line {number} of {path} not understood: {line.strip()}")
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT":
            target = "port"
        elif keyword == "OBS":
            target = "obstruction"
        elif keyword == "LAYER":
            layer = words[1]
            if target == "obstruction":
                macro["obstructions"].add(layer)
        elif keyword in ("RECT", "POLYGON") and target == "port":
            pin["shapes"].append(layer)
        elif keyword == "END":
            if len(words) == 1:
                target = None
            elif pin is not None and words[1] in macro["pins"]:
                pin = None
    return macro


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def group(kind, arguments):
        nonlocal position
        found = {"type": kind, "args": arguments, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise ValueError(f"{path} ends inside {kind}")
            name = tokens[position]
            if name == "}":
                position += 1
                return found
            following = tokens[position + 1]
            if following == ":":
                end = tokens.index(";", position)
                found["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                values = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    found["groups"].append(group(name, values))
                elif tokens[position] == ";":
                    position += 1
                    found["attrs"][name] = values
                else:
                    raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}(...)")
            else:
                raise ValueError(f"{path}: unexpected {name!r} {following!r}")

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} is no Liberty library")
    end = tokens.index(")")
    position = end + 2
    library = group("library", tokens[2:end])
    cells = [item for item in library["groups"] if item["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [DESIGN]:
        raise ValueError(f"{path} holds cells {[cell['args'] for cell in cells]}, not {DESIGN} alone")
    pins = {}
    for item in cells[0]["groups"]:
        members = item["groups"] if item["type"] == "bus" else [item]
        for member in members:
            if member["type"] == "pin":
                pins[member["args"][0]] = member
    return library, pins


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def table_at(table, load):
    values = numbers(" ".join(table["attrs"]["values"]))
    if "index_1" not in table["attrs"]:
        return values[0]
    index = numbers(" ".join(table["attrs"]["index_1"]))
    if len(index) != len(values):
        raise ValueError("a clock-to-output table has a second index")
    if len(index) == 1:
        return values[0]
    segment = max(0, min(len(index) - 2, sum(1 for item in index if item <= load) - 1))
    x0, x1, y0, y1 = index[segment], index[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def clock_to_output(pins):
    found = {}
    for name, pin in pins.items():
        if pin["attrs"].get("direction") != "output":
            continue
        for timing in (item for item in pin["groups"] if item["type"] == "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing["groups"]:
                if table["type"] in ("cell_rise", "cell_fall"):
                    found[name] = max(found.get(name, float("-inf")), table_at(table, PORT_LOAD))
    return found


def insertion_delay(pin):
    delays = {}
    for timing in (item for item in pin["groups"] if item["type"] == "timing"):
        kind = timing["attrs"].get("timing_type", "")
        if kind.endswith("_clock_tree_path"):
            values = [numbers(" ".join(table["attrs"]["values"]))[0]
                      for table in timing["groups"] if table["type"] in ("cell_rise", "cell_fall")]
            delays[kind.split("_")[0]] = (min if kind.startswith("min") else max)(values)
    return delays


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    return design, ports, nets


# SESSIONS

def session(command, environment, log):
    process = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                             timeout=SESSION_TIMEOUT)
    Path(log).write_text(process.stdout + process.stderr)
    return process.returncode, process.stdout + process.stderr


def database_session(options):
    code, output = session([options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                            str(HERE / "check_views.tcl")],
                           {"CHECK_VIEWS_STEP": "database", "CHECK_VIEWS_DB": options.database},
                           Path(options.work) / "database.log")
    if code:
        raise RuntimeError(f"openroad stopped with {code} on {options.database}")
    die = None
    layers = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["die"]:
            die = tuple(map(float, words[1:5]))
        elif words[:1] == ["pin"]:
            layers[words[1]] = set(words[2].split(",")) if len(words) > 2 else set()
    if die is None or not layers:
        raise RuntimeError("the database session printed no die or pins")
    return die, layers


def constraint_session(options, mode):
    code, output = session([options.sta, "-no_init", "-no_splash", "-exit", str(HERE / "check_views.tcl")],
                           {"CHECK_VIEWS_STEP": "sdc", "CHECK_VIEWS_LIBERTY": options.liberty,
                            "CHECK_VIEWS_NETLIST": str(Path(options.views) / f"{DESIGN}.v"),
                            "CHECK_VIEWS_SDC": str(Path(options.views) / f"{DESIGN}_{mode}.sdc")},
                           Path(options.work) / f"sdc_{mode}.log")
    problems = [line for line in output.splitlines() if re.search(r"not found|^Error|\[ERROR", line)]
    clocks = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 3:
            clocks[words[1]] = words[2]
    return code, problems, clocks


# CHECKS

def differences(expected, found, directions, ports):
    lists = (("missing", sorted(expected - found)), ("extra", sorted(found - expected)),
             ("direction differs", sorted(name for name in expected & found & set(ports)
                                          if directions.get(name) != ports[name])))
    return "".join(f", {label} {' '.join(names[:5])}" for label, names in lists if names)


def check_files(views, corners):
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v",
                f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]
    expected += [f"{DESIGN}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    judge(not missing, f"views present: {len(expected) - len(missing)} of {len(expected)}"
          + (f", missing {' '.join(missing)}" if missing else ""))


def check_netlists(views, netlist):
    ports, cells = netlist
    scan_cells = sum(1 for cell in cells if cell.startswith("SDF"))
    scan_ports = [name for name in ports if name == "scan_en" or name.startswith(("scan_in[", "scan_out["))]
    judge(scan_cells > 0 and len(scan_ports) >= 3,
          f"netlist: {len(ports)} ports, {len(cells)} cells, {scan_cells} scan flops, {len(scan_ports)} scan ports")
    power_ports, power_cells = read_netlist(views / f"{DESIGN}_pg.v")
    supplies = {name for name, kind in power_ports.items() if kind == "inout"}
    signals = {name: kind for name, kind in power_ports.items() if name not in supplies}
    judge(signals == ports and supplies == {"VDD", "VSS"} and len(power_cells) == len(cells),
          f"supply netlist: {len(signals)} signal ports as the netlist, supplies {' '.join(sorted(supplies))}")


def check_lef(views, netlist, database):
    ports = netlist[0]
    die, database_layers = database
    lef = read_lef(views / f"{DESIGN}.lef")
    judge(lef["name"] == DESIGN, f"LEF macro {lef['name']}")

    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"] or (0.0, 0.0)
    judge(abs(size[0] - width) <= TOLERANCE and abs(size[1] - height) <= TOLERANCE,
          f"LEF size {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    directions = {name: (pin["direction"] or "").lower() for name, pin in signal_pins.items()}
    judge(set(signal_pins) == set(ports) and all(directions[name] == kind for name, kind in ports.items()),
          f"LEF pins against netlist ports: {len(signal_pins)} pins, {len(ports)} ports"
          + differences(set(ports), set(signal_pins), directions, ports))

    moved = sorted(name for name, pin in lef["pins"].items()
                   if not pin["shapes"] or set(pin["shapes"]) != database_layers.get(name))
    judge(not moved, f"LEF pin layers as in the database: {len(lef['pins']) - len(moved)} of {len(lef['pins'])}"
          + (f", differ {' '.join(moved[:5])}" if moved else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    layers = sorted({layer for pin in supplies.values() for layer in pin["shapes"]})
    judge(uses == ["GROUND", "POWER"] and layers == [SUPPLY_LAYER],
          f"supply pins {' '.join(sorted(supplies))} on {' '.join(layers) or 'no layer'}")
    return lef


def check_gds(views, die, lef):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(views / f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [DESIGN], f"GDS top cell {' '.join(tops)}")
    box = layout.top_cell().dbbox()
    judge(all(abs(a - b) <= TOLERANCE for a, b in zip((box.left, box.bottom, box.right, box.top), die)),
          f"GDS extent {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
    metals = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = GDS_METALS.get((info.layer, info.datatype))
        if name and not layout.top_cell().dbbox_per_layer(index).empty():
            metals.add(name)
    open_layers = sorted(metals - lef["obstructions"])
    judge(metals and not open_layers,
          f"LEF obstructions on every metal of the GDS ({' '.join(sorted(metals))})"
          + (f", none on {' '.join(open_layers)}" if open_layers else ""))


def check_self_contained(views, mode):
    # The delivered SDC must read without the sign-off tool or the flow's settings.
    text = (views / f"{DESIGN}_{mode}.sdc").read_text()
    needs = sorted({match.group(0) for match in re.finditer(
        r"\bsource\b|at_mean_arrival|mean_clock_arrival|::env\(|clock_tree_built|/opt/\S*", text)})
    judge(not needs, f"SDC {mode}: self-contained" + (f", needs {' '.join(needs)}" if needs else ""))


def check_constraints(mode, session_result, ports):
    code, problems, clocks = session_result
    judge(code == 0 and not problems and clocks,
          f"SDC {mode}: names only existing ports and pins, clocks {' '.join(sorted(clocks)) or 'none'}"
          + (f", sta stopped with {code}" if code else "") + "".join(f"; {line}" for line in problems[:3]))
    unknown = sorted(source for source in clocks.values() if source not in ports)
    if unknown:
        judge(False, f"SDC {mode}: clock sources that are no port: {' '.join(unknown)}")


def check_liberty(corner, pins, ports, supplies, clock_ports, exempt):
    expected = set(ports) | supplies
    judge(set(pins) == expected and all(pins[name]["attrs"].get("direction") == ports[name] for name in ports),
          f"Liberty {corner}: {len(pins)} pins for {len(ports)} ports and {len(supplies)} supplies"
          + differences(expected, set(pins), {name: pins[name]["attrs"].get("direction") for name in pins}, ports))

    clocks = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    delays = {name: insertion_delay(pins[name]) for name in clocks}
    judge(clock_ports is not None and clocks == sorted(clock_ports) and all(len(item) == 2 for item in delays.values()),
          f"Liberty {corner}: clock pins {' '.join(clocks) or 'none'}, the SDC's "
          f"{' '.join(sorted(clock_ports)) if clock_ports is not None else 'unknown'}, each with its insertion delay")
    for name, item in delays.items():
        note(f"{corner}: {name} insertion delay {item.get('min', float('nan')):.1f} to "
             f"{item.get('max', float('nan')):.1f} ps")

    bare = []
    for name, kind in ports.items():
        if name in (clock_ports or ()) or any(re.fullmatch(item, name) for item in exempt):
            continue
        types = {timing["attrs"].get("timing_type") for timing in pins.get(name, {"groups": []})["groups"]
                 if timing["type"] == "timing"}
        if kind == "input" and not (types & {"setup_rising", "setup_falling"} and types & {"hold_rising", "hold_falling"}):
            bare.append(name)
        if kind == "output" and not types & {"rising_edge", "falling_edge"}:
            bare.append(name)
    judge(clock_ports is not None and not bare,
          f"Liberty {corner}: setup and hold on every input, clock-to-output on every output, but for clocks "
          f"and the {len(exempt)} unread or constant names of the sign-off configuration"
          + (f"; none on {' '.join(bare[:5])}" + (f" and {len(bare) - 5} more" if len(bare) > 5 else "") if bare else ""))

    outputs = clock_to_output(pins)
    if not outputs:
        return {"worst": None, "insertion": None}
    worst = max(outputs, key=outputs.get)
    best = min(outputs, key=outputs.get)
    note(f"{corner}: clock-to-output at {PORT_LOAD:g} fF {outputs[best]:.1f} ({best}) to "
         f"{outputs[worst]:.1f} ps ({worst}), {len(outputs)} outputs")
    return {"worst": outputs[worst], "insertion": max((item.get("max", 0.0) for item in delays.values()), default=None)}


def read_exempt(config):
    # Only * is a wildcard in the configuration's names, so brackets are bus bits.
    names = []
    for entry in tomllib.loads(Path(config).read_text()).get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            names += [re.escape(name).replace(r"\*", ".*") for name in entry.get("names", [])]
    return names


def check_corners(models):
    slow, fast = models.get("slow"), models.get("fast")
    if not slow or not fast or slow["worst"] is None or fast["worst"] is None:
        judge(False, "fast against slow clock-to-output: both models are needed")
        return
    ratio = fast["worst"] / slow["worst"]
    judge(ratio <= FAST_RATIO_LIMIT,
          f"fast worst clock-to-output {fast['worst']:.1f} ps is {ratio:.2f} of slow {slow['worst']:.1f} ps "
          f"(at most {FAST_RATIO_LIMIT})")
    judge(fast["insertion"] < slow["insertion"],
          f"fast insertion delay {fast['insertion']:.1f} ps below slow {slow['insertion']:.1f} ps")
    typical = models.get("typical")
    if typical:
        judge(typical["worst"] is not None and fast["worst"] < typical["worst"] < slow["worst"],
              f"typical worst clock-to-output {typical['worst'] or 0:.1f} ps lies between fast and slow")


def check_spef(corner, views, ports):
    design, spef_ports, nets = read_spef_ports(views / f"{DESIGN}_{corner}.spef")
    letters = {"I": "input", "O": "output", "B": "inout"}
    directions = {name: letters.get(letter) for name, letter in spef_ports.items()}
    ok = set(ports) == set(spef_ports) and all(directions[name] == kind for name, kind in ports.items())
    judge(design == DESIGN and nets > 0 and ok,
          f"SPEF {corner}: design {design}, {nets} nets, {len(spef_ports)} ports"
          + differences(set(ports), set(spef_ports), directions, ports))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty files for linking the netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration, for its unread and constant ports")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()
    views = Path(options.views)
    corners = options.corners.split()
    Path(options.work).mkdir(parents=True, exist_ok=True)
    print(f"check-views: {views} against {options.database}")

    check_files(views, corners)

    with ThreadPoolExecutor(max_workers=3) as pool:
        database_job = pool.submit(database_session, options)
        constraint_jobs = {mode: pool.submit(constraint_session, options, mode) for mode in ("func", "shift")}

        netlist = None
        try:
            netlist = read_netlist(views / f"{DESIGN}.v")
        except Exception as error:
            judge(False, f"netlist: could not run ({error})")
        if netlist:
            run_check("supply netlist", check_netlists, views, netlist)

        database = None
        try:
            database = database_job.result()
        except Exception as error:
            judge(False, f"database: could not run ({error})")

        lef = None
        if netlist and database:
            try:
                lef = check_lef(views, netlist, database)
            except Exception as error:
                judge(False, f"LEF: could not run ({error})")
        else:
            judge(False, "LEF: needs the netlist and the database")
        if database and lef:
            run_check("GDS", check_gds, views, database[0], lef)
        else:
            judge(False, "GDS: needs the database and the LEF")

        clock_ports = None
        for mode, job in constraint_jobs.items():
            try:
                result = job.result()
            except Exception as error:
                judge(False, f"SDC {mode}: could not run ({error})")
                continue
            if netlist:
                check_constraints(mode, result, netlist[0])
            run_check(f"SDC {mode}: self-contained", check_self_contained, views, mode)
            if mode == "func" and result[0] == 0:
                clock_ports = set(result[2].values())

    models = {}
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")} if lef else set()
    exempt = read_exempt(options.config)
    for corner in corners:
        try:
            library, pins = read_liberty(views / f"{DESIGN}_{corner}.lib")
            if not netlist:
                raise RuntimeError("no netlist to compare with")
            models[corner] = check_liberty(corner, pins, netlist[0], supplies, clock_ports, exempt)
        except Exception as error:
            judge(False, f"Liberty {corner}: could not run ({error})")
        if netlist:
            run_check(f"SPEF {corner}", check_spef, corner, views, netlist[0])
    check_corners(models)

    failed = results.count(False)
    print(f"check-views: {results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
