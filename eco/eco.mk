# Memory test change, as patches on a copy of the frozen sources

ECO_SRC := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_FROZEN := $(shell find rtl tb -type f | sort)

# Copy the frozen RTL and testbench and apply the patches, whenever the
# content of either changes
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC).sha256: FORCE
	$(call content_stamp,$@,$(ECO_FROZEN) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/applied.txt: $(ECO_SRC).sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@ls $(ECO_PATCHES) > $@
-include flow/eco.mk

# Own checks and the integration views, on the changed top
-include scripts/checks/eco_checks.mk
-include flow/eco_views.mk
