# Unit benches

.PHONY: unit
unit:
	tests/unit/memory/run.sh
