# RNE block

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

# Sources, as each level's design file lists them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/rne_tile.json)
TOP_RTL := $(call design_files,designs/rne_top.json)

# Constraints that synthesis reads, the functional mode of each level
TILE_SDC := constraints/rne_tile_func.sdc
TOP_SDC := constraints/rne_top_func.sdc

# Rewrite a stamp only when the hash of its inputs and words changes, so that
# a stage reruns on new content and never on a new date alone
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# Synthesis and equivalence
include tools/tools.mk

# Layout and the reference model
-include flow/flow.mk
-include model/model.mk
-include flow/views.mk
include scripts/checks/checks.mk
include tests/unit/unit.mk

.PHONY: synth-tile synth-top equiv-tile equiv-top early-tile early-top design design-tile design-top ci

synth-tile: $(TILE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v
equiv-tile: $(TILE_EQUIV)/verdict.txt
equiv-top: $(TOP_EQUIV)/verdict.txt

# Early sign-off on the placed layout where it exists when the check runs,
# else on the netlist. The layout is not rebuilt here, so that the check
# judges what the flow last placed.
TILE_PLACED := build/rne_tile/placed.def
TOP_PLACED := build/rne_top/placed.def

define early_signoff
	@if [ -f $(2) ]; then judged=$(2); else judged=$(3); fi; \
	  if [ $$judged = $(2) ] && [ $(2) -ot $(3) ]; then echo "early: $(2) is older than $(3)"; fi; \
	  echo "early: $(1) on $$judged"; \
	  $(SIGNOFF) run signoff/$(1).toml --early $$judged -j $(THREADS) --out build/signoff-$(1)/early
endef

early-tile: $(TILE_SYNTH)/synth.v
	$(call early_signoff,rne_tile,$(TILE_PLACED),$(TILE_SYNTH)/synth.v)

early-top: $(TOP_SYNTH)/synth.v
	$(call early_signoff,rne_top,$(TOP_PLACED),$(TOP_SYNTH)/synth.v)

# Tile area by unit and by cell class, from both synthesized netlists and the
# final layout where it exists. The layout is not rebuilt here, and one made
# from another netlist stops the report: give TILE_AREA_DEF= to leave it out.
TILE_AREA_DEF ?= build/rne_tile/final.def
TILE_AREA_REPORT := build/reports/tile_area.txt
.PHONY: tile-area
tile-area: $(TILE_UNITS_SYNTH)/synth.v $(TILE_SYNTH)/synth.v | $(CELL_LIBS)
	@mkdir -p $(dir $(TILE_AREA_REPORT))
	$(PYTHON) scripts/reports/area_breakdown.py $(addprefix --lib ,$(CELL_LIBS)) \
	  --netlist $(TILE_UNITS_SYNTH)/synth.v --netlist $(TILE_SYNTH)/synth.v \
	  $(if $(wildcard $(TILE_AREA_DEF)),--def $(TILE_AREA_DEF) $(addprefix --lef ,$(CHECK_CELL_LEFS))) \
	  --report $(TILE_AREA_REPORT)

# Design files and bench on the RTL, for both levels
design: design-tile design-top

design-tile:
	$(SIGNOFF) run signoff/rne_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff-rne_tile/design

design-top:
	$(SIGNOFF) run signoff/rne_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff-rne_top/design

# The top's testbench with the schedule checks bound in, each run of the
# top's bench description, in a build of its own
.PHONY: bench-schedule
bench-schedule:
	BENCH_BUILD=build/bench/schedule BENCH_JOBS=$(THREADS) tests/bench/run_verilator.sh

# Mutants and coverage of the RTL, through the top's bench, which holds
# every tile
.PHONY: mutants
mutants:
	$(SIGNOFF) run signoff/rne_top.toml --only mutants,coverage -j $(THREADS) --out build/signoff-rne_top/mutants

# Continuous integration: the model, the layout through placement and its
# target checks, the bench, equivalence, the early checks on the placed
# designs, and mutants and coverage, side by side under make -j
include .ci/ci.mk

# Sign-off: every level to GDS, the command on each level in turn, then the
# project's own checks. Each step runs whatever the one before gave, so that
# one failing run still leaves the others' reports; the target fails if any
# of them failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff signoff-tile signoff-top release
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check failed"; fi; exit $$status

signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/rne_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: tile-final tile-views top-final top-gds top-bumps
	$(SIGNOFF) run signoff/rne_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# Release: the sign-off with the release bars, then the views for chip
# integration
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "release: sign-off or the views failed"; fi; exit $$status
