# Synthesis of the memory test change: its new unit alone, for the layout
# change, and the whole patched top, the reference of its equivalence

ECO_SYNTH := build/eco/synth
ECO_UNIT_SYNTH := $(ECO_SYNTH)/rne_memory_test
ECO_UNIT_RTL := $(ECO_SRC)/rtl/common/rne_clock_gate.sv $(ECO_SRC)/rtl/top/rne_memory_test.sv
ECO_UNIT_SDC := constraints/rne_memory_test.sdc
ECO_UNIT_WORDS := top rne_memory_test out $(ECO_UNIT_SYNTH) sdc $(ECO_UNIT_SDC) threads $(THREADS)

.PHONY: synth-eco-unit synth-eco-top
synth-eco-unit: $(ECO_UNIT_SYNTH)/synth.v
synth-eco-top: $(ECO_SYNTH)/rne_top/synth.v

$(ECO_UNIT_SYNTH)/inputs.sha256: FORCE $(ECO_SRC)/applied.txt
	$(call content_stamp,$@,$(ECO_UNIT_RTL) $(ECO_UNIT_SDC) tools/synth.tcl $(KIT_CELL_SOURCES),$(GATESYN_VERSION) $(ECO_UNIT_WORDS))

$(ECO_UNIT_SYNTH)/synth.v: $(ECO_UNIT_SYNTH)/inputs.sha256 | $(CELL_LIBS)
	@echo "synth: rne_memory_test, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl $(ECO_UNIT_WORDS) files "$(ECO_UNIT_RTL)" libs "$(CELL_LIBS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'synth: threshold' $(@D)/synth.log

ECO_TOP_RTL := $(call design_files,eco/rne_top_eco.json)
ECO_TOP_SYNTH := $(ECO_SYNTH)/rne_top
ECO_TOP_WORDS := top rne_top out $(ECO_TOP_SYNTH) sdc $(TOP_SDC) blackboxes rne_tile threads $(THREADS)

$(ECO_TOP_SYNTH)/inputs.sha256: FORCE $(ECO_SRC)/applied.txt
	$(call content_stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_CELL_SOURCES) $(KIT_MACRO_SOURCES) $(TOP_BLOCK_LIBS),$(GATESYN_VERSION) $(ECO_TOP_WORDS))

$(ECO_TOP_SYNTH)/synth.v: $(ECO_TOP_SYNTH)/inputs.sha256 | $(CELL_LIBS) $(MACRO_LIBS)
	@echo "synth: patched rne_top, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl $(ECO_TOP_WORDS) files "$(ECO_TOP_RTL)" libs "$(CELL_LIBS)" \
	  macro_libs "$(MACRO_LIBS) $(TOP_BLOCK_LIBS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|synth: threshold' $(@D)/synth.log
