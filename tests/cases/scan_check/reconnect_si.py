#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one scan input reconnected.

The flop at POSITION of CHAIN takes its SI from the net that feeds the SI of
the flop before it, so that flop drops out of the chain. The copy is written
to OUT_DIR/final.v, which is not committed.

Usage: reconnect_si.py NETLIST CHAINS OUT_DIR [CHAIN POSITION]
"""

import re
import sys
from pathlib import Path

netlist, chains_path, out_dir = sys.argv[1:4]
chain, position = (int(sys.argv[4]), int(sys.argv[5])) if len(sys.argv) > 5 else (3, 100)

members = []
current = None
for line in open(chains_path):
    if line.startswith("#") or not line.strip():
        continue
    if not line.startswith(" "):
        current = int(line.split()[0])
    elif current == chain:
        members.append(line.strip().replace("\\", ""))
if position < 2 or position >= len(members):
    sys.exit(f"chain {chain} has {len(members)} flops, no position {position}")

text = Path(netlist).read_text()


def si_pin(name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"{name} is not in {netlist}")
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    return match


target = si_pin(members[position])
source_net = si_pin(members[position - 1]).group(1)
print(f"{members[position]}: SI from {target.group(1).strip()} to {source_net.strip()}")
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, "final.v").write_text(text[:target.start()] + f".SI({source_net})" + text[target.end():])
