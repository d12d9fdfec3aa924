#!/usr/bin/env python3
"""Power of a sign-off run by group of cells and by kind.

Usage: python3 scripts/power_groups.py INSTANCES_TSV REPORT_JSON

INSTANCES_TSV is sign-off's power table (power/instances.tsv: instance, cell,
internal_w, switching_w, leakage_w, total_w, one line an instance, as the
timer gives it), REPORT_JSON the run's report.json. The timer has no power
for the macros beyond that of the nets that they drive, since their Liberty
views have no internal power; sign-off adds the specification's figure of
each macro, which is the report's macro_power_mw less the macros' lines of
the table.

Groups, by name and cell:
  macros         the SRAM macros (fakeram*, fakeregfile*)
  clock network  clock tree buffers (clkbuf_*), macro clock pin buffers
                 (macro_clock_*), clock gates (ICG*) and the clock muxes'
                 AO cells (u_cfg_clk_mux.u_ao, u_occ_*.u_mux.u_ao)
  registers      flops and latches (DFF*, SDF*, ASYNC*, DHL*, DLL*)
  other logic    the rest, with hold buffers (hold<n>), port buffers
                 (input<n>, output<n>, port_buffer_<n>) and tie cells (TIE*)
                 as sub-rows
Taps, end caps, fill and decaps draw no power and make a row of their own.

It fails on a line that it cannot read, a missing column, an unknown cell,
a count of cells other than the report's placed_cells, or column sums that
are not the report's internal, switching and leakage figures (a table cut
short at a line's end).
"""

import json
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_NAME = re.compile(r"^(clkbuf_|macro_clock_\d+_buffer\d*$|u_cfg_clk_mux\.u_ao$|u_occ_\w+\.u_mux\.u_ao$)")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output|port_buffer_)\d+$")

ROWS = (
    ("macro", "macros"),
    ("clock", "clock network"),
    ("register", "registers"),
    ("other", "other logic"),
    ("hold", "  hold buffers"),
    ("port", "  port buffers"),
    ("tie", "  tie cells"),
    ("rest", "  the rest"),
    ("physical", "taps, end caps, fill, decaps"),
)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def group_of(name, cell):
    """(group, sub-row of other logic or None)"""
    if PHYSICAL.match(cell):
        return "physical", None
    if MACRO.match(cell):
        return "macro", None
    if not STD_CELL.search(cell):
        return None, None
    if CLOCK_NAME.match(name) or cell.startswith("ICG"):
        return "clock", None
    if REGISTER.match(cell):
        return "register", None
    if HOLD.match(name):
        return "other", "hold"
    if PORT_BUFFER.match(name):
        return "other", "port"
    if cell.startswith("TIE"):
        return "other", "tie"
    return "other", "rest"


def read_table(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header {header}")
        at = {column: header.index(column) for column in COLUMNS}
        rows, seen = [], set()
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path} line {number}: {len(fields)} fields{'' if line.endswith(chr(10)) else ', no line end'},"
                     f" not {len(header)}: {line.strip()[:80]!r}")
            name, cell = fields[at["instance"]], fields[at["cell"]]
            try:
                watts = [float(fields[at[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number: {line.strip()[:80]!r}")
            # Liberty's internal power may be a hair below zero; switching and leakage may not.
            if not name or not cell or not all(map(math.isfinite, watts)) or min(watts[1:3]) < 0:
                fail(f"{path} line {number}: no name, no cell, or a power that cannot be: {line.strip()[:80]!r}")
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path} line {number}: the total is not the sum of its parts: {line.strip()[:80]!r}")
            if name in seen:
                fail(f"{path} line {number}: {name} a second time")
            seen.add(name)
            rows.append((name, cell, watts))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def main(argv):
    if len(argv) != 3:
        fail("usage: power_groups.py INSTANCES_TSV REPORT_JSON")
    table, report_path = argv[1], argv[2]
    rows = read_table(table)
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    lost = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if lost:
        fail(f"{report_path}: no figure {', '.join(lost)}")

    sums = {key: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "specified": 0.0, "total": 0.0}
            for key, _ in ROWS}
    for name, cell, watts in rows:
        group, sub = group_of(name, cell)
        if group is None:
            fail(f"{name} is a {cell}, neither a standard cell of the kit nor a macro")
        for key in (group, sub) if sub else (group,):
            sums[key]["cells"] += 1
            for kind, value in zip((*KINDS, "total"), watts):
                sums[key][kind] += value * 1e3

    # The cells and the column sums are sign-off's figures; a table cut short differs.
    placed = sum(sums[key]["cells"] for key in ("clock", "register", "other"))
    if isinstance(figures.get("placed_cells"), int) and placed != figures["placed_cells"]:
        fail(f"the table holds {placed:,d} cells without macros, taps and fill, not the report's {figures['placed_cells']:,d}")
    for kind in KINDS:
        column = sum(sums[key][kind] for key in ("macro", "clock", "register", "other", "physical"))
        if not math.isclose(column, figures[f"{kind}_power_mw"], rel_tol=1e-6):
            fail(f"the {kind} power of the table, {column:.6f} mW, is not the report's {figures[f'{kind}_power_mw']:.6f} mW")
    macro_timer = sum(sums["macro"][kind] for kind in KINDS)
    specified = figures["macro_power_mw"] - macro_timer
    if specified < 0:
        fail(f"the macros' lines hold {macro_timer:.4f} mW, more than the report's macro power {figures['macro_power_mw']:.4f} mW")
    # Totals from the total column, as sign-off adds them; the timer keeps
    # each line's parts and total in single precision, so the parts' sums
    # differ from them by about one part in 10^7.
    sums["macro"]["specified"] = specified
    sums["macro"]["total"] += specified
    total = sum(sums[key]["total"] for key in ("macro", "clock", "register", "other", "physical"))
    if not math.isclose(total, figures["power_mw"], rel_tol=1e-6):
        fail(f"the groups add up to {total:.6f} mW, not the report's {figures['power_mw']:.6f} mW")

    print(f"Power by group and kind, mW: {table}, with {report_path} ({report.get('name')}, {report.get('verdict')})")
    print(f"{'group':30s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'macro fig':>9s} {'total':>9s} {'share':>6s}")

    def line(label, values):
        print(f"{label:30s} {values['cells']:8,d} {values['internal']:9.4f} {values['switching']:9.4f} {values['leakage']:9.4f}"
              f" {values['specified']:9.4f} {values['total']:9.4f} {100 * values['total'] / total:5.1f}%")

    for key, label in ROWS:
        line(label, sums[key])
    whole = {name: sum(sums[key][name] for key in ("macro", "clock", "register", "other", "physical"))
             for name in ("cells", *KINDS, "specified", "total")}
    line("total", whole)
    print(f"macro fig: the specification's macro figures, the report's macro power {figures['macro_power_mw']:.4f} mW"
          f" less the macros' {macro_timer:.4f} mW in the table")

    print("Against the report's groups (sign-off's clock group is every cell with a clock on an output, in its mode)")
    for key, figure in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                        ("other", "combinational_power_mw"), ("macro", "macro_power_mw")):
        ours, theirs = sums[key]["total"], figures[figure]
        if key == "other":
            ours += sums["physical"]["total"]
        print(f"  {dict(ROWS)[key]:16s} {ours:9.4f} mW, {figure} {theirs:9.4f} mW, difference {ours - theirs:+.1e} mW")
    print("power groups: the table matches the report's figures of each kind and its total")


if __name__ == "__main__":
    main(sys.argv)
