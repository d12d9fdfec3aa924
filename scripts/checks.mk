# Checks that sign-off does not make, on CHECK_LAYOUT (the layout's folder unless given)
# Each *-cases target must see its check fail on the bad inputs in tests/cases/.

CHECKS_DIR = $(BUILD)/checks
CHECK_LAYOUT ?= $(LAYOUT_DIR)
# Bench files of the OCC, OCC gate and reset checks. The files under tests/
# are those of the first release, kept as they are; the changes that the
# synchronized test entry of the OCCs and reset synchronizers brought are
# eco/tests.patch, and those for the bypass gates of the reset copies are
# tests/reset_copies.patch, which make applies to a copy in that order.
TESTS_SRC := $(BUILD)/tests_src
CHECK_TESTS ?= $(TESTS_SRC)/tests

.PHONY: tests-src
tests-src: $(TESTS_SRC)/patched

$(TESTS_SRC)/inputs.md5: FORCE
	$(call stamp,$(sort $(shell find tests -type f)) eco/tests.patch,)

$(TESTS_SRC)/patched: $(TESTS_SRC)/inputs.md5
	rm -rf $(TESTS_SRC)/tests $@
	cp -r tests $(TESTS_SRC)/
	patch -s -p1 -d $(TESTS_SRC) -i $(CURDIR)/eco/tests.patch
	patch -s -p1 -d $(TESTS_SRC) -i $(CURDIR)/tests/reset_copies.patch
	touch $@
CHECK_NAME = $(notdir $(CHECK_LAYOUT))
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(MACROS:%=tb/macros/%.v)

.PHONY: checks checks-cases occ-check occ-check-cases occ-gate-check occ-gate-check-cases scan-check scan-check-cases
.PHONY: xcheck xcheck-cases
.PHONY: clock-check clock-check-cases vt-check vt-check-cases

checks: occ-check occ-gate-check xcheck scan-check clock-check vt-check
checks-cases: occ-check-cases occ-gate-check-cases xcheck-cases scan-check-cases clock-check-cases vt-check-cases

occ-check occ-check-cases occ-gate-check occ-gate-check-cases xcheck xcheck-cases: tests-src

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
  $(CHECK_TESTS)/occ/occ_monitor.sv $(CHECK_TESTS)/occ/occ_tb.sv
OCC_RUNS = early,earliest early,latest late,earliest late,latest
OCC_PLUSARGS ?=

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
	      $(OCC_DIR)/verilator/occ_tb +phase=$$phase +enable=$$enable $(OCC_PLUSARGS) > $$log 2>&1; \
	    else \
	      $(SIM_FOURSTATE) --timescale 1ns/1ps -f $(OCC_DIR)/files.f --top occ_tb --seed 1 \
	        +phase=$$phase +enable=$$enable $(OCC_PLUSARGS) > $$log 2>&1; \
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
XCHECK_PLUSARGS ?=

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(BENCH_MODELS) $(XCHECK_RTL) $(CHECK_TESTS)/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(SIM_FOURSTATE) --timescale 1ns/1ps -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 $(XCHECK_PLUSARGS) > $(XCHECK_DIR)/run.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|ERROR' $(XCHECK_DIR)/run.log | head -12; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log

XCHECK_CASE_DIR = $(CHECKS_DIR)/xcheck_cases/cfg_ack_reset

xcheck-cases:
	mkdir -p $(XCHECK_CASE_DIR)
	patch -s -o - rtl/bwp_cfg_port.sv tests/cases/xcheck/cfg_ack_reset.patch > $(XCHECK_CASE_DIR)/bwp_cfg_port.sv
	$(call expect_failure,cfg_ack_reset,$(XCHECK_CASE_DIR).log,unknown at,$(XCHECK_CASE))

XCHECK_CASE = $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_CASE_DIR)/run \
  XCHECK_RTL="$(RTL_FILES:rtl/bwp_cfg_port.sv=$(XCHECK_CASE_DIR)/bwp_cfg_port.sv)"

# Reset reach on the synthesized netlist: in functional mode a reset port may reach
# another domain only at the data or clear pin of a synchronizer's first stage,
# a register whose output goes only to the data pin of one register of its clock
RESET_REACH_NETLIST ?= $(SYNTH_NETLIST)
RESET_REACH_DIR ?= $(CHECKS_DIR)/reset_reach
RESET_REACH = python3 scripts/reset_reach.py --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
  --home rst_core_n=core_clk rst_link_n=link_clk rst_cfg_n=cfg_clk --constant scan_mode=0 scan_en=0

.PHONY: reset-reach reset-reach-cases

reset-reach:
	mkdir -p $(RESET_REACH_DIR)
	$(RESET_REACH) --netlist $(RESET_REACH_NETLIST) > $(RESET_REACH_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(RESET_REACH_DIR)/report.txt; exit $$status

reset-reach-cases:
	$(call expect_failure,async_copy,$(CHECKS_DIR)/reset_reach_cases/async_copy.log,RESET REACH FAIL,\
	  $(RESET_REACH) --netlist tests/cases/reset_reach/async_copy.v)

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
CLOCK_SPEF_DIR ?= $(if $(filter $(LAYOUT_DIR),$(CHECK_LAYOUT)),$(wildcard $(SIGNOFF_PARASITICS)))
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
OCC_GATE_FILES = $(CHECK_TESTS)/occ_gate/occ_gate_pulses.sv $(CHECK_TESTS)/occ_gate/occ_gate_monitor.sv \
  $(CHECK_TESTS)/occ_gate/occ_gate_tb.sv
OCC_GATE_TIMING_SCRIPT ?= scripts/occ_sdf.tcl
OCC_GATE_PLUSARGS ?=

.PHONY: occ-gate-timing occ-gate-bench

occ-gate-check:
	$(MAKE) --no-print-directory occ-gate-timing
	$(MAKE) --no-print-directory occ-gate-bench

occ-gate-timing:
	rm -rf $(OCC_GATE_TIMING_DIR) && mkdir -p $(OCC_GATE_TIMING_DIR)
	@for corner in $(OCC_GATE_CORNERS); do \
	  out=$(OCC_GATE_TIMING_DIR)/$$corner; \
	  DEF=$(OCC_GATE_DEF) SPEF=$(OCC_GATE_SPEF) CORNER=$$corner OUT_DIR=$$out LAYOUT_DIR=$$out \
	    $(OPENROAD) $(OCC_GATE_TIMING_SCRIPT) > $(OCC_GATE_TIMING_DIR)/$$corner.log 2>&1 \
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
	  python3 $(CHECK_TESTS)/occ_gate/occ_gate_bench.py $(OCC_GATE_NETLIST) $(KIT_VERILOG) \
	    $(OCC_GATE_TIMING_DIR)/$$corner/occ_timing.txt $$bench || exit 1; \
	  for run in $(OCC_GATE_RUNS); do \
	    phase=$${run%,*}; enable=$${run#*,}; \
	    log=$$bench/$$phase.$$enable.log; \
	    $(SIM_FOURSTATE) --timescale 1ns/1ps -f $$bench/files.f $(MACRO_MODELS) $(OCC_GATE_FILES) +incdir+$$bench \
	      --top occ_gate_tb --seed 1 +corner=$$corner +sdf=$$sdf +delays=$$delays +phase=$$phase +enable=$$enable \
	      $(OCC_GATE_PLUSARGS) > $$log 2>&1; \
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

# Cells of each layout stage by the step that added them, from the stage DEFs.
# STAGE_DEFS adds the DEFs of ECO stages made on top of CHECK_LAYOUT's final
# stage, as NAME=PATH in order (NAME is the prefix of the ECO's cells), and
# STAGE_LOGS their logs as NAME=PATH; BUDGET_DETAIL=1 adds the hold buffers
# by path and the last stage's cells by threshold voltage and area.
.PHONY: cell-budget

STAGE_DEFS ?=
STAGE_LOGS ?=
BUDGET_DETAIL ?=
CELL_BUDGET_ENV = LAYOUT_DIR=$(CHECK_LAYOUT) SYNTH_CELLS=$(SYNTH_DIR)/cells.rpt \
  $(if $(STAGE_DEFS),STAGE_DEFS="$(STAGE_DEFS)") $(if $(STAGE_LOGS),STAGE_LOGS="$(STAGE_LOGS)") \
  $(if $(BUDGET_DETAIL),BUDGET_DETAIL=$(BUDGET_DETAIL))

cell-budget:
	$(strip $(CELL_BUDGET_ENV)) $(OPENROAD) scripts/cell_budget.tcl

# Test entry and exit with both fast clocks running, at both phases of the
# mode synchronizer. The RTL check runs rtl/bwp_occ.sv unless OCC_MODE_SOURCE
# names another.
MODE_TESTS ?= $(CHECK_TESTS)
MODE_PHASES = before after
OCC_MODE_SOURCE ?= rtl/bwp_occ.sv
OCC_MODE_DIR ?= $(CHECKS_DIR)/occ_mode
OCC_GATE_MODE_DIR ?= $(CHECKS_DIR)/occ_gate_mode/$(CHECK_NAME)

.PHONY: occ-mode-check occ-mode-check-cases occ-gate-mode-check occ-gate-mode-check-cases xcheck-mode-cases occ-paths

occ-mode-check occ-mode-check-cases occ-gate-mode-check occ-gate-mode-check-cases xcheck-mode-cases: tests-src

occ-mode-check:
	@test -f $(MODE_TESTS)/occ/occ_tb.sv || { echo "FAIL: no OCC bench in $(MODE_TESTS)"; exit 1; }
	@test -f $(OCC_MODE_SOURCE) || { echo "FAIL: $(OCC_MODE_SOURCE) is missing"; exit 1; }
	@failed=0; \
	for phase in $(MODE_PHASES); do \
	  echo "mode=$$phase, $(OCC_MODE_SOURCE)"; \
	  $(MAKE) --no-print-directory -s occ-check CHECK_TESTS=$(MODE_TESTS) OCC_SOURCE=$(OCC_MODE_SOURCE) \
	    OCC_PLUSARGS=+mode=$$phase OCC_DIR=$(OCC_MODE_DIR)/$$phase || failed=1; \
	done; \
	exit $$failed

OCC_MODE_CASES = tests/cases/occ_mode
OCC_MODE_CASE_DIR = $(CHECKS_DIR)/occ_mode_cases

occ-mode-check-cases:
	@grep -v '^#' $(OCC_MODE_CASES)/cases.txt | while read -r case message; do \
	  mkdir -p $(OCC_MODE_CASE_DIR)/$$case; \
	  patch -s -o - $(OCC_MODE_SOURCE) $(OCC_MODE_CASES)/$$case.patch > $(OCC_MODE_CASE_DIR)/$$case/bwp_occ.sv || exit 1; \
	  if $(MAKE) --no-print-directory occ-mode-check OCC_MODE_SOURCE=$(OCC_MODE_CASE_DIR)/$$case/bwp_occ.sv \
	      OCC_MODE_DIR=$(OCC_MODE_CASE_DIR)/$$case/run > $(OCC_MODE_CASE_DIR)/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -rqF -- "$$message" $(OCC_MODE_CASE_DIR)/$$case/run; then \
	    echo "caught: $$case"; \
	  else \
	    echo "missed: $$case failed without \"$$message\""; exit 1; \
	  fi; \
	done

# The same on the routed netlist. The timer also gives the arrivals of
# scan_mode and of the fast clock at the cell that samples scan_mode in each
# OCC, so that the bench can place the change at its phase there.
OCC_GATE_MODE_TIMING = $(MODE_TESTS)/occ_gate/occ_gate_timing.tcl

occ-gate-mode-check:
	@test -f $(OCC_GATE_MODE_TIMING) || { echo "FAIL: $(OCC_GATE_MODE_TIMING) is missing"; exit 1; }
	$(MAKE) --no-print-directory occ-gate-timing CHECK_TESTS=$(MODE_TESTS) OCC_GATE_TIMING_SCRIPT=$(OCC_GATE_MODE_TIMING) \
	  OCC_GATE_TIMING_DIR=$(OCC_GATE_MODE_DIR)/timing
	@grep -h '^mode' $(OCC_GATE_MODE_DIR)/timing/*.log
	@failed=0; \
	for phase in $(MODE_PHASES); do \
	  echo "mode=$$phase"; \
	  $(MAKE) --no-print-directory occ-gate-bench CHECK_TESTS=$(MODE_TESTS) OCC_GATE_PLUSARGS=+mode=$$phase \
	    OCC_GATE_TIMING_DIR=$(OCC_GATE_MODE_DIR)/timing OCC_GATE_RUN_DIR=$(OCC_GATE_MODE_DIR)/$$phase || failed=1; \
	done; \
	exit $$failed

OCC_GATE_MODE_CASES = tests/cases/occ_gate_mode
OCC_GATE_MODE_CASE_DIR = $(CHECKS_DIR)/occ_gate_mode_cases/$(CHECK_NAME)

occ-gate-mode-check-cases:
	$(MAKE) --no-print-directory occ-gate-timing CHECK_TESTS=$(MODE_TESTS) OCC_GATE_TIMING_SCRIPT=$(OCC_GATE_MODE_TIMING) \
	  OCC_GATE_TIMING_DIR=$(OCC_GATE_MODE_CASE_DIR)/good OCC_GATE_CORNERS=slow
	@grep -v '^#' $(OCC_GATE_MODE_CASES)/cases.txt | while read -r case edit message; do \
	  python3 $(OCC_GATE_MODE_CASES)/bad_mode_sdf.py $$edit $(OCC_GATE_MODE_CASE_DIR)/good/slow \
	    $(OCC_GATE_MODE_CASE_DIR)/$$case/timing/slow || exit 1; \
	  if $(MAKE) --no-print-directory occ-gate-bench CHECK_TESTS=$(MODE_TESTS) OCC_GATE_PLUSARGS=+mode=before \
	      OCC_GATE_TIMING_DIR=$(OCC_GATE_MODE_CASE_DIR)/$$case/timing \
	      OCC_GATE_RUN_DIR=$(OCC_GATE_MODE_CASE_DIR)/$$case/runs OCC_GATE_CORNERS=slow OCC_GATE_RUNS=early,earliest \
	      > $(OCC_GATE_MODE_CASE_DIR)/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -rqF -- "$$message" $(OCC_GATE_MODE_CASE_DIR)/$$case/runs; then \
	    echo "caught: $$case"; \
	  else \
	    echo "missed: $$case failed without \"$$message\""; exit 1; \
	  fi; \
	  rm -f $(OCC_GATE_MODE_CASE_DIR)/$$case/timing/slow/routed.sdf; \
	done

# The reset check's watch of the OCC outputs, on resets released one fast
# cycle after the clocks start, before the mode synchronizers have settled
XCHECK_MODE_RTL = $(RTL_FILES)
XCHECK_MODE_CASE_DIR = $(CHECKS_DIR)/xcheck_cases/early_release

xcheck-mode-cases:
	$(call expect_failure,early_release,$(XCHECK_MODE_CASE_DIR).log,OCC output unknown,$(XCHECK_MODE_CASE))

XCHECK_MODE_CASE = $(MAKE) --no-print-directory xcheck CHECK_TESTS=$(MODE_TESTS) XCHECK_RTL="$(XCHECK_MODE_RTL)" \
  XCHECK_PLUSARGS="+clock_start=5 +reset_hold=1.1" XCHECK_DIR=$(XCHECK_MODE_CASE_DIR)/run

# Paths from each OCC's mode synchronizer to its clock gate enable and to its
# pulse counter, one corner and mode a session, the three modes of a corner
# side by side, with the constraints of SDC_FUNC, SDC_SHIFT and SDC_CAPTURE.
# Setup is judged at SS and hold at FF.
OCC_PATHS_DEF ?= $(CHECK_LAYOUT)/final.def
OCC_PATHS_SLOW_SPEF ?= $(CHECK_LAYOUT)/eco.spef
OCC_PATHS_FAST_SPEF ?= $(CHECK_LAYOUT)/eco.spef
OCC_PATHS_DIR ?= $(CHECKS_DIR)/occ_paths/$(CHECK_NAME)

occ-paths:
	rm -rf $(OCC_PATHS_DIR) && mkdir -p $(OCC_PATHS_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(OCC_PATHS_SLOW_SPEF) ;; fast) spef=$(OCC_PATHS_FAST_SPEF) ;; esac; \
	  for mode in func shift capture; do \
	    DEF=$(OCC_PATHS_DEF) SPEF=$$spef CORNER=$$corner MODE=$$mode OUT_DIR=$(OCC_PATHS_DIR) LAYOUT_DIR=$(OCC_PATHS_DIR) \
	      $(OPENROAD) scripts/occ_paths.tcl > $(OCC_PATHS_DIR)/$${corner}_$$mode.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	failed=0; \
	for corner in slow fast; do \
	  for mode in func shift capture; do \
	    log=$(OCC_PATHS_DIR)/$${corner}_$$mode.log; \
	    grep -E '^(SS|FF|FAIL|occ paths)' $$log; \
	    grep -q '^occ paths: passed' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# Scan shift with routed delays while every functional input moves. The
# timer writes the whole design's SDF a corner under the shift constraints,
# with the register that the tester's port delays count from
# (scripts/scan_timed_sdf.tcl). The bench (scripts/scan_timed_bench.py, built
# on make scan-check's bench) shifts every chain with random data on scan_clk
# alone, scan_en and scan_mode at 1 and the resets inactive, and gives every
# functional input a new value 0 ps after each scan_clk edge at the port;
# scan_in moves at the tester's time, the scan_clk arrival at that register.
# The fast corner runs the SDF's minimum delays, the slow one its maximum.
# The D checks of the scan flops whose SE is on scan_en are left out of the
# SDF (scripts/scan_timed_waive.py), as shift stops timing their hold;
# SCAN_TIMED_WAIVE=no keeps them. The verdict of each corner comes from
# scripts/scan_timed_judge.py.
SCAN_TIMED_NETLIST ?= $(CHECK_LAYOUT)/final.v
SCAN_TIMED_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
SCAN_TIMED_DEF ?= $(CHECK_LAYOUT)/final.def
SCAN_TIMED_SPEF ?= $(or $(SPEF),$(CHECK_LAYOUT)/eco.spef)
SCAN_TIMED_DIR ?= $(CHECKS_DIR)/scan_timed/$(CHECK_NAME)
SCAN_TIMED_TIMING_DIR ?= $(SCAN_TIMED_DIR)/timing
SCAN_TIMED_RUN_DIR ?= $(SCAN_TIMED_DIR)/runs
SCAN_TIMED_CORNERS ?= fast slow
SCAN_TIMED_WAIVE ?= yes
SCAN_TIMED_PLUSARGS ?=

.PHONY: scan-shift-timed scan-shift-timed-sdf scan-shift-timed-bench scan-shift-timed-cases

scan-shift-timed:
	$(MAKE) --no-print-directory scan-shift-timed-sdf
	$(MAKE) --no-print-directory scan-shift-timed-bench

scan-shift-timed-sdf:
	rm -rf $(SCAN_TIMED_TIMING_DIR) && mkdir -p $(SCAN_TIMED_TIMING_DIR)
	@for corner in $(SCAN_TIMED_CORNERS); do \
	  out=$(SCAN_TIMED_TIMING_DIR)/$$corner; \
	  DEF=$(SCAN_TIMED_DEF) SPEF=$(SCAN_TIMED_SPEF) SDC_SHIFT=$(SDC_SHIFT) CORNER=$$corner OUT_DIR=$$out LAYOUT_DIR=$$out \
	    $(OPENROAD) scripts/scan_timed_sdf.tcl > $(SCAN_TIMED_TIMING_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(SCAN_TIMED_TIMING_DIR)/$$corner.log; echo "FAIL $$corner: no SDF"; exit 1; }; \
	  echo "$$corner: $$(grep -E '^reference:' $(SCAN_TIMED_TIMING_DIR)/$$corner.log)"; \
	done

scan-shift-timed-bench:
	rm -rf $(SCAN_TIMED_RUN_DIR) && mkdir -p $(SCAN_TIMED_RUN_DIR)
	python3 scripts/scan_timed_bench.py $(SCAN_TIMED_NETLIST) $(SCAN_TIMED_CHAINS) $(KIT_VERILOG) $(SCAN_TIMED_RUN_DIR)/bench
	@failed=0; \
	for corner in $(SCAN_TIMED_CORNERS); do \
	  case $$corner in slow) delays=MAXIMUM ;; fast) delays=MINIMUM ;; *) echo "FAIL $$corner: no such corner"; exit 1 ;; esac; \
	  timing=$(SCAN_TIMED_TIMING_DIR)/$$corner; \
	  run=$(SCAN_TIMED_RUN_DIR)/$$corner; \
	  mkdir -p $$run; \
	  if [ ! -f $$timing/shift.sdf ] || [ ! -f $$timing/reference.txt ]; then \
	    echo "FAIL $$corner: $$timing/shift.sdf or reference.txt is missing"; failed=1; continue; \
	  fi; \
	  python3 scripts/scan_timed_bench.py --reference $$timing/reference.txt $$run/reference.svh || { failed=1; continue; }; \
	  sdf=$$timing/shift.sdf; \
	  if [ "$(SCAN_TIMED_WAIVE)" = yes ]; then \
	    sdf=$$run/shift_waived.sdf; \
	    python3 scripts/scan_timed_waive.py $$timing/shift.sdf $(SCAN_TIMED_RUN_DIR)/bench/waived.txt $$sdf \
	      || { failed=1; continue; }; \
	  fi; \
	  $(SIM_FOURSTATE) --timescale 1ns/1ps -f $(SCAN_TIMED_RUN_DIR)/bench/files.f $(MACRO_MODELS) +incdir+$$run \
	    --top scan_timed_tb --seed 1 +corner=$$corner +sdf=$$sdf +delays=$$delays $(SCAN_TIMED_PLUSARGS) \
	    > $$run/run.log 2>&1; \
	  python3 scripts/scan_timed_judge.py $$corner $$? $$run/run.log || failed=1; \
	  rm -f $$run/shift_waived.sdf; \
	done; \
	exit $$failed

# Each case of cases.txt runs the bench at the fast corner on the SDF of the
# layout: tie_se on a netlist with one scan flop's SE tied to 0, none on the
# netlist itself, with the D checks waived or kept.
SCAN_TIMED_CASES = tests/cases/scan_timed
SCAN_TIMED_CASE_DIR = $(CHECKS_DIR)/scan_timed_cases/$(CHECK_NAME)

scan-shift-timed-cases:
	$(MAKE) --no-print-directory scan-shift-timed-sdf SCAN_TIMED_TIMING_DIR=$(SCAN_TIMED_CASE_DIR)/timing SCAN_TIMED_CORNERS=fast
	@grep -v '^#' $(SCAN_TIMED_CASES)/cases.txt | while read -r case edit waive message; do \
	  netlist=$(SCAN_TIMED_NETLIST); \
	  if [ $$edit != none ]; then \
	    python3 $(SCAN_TIMED_CASES)/$$edit.py $(SCAN_TIMED_NETLIST) $(SCAN_TIMED_CHAINS) $(SCAN_TIMED_CASE_DIR)/$$case \
	      || exit 1; \
	    netlist=$(SCAN_TIMED_CASE_DIR)/$$case/final.v; \
	  fi; \
	  if $(MAKE) --no-print-directory scan-shift-timed-bench SCAN_TIMED_NETLIST=$$netlist SCAN_TIMED_WAIVE=$$waive \
	      SCAN_TIMED_TIMING_DIR=$(SCAN_TIMED_CASE_DIR)/timing SCAN_TIMED_RUN_DIR=$(SCAN_TIMED_CASE_DIR)/$$case/runs \
	      SCAN_TIMED_CORNERS=fast > $(SCAN_TIMED_CASE_DIR)/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -qF -- "$$message" $(SCAN_TIMED_CASE_DIR)/$$case.log; then \
	    echo "caught: $$case: $$(grep -m1 '^FAIL' $(SCAN_TIMED_CASE_DIR)/$$case.log | cut -c1-300)"; \
	  else \
	    echo "missed: $$case failed without \"$$message\", see $(SCAN_TIMED_CASE_DIR)/$$case.log"; exit 1; \
	  fi; \
	done
