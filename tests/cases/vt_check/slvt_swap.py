#!/usr/bin/env python3
"""Writes a copy of a routed netlist with every RVT inverter and AO32 made SLVT.

That is about a third of the cells, above the SLVT limit. The copy is written
to OUT_DIR/final.v, which is not committed.

Usage: slvt_swap.py NETLIST OUT_DIR
"""

import re
import sys
from pathlib import Path

netlist, out_dir = sys.argv[1:3]
text, swapped = re.subn(r"^(\s*(?:INV\w*|AO32\w*)_ASAP7_75t_)R ", r"\1SL ", Path(netlist).read_text(), flags=re.M)
print(f"{swapped} cells made SLVT")
Path(out_dir).mkdir(parents=True, exist_ok=True)
Path(out_dir, "final.v").write_text(text)
