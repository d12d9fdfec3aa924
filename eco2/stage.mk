# Release 1.2: area and power recovery on the routed 1.1 database. Make
# builds the 1.1 ECO first if it has to, copies its constraints, and runs
# eco2/stage.tcl on the 1.1 database.

STAGE_DIR := $(BUILD)/eco2
STAGE_LAYOUT := $(STAGE_DIR)/layout
STAGE_SDC_DIR := $(STAGE_DIR)/constraints
STAGE_CONFIG := signoff/bayberry_bwp_eco2.toml
STAGE_FROZEN := signoff/bayberry_bwp_eco2.frozen.toml
STAGE_HANDOFF := $(STAGE_DIR)/handoff

.PHONY: eco2 eco2-constraints eco2-frozen eco2-picture eco2-checks eco2-checks-cases eco2-layout-check
.PHONY: eco2-handoff eco2-handoff-views eco2-accept eco2-mode-sync-check eco2-grant-paths signoff-1.1

eco2: $(STAGE_LAYOUT)/final.gds $(STAGE_LAYOUT)/scan_chains.txt $(STAGE_LAYOUT)/frozen_except.toml
eco2-constraints: $(STAGE_SDC_DIR)/copied

# The 1.1 constraints, copied unchanged: the shift mode's D-check exemption
# was tried and left out, because sign-off then finds 1,336 clocked ports
# without a hold check (R37).
$(STAGE_SDC_DIR)/inputs.md5: FORCE eco-src
	$(call stamp,$(wildcard $(ECO_SDC_DIR)/*.sdc),)

$(STAGE_SDC_DIR)/copied: $(STAGE_SDC_DIR)/inputs.md5
	rm -f $(STAGE_SDC_DIR)/*.sdc $@
	cp $(ECO_SDC_DIR)/*.sdc $(STAGE_SDC_DIR)/
	touch $@

STAGE_SDC = SDC_FUNC=$(STAGE_SDC_DIR)/func.sdc SDC_SHIFT=$(STAGE_SDC_DIR)/shift.sdc SDC_CAPTURE=$(STAGE_SDC_DIR)/capture.sdc

# The stage reruns when the 1.1 database's stamp, its constraints or its
# script change.
ifneq ($(LAYOUT_DIR),$(STAGE_LAYOUT))
$(STAGE_LAYOUT)/stage.inputs: FORCE eco2-constraints
	$(call stamp,$(ECO_LAYOUT)/eco1.inputs eco2/stage.tcl flow/setup.tcl $(STAGE_SDC_DIR)/copied $(wildcard $(STAGE_SDC_DIR)/*.sdc),\
	  $(LAYOUT_THREADS) $(PLATFORM_DIR))

$(STAGE_LAYOUT)/final.odb: override TOOL_THREADS = $(LAYOUT_THREADS)

$(STAGE_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.odb $(STAGE_LAYOUT)/stage.inputs
	@mkdir -p $(@D)
	@echo "layout: area and power recovery"
	@env STAGE_START=$(ECO_LAYOUT)/final.odb STAGE_START_SPEF=$(ECO_LAYOUT)/eco.spef LAYOUT_DIR=$(STAGE_LAYOUT) \
	  $(STAGE_SDC) $(PNR) eco2/stage.tcl > $(STAGE_LAYOUT)/stage.log 2>&1 || { tail -30 $(STAGE_LAYOUT)/stage.log; exit 1; }
	@cp -p $(STAGE_LAYOUT)/stage.inputs $(STAGE_LAYOUT)/stage.inputs.built

$(STAGE_LAYOUT)/final.def $(STAGE_LAYOUT)/final.v $(STAGE_LAYOUT)/eco.spef: $(STAGE_LAYOUT)/final.odb ;

# The 1.1 cells that the stage removed, as sign-off's frozen exceptions
$(STAGE_LAYOUT)/frozen_except.toml: $(STAGE_LAYOUT)/final.odb eco2/frozen_except.py
	python3 eco2/frozen_except.py $(STAGE_LAYOUT)/removed_cells.txt $@

# The stage keeps every scan flop and chain.
$(STAGE_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/scan_chains.txt $(STAGE_LAYOUT)/final.odb
	cp $< $@

$(STAGE_LAYOUT)/gds.inputs: FORCE $(STAGE_LAYOUT)/stage.inputs
	$(call stamp,$(STAGE_LAYOUT)/stage.inputs scripts/merge_gds.py,$(KLAYOUT))

$(STAGE_LAYOUT)/final.gds: $(STAGE_LAYOUT)/final.def $(STAGE_LAYOUT)/gds.inputs
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(STAGE_LAYOUT)/final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR)
	cp -p $(STAGE_LAYOUT)/gds.inputs $(STAGE_LAYOUT)/gds.inputs.built
endif

eco2-frozen: $(STAGE_LAYOUT)/frozen_except.toml
	cp $< $(STAGE_FROZEN)

eco2-picture: $(STAGE_LAYOUT)/final.def
	STAGE=final LAYOUT_DIR=$(STAGE_LAYOUT) $(OPENROAD_IMG) scripts/layout_picture.tcl > $(STAGE_LAYOUT)/final.png.log 2>&1 || \
	  { tail -20 $(STAGE_LAYOUT)/final.png.log; exit 1; }
	convert $(STAGE_LAYOUT)/final.png -resize 900x -colors 256 doc/layout.png

# The own checks on the stage's layout, with the patched RTL and tests of 1.1
STAGE_SIGNOFF_PARASITICS = $(BUILD)/signoff/$(basename $(notdir $(STAGE_CONFIG)))/parasitics
STAGE_CHECK_SETTINGS = CHECK_LAYOUT=$(STAGE_LAYOUT) CHECK_TESTS=$(ECO_SRC)/tests MODE_SOURCE_DIR=$(ECO_SRC) \
  OCC_SOURCE=$(ECO_SRC)/rtl/bwp_occ.sv XCHECK_RTL="$(ECO_RTL_FILES)" \
  CLOCK_SPEF_DIR=$(wildcard $(STAGE_SIGNOFF_PARASITICS)) \
  $(if $(wildcard $(STAGE_SIGNOFF_PARASITICS)/SS.spef),OCC_PATHS_SLOW_SPEF=$(STAGE_SIGNOFF_PARASITICS)/SS.spef) \
  $(if $(wildcard $(STAGE_SIGNOFF_PARASITICS)/FF.spef),OCC_PATHS_FAST_SPEF=$(STAGE_SIGNOFF_PARASITICS)/FF.spef) \
  $(STAGE_SDC)

eco2-checks: eco2 eco-src
	status=0; \
	$(MAKE) --no-print-directory -k checks occ-mode-check occ-gate-mode-check occ-paths scan-shift-timed \
	  $(STAGE_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -k eco2-mode-sync-check eco2-layout-check || status=1; \
	exit $$status

eco2-checks-cases: eco2 eco-src
	status=0; \
	$(MAKE) --no-print-directory -k checks-cases occ-mode-check-cases occ-gate-mode-check-cases xcheck-mode-cases \
	  scan-shift-timed-cases $(STAGE_CHECK_SETTINGS) || status=1; \
	exit $$status

eco2-mode-sync-check: $(STAGE_LAYOUT)/final.v
	python3 scripts/check_mode_sync.py $(STAGE_LAYOUT)/final.v

eco2-layout-check: $(STAGE_LAYOUT)/final.def $(ECO_BASE_LAYOUT)/floorplan.def scripts/check_floorplan.tcl
	DEF=$(ECO_BASE_LAYOUT)/floorplan.def CHECKS="utilization" $(OPENROAD) scripts/check_floorplan.tcl
	DEF=$(STAGE_LAYOUT)/final.def CHECKS="macros pins order keepouts scan layers strip" $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views and their acceptance, from the stage's layout
STAGE_HANDOFF_SETTINGS = LAYOUT_DIR=$(STAGE_LAYOUT) HANDOFF_DIR=$(STAGE_HANDOFF) HANDOFF_LAYOUT_DEPS= \
  ACCEPT_DIR=$(STAGE_DIR)/accept $(STAGE_SDC)

eco2-handoff: eco2
	$(MAKE) --no-print-directory handoff $(STAGE_HANDOFF_SETTINGS)

eco2-handoff-views: eco2
	$(MAKE) --no-print-directory handoff-views $(STAGE_HANDOFF_SETTINGS)

eco2-accept: eco2
	$(MAKE) --no-print-directory accept $(STAGE_HANDOFF_SETTINGS)

# Setup slack of the grant loop and the token buckets at SS in func and
# capture on the stage's layout, beside make grant-paths for 1.0 and 1.1
eco2-grant-paths: $(STAGE_LAYOUT)/final.def
	@mkdir -p $(GRANT_DIR)
	for mode in func capture; do \
	  DEF=$(STAGE_LAYOUT)/final.def SPEF=$(STAGE_LAYOUT)/eco.spef CORNER=slow MODE=$$mode $(STAGE_SDC) \
	    $(OPENROAD) scripts/grant_paths.tcl > $(GRANT_DIR)/release12_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^paths" $(GRANT_DIR)/release12_*.log | sed 's/^/1.2 /'

# Release 1.1's configuration on the 1.1 layout that this build made
signoff-1.1: eco views
	signoff run $(ECO_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release11
