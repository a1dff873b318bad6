# Views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast

# The sign-off runs that judged the layouts, with the workload activity of
# their power checks and the top's timing of the functional mode
HANDOFF_TILE_REPORT ?= build/signoff/rne_tile/report.json
HANDOFF_TOP_REPORT ?= build/signoff/rne_top/report.json
HANDOFF_TILE_ACTIVITY ?= $(dir $(HANDOFF_TILE_REPORT))activity/activity.tcl
HANDOFF_TOP_ACTIVITY ?= $(dir $(HANDOFF_TOP_REPORT))activity/activity.tcl
HANDOFF_TOP_TIMING ?= $(dir $(HANDOFF_TOP_REPORT))timing/func

# Port slacks of the top's view may differ from the sign-off's by this
# much, in ps (derivation in the run record of the hand-off views)
HANDOFF_TOLERANCE := 25

TOP_VIEWS := $(HANDOFF_DIR)/rne_top.lef $(HANDOFF_DIR)/rne_top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rne_top_$(corner).lib)
HANDOFF_SDC := $(foreach level,rne_tile rne_top,$(foreach mode,func shift,$(level)_$(mode).sdc))
HANDOFF_COPIES := rne_tile.gds rne_top.gds rne_tile.lef rne_tile.v $(foreach corner,$(HANDOFF_CORNERS),rne_tile_$(corner).lib) \
  rne_tile.spef rne_top.spef $(HANDOFF_SDC)

.PHONY: top-views handoff handoff-check
top-views: $(TOP_VIEWS)

# The views come from the databases as they stand, which the sign-off
# judged, and never rebuild them. Each stamp holds the hashes of its inputs
# and changes only with their content.
.PRECIOUS: $(HANDOFF_WORK)/stamps/%.sha256
$(HANDOFF_WORK)/stamps/%.sha256: FORCE
	$(call content_stamp,$@,$(HANDOFF_STAMP_$*),$*)

HANDOFF_STAMP_top_views := $(TOP_DIR)/final.odb $(TOP_DIR)/final.sdc $(TOP_DIR)/routed.spef $(TOP_FLOW_SDC) \
  $(TILE_VIEWS) flow/rne_top/views.tcl flow/rne_top/timing_view.tcl flow/rne_top/setup.tcl flow/settings/rne_top.tcl

$(HANDOFF_DIR)/rne_top.lef: $(HANDOFF_WORK)/stamps/top_views.sha256
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: top abstract and netlist, log in $(HANDOFF_WORK)/logs/views.log"
	@LAYOUT_DIR=$(TOP_DIR) LAYOUT_VIEW_DIR=$(HANDOFF_DIR) LAYOUT_SDC=$(TOP_FLOW_SDC) \
	  $(LAYOUT_RUN) flow/rne_top/views.tcl > $(HANDOFF_WORK)/logs/views.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/views.log; exit 1; }

$(HANDOFF_DIR)/rne_top.v: $(HANDOFF_DIR)/rne_top.lef ;

# Each corner's timing model from a session that loads that corner alone
$(HANDOFF_DIR)/rne_top_%.lib: $(HANDOFF_WORK)/stamps/top_views.sha256
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: top timing model at $*, log in $(HANDOFF_WORK)/logs/timing_view_$*.log"
	@LAYOUT_VIEW_CORNER=$* LAYOUT_SDC=$(TOP_FLOW_SDC) LAYOUT_DIR=$(TOP_DIR) LAYOUT_VIEW_DIR=$(HANDOFF_DIR) \
	  $(LAYOUT_RUN) flow/rne_top/timing_view.tcl > $(HANDOFF_WORK)/logs/timing_view_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/timing_view_$*.log; exit 1; }

# Copy the tile's views, both GDS, parasitics and constraints
HANDOFF_STAMP_copies := $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds $(TILE_VIEWS) $(TILE_DIR)/routed.spef \
  $(TOP_DIR)/routed.spef $(addprefix constraints/,$(HANDOFF_SDC))

$(HANDOFF_WORK)/copied: $(HANDOFF_WORK)/stamps/copies.sha256
	@echo "handoff: copying GDS, the tile's views, parasitics and constraints"
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/rne_tile.gds
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/rne_top.gds
	cp $(TILE_VIEWS) $(HANDOFF_DIR)/
	cp $(TILE_DIR)/routed.spef $(HANDOFF_DIR)/rne_tile.spef
	cp $(TOP_DIR)/routed.spef $(HANDOFF_DIR)/rne_top.spef
	cp $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)/
	@touch $@

# Scan chains of the final netlists, through the tiles' segments
HANDOFF_TILE_SEGMENTS := $(foreach side,e w,$(foreach bit,0 1 2 3 4 5 6 7,--block-chain scan_in_$(side)[$(bit)]:scan_out_$(side)[$(bit)]))

$(HANDOFF_DIR)/rne_top.scan: $(HANDOFF_DIR)/rne_top.v $(HANDOFF_WORK)/copied scripts/handoff/scan_description.py scripts/checks/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)/logs
	$(PYTHON) scripts/handoff/scan_description.py --top rne_top --block rne_tile \
	  --netlist $(HANDOFF_DIR)/rne_top.v --netlist $(HANDOFF_DIR)/rne_tile.v \
	  $(HANDOFF_TILE_SEGMENTS) --chains 21 --out $@ > $(HANDOFF_WORK)/logs/scan.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/scan.log; exit 1; }
	@grep '^scan: chain\|^scan: PASS' $(HANDOFF_WORK)/logs/scan.log

# Power at the workload, typical corner, with the activity that each
# level's sign-off run measured
HANDOFF_STAMP_power_rne_tile := $(TILE_DIR)/final.odb $(TILE_DIR)/routed.spef $(TILE_FLOW_SDC) $(HANDOFF_TILE_ACTIVITY) scripts/handoff/power.tcl
HANDOFF_STAMP_power_rne_top := $(TOP_DIR)/final.odb $(TOP_DIR)/routed.spef $(TOP_FLOW_SDC) $(TILE_VIEWS) $(HANDOFF_TOP_ACTIVITY) scripts/handoff/power.tcl

$(HANDOFF_WORK)/power_%.tsv: $(HANDOFF_WORK)/stamps/power_%.sha256
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: power of $* at the workload, log in $(HANDOFF_WORK)/logs/power_$*.log"
	@POWER_LEVEL=$* POWER_ACTIVITY=$(if $(filter rne_tile,$*),$(HANDOFF_TILE_ACTIVITY),$(HANDOFF_TOP_ACTIVITY)) POWER_OUT=$@ \
	  LAYOUT_DIR=$(if $(filter rne_tile,$*),$(TILE_DIR),$(TOP_DIR)) \
	  $(LAYOUT_RUN) scripts/handoff/power.tcl > $(HANDOFF_WORK)/logs/power_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/power_$*.log; exit 1; }
	@grep '^power:' $(HANDOFF_WORK)/logs/power_$*.log

$(HANDOFF_DIR)/rne_top_power.txt: $(HANDOFF_WORK)/power_rne_tile.tsv $(HANDOFF_WORK)/power_rne_top.tsv scripts/handoff/power_table.py
	$(PYTHON) scripts/handoff/power_table.py --top $(HANDOFF_WORK)/power_rne_top.tsv --tile $(HANDOFF_WORK)/power_rne_tile.tsv \
	  --note "rne_top power at the workload in mW, typical corner (TT), routed parasitics of the flow" \
	  --note "activity: $(HANDOFF_TOP_ACTIVITY) for the top, $(HANDOFF_TILE_ACTIVITY) for each tile" \
	  --note "SRAM power is what the kit's Liberty gives, an estimate" --out $@

# Clock insertion to the port registers at each corner
HANDOFF_STAMP_clocks := $(TOP_DIR)/final.odb $(TOP_DIR)/routed.spef $(TOP_FLOW_SDC) $(TILE_VIEWS) scripts/handoff/clock_figures.tcl

$(HANDOFF_WORK)/clock_%.txt: $(HANDOFF_WORK)/stamps/clocks.sha256
	@mkdir -p $(HANDOFF_WORK)/logs
	@CLOCK_CORNER=$* CLOCK_OUT=$@ LAYOUT_DIR=$(TOP_DIR) \
	  $(LAYOUT_RUN) scripts/handoff/clock_figures.tcl > $(HANDOFF_WORK)/logs/clock_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/clock_$*.log; exit 1; }
	@grep '^clock:' $(HANDOFF_WORK)/logs/clock_$*.log

$(HANDOFF_DIR)/rne_top_clocks.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).txt)
	@{ echo "# rne_top clock arrival at the rising edge in ps, early and late with 5% derates, routed parasitics of the flow"; \
	  echo "# all: every register of the clock, the mean of which the port budgets count from; port: registers on port paths"; \
	  printf 'corner\tclock\tregisters\tcount\tearly_mean\tlate_mean\tmean\tmin\tmax\tskew\n'; cat $^; } > $@

# Check of the top's views against each other and the sign-off run
HANDOFF_CHECK := $(HANDOFF_WORK)/check

# The check's exit status is kept beside its figures, so that the manifest
# can list a failed check before the target fails on it
$(HANDOFF_CHECK)/status: $(TOP_VIEWS) $(HANDOFF_WORK)/copied $(HANDOFF_DIR)/rne_top_clocks.txt \
  scripts/handoff/check_views.py scripts/handoff/port_timing.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $@ $(HANDOFF_CHECK)/figures.txt
	$(PYTHON) scripts/handoff/check_views.py --lef $(HANDOFF_DIR)/rne_top.lef --netlist $(HANDOFF_DIR)/rne_top.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/rne_top_$(corner).lib) \
	  --gds $(HANDOFF_DIR)/rne_top.gds --merged rne_tile --clocks $(HANDOFF_DIR)/rne_top_clocks.txt \
	  --sdc $(TOP_FLOW_SDC) --signoff-timing $(HANDOFF_TOP_TIMING) --tolerance $(HANDOFF_TOLERANCE) \
	  --timer "$(LAYOUT_RUN)" --port-script scripts/handoff/port_timing.tcl --work $(HANDOFF_CHECK) \
	  --figures $(HANDOFF_CHECK)/figures.txt; echo $$? > $@

$(HANDOFF_CHECK)/passed: $(HANDOFF_CHECK)/status
	@rm -f $@
	@if [ "$$(cat $<)" != 0 ]; then echo "handoff: the views' check failed (status $$(cat $<)), see $(HANDOFF_CHECK)/figures.txt"; exit 1; fi
	@touch $@

handoff-check: $(HANDOFF_CHECK)/passed

# Each file with the run that judged it and, where that run hashed it, the
# path it had there
HANDOFF_MANIFEST := rne_tile.gds=rne_tile=$(TILE_DIR)/final.gds rne_tile.v=rne_tile rne_tile.spef=rne_tile \
  $(foreach file,rne_tile.lef $(foreach corner,$(HANDOFF_CORNERS),rne_tile_$(corner).lib),$(file)=rne_top=$(TILE_DIR)/$(file)) \
  rne_top.gds=rne_top=$(TOP_DIR)/final.gds rne_top.lef=rne_top rne_top.v=rne_top rne_top.spef=rne_top \
  $(foreach corner,$(HANDOFF_CORNERS),rne_top_$(corner).lib=rne_top) \
  $(foreach file,$(HANDOFF_SDC),$(file)=$(firstword $(subst _, ,$(file)))_$(word 2,$(subst _, ,$(file)))=constraints/$(file)) \
  rne_top.scan=rne_top rne_top_power.txt=rne_top rne_top_clocks.txt=rne_top

# Collect everything, list each file with the run that judged it and the
# views' check, and fail last if that check failed
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_CHECK)/status $(HANDOFF_DIR)/rne_top.scan $(HANDOFF_DIR)/rne_top_power.txt FORCE
	$(PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) $(addprefix --file ,$(HANDOFF_MANIFEST)) \
	  --report rne_tile=$(HANDOFF_TILE_REPORT) --report rne_top=$(HANDOFF_TOP_REPORT) \
	  --check $(HANDOFF_CHECK)/figures.txt --out $@
	@echo "handoff: $@"

handoff: $(HANDOFF_DIR)/manifest.txt
	@$(MAKE) --no-print-directory $(HANDOFF_CHECK)/passed
