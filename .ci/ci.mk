# Continuous integration targets

# The mutant draws and coverage, of the release 1.0 top and of the patched
# top, need only the sources and take longest, so they come first and the
# rest runs beside them under make -j.
.PHONY: ci ci-layout
ci: mutants ci-eco-mutants design-tile design-top ci-eco-design ci-eco-memory model-test cases-check ci-layout

# Layout through placement with its target checks (CI_TARGETS, from the
# included files) and equivalence, then the early checks on what the layout
# placed, or on the netlists where it placed nothing. The top's
# synthesis words name the tile's timing view only if it existed when make
# started, so both runs get that list from here; otherwise the early run
# would synthesize the top again with the view that the layout just wrote.
ci-layout:
	@status=0; \
	$(MAKE) --no-print-directory $(CI_TARGETS) equiv-tile equiv-top TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" || status=1; \
	$(MAKE) --no-print-directory early-tile early-top TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" || status=1; \
	exit $$status

# Memory test change: the patched top's bench, its mutant draw and coverage,
# and the memory path march, each on the copy that the patches make
.PHONY: ci-eco-design ci-eco-mutants ci-eco-memory
ci-eco-design: eco-src
	$(SIGNOFF) run signoff/rne_top_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff-rne_top_eco/design

ci-eco-mutants: eco-src
	$(SIGNOFF) run signoff/rne_top_eco.toml --only mutants,coverage -j $(THREADS) --out build/signoff-rne_top_eco/mutants

ci-eco-memory: eco-src
	eco/tests/memory/run.sh
