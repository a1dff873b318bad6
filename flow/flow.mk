# Layout of the tile and the top

include tools/layout.mk

OPENROAD ?= openroad
TIME ?= /usr/bin/time

TILE_DIR := build/rne_tile
TILE_NETLIST ?= build/synth/rne_tile/synth.v
TILE_FLOW_SDC ?= constraints/rne_tile_func.sdc
FLOW_LIB := flow/lib/setup.tcl flow/lib/stages.tcl
TILE_FLOW := $(FLOW_LIB) flow/settings/rne_tile.tcl flow/rne_tile/setup.tcl

# Run one stage of a level into its build folder, with time and memory
# $(1) level, $(2) script, $(3) netlist, $(4) constraints, $(5) stage
define layout_stage
	@mkdir -p build/$(1)/logs
	@echo "layout: $(1) $(2), log in build/$(1)/logs/$(2).log"
	@LAYOUT_NETLIST=$(3) LAYOUT_SDC=$(4) LAYOUT_DIR=build/$(1) \
	  $(TIME) -f 'layout: $(1) $(2) took %e s, %M kB' -o build/$(1)/logs/$(2).time \
	  $(LAYOUT_RUN) flow/$(1)/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
	@cat build/$(1)/logs/$(2).time
	@if [ -f build/$(1)/reports/$(5).rpt ]; then grep -v '^$$' build/$(1)/reports/$(5).rpt; fi
endef

.PHONY: tile-floorplan tile-pdn tile-place tile-cts tile-route tile-final tile-views tile-check tile-image tile-routed-image
.PHONY: top-floorplan top-pdn top-place top-check top-image

tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-place: $(TILE_DIR)/placed.odb
tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/routed.odb
tile-final: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds

$(TILE_DIR)/floorplan.odb: $(TILE_NETLIST) $(TILE_FLOW_SDC) $(TILE_FLOW) flow/rne_tile/floorplan.tcl scripts/scan/swap_flops.tcl
	$(call layout_stage,rne_tile,floorplan,$(TILE_NETLIST),$(TILE_FLOW_SDC),floorplan)

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/floorplan.odb flow/rne_tile/pdn.tcl
	$(call layout_stage,rne_tile,pdn,$(TILE_NETLIST),$(TILE_FLOW_SDC),pdn)

$(TILE_DIR)/placed.odb: $(TILE_DIR)/pdn.odb flow/rne_tile/place.tcl flow/lib/spares.tcl scripts/scan/stitch_chains.tcl scripts/scan/swap_flops.tcl
	$(call layout_stage,rne_tile,place,$(TILE_NETLIST),$(TILE_FLOW_SDC),placed)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/placed.odb flow/rne_tile/cts.tcl
	$(call layout_stage,rne_tile,cts,$(TILE_NETLIST),$(TILE_FLOW_SDC),cts)

$(TILE_DIR)/routed.odb: $(TILE_DIR)/cts.odb flow/rne_tile/route.tcl
	$(call layout_stage,rne_tile,route,$(TILE_NETLIST),$(TILE_FLOW_SDC),routed)

$(TILE_DIR)/final.odb: $(TILE_DIR)/routed.odb flow/rne_tile/final.tcl
	$(call layout_stage,rne_tile,final,$(TILE_NETLIST),$(TILE_FLOW_SDC),final)

# Stream the final DEF with the kit's cell layouts
TILE_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TILE_GDS_LEFS := $(TILE_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(TILE_KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach tag,L R SL,$(TILE_KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def scripts/gds/merge.py
	@echo "gds: $@, log in $@.log"
	@$(TIME) -f 'gds: $@ took %e s, %M kB' klayout -zz -rd def_file=$(TILE_DIR)/final.def -rd out_file=$@ \
	  -rd layer_tech=$(TILE_KIT_DIR)/KLayout/asap7.lyt -rd pin_datatype=251 \
	  -rd lef_files="$(TILE_GDS_LEFS)" -rd cell_gds="$(TILE_CELL_GDS)" \
	  -r scripts/gds/merge.py > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

# Each stage writes its DEF and constraints beside the database
$(TILE_DIR)/%.def $(TILE_DIR)/%.sdc: $(TILE_DIR)/%.odb ;
$(TILE_DIR)/routed.spef: $(TILE_DIR)/routed.odb ;

# Views for the top: abstract and netlist, and a timing model per corner
# from a session that loads that corner alone
TILE_VIEW_STAGE ?= routed
TILE_VIEWS := $(TILE_DIR)/rne_tile.lef $(TILE_DIR)/rne_tile.v $(foreach corner,slow typical fast,$(TILE_DIR)/rne_tile_$(corner).lib)
tile-views: $(TILE_VIEWS)

$(TILE_DIR)/rne_tile.lef: export LAYOUT_VIEW_STAGE = $(TILE_VIEW_STAGE)
$(TILE_DIR)/rne_tile.lef: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/rne_tile/views.tcl
	$(call layout_stage,rne_tile,views,$(TILE_NETLIST),$(TILE_FLOW_SDC),views)

$(TILE_DIR)/rne_tile.v: $(TILE_DIR)/rne_tile.lef ;

$(TILE_DIR)/rne_tile_%.lib: $(TILE_DIR)/routed.spef flow/rne_tile/timing_view.tcl $(TILE_FLOW_SDC)
	@mkdir -p $(TILE_DIR)/logs
	LAYOUT_VIEW_CORNER=$* LAYOUT_SDC=$(TILE_FLOW_SDC) LAYOUT_DIR=$(TILE_DIR) \
	  $(LAYOUT_RUN) flow/rne_tile/timing_view.tcl > $(TILE_DIR)/logs/timing_view_$*.log 2>&1 \
	  || { tail -n 30 $(TILE_DIR)/logs/timing_view_$*.log; exit 1; }

# Floorplan and scan targets on the floorplan and the placed design
tile-check: $(TILE_DIR)/floorplan.def $(TILE_DIR)/placed.def scripts/checks/floorplan_targets.tcl
	CHECK_LEVEL=rne_tile CHECK_STAGE=floorplan CHECK_DEF=$(TILE_DIR)/floorplan.def \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_targets.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0
	CHECK_LEVEL=rne_tile CHECK_STAGE=placed CHECK_DEF=$(TILE_DIR)/placed.def \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_targets.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0

# Pictures, drawn from the DEF by OpenROAD's renderer
define layout_image
	@mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(3)" PICTURE_FILE=$(2) PICTURE_WIDTH=$(4) \
	  PICTURE_AREA="$(5)" PICTURE_CELLS_ONLY=$(if $(6),1,0) PICTURE_ONLY='$(7)' \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(1).image.log 2>&1 || { tail -n 20 $(1).image.log; exit 1; }
endef

tile-image: $(TILE_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TILE_DIR)/placed.def,doc/images/rne_tile_placed.png,,400)

tile-routed-image: $(TILE_DIR)/final.def flow/lib/picture.tcl
	$(call layout_image,$(TILE_DIR)/final.def,doc/images/rne_tile_routed.png,,400)

# Top, on the tile's views
TOP_DIR := build/rne_top
TOP_NETLIST ?= build/synth/rne_top/synth.v
TOP_FLOW_SDC ?= constraints/rne_top_func.sdc
TOP_FLOW := $(FLOW_LIB) flow/settings/rne_top.tcl flow/rne_top/setup.tcl

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_FLOW) $(TILE_VIEWS) flow/rne_top/floorplan.tcl scripts/scan/swap_flops.tcl
	$(call layout_stage,rne_top,floorplan,$(TOP_NETLIST),$(TOP_FLOW_SDC),floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/rne_top/pdn.tcl
	$(call layout_stage,rne_top,pdn,$(TOP_NETLIST),$(TOP_FLOW_SDC),pdn)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/pdn.odb flow/rne_top/place.tcl flow/lib/spares.tcl scripts/scan/stitch_chains.tcl scripts/scan/swap_flops.tcl scripts/clock/array_tree.tcl
	$(call layout_stage,rne_top,place,$(TOP_NETLIST),$(TOP_FLOW_SDC),placed)

$(TOP_DIR)/%.def $(TOP_DIR)/%.sdc: $(TOP_DIR)/%.odb ;

TOP_LEFS := $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) $(TILE_DIR)/rne_tile.lef

top-check: $(TOP_DIR)/floorplan.def $(TOP_DIR)/placed.def scripts/checks/floorplan_targets.tcl
	CHECK_LEVEL=rne_top CHECK_STAGE=floorplan CHECK_DEF=$(TOP_DIR)/floorplan.def CHECK_LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_targets.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0
	CHECK_LEVEL=rne_top CHECK_STAGE=placed CHECK_DEF=$(TOP_DIR)/placed.def CHECK_LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_targets.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0

top-image: $(TOP_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TOP_DIR)/placed.def,doc/images/rne_top_placed.png,$(TOP_LEFS),1000)

# Top clock trees, routing, fill and GDS
.PHONY: top-cts top-route top-final top-gds top-bumps top-clock top-ir top-routed-image top-strip-image top-sram-inputs
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb flow/rne_top/cts.tcl scripts/clock/array_tree.tcl scripts/clock/lockups.tcl
	$(call layout_stage,rne_top,cts,$(TOP_NETLIST),$(TOP_FLOW_SDC),cts)

# Global route alone, to judge a layout before the detailed router runs
.PHONY: top-global-route
top-global-route: $(TOP_DIR)/global.odb

$(TOP_DIR)/global.odb: $(TOP_DIR)/cts.odb flow/rne_top/global_route.tcl
	$(call layout_stage,rne_top,global_route,$(TOP_NETLIST),$(TOP_FLOW_SDC),global)

$(TOP_DIR)/detailed.odb: $(TOP_DIR)/cts.odb flow/rne_top/route.tcl
	$(call layout_stage,rne_top,route,$(TOP_NETLIST),$(TOP_FLOW_SDC),detailed)

$(TOP_DIR)/detailed.spef: $(TOP_DIR)/detailed.odb ;

# Delay the strip and the chain ends once more on the extracted wires
$(TOP_DIR)/routed.odb: $(TOP_DIR)/detailed.odb flow/rne_top/balance.tcl scripts/clock/array_tree.tcl
	$(call layout_stage,rne_top,balance,$(TOP_NETLIST),$(TOP_FLOW_SDC),routed)

$(TOP_DIR)/routed.spef: $(TOP_DIR)/routed.odb ;

$(TOP_DIR)/final.odb: $(TOP_DIR)/routed.odb flow/rne_top/final.tcl
	$(call layout_stage,rne_top,final,$(TOP_NETLIST),$(TOP_FLOW_SDC),final)

# Stream the final DEF with the kit's cell layouts and the tile's GDS; the
# SRAMs have no layout in the kit and stay empty cells
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(TOP_KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(TOP_LEFS)
TOP_CELL_GDS := $(foreach tag,L R SL,$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TILE_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/rne_top/gds.py $(TILE_DIR)/final.gds
	@echo "gds: $@, log in $@.log"
	@$(TIME) -f 'gds: $@ took %e s, %M kB' klayout -zz -rd def_file=$(TOP_DIR)/final.def -rd out_file=$@ \
	  -rd layer_tech=$(TOP_KIT_DIR)/KLayout/asap7.lyt -rd pin_datatype=251 -rd allow_empty='fakeram.*' \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  -r flow/rne_top/gds.py > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

# Bump feed points for the IR check, generated from the final DEF. The
# sign-off reads the committed copy, and compares it with the built one.
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/final.def scripts/power/bump_sources.py
	$(PYTHON) scripts/power/bump_sources.py --def $(TOP_DIR)/final.def --toml $@ --vsrc $(TOP_DIR)/bumps

top-bumps: $(TOP_DIR)/bumps.toml
	@cmp -s $< signoff/rne_top.bumps.toml || { cp $< signoff/rne_top.bumps.toml; echo "bumps: signoff/rne_top.bumps.toml renewed"; }

# Array clock leaves and skew at each corner, on the routed wires
top-clock: $(foreach corner,slow typical fast,$(TOP_DIR)/reports/clock_$(corner).rpt)

$(TOP_DIR)/reports/clock_%.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/routed.spef flow/rne_top/clock_report.tcl
	LAYOUT_VIEW_CORNER=$* LAYOUT_SDC=$(TOP_FLOW_SDC) LAYOUT_DIR=$(TOP_DIR) \
	  $(LAYOUT_RUN) flow/rne_top/clock_report.tcl > $(TOP_DIR)/logs/clock_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/clock_$*.log; exit 1; }
	@grep '^clock:' $(TOP_DIR)/logs/clock_$*.log

# The flow's own IR drop over the bump pads, with the tile's power estimated
top-ir: $(TOP_DIR)/reports/ir.rpt

$(TOP_DIR)/reports/ir.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/routed.spef $(TOP_DIR)/bumps.toml flow/rne_top/ir.tcl
	LAYOUT_SDC=$(TOP_FLOW_SDC) LAYOUT_DIR=$(TOP_DIR) $(LAYOUT_RUN) flow/rne_top/ir.tcl > $(TOP_DIR)/logs/ir.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/ir.log; exit 1; }
	@grep 'Net  \|Worstcase IR\|Percentage' $@

top-routed-image: $(TOP_DIR)/final.def flow/lib/picture.tcl
	$(call layout_image,$(TOP_DIR)/final.def,doc/images/rne_top_routed.png,$(TOP_LEFS),1000)

# How far each SRAM input's driver stands from its pin in the final layout
top-sram-inputs: $(TOP_DIR)/reports/sram_inputs.rpt
$(TOP_DIR)/reports/sram_inputs.rpt: $(TOP_DIR)/final.odb scripts/reports/sram_selects.tcl
	@REPORT_ODB=$(TOP_DIR)/final.odb REPORT_BESIDE_UM=5 REPORT_FILE=$@ \
	  REPORT_MEMORIES="fakeram_256x64 fakeram_256x128 fakeram7_64x28" \
	  $(LAYOUT_RUN) scripts/reports/sram_selects.tcl > $(TOP_DIR)/logs/sram_inputs.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/sram_inputs.log; exit 1; }
	@cat $@

# The strip's west 60 um as placed: the SRAM column, the selects beside its
# pins, the memory test unit's band and the register logic
top-strip-image: $(TOP_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TOP_DIR)/placed.def,doc/images/rne_top_strip_placed.png,$(TOP_LEFS),300,0 0 60 270,1)

# Wiring in the strip's west 40 um and along each SRAM's pin edge, from a
# routed database; give REGION_ODB and REGION_REPORT to read another layout
.PHONY: top-region-wiring top-congestion-image
REGION_ODB ?= $(TOP_DIR)/final.odb
REGION_REPORT ?= $(TOP_DIR)/reports/region_wiring.rpt
REGION_BOX ?=
top-region-wiring:
	@mkdir -p $(dir $(REGION_REPORT))
	@REGION_ODB=$(REGION_ODB) REGION_REPORT=$(REGION_REPORT) REGION_BOX="$(REGION_BOX)" REGION_EDGE_UM="2 10" \
	  REGION_MEMORIES="fakeram_256x64 fakeram_256x128 fakeram7_64x28" REGION_MIN_HPWL_UM=1 REGION_WORST=15 \
	  $(LAYOUT_RUN) scripts/reports/region_wiring.tcl > $(REGION_REPORT:.rpt=.log) 2>&1 \
	  || { tail -n 20 $(REGION_REPORT:.rpt=.log); exit 1; }
	@cat $(REGION_REPORT)

# Global-route usage of the strip's west 60 um, listed per gcell and drawn as a
# heat map over the global route's DEF; CONGESTION_AREA crops the picture
CONGESTION_DIR ?= $(TOP_DIR)
CONGESTION_LEFS ?= $(TOP_LEFS)
CONGESTION_IMAGE ?= doc/images/rne_top_global_congestion.png
CONGESTION_AREA ?=
CONGESTION_WIDTH ?= 400
top-congestion-image:
	@mkdir -p $(CONGESTION_DIR)/reports $(CONGESTION_DIR)/logs $(dir $(CONGESTION_IMAGE))
	@height=$$(awk '$$1 == "die_height_um" {print $$2}' $(CONGESTION_DIR)/outline.txt); \
	  test -n "$$height" || { echo "congestion: no die height in $(CONGESTION_DIR)/outline.txt"; exit 1; }; \
	  GCELL_ODB=$(CONGESTION_DIR)/global.odb GCELL_REPORT=$(CONGESTION_DIR)/reports/gcell_usage.txt \
	  GCELL_BOX="0 0 60 $$height" $(LAYOUT_RUN) scripts/reports/gcell_usage.tcl \
	  > $(CONGESTION_DIR)/logs/gcell_usage.log 2>&1 || { tail -n 20 $(CONGESTION_DIR)/logs/gcell_usage.log; exit 1; }; \
	  grep '^gcell usage' $(CONGESTION_DIR)/logs/gcell_usage.log; \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CONGESTION_DIR)/global.def PICTURE_LEFS="$(CONGESTION_LEFS)" \
	  PICTURE_GCELLS=$(CONGESTION_DIR)/reports/gcell_usage.txt PICTURE_AREA="$(if $(CONGESTION_AREA),$(CONGESTION_AREA),0 0 60 $$height)" \
	  PICTURE_WIDTH=$(CONGESTION_WIDTH) PICTURE_FILE=$(CONGESTION_IMAGE) \
	  $(OPENROAD) -no_init -exit scripts/reports/congestion_picture.tcl > $(CONGESTION_DIR)/logs/congestion_picture.log 2>&1 \
	  || { tail -n 20 $(CONGESTION_DIR)/logs/congestion_picture.log; exit 1; }
	@grep '^congestion picture' $(CONGESTION_DIR)/logs/congestion_picture.log

CI_TARGETS += tile-check top-check

# The spare islands alone, as placed in the tile and the top's strip
.PHONY: tile-spares-image top-spares-image
tile-spares-image: $(TILE_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TILE_DIR)/placed.def,doc/images/rne_tile_spares.png,,300,,1,spare_*)

top-spares-image: $(TOP_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TOP_DIR)/placed.def,doc/images/rne_top_spares.png,$(TOP_LEFS),300,0 0 60 270,1,spare_*)
