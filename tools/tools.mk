# Synthesis and equivalence recipes

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck

# Run-time copies of the kit's slow-corner Liberty, LVT first
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RUN_LIB_DIR := $(SYNTH_DIR)/lib
CELL_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
CELL_LIB_NAMES := $(foreach flavour,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),asap7sc7p5t_$(subst %,$(flavour),$(group)).lib))
CELL_LIBS := $(addprefix $(RUN_LIB_DIR)/,$(CELL_LIB_NAMES))
MACRO_LIBS := $(addprefix $(RUN_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x28.lib)
kit_sources = $(wildcard $(foreach name,$(1),$(KIT_LIB_DIR)/$(name) $(KIT_LIB_DIR)/$(name).gz))
KIT_CELL_SOURCES := $(call kit_sources,$(CELL_LIB_NAMES))
KIT_MACRO_SOURCES := $(call kit_sources,$(notdir $(MACRO_LIBS)))

$(RUN_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(RUN_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Tool versions, so that an update counts as a changed input
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -n 1)

# Tile synthesis
TILE_SYNTH := $(SYNTH_DIR)/rne_tile
TILE_SYNTH_WORDS := top rne_tile out $(TILE_SYNTH) sdc $(TILE_SDC) threads $(THREADS)

$(TILE_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(KIT_CELL_SOURCES),$(GATESYN_VERSION) $(TILE_SYNTH_WORDS))

$(TILE_SYNTH)/synth.v: $(TILE_SYNTH)/inputs.sha256 | $(CELL_LIBS)
	@echo "synth: rne_tile, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl $(TILE_SYNTH_WORDS) files "$(TILE_RTL)" libs "$(CELL_LIBS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|synth: threshold' $(@D)/synth.log
	@echo "synth: worst register groups in $(@D)/register_groups.txt, their paths in $(@D)/group_paths.txt"

# Tile synthesis with its units kept as modules of their own, for the area
# breakdown by unit; the layout never reads this netlist
TILE_UNITS_SYNTH := $(SYNTH_DIR)/rne_tile_units
TILE_UNITS := rne_result_buffer rne_sample_buffer rne_weight_regs rne_input_term rne_loop rne_dense rne_sequencer \
  rne_feed_stage rne_return_stage rne_result_sender rne_reset_stage
TILE_UNITS_SYNTH_WORDS := top rne_tile out $(TILE_UNITS_SYNTH) sdc $(TILE_SDC) threads $(THREADS)

$(TILE_UNITS_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(KIT_CELL_SOURCES),$(GATESYN_VERSION) $(TILE_UNITS_SYNTH_WORDS) keep $(TILE_UNITS))

$(TILE_UNITS_SYNTH)/synth.v: $(TILE_UNITS_SYNTH)/inputs.sha256 | $(CELL_LIBS)
	@echo "synth: rne_tile with its units kept, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl $(TILE_UNITS_SYNTH_WORDS) files "$(TILE_RTL)" libs "$(CELL_LIBS)" keep "$(TILE_UNITS)" \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|synth: threshold' $(@D)/synth.log

.PHONY: synth-tile-units
synth-tile-units: $(TILE_UNITS_SYNTH)/synth.v

# Top synthesis, with the tile as a black box. The tile's slow view is read
# once the layout has written it; until then its pins get the default budget.
TILE_VIEW ?= build/rne_tile/rne_tile_slow.lib
TOP_BLOCK_LIBS := $(wildcard $(TILE_VIEW))
TOP_SYNTH := $(SYNTH_DIR)/rne_top
# The mask revision's tie cells stay, each open partner included
TOP_DONT_TOUCH := u_registers.u_revision.*
TOP_SYNTH_WORDS := top rne_top out $(TOP_SYNTH) sdc $(TOP_SDC) blackboxes rne_tile dont_touch $(TOP_DONT_TOUCH) threads $(THREADS)

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_CELL_SOURCES) $(KIT_MACRO_SOURCES) $(TOP_BLOCK_LIBS),$(GATESYN_VERSION) $(TOP_SYNTH_WORDS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256 | $(CELL_LIBS) $(MACRO_LIBS)
	@echo "synth: rne_top, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl $(TOP_SYNTH_WORDS) files "$(TOP_RTL)" libs "$(CELL_LIBS)" \
	  macro_libs "$(MACRO_LIBS) $(TOP_BLOCK_LIBS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|synth: threshold' $(@D)/synth.log
	@echo "synth: worst register groups in $(@D)/register_groups.txt, their paths in $(@D)/group_paths.txt"

# Equivalence of a level's netlist with its RTL. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below.
EQCHECK_WALL ?= 1800

# $(1) level, $(2) RTL, $(3) clocks, $(4) libraries, $(5) black boxes
define eqcheck_level
$(EQCHECK_DIR)/$(1).sha256: FORCE | $(SYNTH_DIR)/$(1)/synth.v
	$$(call content_stamp,$$@,$(SYNTH_DIR)/$(1)/synth.v $(2) tools/eqcheck_job.sh,$(GATESYN_VERSION) $(EQCHECK_VERSION) $(EQCHECK_WALL) $(THREADS) $(5))

$(EQCHECK_DIR)/$(1)/verdict.txt: $(EQCHECK_DIR)/$(1).sha256
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "eqcheck: reference of $(1)"
	@$(GATESYN) ref --top $(1) $$(addprefix --lib ,$(4)) $$(addprefix --blackbox ,$(5)) -o $$(@D)/in/ref.v \
	  --findings $$(@D)/in/ref.findings $(2) > $$(@D)/ref.log 2>&1 || { tail -n 20 $$(@D)/ref.log; exit 1; }
	@cp $(SYNTH_DIR)/$(1)/synth.v $$(@D)/in/net.v
	@cp -r $(SYNTH_DIR)/$(1)/stages $$(@D)/in/stages
	@sh tools/eqcheck_job.sh $$(@D) $(1) "$(3)" $(EQCHECK_WALL) $(THREADS) $(4)
	@echo "eqcheck: $(1), log in $$(@D)/eqcheck.out"
	@cd $$$$(realpath $$(@D)) && { time -p $(EQCHECK) --config job.yaml; } > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out; grep -h '^real' eqcheck.out; \
	  if [ $$$$status -ne 0 ]; then echo "eqcheck: exit $$$$status, which is no pass"; exit 1; fi; \
	  grep -h 'Verdict' eqcheck.out > verdict.txt
endef

TILE_EQUIV := $(EQCHECK_DIR)/rne_tile
TOP_EQUIV := $(EQCHECK_DIR)/rne_top
$(eval $(call eqcheck_level,rne_tile,$(TILE_RTL),clk,$(CELL_LIBS),))
$(eval $(call eqcheck_level,rne_top,$(TOP_RTL),clk reg_clk,$(CELL_LIBS) $(MACRO_LIBS),rne_tile))
