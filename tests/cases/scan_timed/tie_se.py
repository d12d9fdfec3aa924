#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one scan flop's SE tied to 0.

The flop is the first one along CHAIN (41, a link chain, unless given) whose
D is reached from a functional input port within a few cells, so that in the
shift it takes D, which the timed bench's inputs move at every edge, instead
of SI. The copy is written to OUT_DIR/final.v, which is not committed.

Usage: tie_se.py NETLIST CHAINS OUT_DIR [CHAIN]
"""

import re
import sys
from pathlib import Path

netlist, chains_path, out_dir = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 41
DEPTH = 6
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", re.M)
HELD = re.compile(r"^(scan_\w+|\w+_clk|rst_\w+)$")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")

members = []
current = None
for line in open(chains_path):
    if line.startswith("#") or not line.strip():
        continue
    if not line.startswith(" "):
        current = int(line.split()[0])
    elif current == chain:
        members.append(line.strip().replace("\\", ""))
if not members:
    sys.exit(f"no chain {chain} in {chains_path}")

text = Path(netlist).read_text()
module_start = text.index("module ")
inputs = {name for name in PORT.findall(text[module_start:text.index("\n wire ", module_start)])
          if not HELD.match(name)}
instances = {}
drivers = {}
for match in STATEMENT.finditer(text, module_start):
    cell, name = match.group(1), match.group(2).replace("\\", "").strip()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    instances[name] = (cell, pins)
    for pin in OUTPUTS:
        if pin in pins:
            drivers[pins[pin]] = name


# A functional input within DEPTH combinational cells of the net, if any
def input_near(net):
    frontier = [net]
    for _ in range(DEPTH):
        following = []
        for wire in frontier:
            port = re.sub(r"\[\d+\]$", "", wire)
            if port in inputs:
                return wire
            if wire not in drivers:
                continue
            cell, pins = instances[drivers[wire]]
            if re.match(r"^(SDF|DFF|DHL|DLL|ICG|fake)", cell):
                continue
            following += [net for pin, net in pins.items() if pin not in OUTPUTS]
        frontier = following
    return None


for flop in members:
    port = input_near(instances[flop][1]["D"])
    if port:
        break
else:
    sys.exit(f"no flop of chain {chain} has a functional input within {DEPTH} cells of its D")

start = text.find("\\" + flop + " ")
match = re.compile(r"\.SE\(([^()]*)\)").search(text, start)
print(f"{flop} (chain {chain}, flop {members.index(flop)}): SE from {match.group(1).strip()} to 1'b0; "
      f"its D is reached from {port}")
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, "final.v").write_text(text[:match.start()] + ".SE(1'b0)" + text[match.end():])
