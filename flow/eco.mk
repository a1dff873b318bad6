# Layout of the memory test change on the routed release 1.0 top

ECO_DIR := build/rne_top_eco
ECO_FLOW := $(FLOW_LIB) flow/settings/rne_top.tcl flow/rne_top/setup.tcl flow/rne_top_eco/clock.tcl \
  scripts/clock/array_tree.tcl scripts/scan/stitch_chains.tcl scripts/scan/swap_flops.tcl

.PHONY: eco-route
eco-route: $(ECO_DIR)/final.odb

# The unit's cells and nets, as the layout change reads them
$(ECO_DIR)/unit_cells.tcl: build/eco/synth/rne_memory_test/synth.v scripts/eco/netlist_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco/netlist_cells.py $< --module rne_memory_test --tcl $@

# Place the unit, make the edits, stitch scan, branch the clock, repair
# and route the changed nets, from the final release 1.0 database
$(ECO_DIR)/eco_detailed.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/unit_cells.tcl $(ECO_FLOW) flow/rne_top_eco/eco.tcl
	$(call layout_stage,rne_top_eco,eco,$(TOP_NETLIST),$(TOP_FLOW_SDC),eco_detailed)

$(ECO_DIR)/eco_detailed.spef: $(ECO_DIR)/eco_detailed.odb ;

# Fill every gap in the rows
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_detailed.odb flow/rne_top_eco/final.tcl
	$(call layout_stage,rne_top_eco,final,$(TOP_NETLIST),$(TOP_FLOW_SDC),final)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;
