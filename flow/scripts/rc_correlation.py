import argparse
import json
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = {"VIA12": ("V1", "M1", "M2"), "VIA23": ("V2", "M2", "M3"), "VIA34": ("V3", "M3", "M4"),
        "VIA45": ("V4", "M4", "M5"), "VIA56": ("V5", "M5", "M6"), "VIA67": ("V6", "M6", "M7"),
        "VIA78": ("V7", "M7", "M8"), "VIA89": ("V8", "M8", "M9")}
CUTS = [VIAS[name][0] for name in sorted(VIAS)]
SAMPLE_NAME = re.compile(r"^[A-Za-z0-9_]+$")


def fail(message):
    sys.stderr.write("rc_correlation: %s\n" % message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED WIRES FROM DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("%s: no UNITS DISTANCE line" % path)
    unit = float(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS")
    if not start or end < 0:
        fail("%s: no NETS section" % path)
    nets = {}
    for statement in text[start.end():end].split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = plain(tokens[1])
        net = {"use": "SIGNAL", "ndr": False, "pins": 0, "length": dict.fromkeys(LAYERS, 0.0),
               "vias": dict.fromkeys(CUTS, 0)}
        layer = None
        point = None
        index = 2
        routed = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if not routed:
                    net["pins"] += 1
                    continue
                if layer is None or len(values) < 2:
                    fail("%s: net %s has a point with no layer" % (path, name))
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / unit
                point = (x, y)
                continue
            if token == "+":
                keyword = tokens[index + 1]
                if keyword == "USE":
                    net["use"] = tokens[index + 2]
                elif keyword == "NONDEFAULTRULE":
                    net["ndr"] = True
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    routed = True
                    layer = tokens[index + 2]
                    point = None
                    index += 3
                    continue
                index += 2
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                point = None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                index = close + 1
                point = None if token == "VIRTUAL" else point
                continue
            if token in ("TAPER", "SHAPE", "MASK", "STYLE", "TAPERRULE"):
                index += 1 if token == "TAPER" else 2
                continue
            if routed and token in VIAS:
                cut, bottom, top = VIAS[token]
                net["vias"][cut] += 1
                layer = top if layer == bottom else bottom
                index += 1
                continue
            if routed:
                fail("%s: net %s: unknown word %s in its wiring" % (path, name, token))
            index += 1
        if routed:
            nets[name] = net
    if not nets:
        fail("%s: no routed nets" % path)
    return nets


def pick_sample(nets, out):
    signal = sorted((net["total"], name) for name, net in nets.items()
                    if net["use"] == "SIGNAL" and SAMPLE_NAME.match(name))
    clock = sorted((net["total"], name) for name, net in nets.items()
                   if net["use"] == "CLOCK" and SAMPLE_NAME.match(name))
    if len(signal) < 200 or len(clock) < 20:
        fail("too few routed nets for a sample (%d signal, %d clock)" % (len(signal), len(clock)))

    def spread(items, first, last, count):
        step = (last - first) / float(count - 1)
        return [items[int(round(first + step * number))] for number in range(count)]

    size = len(signal)
    groups = {
        "long": signal[-15:],
        "medium": spread(signal, 0.90 * size, 0.99 * size, 15),
        "short": spread(signal, 0.10 * size, 0.90 * size, 15),
        "clock": clock[-5:] + spread(clock, 0, len(clock) - 6, 10),
    }
    picked = {}
    for group, items in groups.items():
        for length, name in items:
            picked.setdefault(name, group)
    with open(out, "w") as stream:
        stream.write("".join(name + "\n" for name in picked))
    return picked


# PARASITICS FROM SPEF
def read_spef(path):
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * scale_c[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * scale_r[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                current = nets[name] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END", "*PORTS"):
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and len(fields) == 4:
                current[1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail("%s: no *C_UNIT or *R_UNIT line" % path)
    if not nets:
        fail("%s: no *D_NET" % path)
    return nets


# SINK TIMING FROM STA
def read_sinks(path, sample):
    summary = {}
    sinks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields and fields[0] == "sink" and len(fields) == 7:
                sinks[(fields[1], fields[3])] = [float(value) for value in fields[4:]]
            elif fields and fields[0] in ("bare", "worst_slack", "slew_misses", "cap_misses") and len(fields) == 2:
                summary[fields[0]] = float(fields[1])
            elif fields and fields[0] == "missing":
                fail("%s: sample net %s is not in the design" % (path, fields[1]))
            else:
                fail("%s:%d: unparsed line" % (path, number))
    for key in ("worst_slack", "slew_misses", "cap_misses"):
        if key not in summary:
            fail("%s: no %s line" % (path, key))
    if summary.get("bare", 0) > 0:
        fail("%s: %d routed nets have no parasitics (a SPEF of another database?)" % (path, summary["bare"]))
    nets_seen = {net for net, sink in sinks}
    if nets_seen != set(sample):
        fail("%s: no sinks for %s" % (path, " ".join(sorted(set(sample) - nets_seen)[:5])))
    return summary, sinks


# LAYER FIT
# Sign-off R of every routed net against its length by layer and its cuts, and
# sign-off C against length alone, separately for signal and clock nets.
def fit(nets, spef, layers, cuts, value, uses):
    names = [name for name, net in nets.items() if net["use"] in uses and name in spef and net["total"] > 0]
    columns = [layer for layer in layers if any(nets[name]["length"][layer] > 0 for name in names)]
    columns += [cut for cut in cuts if any(nets[name]["vias"][cut] > 0 for name in names)]
    matrix = numpy.array([[nets[name]["length"].get(column, 0) or nets[name]["vias"].get(column, 0)
                           for column in columns] for name in names], dtype=float)
    target = numpy.array([spef[name][value] for name in names])
    solution, residual, rank, singular = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail("layer fit is rank deficient (%d of %d)" % (rank, matrix.shape[1]))
    predicted = matrix @ solution
    spread = numpy.median(numpy.abs(predicted - target) / numpy.maximum(target, 1e-9))
    values = dict.fromkeys(layers + cuts, float("nan"))
    values.update(zip(columns, solution))
    return values, len(names), spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sample", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="NAME=FILE")
    parser.add_argument("--sinks", nargs="*", default=[], help="NAME=FILE")
    parser.add_argument("--settings", nargs="*", default=[], help="NAME=FILE of set_layer_rc lines")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    nets = read_def(arguments.def_file)
    for net in nets.values():
        net["total"] = sum(net["length"].values())
    if not arguments.report:
        pick_sample(nets, arguments.sample)
        return
    with open(arguments.sample) as stream:
        sample = [line.strip() for line in stream if line.strip()]
    groups = pick_sample(nets, arguments.sample + ".check")
    if list(groups) != sample:
        fail("%s is not the sample of this DEF" % arguments.sample)

    spefs = {}
    for item in arguments.spef:
        name, path = item.split("=", 1)
        spefs[name] = read_spef(path)
    timing = {}
    for item in arguments.sinks:
        name, path = item.split("=", 1)
        timing[name] = read_sinks(path, sample)
    settings = {}
    for item in arguments.settings:
        name, path = item.split("=", 1)
        settings[name] = read_settings(path)
    if "signoff" not in spefs or "signoff" not in timing:
        fail("no sign-off SPEF or sinks")
    missing = [name for name in sample for source in spefs if name not in spefs[source]]
    if missing:
        fail("sample nets without parasitics: %s" % " ".join(missing[:5]))

    report = open(arguments.report, "w")

    def out(text=""):
        report.write(text + "\n")
        print(text)

    # PER LAYER AND PER CUT
    signoff = spefs["signoff"]
    routing = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
    resistance, count, spread = fit(nets, signoff, routing, cuts, 1, ("SIGNAL", "CLOCK"))
    out("fit resistance nets %d median_error %.3f" % (count, spread))
    capacitance = {}
    for use in ("SIGNAL", "CLOCK"):
        values, count, spread = fit(nets, signoff, routing, [], 0, (use,))
        capacitance[use] = values
        out("fit capacitance %s nets %d median_error %.3f" % (use.lower(), count, spread))
    length = {use: {layer: sum(net["length"][layer] for net in nets.values() if net["use"] == use)
                    for layer in routing} for use in ("SIGNAL", "CLOCK")}
    vias = {cut: sum(net["vias"][cut] for net in nets.values()) for cut in cuts}
    for layer in routing:
        line = "layer %s signal_um %.0f clock_um %.0f signoff_r %.4f signoff_c_signal %.4f signoff_c_clock %.4f" % (
            layer, length["SIGNAL"][layer], length["CLOCK"][layer], resistance[layer] / 1e3,
            capacitance["SIGNAL"][layer], capacitance["CLOCK"][layer])
        for name, values in settings.items():
            r, c = values.get(layer, (float("nan"), float("nan")))
            line += " %s_r %.4f %s_c %.4f" % (name, r, name, c)
        out(line)
    for cut in cuts:
        line = "via %s cuts %d signoff_ohm %.2f" % (cut, vias[cut], resistance[cut])
        for name, values in settings.items():
            line += " %s_ohm %.2f" % (name, values.get(cut, (float("nan"),))[0] * 1e3)
        out(line)

    # WIRE VALUES FOR THE PLACEMENT ESTIMATE
    # The estimate's Steiner length is its wire C over its own C per um, and
    # sign-off R and C per um of that length fold in detours and vias. The
    # estimate adds a fixed resistance at every pin, which is taken off first.
    if "placement" in spefs:
        wire = read_wire_settings(dict(item.split("=", 1) for item in arguments.settings)["flow"])
        for use in ("SIGNAL", "CLOCK"):
            names = [name for name, net in nets.items() if net["use"] == use
                     and name in spefs["placement"] and name in signoff and spefs["placement"][name][0] > 0]
            steiner = sum(spefs["placement"][name][0] for name in names) / wire[use][1]
            routed = sum(nets[name]["total"] for name in names)
            pins = sum(spefs["placement"][name][1] for name in names) - wire[use][0] * 1e3 * steiner
            out("wire %s nets %d steiner_um %.0f routed_um %.0f pin_ohm %.0f signoff_r_per_steiner_um %.5f "
                "signoff_c_per_steiner_um %.4f signoff_r_per_routed_um %.5f signoff_c_per_routed_um %.4f" % (
                    use.lower(), len(names), steiner, routed, pins,
                    (sum(signoff[name][1] for name in names) - pins) / steiner / 1e3,
                    sum(signoff[name][0] for name in names) / steiner,
                    sum(signoff[name][1] for name in names) / routed / 1e3,
                    sum(signoff[name][0] for name in names) / routed))

    # WHOLE DESIGN
    # Ratio of the sums over every net that both sides have, per kind of net.
    for source, parasitics in spefs.items():
        for use in ("SIGNAL", "CLOCK"):
            names = [name for name, net in nets.items() if net["use"] == use and name in parasitics and name in signoff]
            if not names:
                fail("%s: no %s nets" % (source, use.lower()))
            r_ratio = sum(parasitics[name][1] for name in names) / sum(signoff[name][1] for name in names)
            c_ratio = sum(parasitics[name][0] for name in names) / sum(signoff[name][0] for name in names)
            out("total %s %s nets %d r_ratio %.3f c_ratio %.3f" % (source, use.lower(), len(names), r_ratio, c_ratio))

    # SAMPLE
    for source, (summary, sinks) in timing.items():
        out("summary %s worst_slack %.1f slew_misses %d cap_misses %d" % (
            source, summary["worst_slack"], summary["slew_misses"], summary["cap_misses"]))
    reference = timing["signoff"][1]
    for source, (summary, sinks) in timing.items():
        if set(sinks) != set(reference):
            fail("%s: its sinks differ from sign-off's" % source)
        for group in ("long", "medium", "short", "clock"):
            keys = [key for key in reference if groups[key[0]] == group]
            delay = [sinks[key][0] - reference[key][0] for key in keys]
            slew = [sinks[key][1] - reference[key][1] for key in keys]
            out("sample %s %s sinks %d delay_mean_error %.2f delay_mean_abs_error %.2f delay_worst_error %.2f "
                "slew_mean_error %.2f slew_mean_abs_error %.2f slew_worst_error %.2f "
                "signoff_delay_max %.2f signoff_slew_max %.2f" % (
                    source, group, len(keys), numpy.mean(delay), numpy.mean(numpy.abs(delay)), max(delay, key=abs),
                    numpy.mean(slew), numpy.mean(numpy.abs(slew)), max(slew, key=abs), max(reference[key][0] for key in keys),
                    max(reference[key][1] for key in keys)))
    for name in sample:
        keys = [key for key in reference if key[0] == name]
        worst = max(keys, key=lambda key: reference[key][0])
        line = "net %s %s um %.1f sink %s" % (name, groups[name], nets[name]["total"], worst[1])
        for source, parasitics in spefs.items():
            line += " %s_r %.1f %s_c %.2f" % (source, parasitics[name][1], source, parasitics[name][0])
        for source, (summary, sinks) in timing.items():
            line += " %s_delay %.2f %s_slew %.2f" % (source, sinks[worst][0], source, sinks[worst][1])
        out(line)
    report.close()


# SETTINGS FILES
def read_settings(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if not match:
                continue
            rest = match.group(3)
            r = re.search(r"-resistance\s+(\S+)", rest)
            c = re.search(r"-capacitance\s+(\S+)", rest)
            values[match.group(2)] = (float(r.group(1)) if r else float("nan"), float(c.group(1)) if c else float("nan"))
    if not values:
        fail("%s: no set_layer_rc line" % path)
    return values


def read_wire_settings(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1).upper()] = (float(match.group(2)), float(match.group(3)))
    if set(values) != {"SIGNAL", "CLOCK"}:
        fail("%s: no set_wire_rc -signal and -clock lines" % path)
    return values


if __name__ == "__main__":
    main()
