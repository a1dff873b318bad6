# Layout of the memory test change on the routed release 1.0 top

ECO_DIR := build/rne_top_eco
ECO_FLOW := $(FLOW_LIB) flow/settings/rne_top.tcl flow/rne_top/setup.tcl flow/rne_top_eco/clock.tcl \
  scripts/clock/array_tree.tcl scripts/scan/stitch_chains.tcl scripts/scan/swap_flops.tcl \
  flow/rne_top_eco/held.tcl

.PHONY: eco-route eco-gds eco-routed-image
eco-route: $(ECO_DIR)/final.odb $(ECO_DIR)/routed.spef
eco-gds: $(ECO_DIR)/final.gds

# The unit's cells and nets, as the layout change reads them
$(ECO_DIR)/unit_cells.tcl: build/eco/synth/rne_memory_test/synth.v scripts/eco/netlist_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco/netlist_cells.py $< --module rne_memory_test --tcl $@

# Place the unit, make the edits, stitch scan, branch the clock, repair
# and route the changed nets, from the final release 1.0 database
$(ECO_DIR)/eco_detailed.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/unit_cells.tcl $(ECO_FLOW) flow/rne_top_eco/eco.tcl
	$(call layout_stage,rne_top_eco,eco,$(TOP_NETLIST),$(TOP_FLOW_SDC),eco_detailed)

$(ECO_DIR)/eco_detailed.spef: $(ECO_DIR)/eco_detailed.odb ;

# Release 1.0's clock arrivals on its extracted wires, which the branches
# below the chain-end leaf are brought back to
$(ECO_DIR)/start_clock.tcl: $(TOP_DIR)/final.odb $(TOP_DIR)/routed.spef $(ECO_FLOW) flow/rne_top_eco/start.tcl
	$(call layout_stage,rne_top_eco,start,$(TOP_NETLIST),$(TOP_FLOW_SDC),start)

# Balance the clock branches again on the extracted wires
$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/eco_detailed.odb $(ECO_DIR)/start_clock.tcl flow/rne_top_eco/balance.tcl flow/rne_top_eco/clock.tcl flow/rne_top_eco/held.tcl
	$(call layout_stage,rne_top_eco,balance,$(TOP_NETLIST),$(TOP_FLOW_SDC),eco_routed)

$(ECO_DIR)/eco_routed.spef: $(ECO_DIR)/eco_routed.odb ;

# Fill every gap in the rows
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_routed.odb flow/rne_top_eco/final.tcl
	$(call layout_stage,rne_top_eco,final,$(TOP_NETLIST),$(TOP_FLOW_SDC),final)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;

# Stream the final DEF with the kit's cell layouts and the tile's GDS, as
# release 1.0's top is streamed
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/rne_top/gds.py $(TILE_DIR)/final.gds
	@echo "gds: $@, log in $@.log"
	@$(TIME) -f 'gds: $@ took %e s, %M kB' klayout -zz -rd def_file=$(ECO_DIR)/final.def -rd out_file=$@ \
	  -rd layer_tech=$(TOP_KIT_DIR)/KLayout/asap7.lyt -rd pin_datatype=251 -rd allow_empty='fakeram.*' \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  -r flow/rne_top/gds.py > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

# Picture of the routed change
eco-routed-image: $(ECO_DIR)/final.def flow/lib/picture.tcl
	$(call layout_image,$(ECO_DIR)/final.def,doc/images/rne_top_eco_routed.png,$(TOP_LEFS),1000)

# Parasitics of the routed change under the name that the views expect
$(ECO_DIR)/routed.spef: $(ECO_DIR)/eco_routed.spef
	cp $< $@
