# Views of the changed top for chip integration

ECO_HANDOFF_DIR ?= build/handoff-eco
ECO_HANDOFF_WORK := $(ECO_HANDOFF_DIR)/work
ECO_VIEWS_TOP_DIR ?= $(ECO_DIR)
ECO_SIGNOFF_REPORT ?= build/signoff/rne_top_eco/report.json

# Release 1.0's hand-off, run again by a sub-make on the changed top and its
# own sign-off run. The change's layout rules get the folder's full path
# there, because TOP_DIR takes the relative one and make would otherwise see
# two recipes for its final database, GDS and parasitics.
ECO_HANDOFF_FLAGS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) TOP_DIR=$(ECO_VIEWS_TOP_DIR) \
  HANDOFF_TOP_REPORT=$(ECO_SIGNOFF_REPORT) ECO_DIR=$(abspath $(ECO_DIR)) HANDOFF_CHANGED_TOP=1

.PHONY: handoff-eco eco-top-views eco-abstract-check eco-layout-current
handoff-eco: eco-layout-current eco-abstract-check
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_FLAGS)
	@echo "handoff: release 1.1 views in $(ECO_HANDOFF_DIR), manifest in $(ECO_HANDOFF_DIR)/manifest.txt"

eco-top-views:
	@$(MAKE) --no-print-directory top-views $(ECO_HANDOFF_FLAGS)

# The power and clock sessions open release 1.0's database unless told
# otherwise, so point them at the changed top in the sub-make
ifdef HANDOFF_CHANGED_TOP
$(HANDOFF_WORK)/power_rne_top.tsv: export POWER_DB = $(TOP_DIR)/final.odb
$(HANDOFF_WORK)/power_rne_top.tsv: export POWER_SPEF = $(TOP_DIR)/routed.spef
$(HANDOFF_WORK)/clock_%.txt: export CLOCK_DB = $(TOP_DIR)/final.odb
$(HANDOFF_WORK)/clock_%.txt: export CLOCK_SPEF = $(TOP_DIR)/routed.spef
endif

# The GDS and the parasitics are written by their own steps after the final
# database, and make does not rebuild them here, so stop on either being
# older than what it was made from
eco-layout-current:
	@for pair in final.def:final.gds eco_routed.spef:routed.spef; do \
	  source=$(ECO_VIEWS_TOP_DIR)/$${pair%%:*}; view=$(ECO_VIEWS_TOP_DIR)/$${pair##*:}; \
	  if [ ! -f $$view ] || [ $$source -nt $$view ]; then \
	    echo "handoff: FAIL $$view is missing or older than $$source; write it again first"; exit 1; \
	  fi; \
	  echo "handoff: $$view is not older than $$source"; \
	done

# Abstract of release 1.0's top, written by the same script from its final
# database, which the changed top's abstract must equal in outline, pins and
# blockages
ECO_HANDOFF_BASE := $(ECO_HANDOFF_WORK)/release_1_0

$(ECO_HANDOFF_BASE)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_DIR)/final.odb $(TOP_DIR)/final.sdc flow/rne_top/views.tcl flow/rne_top/setup.tcl flow/settings/rne_top.tcl,release 1.0 abstract)

$(ECO_HANDOFF_BASE)/rne_top.lef: $(ECO_HANDOFF_BASE)/inputs.sha256
	@mkdir -p $(ECO_HANDOFF_WORK)/logs
	@echo "handoff: release 1.0 abstract, log in $(ECO_HANDOFF_WORK)/logs/release_1_0_views.log"
	@LAYOUT_DIR=$(TOP_DIR) LAYOUT_VIEW_DIR=$(ECO_HANDOFF_BASE) LAYOUT_SDC=$(TOP_FLOW_SDC) \
	  $(LAYOUT_RUN) flow/rne_top/views.tcl > $(ECO_HANDOFF_WORK)/logs/release_1_0_views.log 2>&1 \
	  || { tail -n 30 $(ECO_HANDOFF_WORK)/logs/release_1_0_views.log; exit 1; }

eco-abstract-check: eco-top-views $(ECO_HANDOFF_BASE)/rne_top.lef scripts/handoff/compare_abstracts.py
	$(PYTHON) scripts/handoff/compare_abstracts.py --macro rne_top \
	  --reference $(ECO_HANDOFF_BASE)/rne_top.lef --lef $(ECO_HANDOFF_DIR)/rne_top.lef \
	  --figures $(ECO_HANDOFF_WORK)/abstract.txt
