"""Bad routed delays for the mode changes of the OCC gate-level check, written from a good SDF.

late_mode adds 25 ns to every wire leaving the scan_mode port, so that both
OCCs follow scan_mode only after scan_en has moved at test entry, and only
after the functional window has begun at test exit, which comes 10 to 20 ns
after the change at the pin. late_sample adds half a core period to the wire
into the pin where the core OCC samples scan_mode, so that the change reaches
it at the other phase of the fast clock than the timer gave.

Usage: python3 tests/cases/occ_gate_mode/bad_mode_sdf.py EDIT GOOD_DIR OUT_DIR
"""

import re
import shutil
import sys
from pathlib import Path

MODE_LATE_PS = 25000.0
CORE_HALF_PERIOD_PS = 556.0

edit, good_dir, out_dir = sys.argv[1:4]
good_dir = Path(good_dir)
out_dir = Path(out_dir)
out_dir.mkdir(parents=True, exist_ok=True)
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def fail(message):
    print(f"bad mode sdf: {message}", file=sys.stderr)
    sys.exit(1)


def shift(line, added):
    return TRIPLE.sub(lambda match: "(" + ":".join(f"{float(value) + added:.2f}" if value else ""
                                                 for value in match.groups()) + ")", line)


# The SDF escapes the dots, dollars and brackets of a flat instance name.
def sdf_name(instance):
    return re.escape(re.sub(r"([.$\[\]])", r"\\\1", instance))


text = (good_dir / "routed.sdf").read_text()
timing = (good_dir / "occ_timing.txt").read_text()
if edit == "late_mode":
    wire = re.compile(r"^ *\(INTERCONNECT scan_mode \S+ .*$", re.M)
    added = MODE_LATE_PS
elif edit == "late_sample":
    sampler = re.search(r"^mode_clock core (\S+) ", timing, re.M)
    if not sampler:
        fail(f"no mode_clock line for core in {good_dir / 'occ_timing.txt'}")
    wire = re.compile(r"^ *\(INTERCONNECT \S+ " + sdf_name(sampler.group(1)) + r"\.(D|ENA) .*$", re.M)
    added = CORE_HALF_PERIOD_PS
else:
    fail(f"unknown edit {edit}")
edited, count = wire.subn(lambda match: shift(match.group(0), added), text)
if count == 0:
    fail(f"{edit}: nothing to edit")
(out_dir / "routed.sdf").write_text(edited)
shutil.copy(good_dir / "occ_timing.txt", out_dir / "occ_timing.txt")
print(f"bad mode sdf: {edit} on {count} wires in {out_dir}")
