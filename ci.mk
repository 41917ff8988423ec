# Continuous integration: `make ci` runs on every landing
CI_OUT = build/ci
CI_JOBS ?= 4

.PHONY: ci ci-model ci-function ci-flow ci-rec-function ci-early ci-equivalence ci-checks
ci: ci-model ci-function ci-flow ci-rec-function ci-equivalence ci-early ci-checks

# Reference model self-checks, and the committed cases against their generator
ci-model:
	python3 model/test_model.py

# Benches on the RTL, mutants and coverage, at both levels
ci-function:
	signoff run signoff/ddb_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function
	signoff run signoff/ddb_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function

# Release 1.2's benches and coverage on the patched RTL, once the released
# top (and so the patched copy and its synthesis) is built; its mutants run
# in the whole sign-off runs, not here
ci-rec-function: ci-flow
	$(MAKE) --no-print-directory rec-bench
	signoff run signoff/ddb_top_rec.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/top_rec_function

# Both levels at full size through detailed routing and the released layout
ci-flow:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory tile-final-check
	$(MAKE) --no-print-directory top-release
	$(MAKE) --no-print-directory top-check
	$(MAKE) --no-print-directory top-final-check

# The last netlist of the flow against the RTL
ci-equivalence:
	$(MAKE) --no-print-directory eq-tile eq-top eq-top-rec

# Constraints and taps of the placed databases
ci-early:
	signoff run signoff/ddb_tile.toml --early build/ddb_tile/place/ddb_tile.def --out $(CI_OUT)/tile_early
	signoff run signoff/ddb_top.toml --early build/ddb_top/place/ddb_top.def --out $(CI_OUT)/top_early

# The project's own checks of what sign-off does not measure; a failing check
# passes CI only while signoff/pending lists it
CHECK_LOGS = ddb_tile_utilization ddb_top_utilization slvt_share ddb_tile_hold_buffer_area \
    ddb_top_hold_buffer_area array_clock_slow array_clock_fast array_timing_slow array_timing_fast \
    neighbour_nets reset_4state_tile_rtl reset_4state_tile_netlist reset_4state_top_rtl \
    reset_4state_top_netlist ddb_tile_scan_chains ddb_tile_scan_shift ddb_top_scan_chains ddb_top_scan_shift \
    frozen_mesh
ci-checks:
	rm -f $(addprefix build/checks/,$(addsuffix .log,$(CHECK_LOGS)))
	-$(MAKE) --no-print-directory -k checks CHECK_TIMEOUT=3600
	python3 flow/pending_gate.py $(addprefix build/checks/,$(addsuffix .log,$(CHECK_LOGS)))

# Sign-off: every level from its sources to its released layout, GDS, pin
# order and (for the top) bump sources, the sign-off command on each, tile
# first, then equivalence and the project's checks. The top's released layout
# is release 1.2, the rec_ready ECO on release 1.1's layout (ddb_top_rec.toml),
# proved against the patched RTL; release 1.2's own checks (rec_ready's
# fan-out and margins on that run's extraction, scan shift and the four-state
# reset on the ECO'd netlist and the patched RTL) follow the others. Every
# step after the layouts runs even when one before it fails, and the target
# fails if any did. SIGNOFF_FLAGS takes --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tile-release tile-gds tile-pins
	$(MAKE) --no-print-directory top-release top-gds top-pins top-bumps
	$(MAKE) --no-print-directory rec-bench
	@status=0; \
	signoff run signoff/ddb_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ddb_top_rec.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eq-tile eq-top-rec || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=ddb_top rec-checks || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status
