# Router markers at the macro pin edges, cleared between the detailed route
# and the ECO stage (closure/route_markers.tcl). The stage rewrites the
# routed database in place, since the ECO stage opens it by name; without
# markers at a pin edge it changes nothing.

$(LAYOUT_DIR)/route_markers.inputs: FORCE $(LAYOUT_DIR)/route.inputs
	$(call stamp,$(LAYOUT_DIR)/route.inputs closure/route_markers.tcl,)

$(LAYOUT_DIR)/route_markers.done: override TOOL_THREADS = $(LAYOUT_THREADS)

$(LAYOUT_DIR)/route_markers.done: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route_markers.inputs
	@echo "layout: route markers"
	@$(PNR) closure/route_markers.tcl > $(LAYOUT_DIR)/route_markers.log 2>&1 || \
	  { tail -30 $(LAYOUT_DIR)/route_markers.log; exit 1; }
	@grep '^markers:' $(LAYOUT_DIR)/route_markers.log
	@touch $@

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route_markers.done
