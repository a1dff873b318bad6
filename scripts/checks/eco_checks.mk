# Own checks on the memory test change

# The changed top as it stands, its patched sources and synthesized netlist,
# and the whole sign-off report that gives its hold alone
ECO_CHECKS_DIR ?= build/checks-eco
ECO_CHECK_LAYOUT ?= build/rne_top_eco
ECO_CHECK_SPEF ?= $(ECO_CHECK_LAYOUT)/eco_routed.spef
ECO_CHECK_SYNTH ?= build/eco/synth/rne_top/synth.v
ECO_CHECK_RTL ?= build/eco/src/rtl
ECO_SIGNOFF_REPORT ?= build/signoff/rne_top_eco/report.json

# The change keeps release 1.0's floorplan, so its floorplan targets are
# judged there
ECO_CHECK_FLOORPLAN ?= build/rne_top/floorplan.def

# Release 1.0's routed top, against which the change is measured
CLOCK_SHIFT_BASE_ODB ?= build/rne_top/final.odb
CLOCK_SHIFT_BASE_SPEF ?= build/rne_top/routed.spef
CLOCK_SHIFT_MAX_PS := 5

ECO_OWN_CHECKS := flat_timing pin_alignment cell_mix utilization scan_shift scan_targets xprop clock_shift

.PHONY: own-checks-eco
own-checks-eco: eco-src
	@$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_CHECKS_DIR) OWN_CHECKS="$(ECO_OWN_CHECKS)" \
	  CHECK_TOP_DIR=$(ECO_CHECK_LAYOUT) CHECK_TOP_SPEF=$(ECO_CHECK_SPEF) CHECK_TOP_FLOORPLAN=$(ECO_CHECK_FLOORPLAN) \
	  CHECK_TOP_REPORT=$(ECO_SIGNOFF_REPORT) CHECK_TOP_SYNTH=$(ECO_CHECK_SYNTH) XPROP_RTL_DIR=$(ECO_CHECK_RTL) \
	  CHECK_FLAT_UNITS="memory_test u_memory_test.*" CHECK_SCAN_TRACE=--keep-going

# Netlist of the release 1.0 top
CLOCK_SHIFT_BASE_NETLIST := $(CHECKS_DIR)/netlists/rne_top_release.v
STAMP_netlist_rne_top_release := $(CLOCK_SHIFT_BASE_ODB) scripts/checks/write_netlist.tcl

$(CLOCK_SHIFT_BASE_NETLIST): $(CHECKS_DIR)/stamps/netlist_rne_top_release.sha256
	@mkdir -p $(@D)
	-NETLIST_DB=$(CLOCK_SHIFT_BASE_ODB) NETLIST_OUT=$@ \
	  $(CHECK_TIMING_RUN) scripts/checks/write_netlist.tcl > $@.log 2>&1 || { rm -f $@; tail -n 3 $@.log; }

# Clock arrival shift at every release 1.0 sink: one session a corner, both
# modes in each
STAMP_clock_shift := $(CLOCK_SHIFT_BASE_NETLIST) $(CLOCK_SHIFT_BASE_SPEF) $(CHECK_TOP_NETLIST) \
  $(sort $(CHECK_TOP_SPEF_slow) $(CHECK_TOP_SPEF_fast)) $(foreach corner,slow fast,$(CHECK_TILE_DIR)/rne_tile_$(corner).lib) \
  constraints/rne_top_func.sdc constraints/rne_top_shift.sdc scripts/checks/clock_shift.tcl flow/settings/rne_top.tcl

$(CHECKS_DIR)/stamps/clock_shift.sha256: | $(CLOCK_SHIFT_BASE_NETLIST) $(CHECK_TOP_NETLIST)

$(CHECKS_DIR)/clock_shift/%.txt: $(CHECKS_DIR)/stamps/clock_shift.sha256
	$(call run_check,$@,clock_shift_$*,$(CHECKS_DIR)/clock_shift/$*.log,shift,\
	  SHIFT_CORNER=$* SHIFT_MAX_PS=$(CLOCK_SHIFT_MAX_PS) SHIFT_FIGURES=$@ SHIFT_REPORT=$(CHECKS_DIR)/clock_shift/$*.rpt \
	  SHIFT_BASE_NETLIST=$(CLOCK_SHIFT_BASE_NETLIST) SHIFT_BASE_SPEF=$(CLOCK_SHIFT_BASE_SPEF) \
	  SHIFT_NETLIST=$(CHECK_TOP_NETLIST) SHIFT_SPEF=$(CHECK_TOP_SPEF_$*) \
	  $(CHECK_TIMING_RUN) scripts/checks/clock_shift.tcl)

$(CHECKS_DIR)/clock_shift.txt: $(CHECKS_DIR)/clock_shift/slow.txt $(CHECKS_DIR)/clock_shift/fast.txt
	@cat $^ > $@
	@echo "check: clock shift figures in $@, worst sinks in $(CHECKS_DIR)/clock_shift/*.rpt"

# Scan targets of the change: the release's chains traced the same way, each
# chain's growth against the scan flops added, the chains of each clock
# balanced, and no plain flop but the reset synchronizers'
STAMP_scan_targets := $(CLOCK_SHIFT_BASE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
  scripts/checks/scan_chains.py scripts/checks/scan_growth.py flow/settings/rne_top.tcl

$(CHECKS_DIR)/stamps/scan_targets.sha256: | $(CLOCK_SHIFT_BASE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

$(CHECKS_DIR)/scan_targets.txt: $(CHECKS_DIR)/stamps/scan_targets.sha256 $(SCAN_DIR)/rne_top.txt
	$(call run_check,$@,scan_targets,$(SCAN_DIR)/targets.log,scan,\
	  $(PYTHON) scripts/checks/scan_chains.py --top rne_top --netlist $(CLOCK_SHIFT_BASE_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	    $(TOP_SCAN_CHAINS) --segments $(SCAN_DIR)/rne_tile.chains --block rne_tile --out $(SCAN_DIR)/rne_top_release.chains \
	  && $(PYTHON) scripts/checks/scan_growth.py --base-chains $(SCAN_DIR)/rne_top_release.chains --chains $(SCAN_DIR)/rne_top.chains \
	    --base-netlist $(CLOCK_SHIFT_BASE_NETLIST) --netlist $(CHECK_TOP_NETLIST) --unchanged 0-15 --balanced 16-19 \
	    --exclude 'u_core_reset.*' --exclude 'u_port_reset.*' --figures $@)
