# Command lines of the tools; the README beside this file lists versions and steps

TOOL_THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Place and route
PNR = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Pictures, which the place-and-route tool does not draw
OPENROAD_IMG = env QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit

# Simulation: two-state in Verilator, as sign-off runs the bench, and four-state in Poppy
SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j $(TOOL_THREADS)
SIM_FOURSTATE = poppy sim --threads $(TOOL_THREADS)

# Equivalence of a netlist with the RTL
EQUIV = sh tools/eqcheck.sh
EQUIV_WALL_S ?= 1800
