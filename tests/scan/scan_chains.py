#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 16
FABRIC_CHAIN = 15

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Netlist:
    def __init__(self, path):
        self.cell = {}                       # instance -> cell name
        self.pins = defaultdict(dict)        # instance -> pin -> net
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.aliases = defaultdict(list)     # net -> nets that an assign drives from it
        self.alias_source = {}
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.index = 0
        self.read_top()

    # TOKEN STREAM
    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self):
        value = self.stream[self.index][1]
        self.index += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def net(self):
        kind, value = self.stream[self.index]
        self.index += 1
        if kind == "number" or value == "{":
            if value == "{":
                self.skip_to("}")
            return None
        if self.peek() == "[":
            self.take()
            bit = self.take()
            self.take()
            value = f"{value}[{bit}]"
        return value

    # MODULE BODY
    def read_top(self):
        while self.peek() != "module":
            self.take()
        self.take()
        self.top = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.skip_to(";")
            elif word == "assign":
                target = self.net()
                self.take()
                source = self.net()
                self.skip_to(";")
                if target and source:
                    self.aliases[source].append(target)
                    self.alias_source[target] = source
            else:
                self.read_instance(word)

    def read_instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.take()
            depth = 1
            while depth:
                mark = self.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
        name = self.take()
        self.take()
        while self.peek() != ")":
            if self.take() == ".":
                pin = self.take()
                self.take()
                net = self.net() if self.peek() != ")" else None
                self.take()
                if net is not None:
                    self.pins[name][pin] = net
                    self.loads[net].append((name, pin))
        self.take()
        self.skip_to(";")
        self.cell[name] = cell


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def next_stage(netlist, net, scan_out):
    # Buffers and inverters that repair or hold fixing put on a shift path are
    # followed, so every net is searched for the one SI pin or port it reaches.
    found = []
    frontier = [(net, 0, 0)]
    seen = {net}
    while frontier:
        current, inversions, repeaters = frontier.pop()
        if current == scan_out:
            found.append((None, inversions, repeaters))
        followers = [(alias, inversions, repeaters) for alias in netlist.aliases.get(current, [])]
        for inst, pin in netlist.loads.get(current, []):
            cell = netlist.cell[inst]
            if pin == "SI" and is_scan_flop(cell):
                found.append((inst, inversions, repeaters))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)) and "Y" in netlist.pins[inst]:
                followers.append((netlist.pins[inst]["Y"], inversions + is_inverter(cell), repeaters + 1))
        for follower in followers:
            if follower[0] not in seen:
                seen.add(follower[0])
                frontier.append(follower)
    return found


def clock_root(netlist, drivers, net):
    for _ in range(64):
        if net in ("core_clk", "fabric_clk"):
            return net
        if net in netlist.alias_source:
            net = netlist.alias_source[net]
            continue
        if net not in drivers:
            return f"net {net}"
        inst, pin = drivers[net]
        net = netlist.pins[inst].get("CLK" if pin == "GCLK" else "A")
    return "too deep"


def trace(netlist):
    drivers = {}
    for inst, cell in netlist.cell.items():
        for pin, net in netlist.pins[inst].items():
            if (pin == "Y" and (is_buffer(cell) or is_inverter(cell))) or (pin == "GCLK" and cell.startswith("ICG")):
                drivers[net] = (inst, pin)

    results = []
    for chain in range(CHAINS):
        scan_out = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        repeaters = 0
        roots = set()
        problem = None
        members = set()
        while problem is None:
            found = next_stage(netlist, net, scan_out)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(inst or scan_out for inst, *_ in found)
                problem = f"net {net} after {length} flops reaches {what}"
                break
            inst, extra, hops = found[0]
            inversions += extra
            repeaters += hops
            if inst is None:
                break
            if inst in members:
                problem = f"loop at {inst}"
                break
            members.add(inst)
            length += 1
            inversions += 1
            roots.add(clock_root(netlist, drivers, netlist.pins[inst].get("CLK")))
            net = netlist.pins[inst].get("QN")
            if net is None:
                problem = f"{inst} has no QN net"
        expected = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        if problem is None and roots != {expected}:
            problem = f"clocked from {', '.join(sorted(roots))}, not {expected}"
        results.append((chain, length, inversions % 2, repeaters, sorted(roots), problem))
    return results


def main():
    netlist_path, header_path = sys.argv[1], sys.argv[2]
    netlist = Netlist(netlist_path)
    results = trace(netlist)

    print(f"scan chains of {netlist.top} in {netlist_path}")
    print(f"{'chain':>5} {'flops':>6} {'repeaters':>9} {'inverts':>7}  clock")
    for chain, length, invert, repeaters, roots, problem in results:
        clock = ", ".join(roots) if roots else "-"
        print(f"{chain:>5} {length:>6} {repeaters:>9} {'yes' if invert else 'no':>7}  {clock}")
        if problem:
            print(f"      chain {chain}: {problem}")
    total = sum(length for _, length, *_, problem in results if problem is None)
    print(f"{total} flops on traced chains")

    # Icarus takes no unpacked array parameters, so flags are packed and lengths come from a function.
    with open(header_path, "w") as header:
        inverts = "".join(str(invert) for _, _, invert, *_ in reversed(results))
        traced = "".join("0" if problem else "1" for *_, problem in reversed(results))
        header.write(f"localparam bit [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{inverts};\n")
        header.write(f"localparam bit [{CHAINS - 1}:0] CHAIN_TRACED = {CHAINS}'b{traced};\n")
        header.write(f"localparam int CHAIN_LONGEST = {max(length for _, length, *_ in results)};\n\n")
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length, *_ in results:
            header.write(f"    {chain}: return {length};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")


if __name__ == "__main__":
    main()
