#!/bin/sh
# Prove a netlist equal to the RTL in functional mode
# Usage: sh tools/eqcheck.sh NETLIST STAGES WORK
# Reads DESIGN_TOP, DESIGN_PARAMS, RTL_FILES, SLOW_LIBS, MACRO_LIBS, TOOL_THREADS and EQUIV_WALL_S.
set -eu
netlist=$(realpath "$1")
stages=$(realpath "$2")
# eqcheck refuses a path through a symbolic link and inputs in its own folder.
work=$(realpath -m "$3")

rm -rf "$work"
mkdir -p "$work/in"

libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done
parameters=""
for parameter in $DESIGN_PARAMS; do
  parameters="$parameters -G $parameter"
done

# Reference and netlist, without the scan outputs that the layout stitches
gatesyn ref --threads "$TOOL_THREADS" --top "$DESIGN_TOP" $parameters $libs --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES
tclsh tools/drop_outputs.tcl "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# Values that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, link_clk, cfg_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $TOOL_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
