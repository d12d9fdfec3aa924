#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one core clock leaf buffer made a delay cell.

The first clock buffer that drives only core flops becomes HB4xp67, which
adds far more than the skew budget to its leaf. The copy is written to
OUT_DIR/final.def, which is not committed.

Usage: slow_leaf.py DEF OUT_DIR
"""

import re
import sys
from pathlib import Path

def_file, out_dir = sys.argv[1:3]
text = Path(def_file).read_text()

# A leaf net of the core tree, and the buffer that drives it
leaf = re.search(r"^\s*- (clknet_leaf_\S+) \( (\S+) Y \)((?:(?!;).)*?u_resp\.\S+ CLK )", text, re.M | re.S)
if not leaf:
    sys.exit(f"no core leaf buffer found in {def_file}")
buffer = leaf.group(2)
component = re.compile(r"^(\s*- " + re.escape(buffer) + r" )(\S+)", re.M)
match = component.search(text)
if not match:
    sys.exit(f"{buffer} is not among the components")
print(f"{buffer} ({match.group(2)}) on {leaf.group(1)} made HB4xp67_ASAP7_75t_R")
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, "final.def").write_text(text[:match.start(2)] + "HB4xp67_ASAP7_75t_R" + text[match.end(2):])
