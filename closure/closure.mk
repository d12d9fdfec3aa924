# Fixes of the routed database between the detailed route and the ECO stage
# (closure/route_fixes.tcl): clock inverters off clock nets, and router
# markers at the macro pin edges. The stage rewrites the routed database in
# place, since the ECO stage opens it by name; with nothing to fix it
# changes nothing.

$(LAYOUT_DIR)/route_fixes.inputs: FORCE $(LAYOUT_DIR)/route.inputs
	$(call stamp,$(LAYOUT_DIR)/route.inputs closure/route_fixes.tcl,)

$(LAYOUT_DIR)/route_fixes.done: override TOOL_THREADS = $(LAYOUT_THREADS)

$(LAYOUT_DIR)/route_fixes.done: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route_fixes.inputs
	@echo "layout: route fixes"
	@$(PNR) closure/route_fixes.tcl > $(LAYOUT_DIR)/route_fixes.log 2>&1 || \
	  { tail -30 $(LAYOUT_DIR)/route_fixes.log; exit 1; }
	@grep -E '^(inverters|markers|route fixes|slew):' $(LAYOUT_DIR)/route_fixes.log
	@touch $@

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route_fixes.done
