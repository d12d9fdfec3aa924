"""Copy of a shift-mode SDF without the D pin checks of the listed scan flops.

Usage: python3 scripts/scan_timed_waive.py SDF WAIVED OUT_SDF

WAIVED lists the scan flops whose SE is on the scan_en net (written by
scripts/scan_timed_bench.py). In shift scan_en holds at 1, every such flop
takes SI, and the new layout stage stops timing their D hold check. A D
change that reaches such a flop in shift was launched by the same scan_clk
edge (the functional inputs move 0 ps after it, the flops at it), so in
simulation it trips the D setup check when it lands just before the flop's
clock and the D hold check when it lands just after: in timing both are that
one hold check. The copy therefore drops every SETUP, HOLD and SETUPHOLD
entry whose data pin is D in those flops, conditional or not, and keeps every
other check (SI, SE, clock widths, the other cells'). The cell models keep
their own limits of 0, which never trip. The rest of the SDF is copied
unchanged.
"""

import re
import sys
from pathlib import Path

sdf_path, waived_path, out_path = sys.argv[1:4]

CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^)]*)\)")
D_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+(\(COND\s+.*?\(\s*(posedge|negedge)\s+D\s*\)\)|"
                     r"\(\s*(posedge|negedge)\s+D\s*\)|D\s)")


def fail(message):
    print(f"FAIL: scan timed waiver: {message}")
    sys.exit(1)


if not Path(sdf_path).is_file():
    fail(f"{sdf_path} is missing")
waived = {line.strip() for line in open(waived_path) if line.strip() and not line.startswith("#")}
removed = {}
kept_d_checks = 0
celltype = ""
instance = ""
part = Path(out_path + ".part")
with open(sdf_path) as sdf, open(part, "w") as out:
    for line in sdf:
        match = CELLTYPE.match(line)
        if match:
            celltype = match.group(1)
            instance = ""
            out.write(line)
            continue
        match = INSTANCE.match(line)
        if match:
            instance = match.group(1).replace("\\", "").strip()
            out.write(line)
            continue
        if D_CHECK.match(line) and celltype.startswith("SDFH"):
            if instance in waived:
                removed[instance] = removed.get(instance, 0) + 1
                continue
            kept_d_checks += 1
        out.write(line)
part.rename(out_path)

missing = sorted(waived - set(removed))
if missing:
    fail(f"{len(missing)} of {len(waived)} listed flops have no D check in {sdf_path}, e.g. {missing[0]}")
print(f"scan timed waiver: {sum(removed.values())} D checks of {len(removed)} scan flops on scan_en left out of "
      f"{out_path}; {kept_d_checks} D checks of other scan flops kept")
