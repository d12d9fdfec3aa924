"""Timed scan shift bench for a routed netlist (make scan-shift-timed).

Usage: python3 scripts/scan_timed_bench.py NETLIST CHAINS KIT_VERILOG_DIR OUT_DIR

It runs scripts/scan_bench.py unchanged into OUT_DIR (the netlist without
physical cells, the LVT and SLVT cell models, and the chain parities of
make scan-check) and takes its results. It then writes:

  scan_timed_tb.sv  the bench: every chain shifted with random data on
                    scan_clk alone, with new values on every functional input
                    at every shift edge, and with the SDF of +sdf= annotated
                    at +delays=MINIMUM or MAXIMUM
  files.f           the simulator's file list (cell models as libraries)
  waived.txt        the scan flops whose SE is on the scan_en net, through
                    buffers and inverter pairs: the flops whose D checks the shift stops
                    timing (scripts/scan_timed_waive.py applies that to the SDF)
  inputs.txt        the functional inputs that the bench toggles

The bench needs reference.svh on its include path, written per corner by
this script's reference mode:

  python3 scripts/scan_timed_bench.py --reference REFERENCE_TXT OUT_SVH

from the timer's reference.txt (scripts/scan_timed_sdf.tcl).
"""

import re
import runpy
import sys
from pathlib import Path

SCAN_BENCH = Path(__file__).with_name("scan_bench.py")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
# Ports that the bench drives as the tester does in shift; every other input
# is a functional input and is toggled.
HELD_PORTS = {
    "scan_clk": "scan_clk",
    "core_clk": "core_clk",
    "link_clk": "link_clk",
    "cfg_clk": "1'b0",
    "scan_en": "1'b1",
    "scan_mode": "1'b1",
    "scan_in": "scan_in",
}
RESET = re.compile(r"^rst_")
# The tester may move an output from 5 ns after each mean scan_clk arrival
# (doc/integration.rst, Test), so the bench strobes there.
STROBE_NS = 5.0


def fail(message):
    print(f"scan timed bench: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


def write_reference(reference_txt, out_svh):
    fields = Path(reference_txt).read_text().split()
    if len(fields) != 5 or fields[0] != "reference":
        fail(f"unparsed {reference_txt}: {' '.join(fields)}")
    _, instance, pin, early, late = fields
    instance = instance.replace("\\", "")
    lines = [
        "// Written by scripts/scan_timed_bench.py from " + reference_txt,
        f"  localparam string REFERENCE = \"{instance}/{pin}\";",
        f"  localparam realtime REFERENCE_EARLY = {float(early) / 1000:.6f};",
        f"  localparam realtime REFERENCE_LATE = {float(late) / 1000:.6f};",
        f"  wire reference_clk = dut.{escaped(instance)}.{pin};",
    ]
    Path(out_svh).write_text("\n".join(lines) + "\n")


if len(sys.argv) == 4 and sys.argv[1] == "--reference":
    write_reference(sys.argv[2], sys.argv[3])
    sys.exit(0)
if len(sys.argv) != 5:
    fail(__doc__)

netlist_path, chains_path, kit_dir, out_dir = sys.argv[1:5]
out_dir = Path(out_dir)

# make scan-check's bench, unchanged; its globals give the parsed netlist
saved_argv = sys.argv
sys.argv = [str(SCAN_BENCH), netlist_path, chains_path, kit_dir, str(out_dir)]
try:
    scan = runpy.run_path(str(SCAN_BENCH), run_name="scan_bench")
finally:
    sys.argv = saved_argv
for name in ("chains", "instances", "drivers", "ports", "chain_parity", "flop_parity", "models", "shifts"):
    if name not in scan:
        fail(f"{SCAN_BENCH} no longer defines {name}")
chains = scan["chains"]
instances = scan["instances"]
drivers = scan["drivers"]
ports = scan["ports"]
chain_parity = scan["chain_parity"]
flop_parity = scan["flop_parity"]
shifts = scan["shifts"]
(out_dir / "scan_tb.sv").unlink()


# Scan flops whose SE follows the scan_en port, through buffers and pairs of
# inverters only
def on_scan_en(net):
    inverted = False
    for _ in range(64):
        if net == "scan_en":
            return not inverted
        if net not in drivers:
            return False
        instance, pin = drivers[net]
        cell, pins = instances[instance]
        if pin != "Y":
            return False
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return False
        net = pins.get("A", "")
    return False


waived = sorted(name for name, (cell, pins) in instances.items()
                if SCAN_FLOP.match(cell) and on_scan_en(pins.get("SE", "")))
waived_set = set(waived)
others = sorted(name for name, (cell, pins) in instances.items()
                if SCAN_FLOP.match(cell) and name not in waived_set)
(out_dir / "waived.txt").write_text(
    "# Scan flops whose SE is on the scan_en net: their D checks are not timed in shift\n" +
    "".join(name + "\n" for name in waived))
if not waived:
    fail(f"no scan flop of {netlist_path} has its SE on scan_en")

# Functional inputs, toggled at every shift edge
connections = []
toggled = []
for direction, high, low, name in ports:
    if direction != "input":
        continue
    if name in HELD_PORTS:
        value = HELD_PORTS[name]
    elif RESET.match(name):
        value = "1'b1"
    else:
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            fail(f"input {name} does not start at bit 0")
        toggled.append((name, width))
        value = name
    connections.append(f"    .{name} ({value})")
connections.append("    .scan_out (scan_out)")
if not toggled:
    fail(f"no functional input in {netlist_path}")
(out_dir / "inputs.txt").write_text("".join(f"{name} {width}\n" for name, width in toggled))
toggled_bits = sum(width for name, width in toggled)

count = len(chains)
flops = sum(chain["length"] for chain in chains)
lines = [
    "// Written by scripts/scan_timed_bench.py from " + netlist_path + " and " + chains_path,
    "// Scan shift with routed delays: scan_en and scan_mode at 1, the resets inactive, scan_clk alone once the",
    "// OCC selects are set, and new values on every functional input at every shift edge.",
    "`timescale 1ns/10fs",
    "module scan_timed_tb;",
    "",
    f"  localparam int CHAINS = {count};",
    f"  localparam int SHIFTS = {shifts};",
    "  localparam realtime PERIOD = 10.0;",
    f"  localparam realtime STROBE = {STROBE_NS};",
    "  localparam real INSERTION_SPREAD = 0.02;",
    "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
    "  localparam bit OUT_PARITY [CHAINS] = '{" + ", ".join(str(p) for p in chain_parity) + "};",
    "",
    "  logic scan_clk = 1'b0;",
    "  logic core_clk = 1'b0;",
    "  logic link_clk = 1'b0;",
    "  logic [CHAINS-1:0] scan_in = '0;",
    "  wire [CHAINS-1:0] scan_out;",
]
for name, width in toggled:
    lines.append(f"  logic [{width - 1}:0] {name} = '0;")
lines += [
    "  bit pattern [CHAINS][SHIFTS];",
    "  int chain_errors [CHAINS];",
    "  int chain_unknown [CHAINS];",
    "  int flop_errors;",
    "  int flop_unknown;",
    "  int failures;",
    "  int toggles;",
    "  string corner;",
    "  string sdf_file;",
    "  string delays;",
    "  realtime input_delay;",
    "  string scan_in_at;",
    "  realtime port_rise;",
    "  realtime reference_rise;",
    "  realtime insertion = -1.0;",
    "",
    "  bayberry_bwp dut (",
    ",\n".join(connections),
    "  );",
    "",
    "  `include \"reference.svh\"",
    "",
    "  always @(posedge scan_clk) port_rise = $realtime;",
    "  always @(posedge reference_clk) begin",
    "    reference_rise = $realtime;",
    "    insertion = reference_rise - port_rise;",
    "  end",
    "",
    "  // New values on every functional input: each bit flips at random, and at",
    "  // least one bit of every port flips.",
    "  task automatic toggle_inputs();",
]
for name, width in toggled:
    lines += [
        "    begin",
        f"      logic [{width - 1}:0] mask;",
        f"      for (int b = 0; b < {width}; b++) mask[b] = $urandom() & 1;",
        f"      if (mask == '0) mask[$urandom() % {width}] = 1'b1;",
        f"      {name} = {name} ^ mask;",
        "    end",
    ]
lines += [
    "    toggles++;",
    "  endtask",
    "",
    "  task automatic check_flop(input int chain, input int position, input bit parity, input logic value);",
    "    if (value !== (pattern[chain][SHIFTS - 1 - position] ^ parity)) begin",
    "      if (flop_errors < 10) begin",
    "        $display(\"SCAN MISMATCH chain %0d flop %0d: %b\", chain, position, value);",
    "      end",
    "      if ($isunknown(value)) flop_unknown++;",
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
    "  // scan_out after shift edge edge_count, at the tester's strobe",
    "  task automatic check_outputs(input int edge_count);",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      if (edge_count >= LENGTH[c]",
    "          && scan_out[c] !== (pattern[c][edge_count - LENGTH[c]] ^ OUT_PARITY[c])) begin",
    "        if (chain_errors[c] < 3) begin",
    "          $display(\"SCAN MISMATCH chain %0d at shift %0d: scan_out %b at %0.3f ns\", c, edge_count, scan_out[c],",
    "            $realtime);",
    "        end",
    "        if ($isunknown(scan_out[c])) chain_unknown[c]++;",
    "        chain_errors[c]++;",
    "      end",
    "    end",
    "  endtask",
    "",
    "  initial begin",
    "    int seed;",
    "    int failed;",
    "    int unknown;",
    "    realtime timer;",
    "    if (!$value$plusargs(\"corner=%s\", corner) || !$value$plusargs(\"sdf=%s\", sdf_file)) begin",
    "      $fatal(1, \"+corner=NAME and +sdf=FILE\");",
    "    end",
    "    if (!$value$plusargs(\"delays=%s\", delays) || !(delays inside {\"MINIMUM\", \"MAXIMUM\"})) begin",
    "      $fatal(1, \"+delays=MINIMUM or +delays=MAXIMUM\");",
    "    end",
    "    // +input_delay_ps=N: the functional inputs change N ps after each scan_clk edge at the port (0 ps unless given)",
    "    begin",
    "      int input_delay_ps;",
    "      if (!$value$plusargs(\"input_delay_ps=%d\", input_delay_ps)) input_delay_ps = 0;",
    "      input_delay = input_delay_ps / 1000.0;",
    "    end",
    "    // +scan_in_at=reference (the tester's: at the mean scan_clk arrival), +scan_in_at=fall (the falling edge) or",
    "    // +scan_in_at=edge (with the functional inputs)",
    "    if (!$value$plusargs(\"scan_in_at=%s\", scan_in_at)) scan_in_at = \"reference\";",
    "    if (!(scan_in_at inside {\"reference\", \"fall\", \"edge\"})) begin",
    "      $fatal(1, \"+scan_in_at=reference, +scan_in_at=fall or +scan_in_at=edge\");",
    "    end",
    "    $sdf_annotate(sdf_file, dut, , , delays);",
    "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      for (int k = 0; k < SHIFTS; k++) begin",
    "        pattern[c][k] = $urandom(seed + c * SHIFTS + k) & 1;",
    "      end",
    "    end",
    "",
    "    // OCC selects onto scan_clk, with the fast clocks running; then they stop. The",
    "    // clocks start once scan_en and scan_mode have reached every pin from their",
    "    // unknown start.",
    "    #(PERIOD / 2);",
    "    repeat (40) begin",
    "      #0.5 core_clk = ~core_clk;",
    "      link_clk = ~link_clk;",
    "    end",
    "    core_clk = 1'b0;",
    "    link_clk = 1'b0;",
    "",
    "    // The first bit is on scan_in a period ahead of the first edge, as every",
    "    // later bit is after the edge before it.",
    "    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];",
    "    #(PERIOD);",
    "",
    "    // shift: a scan_clk edge every PERIOD, high for half of it",
    "    $display(\"SCAN TIMED SHIFT starts at %0.3f ns\", $realtime);",
    "    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin",
    "      realtime start;",
    "      start = $realtime;",
    "      scan_clk = 1'b1;",
    "      fork",
    "        begin",
    "          #(input_delay);",
    "          toggle_inputs();",
    "        end",
    "        begin",
    "          if (scan_in_at == \"reference\") begin",
    "            fork",
    "              @(posedge reference_clk);",
    "              #(PERIOD / 2);",
    "            join_any",
    "            disable fork;",
    "          end else if (scan_in_at == \"fall\") begin",
    "            #(PERIOD / 2);",
    "          end else begin",
    "            #(input_delay);",
    "          end",
    "          if (edge_count < SHIFTS) begin",
    "            for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][edge_count];",
    "          end",
    "        end",
    "        begin",
    "          #(PERIOD / 2);",
    "          scan_clk = 1'b0;",
    "        end",
    "      join",
    "      if (reference_rise < start) begin",
    "        $error(\"no scan_clk edge at %s within half a period of shift %0d\", REFERENCE, edge_count);",
    "        failures++;",
    "        reference_rise = start;",
    "      end",
    "      #(reference_rise + STROBE - $realtime);",
    "      check_outputs(edge_count);",
    "      #(start + PERIOD - $realtime);",
    "    end",
    "",
    "    // The reference register's insertion delay must match the timer's, or the",
    "    // routed delays were not applied.",
    "    timer = delays == \"MAXIMUM\" ? REFERENCE_LATE : REFERENCE_EARLY;",
    "    $display(\"reference %s: scan_clk insertion delay %0.1f ps in simulation, %0.1f ps from the timer\", REFERENCE,",
    "      1000.0 * insertion, 1000.0 * timer);",
    "    if (insertion < timer * (1.0 - INSERTION_SPREAD) || insertion > timer * (1.0 + INSERTION_SPREAD)) begin",
    "      $error(\"scan_clk insertion delay %0.1f ps at %s against the timer's %0.1f ps: SDF not applied\",",
    "        1000.0 * insertion, REFERENCE, 1000.0 * timer);",
    "      failures++;",
    "    end",
    "",
    "    check_flops();",
    "    failed = 0;",
    "    unknown = 0;",
    "    for (int c = 0; c < CHAINS; c++) begin",
    "      if (chain_errors[c] > 0) begin",
    "        $display(\"chain %0d: %0d of %0d output bits wrong, %0d of them unknown\", c, chain_errors[c],",
    "          SHIFTS - LENGTH[c] + 1, chain_unknown[c]);",
    "        failed++;",
    "      end",
    "      unknown += chain_unknown[c];",
    "    end",
    "    if (failed == 0 && flop_errors == 0 && failures == 0) begin",
    "      $display(\"SCAN TIMED PASS corner=%s: %0d chains, %0d flops, %0d shifts, %0d functional inputs (%0d bits) "
    "changed %0d times, %0.0f ps after each scan_clk edge at the port, scan_in at %s, with %s delays of %s\",",
    f"        corner, CHAINS, {flops}, SHIFTS, {len(toggled)}, {toggled_bits}, toggles, 1000.0 * input_delay, scan_in_at,",
    "        delays, sdf_file);",
    "    end else begin",
    "      $display(\"SCAN TIMED FAIL corner=%s: %0d chains with wrong output (%0d unknown bits after the flush), "
    "%0d flops with wrong contents (%0d unknown), %0d other errors\", corner, failed, unknown, flop_errors,",
    "        flop_unknown, failures);",
    "      $fatal(1, \"timed scan shift failed\");",
    "    end",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
(out_dir / "scan_timed_tb.sv").write_text("\n".join(lines) + "\n")

(out_dir / "files.f").write_text("\n".join(
    [f"-v {path}" for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_TT_*.v"))] +
    [f"-v {path}" for path in scan["models"]] +
    [str(out_dir / "netlist.v"), str(out_dir / "scan_timed_tb.sv")]) + "\n")
print(f"scan timed bench: {len(waived)} scan flops with SE on scan_en, {len(others)} others"
      f"{': ' + ', '.join(others[:5]) if others else ''}; {len(toggled)} functional inputs ({toggled_bits} bits) "
      f"toggled; {count} chains, {flops} flops, {shifts} shifts")
