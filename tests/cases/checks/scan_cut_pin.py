#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan"))
from scan_chains import Netlist, next_stage  # noqa: E402

POSITION = 10

source, target, pin, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
netlist = Netlist(source)

net = f"scan_in[{chain}]"
for _ in range(POSITION):
    found = next_stage(netlist, net, f"scan_out[{chain}]")
    if len(found) != 1 or found[0][0] is None:
        sys.exit(f"scan_cut_pin: chain {chain} is shorter than {POSITION} flops in {source}")
    flop = found[0][0]
    net = netlist.pins[flop]["QN"]

text = Path(source).read_text()
name = re.escape(flop)
start = re.search(rf"(\\{name}\s|\b{name}\b)\s*\(", text)
end = text.index(";", start.end())
statement, cuts = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}()", text[start.end():end], count=1)
if cuts != 1:
    sys.exit(f"scan_cut_pin: {flop} has no {pin} connection")
Path(target).write_text(text[:start.end()] + statement + text[end:])
print(f"scan_cut_pin: {pin} of {flop} (chain {chain}, flop {POSITION}) left unconnected")
