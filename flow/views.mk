# Views of both levels for chip integration

TOP_VIEWS := $(TOP_DIR)/rne_top.lef $(TOP_DIR)/rne_top.v $(foreach corner,slow typical fast,$(TOP_DIR)/rne_top_$(corner).lib)
HANDOFF_DIR := build/handoff

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)

$(TOP_DIR)/rne_top.lef: $(TOP_DIR)/final.odb flow/rne_top/views.tcl
	$(call layout_stage,rne_top,views,$(TOP_NETLIST),$(TOP_FLOW_SDC),views)

$(TOP_DIR)/rne_top.v: $(TOP_DIR)/rne_top.lef ;

$(TOP_DIR)/rne_top_%.lib: $(TOP_DIR)/final.odb flow/rne_top/timing_view.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(TOP_DIR)/logs
	LAYOUT_VIEW_CORNER=$* LAYOUT_SDC=$(TOP_FLOW_SDC) LAYOUT_DIR=$(TOP_DIR) \
	  $(LAYOUT_RUN) flow/rne_top/timing_view.tcl > $(TOP_DIR)/logs/timing_view_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/timing_view_$*.log; exit 1; }

# Collect GDS, LEF, Liberty, netlists, parasitics and constraints
handoff: tile-final tile-views top-gds top-views
	@mkdir -p $(HANDOFF_DIR)
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/rne_tile.gds
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/rne_top.gds
	cp $(TILE_VIEWS) $(TOP_VIEWS) $(HANDOFF_DIR)/
	cp $(TILE_DIR)/routed.spef $(HANDOFF_DIR)/rne_tile.spef
	cp $(TOP_DIR)/routed.spef $(HANDOFF_DIR)/rne_top.spef
	cp constraints/rne_tile_func.sdc constraints/rne_tile_shift.sdc constraints/rne_top_func.sdc constraints/rne_top_shift.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
