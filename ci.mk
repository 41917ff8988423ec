# Continuous integration: `make ci` runs on every landing
#
# The steps that share no build output run side by side: the reference
# model, the benches of each level, and the layouts; once the layouts stand,
# equivalence, the early checks, the release's benches and the project's
# checks. CI_JOBS cores go to each sign-off run and CI_PARALLEL steps run at
# once; at the defaults the machine's 15 cores carry two sign-off runs and a
# layout run.
CI_OUT = build/ci
CI_JOBS ?= 4
CI_PARALLEL ?= 4

.PHONY: ci ci-model ci-function ci-function-tile ci-function-top ci-layout ci-flow ci-after-flow \
    ci-rec-function ci-early ci-equivalence ci-checks ci-grade ci-grade-early
ci:
	$(MAKE) --no-print-directory -j $(CI_PARALLEL) ci-model ci-function ci-layout

# Reference model self-checks, and the committed cases against their generator
ci-model:
	python3 model/test_model.py

# Benches on the RTL, mutants and coverage, at both levels
ci-function: ci-function-tile ci-function-top
ci-function-tile:
	signoff run signoff/ddb_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tile_function
ci-function-top:
	signoff run signoff/ddb_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function

# The layouts, then every step that reads them, side by side; the 1.50 GHz
# grade's steps beside the rest
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory -j $(CI_PARALLEL) ci-after-flow
ci-after-flow: ci-rec-function ci-equivalence ci-early ci-checks ci-grade

# Both levels at full size through detailed routing and the released layout:
# release 1.2's tile, which the top's layout was built on, the released
# tile's own build where it is another (release 1.5's, with its patched RTL
# and threshold recovery), and the top's released layout (release 1.7's
# ERROR response ECO on release 1.6's top, which stands on the ECOs of
# releases 1.5 and 1.3 before it, all built on the way); then the bench copies
# and the patched RTL copies that the releases' benches and checks read
ci-flow:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory tile-final-check
	$(if $(RELEASE_VARIANT_ddb_tile),$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)final)
	$(if $(RELEASE_VARIANT_ddb_tile),$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)check)
	$(if $(RELEASE_VARIANT_ddb_tile),$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)final-check)
	$(MAKE) --no-print-directory top-release
	$(MAKE) --no-print-directory top-check
	$(MAKE) --no-print-directory top-final-check
	$(MAKE) --no-print-directory rec-bench
	$(MAKE) --no-print-directory ahb-bench
	$(MAKE) --no-print-directory error-bench
	$(MAKE) --no-print-directory LEVEL=ddb_top power-sources
	$(MAKE) --no-print-directory LEVEL=ddb_top ahb-sources
	$(MAKE) --no-print-directory LEVEL=ddb_top error-sources

# The 1.50 GHz grade: its tile through detailed routing, and its top's ECO on
# release 1.3's routed top with the register file ECO of release 1.6 and the
# ERROR response ECO of release 1.7 on that, each
# with the flow's checks (no negative slack or
# router violation that signoff/pending does not list); then its early
# checks and both levels' equivalence
ci-grade:
	$(MAKE) --no-print-directory tile-1500-final
	$(MAKE) --no-print-directory tile-1500-check
	$(MAKE) --no-print-directory tile-1500-final-check
	$(MAKE) --no-print-directory LEVEL=ddb_top grade
	$(MAKE) --no-print-directory LEVEL=ddb_top ahb-grade
	$(MAKE) --no-print-directory LEVEL=ddb_top error-grade
	$(MAKE) --no-print-directory GRADE=1500 top-final-check
	$(MAKE) --no-print-directory ci-grade-early
	$(MAKE) --no-print-directory eq-tile-1500 eq-top-1500 eq-top-g16 eq-top-g17
ci-grade-early:
	signoff run signoff/ddb_tile_1500.toml --early build/ddb_tile_1500/place/ddb_tile.def --out $(CI_OUT)/tile_1500_early
	signoff run signoff/ddb_top_1500.toml --early build/ddb_top/g15_start/ddb_top.def --out $(CI_OUT)/top_1500_early

# The release's benches and coverage on the patched RTL; its mutants run in
# the whole sign-off runs, not here
ci-rec-function:
	signoff run signoff/$(RELEASE_CONFIG_ddb_top).toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	    --out $(CI_OUT)/top_release_function

# The last netlist of the flow against the RTL, one proof after the other
# (the top's of releases 1.0 and 1.2 share a folder), even under make -j
ci-equivalence:
	$(MAKE) --no-print-directory -j 1 eq-tile eq-top eq-top-rec eq-tile-r13 eq-top-r13 eq-tile-r15 eq-top-r15 eq-top-r16 eq-top-r17

# Constraints and taps of the placed databases
ci-early:
	signoff run signoff/ddb_tile.toml --early build/ddb_tile/place/ddb_tile.def --out $(CI_OUT)/tile_early
	signoff run signoff/ddb_top.toml --early build/ddb_top/place/ddb_top.def --out $(CI_OUT)/top_early
	signoff run signoff/ddb_tile_r15.toml --early build/ddb_tile_r15/place/ddb_tile.def --out $(CI_OUT)/tile_r15_early
	signoff run signoff/ddb_top_r15.toml --early build/ddb_top/r15_start/ddb_top.def --out $(CI_OUT)/top_r15_early

# The project's own checks of what sign-off does not measure, side by side
# where they share no output; a failing check passes CI only while
# signoff/pending lists it
CHECK_LOGS = ddb_tile_utilization ddb_top_utilization slvt_share ddb_tile_hold_buffer_area \
    ddb_top_hold_buffer_area array_clock_slow array_clock_fast array_timing_slow array_timing_fast \
    neighbour_nets reset_4state_tile_rtl reset_4state_tile_netlist reset_4state_top_rtl \
    reset_4state_top_netlist ddb_tile_scan_chains ddb_tile_scan_shift ddb_top_scan_chains ddb_top_scan_shift \
    frozen_mesh $(if $(filter r13_final,$(RELEASE_STAGE_ddb_top)),held_layout) $(if $(RELEASE_VARIANT_ddb_tile),chain_sets) \
    $(if $(filter g15_final r15_final g16_final r16_final g17_final r17_final,$(RELEASE_STAGE_ddb_top)),macro_places)
ci-checks:
	rm -f $(addprefix build/checks/,$(addsuffix .log,$(CHECK_LOGS)))
	-$(MAKE) --no-print-directory -k -j $(CI_PARALLEL) checks CHECK_TIMEOUT=3600
	python3 flow/pending_gate.py $(addprefix build/checks/,$(addsuffix .log,$(CHECK_LOGS)))

# Sign-off: every level from its sources to its released layout, GDS, pin
# order and (for the top) bump sources, the sign-off command on each, tile
# first, then equivalence and the project's checks, and the release's own
# checks of rec_ready (its fan-out and margins on the top's sign-off
# extraction, scan shift and the four-state reset on the ECO'd netlist and
# the patched RTL). The released tile is the build that
# RELEASE_VARIANT_ddb_tile names, judged by its own configuration; release
# 1.2's tile is built too, since the top's layout was built on it. The top's
# released layout is RELEASE_STAGE_ddb_top, judged by RELEASE_CONFIG_ddb_top.
# GRADE=1500 signs off the 1.50 GHz grade in the same way. Every step after
# the layouts runs even when one before it fails (make -k), and the target
# fails if any did. SIGNOFF_FLAGS takes --release. Each recipe line is either
# a sub-make or a command, never both, so that make -n signoff runs nothing.
SIGNOFF_FLAGS ?=
RELEASE_TILE_CONFIG = ddb_tile$(if $(RELEASE_VARIANT_ddb_tile),_$(RELEASE_VARIANT_ddb_tile))
RELEASE_EQ = $(if $(RELEASE_VARIANT_ddb_tile),eq-tile-$(RELEASE_VARIANT_ddb_tile) $(or $(RELEASE_EQ_TOP),eq-top-$(RELEASE_VARIANT_ddb_tile)),eq-tile eq-top-rec)
SIGNOFF_STEPS = signoff-tile signoff-top signoff-equivalence signoff-checks signoff-rec-checks
.PHONY: signoff signoff-layouts $(SIGNOFF_STEPS)
signoff:
	$(MAKE) --no-print-directory signoff-layouts
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)
	@echo "make signoff: every step passed"
signoff-layouts:
	$(MAKE) --no-print-directory tile-release tile-gds tile-pins
	$(if $(RELEASE_VARIANT_ddb_tile),$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)release \
	    $(TILE_RELEASE_TARGET)gds $(TILE_RELEASE_TARGET)pins $(TILE_RELEASE_TARGET)abstract)
	$(MAKE) --no-print-directory top-release top-gds top-pins top-bumps
	$(MAKE) --no-print-directory rec-bench
	$(MAKE) --no-print-directory ahb-bench
	$(MAKE) --no-print-directory error-bench
	$(if $(filter r15_final,$(RELEASE_STAGE_ddb_top)),$(MAKE) --no-print-directory LEVEL=ddb_top power-synth)
	$(if $(filter r16_final g16_final,$(RELEASE_STAGE_ddb_top)),$(MAKE) --no-print-directory LEVEL=ddb_top ahb-synth)
	$(if $(filter r17_final g17_final,$(RELEASE_STAGE_ddb_top)),$(MAKE) --no-print-directory LEVEL=ddb_top error-synth)
signoff-tile:
	signoff run signoff/$(RELEASE_TILE_CONFIG).toml $(SIGNOFF_FLAGS)
signoff-top:
	signoff run signoff/$(RELEASE_CONFIG_ddb_top).toml $(SIGNOFF_FLAGS)
signoff-equivalence:
	$(MAKE) --no-print-directory $(RELEASE_EQ)
signoff-checks:
	$(MAKE) --no-print-directory -k checks
signoff-rec-checks:
	$(MAKE) --no-print-directory LEVEL=ddb_top rec-checks
