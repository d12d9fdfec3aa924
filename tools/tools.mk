# Command lines of the tools; the README beside this file lists versions and steps

TOOL_THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Place and route
PNR = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Pictures, which the place-and-route tool does not draw
OPENROAD_IMG = env QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit

# Simulation, both in Poppy: two-state through its Verilator interface (poppy verilate), which
# takes Verilator's options, and four-state. SIM_VERILATOR keeps its name, which the Makefile
# (bench) and scripts/checks.mk (occ-check) use. Sign-off runs its own bench in Verilator; the
# same step in Verilator, to compare: make bench SIM_VERILATOR='verilator $(SIM_TWOSTATE_OPTIONS)'
SIM_TWOSTATE_OPTIONS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j $(TOOL_THREADS)
SIM_VERILATOR = poppy verilate $(SIM_TWOSTATE_OPTIONS)
SIM_FOURSTATE = poppy sim --threads $(TOOL_THREADS)

# Equivalence of a netlist with the RTL
EQUIV = sh tools/eqcheck.sh
EQUIV_WALL_S ?= 1800
