#!/usr/bin/env python3
"""Where each reset port reaches the flops of a synthesized netlist in functional mode."""

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    """Pins, functions and register roles of the cells that the netlist uses."""
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    attr_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group_re = re.compile(r'^\s*(ff|latch|statetable|timing|internal_power|leakage_power|pg_pin)\b')
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        cell_depth = pin_depth = group_depth = -1
        with open_text(path) as lib:
            for line in lib:
                match = cell_re.match(line)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    cell_depth = depth
                elif cell is not None:
                    pin_match = pin_re.match(line)
                    group_match = group_re.match(line)
                    attr_match = attr_re.match(line)
                    if pin_match and pin is None and group is None:
                        pin = cell["pins"].setdefault(pin_match.group(2), {})
                        pin_depth = depth
                    elif group_match and group is None:
                        group = group_match.group(1)
                        group_depth = depth
                        if group in ("ff", "latch"):
                            cell["ff"] = {"kind": group}
                        elif group == "statetable":
                            cell["gate"] = True
                    elif attr_match:
                        key, value = attr_match.group(1), attr_match.group(2).strip()
                        if group in ("ff", "latch"):
                            cell["ff"][key] = value
                        elif group is None and pin is not None and key in (
                                "direction", "function", "clock", "clock_gate_clock_pin",
                                "clock_gate_enable_pin", "clock_gate_test_pin"):
                            pin[key] = value
                        elif group is None and pin is None and key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                depth += line.count("{") - line.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict v of booleans."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} or {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} != {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} and {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(not {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token in ("0", "1"):
            result = "True" if token == "1" else "False"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    expression = parse_or()
    names = sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))
    return eval(f"lambda v: bool({expression})"), names


# Netlist

def read_netlist(path):
    """Ports and cell instances of a flat gate-level netlist with named connections."""
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if module is None:
        sys.exit("reset_reach: no module in " + path)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    statement_re = re.compile(r"\s*([^;]+?);", re.S)
    instance_re = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection_re = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for statement in statement_re.findall(body):
        statement = statement.strip()
        if re.match(r"(input|output|wire|inout)\b", statement):
            continue
        if statement.startswith("assign"):
            sys.exit("reset_reach: continuous assignment not handled: " + statement[:80])
        match = instance_re.match(statement)
        if match is None:
            sys.exit("reset_reach: unparsed netlist statement: " + statement[:80])
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in connection_re.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip() for b in net[1:-1].split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        instances.append((cell, name.lstrip("\\"), pins))
    return ports, instances


# Analysis

class Design:
    def __init__(self, ports, instances, cells, constants):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (cell, name, pins) in enumerate(instances):
            if cell not in cells:
                sys.exit(f"reset_reach: cell {cell} of {name} is in no Liberty file given")
            for pin, net in pins.items():
                info = self.pin_info(cell, pin)
                if info is None:
                    sys.exit(f"reset_reach: pin {pin} of {cell} is in no Liberty file given")
                if info.get("direction") == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        self.functions = {}
        for cell, data in cells.items():
            for pin, info in data["pins"].items():
                if info.get("direction") == "output" and "function" in info and data["ff"] is None \
                        and not data["gate"]:
                    self.functions[(cell, pin)] = compile_function(info["function"])
        self.values = dict(constants)
        self.propagate_constants()

    def pin_info(self, cell, pin):
        pins = self.cells[cell]["pins"]
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin))

    def is_register(self, cell):
        return self.cells[cell]["ff"] is not None

    def is_gate(self, cell):
        return self.cells[cell]["gate"]

    def is_macro(self, cell):
        return not self.is_register(cell) and not self.is_gate(cell) and not any(
            (cell, pin) in self.functions for pin in self.cells[cell]["pins"])

    def evaluate(self, index, output, fixed):
        """The output for the pin values in fixed, with other inputs at their constants."""
        cell, _, pins = self.instances[index]
        function, names = self.functions[(cell, output)]
        free = []
        values = {}
        for name in names:
            net = pins.get(name)
            if name in fixed:
                values[name] = fixed[name]
            elif net is not None and self.values.get(net) is not None:
                values[name] = self.values[net]
            else:
                free.append(name)
        results = set()
        for choice in itertools.product((False, True), repeat=len(free)):
            values.update(zip(free, choice))
            results.add(function(values))
        return results.pop() if len(results) == 1 else None

    def propagate_constants(self):
        pending = list(self.values)
        while pending:
            net = pending.pop()
            for index, _ in self.loads.get(net, []):
                cell, _, pins = self.instances[index]
                for pin, out_net in pins.items():
                    if (cell, pin) not in self.functions or out_net in self.values:
                        continue
                    value = self.evaluate(index, pin, {})
                    if value is not None:
                        self.values[out_net] = value
                        pending.append(out_net)
        for index, (cell, _, pins) in enumerate(self.instances):
            for pin, out_net in pins.items():
                if (cell, pin) in self.functions and out_net not in self.values:
                    value = self.evaluate(index, pin, {})
                    if value is not None:
                        self.values[out_net] = value

    def sensitive(self, index, output, net):
        """Whether the output follows net, with the other inputs free or constant."""
        cell, _, pins = self.instances[index]
        _, names = self.functions[(cell, output)]
        driven = [name for name in names if pins.get(name) == net]
        if not driven or self.values.get(net) is not None:
            return False
        others = [name for name in names if name not in driven and self.values.get(pins.get(name)) is None]
        function, _ = self.functions[(cell, output)]
        for choice in itertools.product((False, True), repeat=len(others)):
            base = {}
            for name in names:
                value = self.values.get(pins.get(name))
                if value is not None and name not in driven:
                    base[name] = value
            base.update(zip(others, choice))
            low = dict(base, **{name: False for name in driven})
            high = dict(base, **{name: True for name in driven})
            if function(low) != function(high):
                return True
        return False

    def register_role(self, cell, pin):
        ff = self.cells[cell]["ff"]
        base = re.sub(r"\[\d+\]$", "", pin)

        def names(key):
            return set(re.findall(r"[A-Za-z_]\w*", ff.get(key, "")))

        if base in names("clear") or base in names("preset"):
            return "clear"
        if base in names("clocked_on") or base in names("enable"):
            return "clock"
        return "data"

    def clock_of(self, index):
        """Clock ports that reach the register's clock pin in this mode."""
        cell, _, pins = self.instances[index]
        clock_pins = [pin for pin in pins if self.pin_info(cell, pin).get("clock") == "true"
                      or self.pin_info(cell, pin).get("clock_gate_clock_pin") == "true"]
        roots = set()
        for pin in clock_pins:
            roots |= self.trace_clock(pins[pin], 0)
        return "+".join(sorted(roots)) or "none"

    def trace_clock(self, net, depth):
        if self.values.get(net) is not None:
            return set()
        if net in self.ports:
            return {net}
        if depth > 64 or net not in self.driver:
            return set()
        index, output = self.driver[net]
        cell, _, pins = self.instances[index]
        roots = set()
        if self.is_gate(cell):
            for pin, source in pins.items():
                if self.pin_info(cell, pin).get("clock_gate_clock_pin") == "true":
                    roots |= self.trace_clock(source, depth + 1)
        elif (cell, output) in self.functions:
            for pin, source in pins.items():
                if pin != output and self.sensitive(index, output, source):
                    roots |= self.trace_clock(source, depth + 1)
        return roots

    def reach(self, start):
        """Register, gate and macro pins that start reaches through combinational cells alone."""
        ends = []
        seen = {start}
        pending = [start]
        while pending:
            net = pending.pop()
            if net in self.ports and self.ports[net] == "output":
                ends.append(("port", None, net))
            for index, pin in self.loads.get(net, []):
                cell, name, pins = self.instances[index]
                if self.is_register(cell):
                    ends.append((self.register_role(cell, pin), index, pin))
                elif self.is_gate(cell) or self.is_macro(cell):
                    ends.append(("gate" if self.is_gate(cell) else "macro", index, pin))
                else:
                    for output, out_net in pins.items():
                        if (cell, output) in self.functions and out_net not in seen \
                                and self.sensitive(index, output, net):
                            seen.add(out_net)
                            pending.append(out_net)
        return ends

    def outputs(self, index):
        cell, _, pins = self.instances[index]
        return [net for pin, net in pins.items() if self.pin_info(cell, pin).get("direction") == "output"]

    def first_stage(self, index):
        """Whether the register's output feeds only the data pin of one register of its clock."""
        clock = self.clock_of(index)
        loads = []
        pending = list(self.outputs(index))
        while pending:
            net = pending.pop()
            for load_index, pin in self.loads.get(net, []):
                cell = self.instances[load_index][0]
                if self.is_register(cell):
                    loads.append((load_index, self.register_role(cell, pin)))
                elif (cell, "Y") in self.functions and re.match(r"(BUF|INV)", cell):
                    pending.extend(self.outputs(load_index))
                else:
                    loads.append((load_index, "logic"))
        return (len(loads) == 1 and loads[0][1] == "data"
                and self.clock_of(loads[0][0]) == clock)


def short(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--home", nargs="+", required=True, metavar="RESET=CLOCK",
                        help="each reset port and the clock of its own domain")
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE",
                        help="case analysis of the mode")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {cell for cell, _, _ in instances})
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = value == "1"
    for index, (cell, _, pins) in enumerate(instances):
        if cell.startswith("TIEHI"):
            constants[pins["H"]] = True
        elif cell.startswith("TIELO"):
            constants[pins["L"]] = False
    design = Design(ports, instances, cells, constants)
    print(f"netlist {args.netlist}: {len(instances)} instances, case analysis "
          + (" ".join(args.constant) or "none"))

    failures = 0
    for item in args.home:
        reset, home = item.split("=")
        if reset not in ports:
            sys.exit(f"reset_reach: no port {reset}")
        print(f"\n{reset}, own clock {home}")
        ends = design.reach(reset)
        if not ends:
            print("  reaches no register")
            failures += 1
        for role, index, pin in sorted(ends, key=lambda e: (e[1] is None, e[0], str(e[1]))):
            if index is None:
                print(f"  {'port':6} {pin:44} {'':12} FAIL: reaches an output")
                failures += 1
                continue
            cell, name, _ = instances[index]
            clock = design.clock_of(index)
            if role == "clock":
                verdict = "FAIL: reaches a clock pin"
            elif clock == home:
                verdict = "own domain"
            elif role in ("data", "clear") and design.first_stage(index):
                verdict = "synchronizer first stage"
            elif role == "clear":
                verdict = "FAIL: asynchronous clear or set in another domain"
            else:
                verdict = "FAIL: logic of another domain"
            if verdict.startswith("FAIL"):
                failures += 1
            print(f"  {role:6} {short(name) + '.' + pin:44} {clock:12} {verdict}")
            if role == "clear" and clock != home:
                spread = defaultdict(int)
                for next_net in design.outputs(index):
                    for next_role, next_index, _ in design.reach(next_net):
                        if next_index is None:
                            spread[("port", "outputs")] += 1
                        else:
                            next_cell, next_name, _ = instances[next_index]
                            kind = "macro" if design.is_macro(next_cell) else next_role
                            spread[(kind, design.clock_of(next_index))] += 1
                for (kind, clock_name), count in sorted(spread.items()):
                    print(f"         then asynchronously {count} {kind} pins of {clock_name}")

    print()
    if failures:
        print(f"RESET REACH FAIL: {failures} endpoints outside the rule")
        return 1
    print("RESET REACH PASS: each reset reaches another domain only at a synchronizer's first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
