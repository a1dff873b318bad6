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
	@grep -v '^$$' build/$(1)/reports/$(5).rpt
endef

.PHONY: tile-floorplan tile-pdn tile-place tile-cts tile-route tile-views tile-check tile-image

tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-place: $(TILE_DIR)/placed.odb
tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/routed.odb

$(TILE_DIR)/floorplan.odb: $(TILE_NETLIST) $(TILE_FLOW_SDC) $(TILE_FLOW) flow/rne_tile/floorplan.tcl scripts/scan/swap_flops.tcl
	$(call layout_stage,rne_tile,floorplan,$(TILE_NETLIST),$(TILE_FLOW_SDC),floorplan)

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/floorplan.odb flow/rne_tile/pdn.tcl
	$(call layout_stage,rne_tile,pdn,$(TILE_NETLIST),$(TILE_FLOW_SDC),pdn)

$(TILE_DIR)/placed.odb: $(TILE_DIR)/pdn.odb flow/rne_tile/place.tcl scripts/scan/stitch_chains.tcl
	$(call layout_stage,rne_tile,place,$(TILE_NETLIST),$(TILE_FLOW_SDC),placed)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/placed.odb flow/rne_tile/cts.tcl
	$(call layout_stage,rne_tile,cts,$(TILE_NETLIST),$(TILE_FLOW_SDC),cts)

$(TILE_DIR)/routed.odb: $(TILE_DIR)/cts.odb flow/rne_tile/route.tcl
	$(call layout_stage,rne_tile,route,$(TILE_NETLIST),$(TILE_FLOW_SDC),routed)

# Each stage writes its DEF and constraints beside the database
$(TILE_DIR)/%.def $(TILE_DIR)/%.sdc: $(TILE_DIR)/%.odb ;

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
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(1).image.log 2>&1 || { tail -n 20 $(1).image.log; exit 1; }
endef

tile-image: $(TILE_DIR)/placed.def flow/lib/picture.tcl
	$(call layout_image,$(TILE_DIR)/placed.def,doc/images/rne_tile_placed.png,,400)

CI_TARGETS += tile-check
