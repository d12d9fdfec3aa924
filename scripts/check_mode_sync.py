#!/usr/bin/env python3
"""Structure of each OCC's scan_mode synchronizer in a routed netlist.

scan_mode alone reaches the first stage, the first stage feeds the second and
nothing else, both are plain flops off the scan chains, and both are clocked
from the OCC's fast clock port through buffers only, ahead of its clock gate.
Buffers and inverters that the layout added are looked through.
"""

import re
import sys

OCCS = {"u_occ_core": "core_clk", "u_occ_link": "link_clk"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().replace("\\", "")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s,]+)?\s*\)", body) if net}
        instances[name.strip().replace("\\", "")] = (master, pins)
    return instances


def main():
    netlist = sys.argv[1]
    instances = read_netlist(netlist)
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def source(net):
        """The net behind buffers and inverters, and the cells passed."""
        passed = []
        while net in driver and PASS_THROUGH.match(instances[driver[net]][0]):
            name = driver[net]
            passed.append(instances[name][0])
            net = instances[name][1]["A"]
        return net, passed

    def sinks(net):
        """Every pin that the net reaches through buffers and inverters."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if PASS_THROUGH.match(master) and pin == "A":
                    stack.append(pins["Y"])
                else:
                    found.append((name, pin))
        return found

    def flop(prefix):
        matches = [name for name in instances if name.split("$")[0] == prefix]
        if len(matches) != 1:
            errors.append(f"{prefix}: {len(matches)} flops of that name")
            return None
        return matches[0]

    errors = []
    for occ, clock_port in OCCS.items():
        first = flop(f"{occ}.u_mode_sync.meta")
        second = flop(f"{occ}.u_mode_sync.q")
        if first is None or second is None:
            continue
        for name in (first, second):
            master, pins = instances[name]
            if not master.startswith("DFF") or "SE" in pins or "SI" in pins:
                errors.append(f"{name}: {master} is not a plain flop")
            clock, passed = source(pins.get("CLK", ""))
            if clock != clock_port or any(not cell.startswith(("BUF", "INV")) for cell in passed):
                errors.append(f"{name}: clocked from {clock} through {passed}, not from {clock_port} by buffers")
        first_master, first_pins = instances[first]
        data, passed = source(first_pins.get("D", ""))
        if data != "scan_mode":
            errors.append(f"{first}: D comes from {data} through {passed}, not from scan_mode")
        output = next((net for pin, net in first_pins.items() if pin in OUTPUTS), None)
        reached = sinks(output) if output else []
        if reached != [(second, "D")]:
            errors.append(f"{first}: its output reaches {reached}, not the second stage's D alone")
        print(f"mode sync {occ}: {first} -> {second}, clocked from {clock_port}")

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        print(f"mode sync check: {len(errors)} failures in {netlist}")
        sys.exit(1)
    print(f"mode sync check: passed on {netlist}")


if __name__ == "__main__":
    main()
