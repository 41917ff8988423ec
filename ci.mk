# Continuous integration: `make ci` runs on every landing
CI_OUT = build/ci
CI_JOBS ?= 4

.PHONY: ci ci-model ci-function ci-flow ci-early ci-equivalence ci-checks
ci: ci-model ci-function ci-flow ci-equivalence ci-early ci-checks

# Reference model self-checks, and the committed cases against their generator
ci-model:
	python3 model/test_model.py

# Benches on the RTL, mutants and coverage, at both levels
ci-function:
	signoff run signoff/ddb_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function
	signoff run signoff/ddb_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function

# Both levels at full size through detailed routing and the final stage
ci-flow:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-check

# The last netlist of the flow against the RTL
ci-equivalence:
	$(MAKE) --no-print-directory eq-tile eq-top

# Constraints and taps of the placed databases
ci-early:
	signoff run signoff/ddb_tile.toml --early build/ddb_tile/place/ddb_tile.def --out $(CI_OUT)/tile_early
	signoff run signoff/ddb_top.toml --early build/ddb_top/place/ddb_top.def --out $(CI_OUT)/top_early

# The project's own checks of what sign-off does not measure
ci-checks:
	$(MAKE) --no-print-directory checks
