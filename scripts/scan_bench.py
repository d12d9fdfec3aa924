"""Scan shift bench for a routed netlist, written from its scan_chains.txt.

Usage: python3 scripts/scan_bench.py NETLIST CHAINS KIT_VERILOG_DIR OUT_DIR
"""

import re
import sys
from pathlib import Path

netlist_path, chains_path, kit_dir, out_dir = sys.argv[1:5]
kit_dir = Path(kit_dir)
out_dir = Path(out_dir)
out_dir.mkdir(parents=True, exist_ok=True)

SCAN_PERIOD_NS = 10.0
EXTRA_SHIFTS = 64
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return "\\" + name + " "


def fail(message):
    print(f"scan bench: {message}", file=sys.stderr)
    sys.exit(1)


# chains
chains = []
with open(chains_path) as chain_file:
    for line in chain_file:
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith(" "):
            if not chains:
                fail(f"flop before any chain in {chains_path}")
            chains[-1]["flops"].append(plain(line))
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {chains_path}: {line.rstrip()}")
        chains.append({"index": int(fields[0]), "domain": fields[1], "length": int(fields[2]), "flops": []})
for position, chain in enumerate(chains):
    if chain["index"] != position:
        fail(f"chain {chain['index']} listed in place {position}")
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")

# netlist, without the physical-only cells
text = Path(netlist_path).read_text()
module_start = text.index("module ")
instances = {}
drivers = {}
kept = []
last = 0
for match in STATEMENT.finditer(text, module_start):
    cell, name = match.group(1), plain(match.group(2))
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    if PHYSICAL.match(cell):
        kept.append(text[last:match.start()])
        last = match.end()
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    instances[name] = (cell, pins)
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin]] = (name, pin)
kept.append(text[last:])
(out_dir / "netlist.v").write_text("// Written by scripts/scan_bench.py from " + netlist_path +
                                   ", without filler, tap and decap cells\n" + "".join(kept))
if not instances:
    fail(f"no instances in {netlist_path}")

ports = PORT.findall(text[module_start:text.index("\n wire ", module_start)])
port_names = {name for direction, high, low, name in ports}
for name in ("scan_in", "scan_out", "scan_en", "scan_mode", "scan_clk", "core_clk", "link_clk"):
    if name not in port_names:
        fail(f"port {name} missing from {netlist_path}")


# Inversions from a net back to the flop output or port that drives it,
# through buffers and inverters (and the AND gate that drives scan_out).
def inversions_to_source(net):
    count = 0
    for _ in range(64):
        if net not in drivers:
            return count
        instance, pin = drivers[net]
        cell, pins = instances[instance]
        if pin in ("QN", "Q"):
            return count
        if INVERTER.match(cell):
            count += 1
        elif not BUFFER.match(cell) and not instance.endswith("_gate"):
            return count
        net = pins.get("A", "")
    return count


chain_parity = []
flop_parity = []
for chain in chains:
    parity = 0
    parities = []
    for flop in chain["flops"]:
        if flop not in instances:
            fail(f"{flop} of chain {chain['index']} is not in {netlist_path}")
        cell, pins = instances[flop]
        if "SI" not in pins or "QN" not in pins:
            fail(f"{flop} ({cell}) has no SI or QN")
        parity ^= (inversions_to_source(pins["SI"]) + 1) & 1
        parities.append(parity)
    flop_parity.append(parities)
    chain_parity.append(parity ^ (inversions_to_source(f"scan_out[{chain['index']}]") & 1))

# cell models for the LVT and SLVT names, from the kit's RVT models
models = []
for source in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    body = source.read_text()
    for vt in ("L", "SL"):
        target = out_dir / f"{source.stem}_{vt}.v"
        target.write_text(re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", body))
        models.append(target)

# bench
shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
count = len(chains)
inputs = []
for direction, high, low, name in ports:
    if direction != "input":
        continue
    if name in ("scan_mode", "scan_en") or name.startswith("rst_"):
        value = "1'b1"
    elif name in ("scan_clk", "core_clk", "link_clk", "scan_in"):
        value = name
    else:
        value = "'0"
    inputs.append(f"    .{name} ({value})")

lines = [
    "// Written by scripts/scan_bench.py from " + chains_path,
    "`timescale 1ns/1ps",
    "module scan_tb;",
    "",
    f"  localparam int CHAINS = {count};",
    f"  localparam int SHIFTS = {shifts};",
    f"  localparam realtime HALF = {SCAN_PERIOD_NS / 2};",
    "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
    "  localparam bit OUT_PARITY [CHAINS] = '{" + ", ".join(str(p) for p in chain_parity) + "};",
    "",
    "  logic scan_clk = 1'b0;",
    "  logic core_clk = 1'b0;",
    "  logic link_clk = 1'b0;",
    "  logic [CHAINS-1:0] scan_in = '0;",
    "  logic [CHAINS-1:0] scan_out;",
    "  bit pattern [CHAINS][SHIFTS];",
    "  int chain_errors [CHAINS];",
    "  int flop_errors;",
    "",
    "  bayberry_bwp dut (",
    ",\n".join(inputs + ["    .scan_out (scan_out)"]),
    "  );",
    "",
    "  task automatic check_flop(input int chain, input int position, input bit parity, input logic value);",
    "    if (value !== (pattern[chain][SHIFTS - 1 - position] ^ parity)) begin",
    "      if (flop_errors < 10) begin",
    "        $display(\"SCAN MISMATCH chain %0d flop %0d: %b\", chain, position, value);",
    "      end",
    "      flop_errors++;",
    "    end",
    "  endtask",
    "",
    "  task automatic check_flops();",
]
for chain, parities in zip(chains, flop_parity):
    for position, (flop, parity) in enumerate(zip(chain["flops"], parities)):
        lines.append(f"    check_flop({chain['index']}, {position}, 1'b{parity}, dut.{escaped(flop)}.QN);")
lines += [
    "  endtask",
    "",
    "  initial begin",
    "    int seed;",
    "    int failed;",
    "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      for (int k = 0; k < SHIFTS; k++) begin",
    "        pattern[c][k] = $urandom(seed + c * SHIFTS + k) & 1;",
    "      end",
    "    end",
    "",
    "    // OCC selects onto scan_clk, with the fast clocks running",
    "    repeat (40) begin",
    "      #0.5 core_clk = ~core_clk;",
    "      link_clk = ~link_clk;",
    "    end",
    "    core_clk = 1'b0;",
    "    link_clk = 1'b0;",
    "    #(2 * HALF);",
    "",
    "    // shift",
    "    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin",
    "      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][edge_count - 1];",
    "      #(HALF) scan_clk = 1'b1;",
    "      #(HALF) scan_clk = 1'b0;",
    "      for (int c = 0; c < CHAINS; c++) begin",
    "        if (edge_count >= LENGTH[c]",
    "            && scan_out[c] !== (pattern[c][edge_count - LENGTH[c]] ^ OUT_PARITY[c])) begin",
    "          if (chain_errors[c] < 3) begin",
    "            $display(\"SCAN MISMATCH chain %0d at shift %0d: scan_out %b\", c, edge_count, scan_out[c]);",
    "          end",
    "          chain_errors[c]++;",
    "        end",
    "      end",
    "    end",
    "",
    "    check_flops();",
    "    failed = 0;",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      if (chain_errors[c] > 0) begin",
    "        $display(\"chain %0d: %0d of %0d output bits wrong\", c, chain_errors[c], SHIFTS - LENGTH[c] + 1);",
    "        failed++;",
    "      end",
    "    end",
    "    if (failed == 0 && flop_errors == 0) begin",
    f"      $display(\"SCAN PASS: {count} chains, {sum(c['length'] for c in chains)} flops, %0d shifts\", SHIFTS);",
    "    end else begin",
    "      $display(\"SCAN FAIL: %0d chains with wrong output, %0d flops with wrong contents\", failed, flop_errors);",
    "      $fatal(1, \"scan shift failed\");",
    "    end",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
(out_dir / "scan_tb.sv").write_text("\n".join(lines) + "\n")

(out_dir / "files.f").write_text("\n".join(
    [str(path) for path in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))] +
    [str(path) for path in models] +
    [str(out_dir / "netlist.v"), str(out_dir / "scan_tb.sv")]) + "\n")
print(f"scan bench: {count} chains, {sum(c['length'] for c in chains)} flops, {shifts} shifts, "
      f"{len(instances)} cells in {out_dir}")
