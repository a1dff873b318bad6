# Project's own checks

include tools/checks.mk

CHECKS_DIR := build/checks
OPENROAD ?= openroad
CHECK_KIT_DIR := $(FLOW_HOME)/platforms/asap7

# Final layouts of both levels, as the flow writes them
CHECK_TILE_DIR ?= build/rne_tile
CHECK_TOP_DIR ?= build/rne_top
CHECK_TILE_ODB ?= $(CHECK_TILE_DIR)/final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_DIR)/final.odb
CHECK_TILE_DEF ?= $(CHECK_TILE_DIR)/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/final.def
CHECK_TILE_LEF ?= $(CHECK_TILE_DIR)/rne_tile.lef
CHECK_TILE_FLOORPLAN ?= $(CHECK_TILE_DIR)/floorplan.def
CHECK_TOP_FLOORPLAN ?= $(CHECK_TOP_DIR)/floorplan.def

# The kit's extraction has one corner, so the slow and the fast sessions
# read the same parasitics until the flow writes one file a corner
CHECK_TILE_SPEF ?= $(CHECK_TILE_DIR)/routed.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/routed.spef
CHECK_TILE_SPEF_slow ?= $(CHECK_TILE_SPEF)
CHECK_TILE_SPEF_fast ?= $(CHECK_TILE_SPEF)
CHECK_TOP_SPEF_slow ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP_SPEF)

# Each level's whole sign-off report, for its hold alone
CHECK_TILE_REPORT ?= build/signoff/rne_tile/report.json
CHECK_TOP_REPORT ?= build/signoff/rne_top/report.json

# Netlists written from the final databases, without physical cells
CHECK_TILE_NETLIST ?= $(CHECKS_DIR)/netlists/rne_tile.v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/netlists/rne_top.v
CHECK_TILE_SYNTH ?= build/synth/rne_tile/synth.v
CHECK_TOP_SYNTH ?= build/synth/rne_top/synth.v

CHECK_CELL_LEFS := $(foreach tag,L R SL,$(CHECK_KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CHECK_MEMORY_LEFS := $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(CHECK_KIT_DIR)/lef/$(memory).lef)

OWN_CHECKS := flat_timing pin_alignment cell_mix utilization scan_shift xprop spares revision
OWN_CHECK_FILES := $(foreach name,$(OWN_CHECKS),$(CHECKS_DIR)/$(name).txt)

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Run every check, then list each figure and fail on any miss
own-checks: $(OWN_CHECK_FILES)
	@$(PYTHON) scripts/checks/misses.py --pending signoff/pending $(OWN_CHECK_FILES)

$(foreach name,$(OWN_CHECKS),$(eval check-$(name): $(CHECKS_DIR)/$(name).txt))

# The checks judge the layouts as they stand and never rebuild them, so
# their inputs are no prerequisites. Each check's stamp holds the hashes of
# its inputs and changes only with their content, or when one appears or
# goes.
.PHONY: FORCE
.PRECIOUS: $(CHECKS_DIR)/stamps/%.sha256 $(CHECKS_DIR)/netlists/%.v
$(CHECKS_DIR)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(STAMP_$*); do if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one check with its progress on the terminal and its output in a log,
# and keep its figures. A check that ends without a figure, or fails without
# naming a miss, gets a miss of its own, so that nothing passes unread.
# $(1) figures, $(2) key, $(3) log, $(4) progress prefix, $(5) command
define run_check
	@mkdir -p $(dir $(1)) $(dir $(3))
	@rm -f $(1)
	@echo "check: $(2), log in $(3)"
	@set -o pipefail; { $(5); } 2>&1 | tee $(3) | grep --line-buffered '^$(4): '; status=$${PIPESTATUS[0]}; \
	  if [ ! -s $(1) ]; then printf '%s\tFAIL\t%s\n' '$(2)' "no figure written (exit $$status), see $(3)" >> $(1); fi; \
	  if [ $$status -ne 0 ] && ! grep -q '	FAIL	' $(1); then \
	    printf '%s\tFAIL\t%s\n' '$(2)' "exit $$status with no miss named, see $(3)" >> $(1); fi; true
endef

# Run a testbench the same way, and take its last verdict line as the figure
# $(1) figures, $(2) key, $(3) log, $(4) progress prefix, $(5) command
define run_bench
	@mkdir -p $(dir $(1)) $(dir $(3))
	@rm -f $(1)
	@echo "check: $(2), log in $(3)"
	@set -o pipefail; { $(5); } 2>&1 | tee $(3) | grep --line-buffered '^$(4): '; status=$${PIPESTATUS[0]}; \
	  line=$$(grep -h '^$(4): \(PASS\|FAIL\) ' $(3) | tail -n 1); \
	  if [ -z "$$line" ]; then printf '%s\tFAIL\t%s\n' '$(2)' "no verdict (exit $$status), see $(3)" > $(1); \
	  else echo "$$line" | sed 's/^$(4): \(PASS\|FAIL\) \(.*\)$$/$(2)\t\1\t\2/' > $(1); fi; \
	  if [ $$status -ne 0 ] && ! grep -q '	FAIL	' $(1); then \
	    printf '%s\tFAIL\t%s\n' '$(2)' "exit $$status after its verdict, see $(3)" >> $(1); fi; true
endef

# Netlists of the final databases. A missing database leaves no netlist,
# which the checks that read it report.
STAMP_netlist_rne_tile := $(CHECK_TILE_ODB) scripts/checks/write_netlist.tcl
STAMP_netlist_rne_top := $(CHECK_TOP_ODB) scripts/checks/write_netlist.tcl

$(CHECKS_DIR)/netlists/%.v: $(CHECKS_DIR)/stamps/netlist_%.sha256
	@mkdir -p $(@D)
	-NETLIST_DB=$(if $(filter rne_tile,$*),$(CHECK_TILE_ODB),$(CHECK_TOP_ODB)) NETLIST_OUT=$@ \
	  $(CHECK_TIMING_RUN) scripts/checks/write_netlist.tcl > $@.log 2>&1 || { rm -f $@; tail -n 3 $@.log; }

# Flat timing of the array: one session a corner and mode. Each pair of
# CHECK_FLAT_UNITS (class name and instance pattern) adds a class of the
# paths from or to that unit's sequential cells.
FLAT_SESSIONS := slow_func slow_shift fast_func fast_shift
CHECK_FLAT_UNITS ?=
STAMP_flat_timing := $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(sort $(foreach corner,slow fast,$(CHECK_TILE_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner)))) \
  constraints/rne_top_func.sdc constraints/rne_top_shift.sdc scripts/checks/flat_timing.tcl flow/settings/rne_top.tcl \
  flow/settings/rne_tile.tcl $(CHECK_TILE_REPORT) $(CHECK_TOP_REPORT)

# Hash the netlists once they are written
$(CHECKS_DIR)/stamps/flat_timing.sha256 $(CHECKS_DIR)/stamps/scan_rne_top.sha256: | $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
$(CHECKS_DIR)/stamps/scan_rne_tile.sha256: | $(CHECK_TILE_NETLIST)

$(CHECKS_DIR)/flat_timing/%.txt: $(CHECKS_DIR)/stamps/flat_timing.sha256
	$(call run_check,$@,flat_timing_$*,$(CHECKS_DIR)/flat_timing/$*.log,flat,\
	  FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_FIGURES=$@ \
	  FLAT_REPORT=$(CHECKS_DIR)/flat_timing/$*.rpt FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(word 1,$(subst _, ,$*))) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF_$(word 1,$(subst _, ,$*))) \
	  FLAT_TILE_REPORT=$(CHECK_TILE_REPORT) FLAT_TOP_REPORT=$(CHECK_TOP_REPORT) FLAT_UNIT_CLASSES="$(CHECK_FLAT_UNITS)" \
	  $(CHECK_TIMING_RUN) scripts/checks/flat_timing.tcl)

# A miss of the inputs stands once, however many sessions saw it
$(CHECKS_DIR)/flat_timing.txt: $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing/$(session).txt)
	@awk -F '\t' '!seen[$$0]++' $^ > $@
	@echo "check: flat timing figures in $@, hop tables in $(CHECKS_DIR)/flat_timing/*.rpt"

# Chain pins across the channels, from the top's final DEF
STAMP_pin_alignment := $(CHECK_TOP_DEF) $(CHECK_TILE_LEF) scripts/checks/pin_alignment.tcl flow/settings/rne_tile.tcl

$(CHECKS_DIR)/pin_alignment.txt: $(CHECKS_DIR)/stamps/pin_alignment.sha256
	$(call run_check,$@,pin_alignment,$(CHECKS_DIR)/pin_alignment.log,pins,\
	  PINS_TOP_DEF=$(CHECK_TOP_DEF) PINS_TILE_LEF=$(CHECK_TILE_LEF) PINS_FIGURES=$@ \
	  PINS_REPORT=$(CHECKS_DIR)/pin_alignment.rpt $(OPENROAD) -no_init -no_splash -exit scripts/checks/pin_alignment.tcl)

# Hold buffer area and SLVT share at each level, from the final DEFs
CELL_MIX_LEFS := $(CHECK_CELL_LEFS) $(CHECK_MEMORY_LEFS) $(CHECK_TILE_LEF)

STAMP_cell_mix_rne_tile := $(CHECK_TILE_DEF) scripts/checks/cell_mix.py
STAMP_cell_mix_rne_top := $(CHECK_TOP_DEF) $(CHECK_TILE_LEF) scripts/checks/cell_mix.py

$(CHECKS_DIR)/cell_mix/%.txt: $(CHECKS_DIR)/stamps/cell_mix_%.sha256
	$(call run_check,$@,cell_mix_$*,$(CHECKS_DIR)/cell_mix/$*.log,cells,\
	  $(PYTHON) scripts/checks/cell_mix.py --level $* --def $(if $(filter rne_tile,$*),$(CHECK_TILE_DEF),$(CHECK_TOP_DEF)) \
	  $(addprefix --lef ,$(CELL_MIX_LEFS)) --figures $@ --report $(CHECKS_DIR)/cell_mix/$*.rpt)

$(CHECKS_DIR)/cell_mix.txt: $(CHECKS_DIR)/cell_mix/rne_tile.txt $(CHECKS_DIR)/cell_mix/rne_top.txt
	@cat $^ > $@

# Utilization at the floorplan, as the floorplan target check measures it
# with every flop at its scan version's area; only its utilization and
# scan flop lines are taken here, and any miss of the macros, so that an
# SRAM gap under the minimum fails the own checks as it fails CI
STAMP_utilization_rne_tile := $(CHECK_TILE_FLOORPLAN) scripts/checks/floorplan_targets.tcl flow/settings/rne_tile.tcl
STAMP_utilization_rne_top := $(CHECK_TOP_FLOORPLAN) $(CHECK_TILE_LEF) scripts/checks/floorplan_targets.tcl flow/settings/rne_top.tcl

$(CHECKS_DIR)/utilization/%.txt: $(CHECKS_DIR)/stamps/utilization_%.sha256
	$(call run_check,$@,utilization_$*,$(CHECKS_DIR)/utilization/$*.log,check,\
	  CHECK_LEVEL=$* CHECK_STAGE=floorplan CHECK_DEF=$(if $(filter rne_tile,$*),$(CHECK_TILE_FLOORPLAN),$(CHECK_TOP_FLOORPLAN)) \
	  CHECK_LEFS="$(if $(filter rne_top,$*),$(CHECK_MEMORY_LEFS) $(CHECK_TILE_LEF))" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/checks/floorplan_targets.tcl; \
	  grep -h '^check: \(pass\|FAIL\) utilization\|^check: FAIL scan: .* at the floorplan\|^check: FAIL macros: ' $(CHECKS_DIR)/utilization/$*.log \
	    | sed 's/^check: pass /utilization_$*\tPASS\t/; s/^check: FAIL /utilization_$*\tFAIL\t/' > $@)

$(CHECKS_DIR)/utilization.txt: $(CHECKS_DIR)/utilization/rne_tile.txt $(CHECKS_DIR)/utilization/rne_top.txt
	@cat $^ > $@

# Scan shift through every chain of the final netlists, with run-time
# copies of the kit's cell models: the kit gives RVT alone, so the
# LVT and SLVT cells are copies with their names, and the UDPs stay in the
# RVT files alone. Each flop's output gets 100 ps, because the clock tree
# and the clock gates are zero-delay in simulation, so a flop behind more of
# them would take its neighbour's new value in the same edge.
CHECK_CELL_MODELS_DIR := $(CHECKS_DIR)/cells
CHECK_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
CHECK_CELL_MODELS := $(foreach flavor,R L SL,$(foreach group,$(CHECK_CELL_GROUPS),$(CHECK_CELL_MODELS_DIR)/$(group)_$(flavor).v))

$(CHECK_CELL_MODELS_DIR)/%_R.v: $(CHECK_KIT_DIR)/verilog/stdcell/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed 's/^\tbuf (\(QN\|Q\), /\tbuf #0.1 (\1, /' $< > $@

$(CHECK_CELL_MODELS_DIR)/%_L.v: $(CHECK_CELL_MODELS_DIR)/%_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_CELL_MODELS_DIR)/%_SL.v: $(CHECK_CELL_MODELS_DIR)/%_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) -Itests/scan
TILE_SCAN_CHAINS := $(foreach side,e w,$(foreach bit,0 1 2 3 4 5 6 7,--chain scan_in_$(side)[$(bit)]:scan_out_$(side)[$(bit)]))
TOP_SCAN_CHAINS := $(foreach chain,$(shell seq 0 20),--chain scan_in[$(chain)]:scan_out[$(chain)])

# --keep-going writes a chain that cannot be traced with length 0, which the
# bench then fails alone while it still shifts the others
CHECK_SCAN_TRACE ?=

STAMP_scan_rne_tile := $(CHECK_TILE_NETLIST) scripts/checks/scan_chains.py tests/scan/tb_scan_tile.sv tests/scan/scan_shift.svh
STAMP_scan_rne_top := $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) scripts/checks/scan_chains.py tests/scan/tb_scan_top.sv \
  tests/scan/scan_shift.svh $(wildcard rtl/models/*.sv)

$(SCAN_DIR)/rne_tile.txt: $(CHECKS_DIR)/stamps/scan_rne_tile.sha256 $(CHECK_CELL_MODELS)
	$(call run_bench,$@,scan_shift_rne_tile,$(SCAN_DIR)/rne_tile.log,scan,\
	  $(PYTHON) scripts/checks/scan_chains.py --top rne_tile --netlist $(CHECK_TILE_NETLIST) $(TILE_SCAN_CHAINS) \
	    --out $(SCAN_DIR)/rne_tile.chains \
	  && echo "scan: building the tile's bench" \
	  && $(SCAN_VERILATOR) --top-module tb_scan_tile -Mdir $(SCAN_DIR)/rne_tile_obj -o tb_scan_tile \
	    $(CHECK_CELL_MODELS) tests/scan/tb_scan_tile.sv $(CHECK_TILE_NETLIST) > $(SCAN_DIR)/rne_tile_build.log 2>&1 \
	  && $(SCAN_DIR)/rne_tile_obj/tb_scan_tile +chains=$(SCAN_DIR)/rne_tile.chains +verilator+rand+reset+2)

# The top's chains pass through the tiles, whose segments the tile's trace
# gives. The top runs in the four-state simulator: Verilator's build of the
# 16 tiles and the strip took over 15 minutes and 10 GB before compiling.
$(SCAN_DIR)/rne_top.txt: $(CHECKS_DIR)/stamps/scan_rne_top.sha256 $(CHECK_CELL_MODELS) $(SCAN_DIR)/rne_tile.txt
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(wildcard rtl/models/*.sv) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	  tests/scan/tb_scan_top.sv > $(SCAN_DIR)/rne_top.f
	$(call run_bench,$@,scan_shift_rne_top,$(SCAN_DIR)/rne_top.log,scan,\
	  $(PYTHON) scripts/checks/scan_chains.py --top rne_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	    $(TOP_SCAN_CHAINS) --segments $(SCAN_DIR)/rne_tile.chains --block rne_tile --out $(SCAN_DIR)/rne_top.chains $(CHECK_SCAN_TRACE) \
	  && $(call check_sim_netlist,$(SCAN_DIR)/rne_top.f,tb_scan_top,tests/scan,+chains=$(SCAN_DIR)/rne_top.chains))

$(CHECKS_DIR)/scan_shift.txt: $(SCAN_DIR)/rne_tile.txt $(SCAN_DIR)/rne_top.txt
	@cat $^ > $@

# Four-state run after both resets and through the memory test mode, on the
# RTL and on the synthesized netlists
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_RTL_DIR ?= rtl
XPROP_RTL := $(shell find $(XPROP_RTL_DIR) -name '*_pkg.sv' | sort) $(shell find $(XPROP_RTL_DIR) -name '*.sv' ! -name '*_pkg.sv' | sort)

$(XPROP_DIR)/rtl.txt: $(XPROP_RTL) tests/xprop/tb_xprop.sv $(CHECK_CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(XPROP_RTL) $(CHECK_CELL_MODELS) tests/xprop/tb_xprop.sv > $(XPROP_DIR)/rtl.f
	$(call run_bench,$@,xprop_rtl,$(XPROP_DIR)/rtl.log,xprop,$(call check_sim,$(XPROP_DIR)/rtl.f,tb_xprop,tests/xprop,))

STAMP_xprop_netlist := $(CHECK_TILE_SYNTH) $(CHECK_TOP_SYNTH) $(wildcard rtl/models/*.sv) tests/xprop/tb_xprop.sv

$(XPROP_DIR)/netlist.txt: $(CHECKS_DIR)/stamps/xprop_netlist.sha256 $(CHECK_CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(wildcard rtl/models/*.sv) $(CHECK_TILE_SYNTH) $(CHECK_TOP_SYNTH) tests/xprop/tb_xprop.sv > $(XPROP_DIR)/netlist.f
	$(call run_bench,$@,xprop_netlist,$(XPROP_DIR)/netlist.log,xprop,\
	  $(call check_sim_netlist,$(XPROP_DIR)/netlist.f,tb_xprop,tests/xprop,))

$(CHECKS_DIR)/xprop.txt: $(XPROP_DIR)/rtl.txt $(XPROP_DIR)/netlist.txt
	@cat $^ > $@

# Spare cells of each level from the final DEFs: kinds, tie nets, spread,
# and an M2 access point free of wires over every open output
CHECK_TECH_LEF := $(CHECK_KIT_DIR)/lef/asap7_tech_1x_201209.lef
SPARES_LEFS := $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_MEMORY_LEFS) $(CHECK_TILE_LEF)

STAMP_spares_rne_tile := $(CHECK_TILE_DEF) $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) scripts/checks/spares.py
STAMP_spares_rne_top := $(CHECK_TOP_DEF) $(SPARES_LEFS) scripts/checks/spares.py

$(CHECKS_DIR)/spares/%.txt: $(CHECKS_DIR)/stamps/spares_%.sha256
	$(call run_check,$@,spares_$*,$(CHECKS_DIR)/spares/$*.log,spares,\
	  $(PYTHON) scripts/checks/spares.py --level $* --routed --def $(if $(filter rne_tile,$*),$(CHECK_TILE_DEF),$(CHECK_TOP_DEF)) \
	  $(addprefix --lef ,$(if $(filter rne_tile,$*),$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS),$(SPARES_LEFS))) \
	  --figures $@ --report $(CHECKS_DIR)/spares/$*.rpt)

$(CHECKS_DIR)/spares.txt: $(CHECKS_DIR)/spares/rne_tile.txt $(CHECKS_DIR)/spares/rne_top.txt
	@cat $^ > $@

# Mask revision field of the top: a driving and an open tie a bit, side by
# side, giving the RTL's value
STAMP_revision := $(CHECK_TOP_DEF) $(SPARES_LEFS) scripts/checks/revision.py scripts/checks/spares.py \
  rtl/top/rne_control_registers.sv

$(CHECKS_DIR)/revision.txt: $(CHECKS_DIR)/stamps/revision.sha256
	$(call run_check,$@,revision_rne_top,$(CHECKS_DIR)/revision.log,revision,\
	  $(PYTHON) scripts/checks/revision.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(SPARES_LEFS)) \
	  --rtl rtl/top/rne_control_registers.sv --figures $@ --report $(CHECKS_DIR)/revision.rpt)
