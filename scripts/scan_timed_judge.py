"""Verdict of one corner of make scan-shift-timed, from the simulator's log.

Usage: python3 scripts/scan_timed_judge.py CORNER STATUS LOG

Prints one line, "pass CORNER: ..." or "FAIL CORNER: ...", and exits 1 on a
failure. The run fails when the simulator ended with a status other than 0
(a failed bench ends through $fatal) or without the bench's pass line, when
the simulator warned about the SDF (a file it could not read, faults of
syntax, entries it did not apply), or when a timing check of a cell model
tripped, in the shift or before it (while the fast clocks set the OCC
selects; the bench starts them once scan_en and scan_mode have settled).

The simulator reports a tripped check as
  MODEL:LINE: warning: timing check $hold failed in SCOPE at tick T (events at A and B, limit L)
in ticks of the design's finest precision, the bench's 10 fs. The data pin is
read from the model's line.
"""

import re
import sys
from collections import Counter
from pathlib import Path

TICK_NS = 1e-5
CHECK = re.compile(r"^(\S+):(\d+): warning: timing check (\$\w+) failed in (\S+) at tick (\d+)")
DATA_PIN = re.compile(r"\$\w+\s*\(\s*(?:posedge|negedge)?\s*(\w+)[^,]*,\s*(?:posedge|negedge)?\s*(\w+)")
SDF_PROBLEM = re.compile(r"(?i)(warning|error).*\bsdf\b|\bsdf\b.*(warning|error)|SDF WARNING")

corner, status, log_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = Path(log_path).read_text(errors="replace") if Path(log_path).is_file() else ""
lines = text.splitlines()

problems = []
pass_line = next((line for line in lines if line.startswith("SCAN TIMED PASS")), None)
fail_line = next((line for line in lines if line.startswith("SCAN TIMED FAIL")), None)
start = next((line for line in lines if line.startswith("SCAN TIMED SHIFT")), None)
reference = next((line for line in lines if line.startswith("reference ")), "")

if fail_line:
    problems.append(fail_line.split(": ", 1)[-1])
    mismatches = [line for line in lines if line.startswith("chain ")]
    if mismatches:
        problems.append("; ".join(mismatches[:4]) + (f" and {len(mismatches) - 4} more chains" if len(mismatches) > 4
                                                     else ""))
if status != 0 and not fail_line:
    problems.append(f"the simulator ended with status {status} without the bench's verdict: "
                    + (lines[-1] if lines else "no output"))
elif status == 0 and not pass_line:
    problems.append("no SCAN TIMED PASS line")
for line in lines:
    if line.startswith("SCAN TIMED ") or CHECK.match(line):
        continue
    if SDF_PROBLEM.search(line):
        problems.append(f"SDF annotation: {line.strip()}")
    elif re.search(r"(?i)\berror\b", line) and not line.startswith("chain "):
        problems.append(line.strip())

# timing checks
start_tick = None
if start:
    match = re.search(r"at ([0-9.]+) ns", start)
    start_tick = float(match.group(1)) / TICK_NS if match else None
if start_tick is None and (pass_line or fail_line):
    problems.append("no SCAN TIMED SHIFT line")
pins = {}


def data_pin(model, line_number):
    key = (model, line_number)
    if key not in pins:
        pins[key] = "?"
        try:
            source = Path(model).read_text(errors="replace").splitlines()[line_number - 1]
            match = DATA_PIN.search(source)
            if match:
                # a width check names its clock alone, then its limit
                pins[key] = match.group(1) if match.group(2).isdigit() else match.group(2)
        except (OSError, IndexError):
            pass
    return pins[key]


before = Counter()
during = Counter()
first = {}
for line in lines:
    match = CHECK.match(line)
    if not match:
        continue
    model, line_number, check, scope, tick = match.groups()
    kind = f"{check} on {data_pin(model, int(line_number))}"
    if start_tick is not None and int(tick) < start_tick:
        before[kind] += 1
    else:
        during[kind] += 1
        first.setdefault(kind, f"{scope.split('.', 2)[-1]} at {int(tick) * TICK_NS:.3f} ns")


def counted(counter):
    return ", ".join(f"{count} {kind}" for kind, count in counter.most_common()) or "none"


if during:
    problems.append("timing checks tripped in the shift: " +
                    "; ".join(f"{count} {kind} (first {first[kind]})" for kind, count in during.most_common()))
if before:
    problems.append(f"timing checks tripped before the shift: {counted(before)}")

if problems:
    print(f"FAIL {corner}: " + " | ".join(problems))
    sys.exit(1)
summary = pass_line.split(": ", 1)[-1]
print(f"pass {corner}: {summary}; no timing check tripped; {reference.strip()}")
