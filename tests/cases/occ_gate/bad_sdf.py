"""Bad routed delays for the OCC gate-level check, written from a good SDF.

select_late adds half a core period to the clock-to-output delay of the core
OCC's select register, so that the mux select changes while the fast clock is
high. enable_setup raises the setup limits of the core OCC's clock gate
enable above one core period, so that every enable change falls inside the
window, as a late enable would.

Usage: python3 tests/cases/occ_gate/bad_sdf.py CASE GOOD_DIR OUT_DIR
"""

import re
import shutil
import sys
from pathlib import Path

CORE_HALF_PERIOD_PS = 556.0
ENABLE_SETUP_PS = 1200.0

case, good_dir, out_dir = sys.argv[1:4]
good_dir = Path(good_dir)
out_dir = Path(out_dir)
out_dir.mkdir(parents=True, exist_ok=True)
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def fail(message):
    print(f"bad sdf: {message}", file=sys.stderr)
    sys.exit(1)


def cell_span(text, instance):
    start = text.find(f"(INSTANCE {instance})")
    if start < 0:
        fail(f"no cell {instance} in the SDF")
    end = text.find("\n (CELL", start)
    return start, end if end > 0 else len(text)


def shift(match, added):
    return "(" + ":".join(f"{float(value) + added:.2f}" if value else "" for value in match.groups()) + ")"


def replace(match, value):
    return "(" + ":".join(f"{value:.2f}" if field else "" for field in match.groups()) + ")"


text = (good_dir / "routed.sdf").read_text()
if case == "select_late":
    start, end = cell_span(text, r"u_occ_core\.shift_select\$_DFF_N_")
    block = text[start:end]
    edited = re.sub(r"\(IOPATH CLK QN [^\n]*", lambda line: TRIPLE.sub(
        lambda match: shift(match, CORE_HALF_PERIOD_PS), line.group(0)), block)
elif case == "enable_setup":
    start, end = cell_span(text, r"u_occ_core\.u_gate\.u_icg")
    block = text[start:end]
    edited = re.sub(r"\(SETUP [^\n]*ENA[^\n]*", lambda line: TRIPLE.sub(
        lambda match: replace(match, ENABLE_SETUP_PS), line.group(0)), block)
else:
    fail(f"unknown case {case}")
if edited == block:
    fail(f"{case}: nothing to edit")
(out_dir / "routed.sdf").write_text(text[:start] + edited + text[end:])
shutil.copy(good_dir / "occ_timing.txt", out_dir / "occ_timing.txt")
print(f"bad sdf: {case} in {out_dir}")
