# Checks that sign-off does not make, on CHECK_LAYOUT (the layout's folder unless given)
# Each *-cases target must see its check fail on the bad inputs in tests/cases/.

CHECKS_DIR = $(BUILD)/checks
CHECK_LAYOUT ?= $(LAYOUT_DIR)
CHECK_NAME = $(notdir $(CHECK_LAYOUT))
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(MACROS:%=tb/macros/%.v)

.PHONY: checks checks-cases occ-check occ-check-cases occ-gate-check occ-gate-check-cases scan-check scan-check-cases
.PHONY: xcheck xcheck-cases
.PHONY: clock-check clock-check-cases vt-check vt-check-cases

checks: occ-check occ-gate-check xcheck scan-check clock-check vt-check
checks-cases: occ-check-cases occ-gate-check-cases xcheck-cases scan-check-cases clock-check-cases vt-check-cases

# $(call expect_failure,CASE,LOG,MESSAGE,COMMAND): the command must fail and log the message
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
	  echo "missed: $(1) passed"; exit 1; \
	elif grep -qF -- "$(3)" $(2); then \
	  echo "caught: $(1)"; \
	else \
	  echo "missed: $(1) failed without \"$(3)\", see $(2)"; exit 1; \
	fi
endef

# OCC: both instances through shift and capture, at both trigger phases and
# at the earliest and latest scan_en edges, in both simulators
OCC_SOURCE ?= rtl/bwp_occ.sv
OCC_DIR ?= $(CHECKS_DIR)/occ
OCC_FILES = $(BENCH_MODELS) rtl/bwp_sync.sv rtl/bwp_clk_gate.sv rtl/bwp_clk_mux.sv $(OCC_SOURCE) \
  tests/occ/occ_monitor.sv tests/occ/occ_tb.sv
OCC_RUNS = early,earliest early,latest late,earliest late,latest

occ-check:
	rm -rf $(OCC_DIR) && mkdir -p $(OCC_DIR)
	$(SIM_VERILATOR) --top-module occ_tb --timescale 1ns/1ps --assert --Mdir $(OCC_DIR)/verilator -o occ_tb \
	  $(OCC_FILES) > $(OCC_DIR)/build.log 2>&1 || { tail -20 $(OCC_DIR)/build.log; exit 1; }
	printf '%s\n' $(OCC_FILES) > $(OCC_DIR)/files.f
	@failed=0; \
	for run in $(OCC_RUNS); do \
	  phase=$${run%,*}; enable=$${run#*,}; \
	  for simulator in twostate fourstate; do \
	    log=$(OCC_DIR)/$$simulator.$$phase.$$enable.log; \
	    if [ $$simulator = twostate ]; then \
	      $(OCC_DIR)/verilator/occ_tb +phase=$$phase +enable=$$enable > $$log 2>&1; \
	    else \
	      $(SIM_FOURSTATE) --timescale 1ns/1ps -f $(OCC_DIR)/files.f --top occ_tb --seed 1 \
	        +phase=$$phase +enable=$$enable > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^OCC PASS' $$log; then \
	      echo "pass $$simulator phase=$$phase enable=$$enable"; \
	    else \
	      echo "FAIL $$simulator phase=$$phase enable=$$enable: $$(grep -m1 -iE 'error|fail' $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

OCC_CASES = tests/cases/occ_check

occ-check-cases:
	@grep -v '^#' $(OCC_CASES)/cases.txt | while read -r case message; do \
	  mkdir -p $(CHECKS_DIR)/occ_cases/$$case; \
	  patch -s -o - rtl/bwp_occ.sv $(OCC_CASES)/$$case.patch > $(CHECKS_DIR)/occ_cases/$$case/bwp_occ.sv || exit 1; \
	  if $(MAKE) --no-print-directory occ-check OCC_SOURCE=$(CHECKS_DIR)/occ_cases/$$case/bwp_occ.sv \
	      OCC_DIR=$(CHECKS_DIR)/occ_cases/$$case/run > $(CHECKS_DIR)/occ_cases/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -rqF -- "$$message" $(CHECKS_DIR)/occ_cases/$$case/run; then \
	    echo "caught: $$case"; \
	  else \
	    echo "missed: $$case failed without \"$$message\""; exit 1; \
	  fi; \
	done

# Four-state reset: control outputs known after reset from an unknown start
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES)

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(BENCH_MODELS) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(SIM_FOURSTATE) --timescale 1ns/1ps -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 > $(XCHECK_DIR)/run.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|ERROR' $(XCHECK_DIR)/run.log | head -12; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log

XCHECK_CASE_DIR = $(CHECKS_DIR)/xcheck_cases/cfg_ack_reset

xcheck-cases:
	mkdir -p $(XCHECK_CASE_DIR)
	patch -s -o - rtl/bwp_cfg_port.sv tests/cases/xcheck/cfg_ack_reset.patch > $(XCHECK_CASE_DIR)/bwp_cfg_port.sv
	$(call expect_failure,cfg_ack_reset,$(XCHECK_CASE_DIR).log,unknown at,$(XCHECK_CASE))

XCHECK_CASE = $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_CASE_DIR)/run \
  XCHECK_RTL="$(RTL_FILES:rtl/bwp_cfg_port.sv=$(XCHECK_CASE_DIR)/bwp_cfg_port.sv)"

# Scan shift through every chain of the routed netlist. It runs in the
# four-state simulator, which builds the netlist in seconds; the two-state one
# had not built it after six minutes.
SCAN_NETLIST ?= $(CHECK_LAYOUT)/final.v
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan/$(CHECK_NAME)

scan-check:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_bench.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(KIT_VERILOG) $(SCAN_DIR)
	$(SIM_FOURSTATE) --timescale 1ns/1ps -nospecify -f $(SCAN_DIR)/files.f $(MACRO_MODELS) --top scan_tb --seed 1 \
	  > $(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(SCAN|chain)' $(SCAN_DIR)/run.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

SCAN_CASE_DIR = $(CHECKS_DIR)/scan_cases/$(CHECK_NAME)

scan-check-cases:
	python3 tests/cases/scan_check/reconnect_si.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CASE_DIR)/reconnect_si
	$(call expect_failure,reconnect_si,$(SCAN_CASE_DIR)/reconnect_si.log,SCAN FAIL,$(SCAN_CASE))

SCAN_CASE = $(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SCAN_CASE_DIR)/reconnect_si/final.v \
  SCAN_DIR=$(SCAN_CASE_DIR)/reconnect_si/run

# Clock insertion delay and skew, one session a corner and mode. Sign-off's
# SPEF is read where there is one for the layout's own folder; otherwise the
# routed wires are extracted.
CLOCK_DEF ?= $(CHECK_LAYOUT)/final.def
# Sign-off writes one SPEF a corner (SS.spef, FF.spef); each session reads its corner's.
CLOCK_SPEF_DIR ?= $(if $(filter $(LAYOUT_DIR),$(CHECK_LAYOUT)),$(wildcard $(BUILD)/signoff/bayberry_bwp/parasitics))
CLOCK_DIR ?= $(CHECKS_DIR)/clock/$(CHECK_NAME)
CLOCK_RUNS = slow,func slow,capture typical,func typical,capture fast,func fast,capture

clock-check:
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@for run in $(CLOCK_RUNS); do \
	  spef=; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    case $${run%,*} in slow) spef=$(CLOCK_SPEF_DIR)/SS.spef ;; typical) spef=$(CLOCK_SPEF_DIR)/TT.spef ;; \
	      fast) spef=$(CLOCK_SPEF_DIR)/FF.spef ;; esac; \
	  fi; \
	  DEF=$(CLOCK_DEF) SPEF="$$spef" CORNER=$${run%,*} MODE=$${run#*,} LAYOUT_DIR=$(CLOCK_DIR) \
	    $(OPENROAD) scripts/check_clocks.tcl > $(CLOCK_DIR)/$${run%,*}_$${run#*,}.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for run in $(CLOCK_RUNS); do \
	  log=$(CLOCK_DIR)/$${run%,*}_$${run#*,}.log; \
	  grep -E '^(slow|typical|fast|FAIL|parasitics|sinks|clock check| +skew)' $$log; \
	  grep -q '^clock check: passed' $$log || failed=1; \
	done; \
	exit $$failed

CLOCK_CASE_DIR = $(CHECKS_DIR)/clock_cases/$(CHECK_NAME)

clock-check-cases:
	python3 tests/cases/clock_check/slow_leaf.py $(CLOCK_DEF) $(CLOCK_CASE_DIR)/slow_leaf
	$(call expect_failure,slow_leaf,$(CLOCK_CASE_DIR)/slow_leaf.log,core: skew,$(CLOCK_CASE))

CLOCK_CASE = $(MAKE) --no-print-directory clock-check CLOCK_DEF=$(CLOCK_CASE_DIR)/slow_leaf/final.def CLOCK_SPEF_DIR= \
  CLOCK_DIR=$(CLOCK_CASE_DIR)/slow_leaf/run

# SLVT share of the routed netlist
VT_NETLIST ?= $(CHECK_LAYOUT)/final.v

vt-check:
	tclsh scripts/check_vt.tcl $(VT_NETLIST)

VT_CASE_DIR = $(CHECKS_DIR)/vt_cases/$(CHECK_NAME)

vt-check-cases:
	python3 tests/cases/vt_check/slvt_swap.py $(VT_NETLIST) $(VT_CASE_DIR)/slvt_swap
	$(call expect_failure,slvt_swap,$(VT_CASE_DIR)/slvt_swap.log,FAIL: SLVT is,tclsh scripts/check_vt.tcl $(VT_CASE_DIR)/slvt_swap/final.v)

# OCC on the routed netlist with routed delays. The timer writes one SDF a
# corner and picks the latest leaf of each OCC's tree, one session at a time.
# The bench then runs the OCC check's schedule on the netlist, with the late
# delays at the slow corner and the early ones at the fast corner.
OCC_GATE_NETLIST ?= $(CHECK_LAYOUT)/final.v
OCC_GATE_DEF ?= $(CHECK_LAYOUT)/final.def
OCC_GATE_SPEF ?= $(CHECK_LAYOUT)/eco.spef
OCC_GATE_DIR ?= $(CHECKS_DIR)/occ_gate/$(CHECK_NAME)
OCC_GATE_TIMING_DIR ?= $(OCC_GATE_DIR)/timing
OCC_GATE_RUN_DIR ?= $(OCC_GATE_DIR)/runs
OCC_GATE_CORNERS ?= slow fast
OCC_GATE_RUNS ?= $(OCC_RUNS)
OCC_GATE_FILES = tests/occ_gate/occ_gate_pulses.sv tests/occ_gate/occ_gate_monitor.sv tests/occ_gate/occ_gate_tb.sv

.PHONY: occ-gate-timing occ-gate-bench

occ-gate-check:
	$(MAKE) --no-print-directory occ-gate-timing
	$(MAKE) --no-print-directory occ-gate-bench

occ-gate-timing:
	rm -rf $(OCC_GATE_TIMING_DIR) && mkdir -p $(OCC_GATE_TIMING_DIR)
	@for corner in $(OCC_GATE_CORNERS); do \
	  out=$(OCC_GATE_TIMING_DIR)/$$corner; \
	  DEF=$(OCC_GATE_DEF) SPEF=$(OCC_GATE_SPEF) CORNER=$$corner OUT_DIR=$$out LAYOUT_DIR=$$out \
	    $(OPENROAD) scripts/occ_sdf.tcl > $(OCC_GATE_TIMING_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(OCC_GATE_TIMING_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^(leaf|trigger)' $(OCC_GATE_TIMING_DIR)/$$corner.log; \
	done

occ-gate-bench:
	rm -rf $(OCC_GATE_RUN_DIR) && mkdir -p $(OCC_GATE_RUN_DIR)
	@failed=0; \
	for corner in $(OCC_GATE_CORNERS); do \
	  case $$corner in slow) delays=MAXIMUM ;; fast) delays=MINIMUM ;; *) echo "FAIL: corner $$corner"; exit 1 ;; esac; \
	  sdf=$(OCC_GATE_TIMING_DIR)/$$corner/routed.sdf; \
	  bench=$(OCC_GATE_RUN_DIR)/$$corner; \
	  [ -f $$sdf ] || { echo "FAIL: $$sdf is missing"; exit 1; }; \
	  python3 tests/occ_gate/occ_gate_bench.py $(OCC_GATE_NETLIST) $(KIT_VERILOG) \
	    $(OCC_GATE_TIMING_DIR)/$$corner/occ_timing.txt $$bench || exit 1; \
	  for run in $(OCC_GATE_RUNS); do \
	    phase=$${run%,*}; enable=$${run#*,}; \
	    log=$$bench/$$phase.$$enable.log; \
	    $(SIM_FOURSTATE) --timescale 1ns/1ps -f $$bench/files.f $(MACRO_MODELS) $(OCC_GATE_FILES) +incdir+$$bench \
	      --top occ_gate_tb --seed 1 +corner=$$corner +sdf=$$sdf +delays=$$delays +phase=$$phase +enable=$$enable \
	      > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^OCC GATE PASS' $$log; then \
	      echo "pass $$corner phase=$$phase enable=$$enable"; \
	    else \
	      echo "FAIL $$corner phase=$$phase enable=$$enable: $$(grep -m1 -iE 'error|OCC GATE FAIL' $$log)"; failed=1; \
	    fi; \
	  done; \
	  grep -h 'insertion delay' $$log; \
	done; \
	exit $$failed

OCC_GATE_CASES = tests/cases/occ_gate
OCC_GATE_CASE_DIR = $(CHECKS_DIR)/occ_gate_cases/$(CHECK_NAME)

occ-gate-check-cases:
	$(MAKE) --no-print-directory occ-gate-timing OCC_GATE_TIMING_DIR=$(OCC_GATE_CASE_DIR)/good OCC_GATE_CORNERS=slow
	@grep -v '^#' $(OCC_GATE_CASES)/cases.txt | while read -r case message; do \
	  python3 $(OCC_GATE_CASES)/bad_sdf.py $$case $(OCC_GATE_CASE_DIR)/good/slow $(OCC_GATE_CASE_DIR)/$$case/timing/slow \
	    || exit 1; \
	  if $(MAKE) --no-print-directory occ-gate-bench OCC_GATE_TIMING_DIR=$(OCC_GATE_CASE_DIR)/$$case/timing \
	      OCC_GATE_RUN_DIR=$(OCC_GATE_CASE_DIR)/$$case/runs OCC_GATE_CORNERS=slow OCC_GATE_RUNS=early,earliest \
	      > $(OCC_GATE_CASE_DIR)/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -rqF -- "$$message" $(OCC_GATE_CASE_DIR)/$$case/runs; then \
	    echo "caught: $$case"; \
	  else \
	    echo "missed: $$case failed without \"$$message\""; exit 1; \
	  fi; \
	done

# Cells of each layout stage by the step that added them, from the stage DEFs
.PHONY: cell-budget

cell-budget:
	LAYOUT_DIR=$(CHECK_LAYOUT) SYNTH_CELLS=$(SYNTH_DIR)/cells.rpt $(OPENROAD) scripts/cell_budget.tcl
