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

.PHONY: synth-tile synth-top eqcheck-tile early-tile early-top design design-tile design-top ci

synth-tile: $(TILE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v
eqcheck-tile: $(TILE_EQCHECK)/verdict.txt

# Early sign-off on the placed layout where it exists, else on the netlist
TILE_PLACED := build/rne_tile/placed.def
TOP_PLACED := build/rne_top/placed.def
TILE_EARLY := $(if $(wildcard $(TILE_PLACED)),$(TILE_PLACED),$(TILE_SYNTH)/synth.v)
TOP_EARLY := $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_SYNTH)/synth.v)

early-tile: $(TILE_EARLY)
	$(SIGNOFF) run signoff/rne_tile.toml --early $< -j $(THREADS) --out build/signoff-rne_tile/early

early-top: $(TOP_EARLY)
	$(SIGNOFF) run signoff/rne_top.toml --early $< -j $(THREADS) --out build/signoff-rne_top/early

# Design files and bench on the RTL, for both levels
design: design-tile design-top

design-tile:
	$(SIGNOFF) run signoff/rne_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff-rne_tile/design

design-top:
	$(SIGNOFF) run signoff/rne_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff-rne_top/design

# Continuous integration, with what the included files add to CI_TARGETS
ci: design early-tile early-top eqcheck-tile $(CI_TARGETS)
