#!/usr/bin/env python3
"""Bad copies of a routed netlist for the mode synchronizer check: CASE IN OUT."""

import re
import sys

case, source, target = sys.argv[1:4]
with open(source) as file:
    text = file.read()


def instance(prefix):
    match = re.search(r"\n(\s*\w+\s+\\" + re.escape(prefix) + r"\$\S*\s*\((.*?)\)\s*;)", text, re.S)
    if not match:
        sys.exit(f"bad_netlist: no {prefix}")
    return match


def pin_net(body, pin):
    return re.search(r"\." + pin + r"\s*\(\s*((?:\\\S+\s)|[^()\s,]+)\s*\)", body).group(1).strip()


first = instance("u_occ_core.u_mode_sync.meta")
first_text = first.group(1)
if case == "extra_load":
    # the first stage also drives a gate of the pulse counter's logic
    output = pin_net(first_text, "QN")
    gate = re.search(r"\n(\s*(?:AND|OR|NAND|NOR)\w*\s+\\?u?\S*\s*\(\s*\.A\s*\(\s*)((?:\\\S+\s)|[^()\s,]+)(\s*\))", text)
    text = text[:gate.start(2)] + output + " " + text[gate.end(2):]
elif case == "wrong_data":
    data = pin_net(first_text, "D")
    text = text.replace(first_text, first_text.replace(f".D({data}", ".D(scan_en", 1), 1)
elif case == "gated_clock":
    match = re.search(r"\n\s*ICG\w*\s+\\?u_occ_core\.u_gate\.u_icg\s*\((.*?)\)\s*;", text, re.S)
    gated = pin_net(match.group(1), "GCLK")
    clock = pin_net(first_text, "CLK")
    text = text.replace(first_text, first_text.replace(f".CLK({clock}", f".CLK({gated}", 1), 1)
else:
    sys.exit(f"bad_netlist: unknown case {case}")
with open(target, "w") as file:
    file.write(text)
