# Unit benches

UNIT_DIR := build/unit
UNIT_BENCHES := datapath tile top memory port tileports
UNIT_TARGETS := $(addprefix unit-,$(UNIT_BENCHES)) unit-memory-stuck

.PHONY: unit $(UNIT_TARGETS)

unit: $(UNIT_TARGETS)
	@echo "unit: PASS every bench passed and the march failed on its stuck bit"

# Run one bench into its own folder and pass on its own verdict, which each
# run.sh turns into its exit status
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)/$*
	@echo "unit: $* bench, log in $(UNIT_DIR)/$*/bench.log"
	@set -o pipefail; start=$$(date +%s); \
	  tests/unit/$*/run.sh 2>&1 | tee $(UNIT_DIR)/$*/bench.log; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then echo "unit: PASS $* in $$seconds s"; \
	  else echo "unit: FAIL $* (exit $$status) after $$seconds s, see $(UNIT_DIR)/$*/bench.log"; exit 1; fi

# The march must fail on a model with bit 77 of word 133 stuck at 1, and
# fail there: a build fault or a miss at another word does not count.
STUCK_LOG := $(UNIT_DIR)/memory/stuck.log

unit-memory-stuck:
	@mkdir -p $(UNIT_DIR)/memory
	@echo "unit: memory march on a stuck bit, which must fail, log in $(STUCK_LOG)"
	@start=$$(date +%s); \
	  tests/unit/memory/run.sh stuck > $(STUCK_LOG) 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep '^ERROR\|^FAIL\|^PASS' $(STUCK_LOG); \
	  if [ $$status -eq 0 ] || grep -q '^PASS' $(STUCK_LOG); then \
	    echo "unit: FAIL the march passed with a stuck bit after $$seconds s"; exit 1; \
	  elif grep -q '^FAIL: memory path march, [1-9][0-9]* errors' $(STUCK_LOG) \
	    && grep -q 'REORDER\[0\]\[133\]\[2\] read 00002000' $(STUCK_LOG) \
	    && grep -q 'REORDER\[1\]\[133\]\[2\] read 00002000' $(STUCK_LOG) \
	    && ! grep '^ERROR' $(STUCK_LOG) | grep -qv 'REORDER\[[01]\]\[133\]\[2\] read 00002000'; then \
	    echo "unit: PASS the march failed on the stuck bit alone in $$seconds s"; \
	  else \
	    echo "unit: FAIL the stuck run ended (exit $$status) without the march's miss at the stuck bit, see $(STUCK_LOG)"; exit 1; \
	  fi
