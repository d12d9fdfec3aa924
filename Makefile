# BAYBERRY-BWP, the CXL bandwidth partitioner of the host port
# Every step runs from the project root and writes below build/.

DESIGN_TOP := bayberry_bwp
DESIGN_JSON := design.json
DESIGN_PARAMS ?=
BUILD := build
SIGNOFF_CONFIG := signoff/bayberry_bwp.toml

# Constraints by mode, which the layout reads too
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_CAPTURE := constraints/capture.sdc

include tools/tools.mk
-include flow/flow.mk
include closure/closure.mk
-include flow/handoff.mk
# The pictures' stamps are made by a pattern rule; make must keep them.
.PRECIOUS: $(LAYOUT_DIR)/%.png.inputs
-include model/murphi/model.mk

# Sources, as design.json lists them
design_field = $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) $(1) $(2))
RTL_FILES = $(call design_field,files)
TB_TOP = $(call design_field,bench.top)
TB_FILES = $(call design_field,bench.files)
TB_INCLUDES = $(call design_field,bench.inc,optional) $(call design_field,inc,optional)
BENCH_PERIOD_NS = $(call design_field,clocks.0.period_ns)

# ASAP7 libraries: every Vt flavour, so that synthesis and repair can pick by slack
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS = LVT RVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call cell_libs,SS)
TYPICAL_LIBS = $(call cell_libs,TT)
FAST_LIBS = $(call cell_libs,FF)
MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

export DESIGN_TOP DESIGN_PARAMS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF \
  CELL_LEFS DONT_USE_CELLS TOOL_THREADS EQUIV_WALL_S

# Files of the layout that other steps read; the layout's make fragment may name others.
PLACED_DEF ?= $(BUILD)/layout/place.def
PLACED_NETLIST ?= $(BUILD)/layout/place.v
$(PLACED_NETLIST): $(PLACED_DEF) ;
FINAL_DEF ?= $(BUILD)/layout/final.def
FINAL_GDS ?= $(BUILD)/layout/final.gds

# Content stamps: the checkout is laid anew each time while build/ is kept, so a step reruns when what it
# reads has changed, not when its files are newer. $(call stamp,FILES,SETTINGS) writes $@ only on a change.
# A step that keeps the stamp it was built from as $@.built gets that stamp back, with its old date, when
# the content returns to it, so that a make with other settings in between reruns nothing. The layout's
# folder is left out of the names, so that a finished layout can be moved into place.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo '$(2)'; } > $@.new
	@sed -i 's| $(LAYOUT_DIR)/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	elif [ -f $@.built ] && cmp -s $@.new $@.built; then rm $@.new; cp -p $@.built $@; \
	else mv $@.new $@; fi
endef

.PHONY: doc-pictures all synth equivalence equivalence-placed views bench sim model early early-synth signoff ci ci-signoff
.PHONY: clean-synth
.PHONY: FORCE
FORCE:

all: synth

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC := constraints/func.sdc

synth: $(SYNTH_NETLIST)

# The stamp names every RTL file, so design.json's other fields (the bench's) leave synthesis alone.
$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) constraints/*.sdc tools/synth.tcl,$(DESIGN_PARAMS) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells.rpt

# Equivalence of the synthesized and the placed netlist with the RTL
EQ_DIR := $(BUILD)/equivalence

equivalence: $(EQ_DIR)/synth/pass
equivalence-placed: $(EQ_DIR)/placed/pass

# $(call prove,NETLIST,NAME)
define prove
	rm -f $@
	mkdir -p $(EQ_DIR)
	env RTL_FILES="$(RTL_FILES)" $(EQUIV) $(1) $(SYNTH_DIR)/stages $(EQ_DIR)/$(2) > $(EQ_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(EQ_DIR)/$(2).log; exit 1; }
	tail -1 $(EQ_DIR)/$(2).log
	touch $@
endef

$(EQ_DIR)/synth/pass: $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),synth)

$(EQ_DIR)/placed/pass: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove,$(PLACED_NETLIST),placed)

# SRAM Liberty without internal power, for sign-off's power and IR drop
VIEWS_DIR := $(BUILD)/views
MACRO_POWER_LIBS := $(MACROS:%=$(VIEWS_DIR)/%.lib)

views: $(MACRO_POWER_LIBS)

$(VIEWS_DIR)/inputs.md5: FORCE
	$(call stamp,$(MACRO_LIBS) scripts/macro_views.tcl,)

$(MACRO_POWER_LIBS) &: $(VIEWS_DIR)/inputs.md5
	tclsh scripts/macro_views.tcl $(VIEWS_DIR) $(MACRO_LIBS)

# Testbench, in Verilator as sign-off runs it and four-state in the simulator
BENCH_DIR := $(BUILD)/bench
BENCH_TIMESCALE = $(or $(call design_field,bench.timescale,optional),1ns/1ps)
# Models of the macros and of the kit cells that the RTL instantiates, which sign-off brings itself
BENCH_MODELS = $(wildcard tb/macros/*.v) $(addprefix -v ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

BENCH_HEADERS = $(foreach dir,$(TB_INCLUDES),$(wildcard $(dir)/*.svh $(dir)/*.vh))

bench: $(BENCH_DIR)/verilator/pass
sim: $(BENCH_DIR)/fourstate/pass

$(BENCH_DIR)/inputs.md5: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(TB_FILES) $(BENCH_HEADERS) $(wildcard tb/macros/*.v) scripts/run_bench.tcl,$(SIM_VERILATOR) $(SIM_FOURSTATE))

$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/inputs.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module $(TB_TOP) --timescale $(BENCH_TIMESCALE) --Mdir $(@D) -o bench $(addprefix -I,$(TB_INCLUDES)) \
	  $(BENCH_MODELS) $(RTL_FILES) $(TB_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/verilator/pass: $(BENCH_DIR)/verilator/bench
	rm -f $@
	tclsh scripts/run_bench.tcl $(DESIGN_JSON) $(@D) $(BENCH_PERIOD_NS) $<
	touch $@

$(BENCH_DIR)/fourstate/pass: $(BENCH_DIR)/inputs.md5
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(addprefix +incdir+,$(TB_INCLUDES)) $(BENCH_MODELS) $(RTL_FILES) $(TB_FILES) > $(@D)/files.f
	tclsh scripts/run_bench.tcl $(DESIGN_JSON) $(@D) $(BENCH_PERIOD_NS) \
	  $(SIM_FOURSTATE) --timescale $(BENCH_TIMESCALE) -f $(@D)/files.f --top $(TB_TOP)
	touch $@

# Sign-off: early checks on the placed layout or the netlist, and the whole run on the final layout
early: $(PLACED_DEF) views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(TOOL_THREADS)

early-synth: $(SYNTH_NETLIST) views
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth -j $(TOOL_THREADS)

# The whole sign-off: the layout from the RTL, the hand-off views (sign-off
# compares the committed ones with them), the command, then the project's own
# checks of what it does not measure. The checks run even when the command
# fails, and either failure fails the target. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) -k release-checks accept || status=1; \
	exit $$status

# The project's own checks of the routed layout, with sign-off's parasitics of
# each corner once there are some: the OCC, reset, scan, clock and Vt checks,
# test entry and exit on the RTL and the routed netlist, the paths of the
# mode synchronizers, scan shift with routed delays, the mode synchronizers'
# structure, the reach of each reset port into other domains and the
# floorplan.
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
RELEASE_CHECK_SETTINGS = \
  $(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),OCC_PATHS_SLOW_SPEF=$(SIGNOFF_PARASITICS)/SS.spef) \
  $(if $(wildcard $(SIGNOFF_PARASITICS)/FF.spef),OCC_PATHS_FAST_SPEF=$(SIGNOFF_PARASITICS)/FF.spef)

.PHONY: release-checks release-checks-cases mode-sync-check mode-sync-check-cases grant-paths

release-checks: $(FINAL_DEF) $(FINAL_GDS) tests-src
	status=0; \
	$(MAKE) --no-print-directory -k checks occ-mode-check occ-gate-mode-check occ-paths scan-shift-timed \
	  $(RELEASE_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -k mode-sync-check reset-reach layout-check strip-check || status=1; \
	exit $$status

# Each check must still catch its bad inputs.
release-checks-cases: $(FINAL_DEF) tests-src
	status=0; \
	$(MAKE) --no-print-directory -k checks-cases occ-mode-check-cases occ-gate-mode-check-cases xcheck-mode-cases \
	  scan-shift-timed-cases mode-sync-check-cases reset-reach-cases layout-check-cases $(RELEASE_CHECK_SETTINGS) \
	  || status=1; \
	exit $$status

# The structure of the scan_mode synchronizers in the routed netlist. Sign-off's
# crossing search cannot see them, because every mode's case analysis holds
# scan_mode constant, so this check stands in for it.
MODE_SYNC_CASES = tests/cases/mode_sync
MODE_SYNC_CASE_DIR = $(CHECKS_DIR)/mode_sync_cases

mode-sync-check: $(FINAL_DEF)
	python3 scripts/check_mode_sync.py $(LAYOUT_DIR)/final.v

mode-sync-check-cases: $(FINAL_DEF)
	@mkdir -p $(MODE_SYNC_CASE_DIR)
	@grep -v '^#' $(MODE_SYNC_CASES)/cases.txt | while read -r case message; do \
	  python3 $(MODE_SYNC_CASES)/bad_netlist.py $$case $(LAYOUT_DIR)/final.v $(MODE_SYNC_CASE_DIR)/$$case.v || exit 1; \
	  if python3 scripts/check_mode_sync.py $(MODE_SYNC_CASE_DIR)/$$case.v > $(MODE_SYNC_CASE_DIR)/$$case.log 2>&1; then \
	    echo "missed: $$case passed"; exit 1; \
	  elif grep -qF -- "$$message" $(MODE_SYNC_CASE_DIR)/$$case.log; then \
	    echo "caught: $$case"; \
	  else \
	    echo "missed: $$case failed without \"$$message\""; exit 1; \
	  fi; \
	done

# Setup slack of the grant loop and the token buckets at SS in func and capture
GRANT_DIR = $(CHECKS_DIR)/grant_paths
grant-paths: $(FINAL_DEF)
	@mkdir -p $(GRANT_DIR)
	for mode in func capture; do \
	  DEF=$(FINAL_DEF) SPEF=$(LAYOUT_DIR)/eco.spef CORNER=slow MODE=$$mode \
	    $(OPENROAD) scripts/grant_paths.tcl > $(GRANT_DIR)/$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^paths" $(GRANT_DIR)/*.log

# Pictures for the documents, scaled down from the layout's own
doc-pictures: doc/layout.png doc/layout_placed.png

doc/layout.png: $(LAYOUT_DIR)/final.png
	convert $< -resize 900x -colors 256 $@

doc/layout_placed.png: $(LAYOUT_DIR)/place.png
	convert $< -resize 900x -colors 256 $@

# Continuous integration: the lock, and the design, bench, coverage and mutants; the flow through
# placement, its equivalence and early checks
ci-signoff: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(TOOL_THREADS)

ci: ci-signoff equivalence-placed early layout-check

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQ_DIR)

ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model/murphi/model.mk is missing"
	@exit 1
endif

# The project's own checks of the layout and the test logic
include scripts/checks.mk
