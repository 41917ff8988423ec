# Project checks of the figures that sign-off does not measure: make check-NAME
# (per level with LEVEL=ddb_tile or LEVEL=ddb_top, or tile-check-NAME and top-check-NAME)

include tools/checks_tools.mk

CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_LEVEL = $(or $(LEVEL),ddb_tile)
CHECK_BUILD ?= $(or $(BUILD_DIR),build/$(CHECK_LEVEL))
# The top's release stage first, then the stages before it
CHECK_STAGES ?= $(RELEASE_STAGE_ddb_top) $(filter-out $(RELEASE_STAGE_ddb_top),rec_final grid_final final eco route cts place)
CHECK_HOLD_STAGES ?= $(RELEASE_STAGE_ddb_top) $(filter-out $(RELEASE_STAGE_ddb_top),rec_final grid_final final eco route cts)
LEVEL_ENV = DESIGN=$(CHECK_LEVEL) CHECK_BUILD=$(CHECK_BUILD) CHECK_STAGES="$(CHECK_STAGES)"

# Runs one check into its log and shows its verdict lines. A run that ends
# without a verdict, by a crash or the time limit, fails, as does one whose
# verdicts hold a FAIL whatever its exit status.
check_command = (mkdir -p $(CHECK_DIR); log=$(CHECK_DIR)/$(1).log; \
	timeout $(CHECK_TIMEOUT) $(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note:) ' $$log; \
	if [ $$status -eq 124 ]; then \
	    echo "FAIL  $(1): timed out after $(CHECK_TIMEOUT) s, see $$log"; exit 1; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL ' $$log; then \
	    echo "FAIL  $(1): stopped with status $$status before its verdict, see $$log"; exit 1; \
	elif ! grep -q '^PASS ' $$log || grep -q '^FAIL ' $$log; then \
	    exit 1; \
	fi)
run_check = @$(call check_command,$(1),$(2))

.PHONY: reset-sources checks check-utilization check-slvt_share check-hold_buffer_area check-array_clock \
    check-array_timing check-neighbour_nets check-reset_4state check-scan_shift check-frozen_mesh \
    check-frozen_mesh_bad_input

checks: check-slvt_share check-array_clock check-array_timing check-neighbour_nets check-reset_4state check-frozen_mesh \
    $(if $(filter r13_final,$(RELEASE_STAGE_ddb_top)),check-held_layout) \
    $(if $(filter g15_final r15_final g16_final r16_final g17_final r17_final,$(RELEASE_STAGE_ddb_top)),check-macro_places)
	@$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)check-utilization $(TILE_RELEASE_TARGET)check-hold_buffer_area \
	    $(TILE_RELEASE_TARGET)check-scan_shift
	@$(MAKE) --no-print-directory top-check-utilization top-check-hold_buffer_area top-check-scan_shift
	$(if $(RELEASE_VARIANT_ddb_tile),@$(MAKE) --no-print-directory check-chain_sets)

# Utilization
check-utilization:
	$(call run_check,$(CHECK_LEVEL)_utilization,env $(LEVEL_ENV) CHECK_MAX_UTILIZATION=$(or $(CHECK_MAX_UTILIZATION),70) \
	    $(PNR_RUN) checks/utilization.tcl)

# Threshold voltage
SLVT_LEVELS ?= ddb_tile=$(TILE_RELEASE_BUILD) ddb_top=build/ddb_top
check-slvt_share:
	$(call run_check,slvt_share,python3 checks/slvt_share.py --limit 28 --stages "$(CHECK_STAGES)" \
	    $(if $(LEVEL),$(LEVEL)=build/$(LEVEL),--chip ddb_top $(SLVT_LEVELS)))

# Hold cells: every instance of the delay-cell masters, and every cell that a
# hold step inserted, by the instance names that the step gives
HOLD_CELL_MASTERS ?= ^HB[0-9]+xp67_ASAP7_75t_(L|SL|R)$$
HOLD_STEPS ?= hold_repair=^hold[0-9]+$$ hold_eco=^eco_hold[0-9]+$$ scan_input_delay=^scan_delay[0-9]+$$ rec_hold=^rec_hold[0-9]+$$
check-hold_buffer_area:
	$(call run_check,$(CHECK_LEVEL)_hold_buffer_area,env $(LEVEL_ENV) CHECK_MAX_HOLD_AREA=$(or $(HOLD_AREA_GOAL),7) \
	    CHECK_HOLD_STAGES="$(CHECK_HOLD_STAGES)" HOLD_CELL_MASTERS='$(HOLD_CELL_MASTERS)' HOLD_STEPS='$(HOLD_STEPS)' \
	    $(PNR_RUN) checks/hold_buffer_area.tcl)

# The hold-cell check on a bad input: delay cells that no hold step named must
# still count, and take the tile over its limit
BAD_HOLD_BUILD = $(CHECK_DIR)/bad_hold
.PHONY: check-hold_cells_bad_input
check-hold_cells_bad_input:
	@mkdir -p $(BAD_HOLD_BUILD)
	@env BAD_BUILD=$(BAD_HOLD_BUILD) $(PNR_RUN) tests/checks/hold_cells_unnamed.tcl > $(BAD_HOLD_BUILD)/build.log 2>&1 || { tail -5 $(BAD_HOLD_BUILD)/build.log; exit 1; }
	@if $(MAKE) --no-print-directory LEVEL=ddb_tile check-hold_buffer_area CHECK_BUILD=$(BAD_HOLD_BUILD) CHECK_STAGES=final; \
	then echo "FAIL  hold-cell check passed on the bad input"; exit 1; \
	else echo "PASS  hold-cell check failed on the bad input, as it must"; fi

# Cell models for gate-level simulation, outside the repository
CELL_MODELS = $(CHECK_DIR)/cells
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v \
    $(CELL_MODELS)/asap7_cells_L.v $(CELL_MODELS)/asap7_cells_SL.v
SRAM_MODEL = rtl/models/fakeram7_64x256.sv

$(CELL_MODELS)/asap7_cells_L.v $(CELL_MODELS)/asap7_cells_SL.v &: checks/cell_models.py
	python3 checks/cell_models.py $(KIT_MODELS) $(CELL_MODELS)

# Scan shift
# The top's chains 0 to 3 run through the tiles, so the top needs the tile's
# listing and netlist first
SCAN_DIR = $(CHECK_DIR)/$(CHECK_LEVEL)/scan
SCAN_BLOCK = $(if $(filter ddb_top,$(CHECK_LEVEL)),$(CHECK_DIR)/ddb_tile/scan)
# Release 1.2's scan flops, stitched into the chains by its ECO, and those of
# releases 1.6 and 1.7 where the release stage stands on their ECOs, with the
# chains' new lengths
RELEASE_SCAN_ADDED_r16_final = build/ddb_top/r16_netlist/scan_added.txt
RELEASE_SCAN_ADDED_g16_final = build/ddb_top/g16_netlist/scan_added.txt
RELEASE_SCAN_ADDED_r17_final = $(RELEASE_SCAN_ADDED_r16_final) build/ddb_top/r17_netlist/scan_added.txt
RELEASE_SCAN_ADDED_g17_final = $(RELEASE_SCAN_ADDED_g16_final) build/ddb_top/g17_netlist/scan_added.txt
RELEASE_SCAN_ADDED = $(RELEASE_SCAN_ADDED_$(RELEASE_STAGE_ddb_top))
CHECK_SCAN_ADDED ?= $(if $(filter ddb_top,$(CHECK_LEVEL)),$(wildcard build/ddb_top/rec_netlist/scan_added.txt) \
    $(RELEASE_SCAN_ADDED))
check-scan_shift: $(CELL_MODELS)/asap7_cells_L.v
	$(if $(SCAN_BLOCK),@test -f $(SCAN_BLOCK)/chains.txt || $(MAKE) --no-print-directory LEVEL=ddb_tile \
	    $(if $(RELEASE_VARIANT_ddb_tile),VARIANT=$(RELEASE_VARIANT_ddb_tile)) CHECK_SCAN_ADDED= check-scan_shift)
	$(call run_check,$(CHECK_LEVEL)_scan_chains,env $(LEVEL_ENV) CHECK_OUT=$(SCAN_DIR) CHECK_SCAN_ADDED="$(strip $(CHECK_SCAN_ADDED))" \
	    CHECK_CLOCKS="clk core_clk fabric_clk" CHECK_RESETS="rst_n core_rst_n fabric_rst_n" CHECK_SCAN_ENABLE=scan_en \
	    BLOCK_CHAINS=$(if $(SCAN_BLOCK),$(SCAN_BLOCK)/chains.txt) \
	    $(PNR_RUN) checks/scan_chains.tcl)
	$(call run_check,$(CHECK_LEVEL)_scan_shift,$(call sim_four_state,scan_shift_tb,$(SCAN_DIR),$(GATE_MODELS) \
	    $(if $(SCAN_BLOCK),$(SCAN_BLOCK)/ddb_tile.v $(SRAM_MODEL)) $(SCAN_DIR)/$(CHECK_LEVEL).v checks/scan_shift_tb.sv))

# Four-state reset, on the RTL and on the netlists of both levels
RESET_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_RELEASE_BUILD)/final/ddb_tile.v) $(TILE_RELEASE_BUILD)/synth/ddb_tile.v)
RESET_TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(RELEASE_STAGE_ddb_top) grid_final final,build/ddb_top/$(stage)/ddb_top.v)) build/ddb_top/synth/ddb_top.v)
TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv)) $(SRAM_MODEL)
CLOCK_GATE_MODEL = $(wildcard $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
# The RTL half runs on the released part's own RTL: the tile's patched copy
# where its variant has one, and the top's patched copy of its release
# (release 1.2's for the grade's g15_final)
RESET_TILE_COPY = $(if $(filter r15,$(RELEASE_VARIANT_ddb_tile)),build/ddb_tile_r15/rtl)
RESET_TOP_COPY_r15_final = r15_rtl
RESET_TOP_COPY_r16_final = r16_rtl
RESET_TOP_COPY_g15_final = rec_rtl
RESET_TOP_COPY_g16_final = g16_rtl
RESET_TOP_COPY_r17_final = r17_rtl
RESET_TOP_COPY_g17_final = g17_rtl
RESET_TOP_COPY = $(addprefix build/ddb_top/,$(RESET_TOP_COPY_$(RELEASE_STAGE_ddb_top)))
RESET_TILE_RTL ?= $(if $(RESET_TILE_COPY),$(patsubst rtl/%,$(RESET_TILE_COPY)/%,$(TILE_RTL)),$(TILE_RTL))
RESET_TOP_RTL ?= $(if $(RESET_TOP_COPY),$(patsubst rtl/%,$(RESET_TOP_COPY)/%,$(TOP_RTL)),$(TOP_RTL))
RESET_SOURCES = $(if $(RESET_TILE_COPY),$(RESET_TILE_COPY)/.patched) $(if $(RESET_TOP_COPY),$(RESET_TOP_COPY)/.patched)
reset-sources:
	$(if $(RESET_TILE_COPY),@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=$(RELEASE_VARIANT_ddb_tile) sources)
	$(if $(RESET_TOP_COPY),@$(MAKE) --no-print-directory LEVEL=ddb_top $(RESET_TOP_COPY)/.patched)
check-reset_4state: $(CELL_MODELS)/asap7_cells_L.v reset-sources
	@echo "four-state reset RTL: $(if $(RESET_TILE_COPY),$(RESET_TILE_COPY),rtl) and $(if $(RESET_TOP_COPY),$(RESET_TOP_COPY),rtl)"
	@status=0; \
	$(call check_command,reset_4state_tile_rtl,$(call sim_four_state,reset_4state_tile_tb,,$(CLOCK_GATE_MODEL) \
	    $(RESET_TILE_RTL) checks/reset_4state_tile_tb.sv)) || status=1; \
	$(call check_command,reset_4state_tile_netlist,$(call sim_four_state,reset_4state_tile_tb,,$(GATE_MODELS) \
	    $(RESET_TILE_NETLIST) checks/reset_4state_tile_tb.sv +source=$(RESET_TILE_NETLIST))) || status=1; \
	$(call check_command,reset_4state_top_rtl,$(call sim_four_state,reset_4state_top_tb,,$(CLOCK_GATE_MODEL) \
	    $(RESET_TOP_RTL) checks/reset_4state_top_tb.sv)) || status=1; \
	$(call check_command,reset_4state_top_netlist,$(call sim_four_state,reset_4state_top_tb,,$(GATE_MODELS) \
	    $(RESET_TILE_NETLIST) $(RESET_TOP_NETLIST) $(SRAM_MODEL) checks/reset_4state_top_tb.sv \
	    +source=$(RESET_TOP_NETLIST))) || status=1; \
	exit $$status

# Flat array at both corners: the top's and the tiles' final netlists and parasitics
FLAT_TOP_NETLIST ?= build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.v
FLAT_TILE_NETLIST ?= $(TILE_RELEASE_BUILD)/final/ddb_tile.v
FLAT_TOP_SPEF ?= build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.spef
FLAT_TILE_SPEF ?= $(TILE_RELEASE_BUILD)/final/ddb_tile.spef
FLAT_SDC ?= constraints/ddb_top_func.sdc
FLAT_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC) \
    FLAT_MAX_SKEW=120 FLAT_MAX_INSERTION=650 FLAT_MAX_TILE_SPREAD=15 FLAT_EARLY_MACROS=fakeram7_64x256
flat_corner = $(call check_command,array_$(1)_$(2),env $(FLAT_ENV) FLAT_REPORT=$(1) FLAT_CORNER=$(2) \
	FLAT_LIBS="$($(3)) $(FLAT_SRAM_LIB)" $(PNR_RUN) checks/flat_array.tcl)

# Both corners run, whatever the first gives
check-array_clock:
	@status=0; $(call flat_corner,clock,slow,SLOW_LIBS) || status=1; \
	$(call flat_corner,clock,fast,FAST_LIBS) || status=1; exit $$status

check-array_timing:
	@status=0; $(call flat_corner,timing,slow,SLOW_LIBS) || status=1; \
	$(call flat_corner,timing,fast,FAST_LIBS) || status=1; exit $$status

# Neighbour nets of the routed top
# Each tile edge carries the window bus (896), the configuration chain (36),
# the link (66 and 2 credits) and four scan chains
NEIGHBOUR_BUILD ?= build/ddb_top
check-neighbour_nets:
	$(call run_check,neighbour_nets,env DESIGN=ddb_top CHECK_BUILD=$(NEIGHBOUR_BUILD) CHECK_STAGES="$(CHECK_STAGES)" \
	    CHECK_ROUTED_STAGES="$(RELEASE_STAGE_ddb_top) $(filter-out $(RELEASE_STAGE_ddb_top),rec_final grid_final final route)" MAX_CHANNEL=8 MAX_NET_RATIO=$(or $(NEIGHBOUR_MAX_RATIO),1.5) WINDOW_BITS=896 NEIGHBOUR_PINS=1004 \
	    WEST_PINS='^(win_in|cfg_in|lnk_out_.*|scan_in)(\[|$$)' EAST_PINS='^(win_out|cfg_out|lnk_in_.*|scan_out)(\[|$$)' \
	    $(PNR_RUN) checks/neighbour_nets.tcl)

# The top's M8/M9 mesh after the supply ECO, shape by shape against release
# 1.0's final layout: sign-off's frozen check can only except the supply nets
# as a whole for the ECO's M7 to M8 vias
MESH_START ?= build/ddb_top/final/ddb_top.def
MESH_FINAL ?= build/ddb_top/grid_final/ddb_top.def
MESH_ALLOW ?= via7_8_*
# The 1.50 GHz grade's supply ECO adds whole M8 straps of its own, with M7 to
# M8 and M8 to M9 vias (the Makefile's GRADE settings name them)
MESH_ADDED ?=
MESH_ADDED_ARGS = $(foreach i,$(shell seq 1 4 $(words $(MESH_ADDED))),--added-strap $(wordlist $(i),$(shell echo $$(($(i)+3))),$(MESH_ADDED)))
check-frozen_mesh:
	$(call run_check,frozen_mesh,python3 checks/frozen_mesh.py $(MESH_START) $(MESH_FINAL) --lef $(TECH_LEF) --allow $(MESH_ALLOW) $(MESH_ADDED_ARGS))

# The same check on two bad inputs made from the ECO'd DEF: a new via moved
# off its strap, and an M9 strap shortened
BAD_MESH_DIR = $(CHECK_DIR)/bad_mesh
check-frozen_mesh_bad_input:
	@mkdir -p $(BAD_MESH_DIR)
	@python3 tests/checks/frozen_mesh_bad.py $(MESH_START) $(MESH_FINAL) $(BAD_MESH_DIR)
	@status=0; for bad in bad_via bad_strap; do \
	    if python3 checks/frozen_mesh.py $(MESH_START) $(BAD_MESH_DIR)/$$bad.def --lef $(TECH_LEF) --allow $(MESH_ALLOW) $(MESH_ADDED_ARGS) \
	        > $(BAD_MESH_DIR)/$$bad.log 2>&1; \
	    then echo "FAIL  frozen_mesh passed on the bad input $$bad"; status=1; \
	    else echo "PASS  frozen_mesh failed on the bad input $$bad, as it must: $$(grep '^FAIL' $(BAD_MESH_DIR)/$$bad.log | head -1)"; fi; \
	done; exit $$status

# Release 1.3's tile keeps the flops of each scan chain: the scan check's
# listing of release 1.2's tile against the released tile's
CHAIN_SETS_BEFORE = $(CHECK_DIR)/release_1_2/ddb_tile/scan/chains.txt
CHAIN_SETS_AFTER = $(CHECK_DIR)/ddb_tile/scan/chains.txt
.PHONY: check-chain_sets check-chain_sets_bad_input
check-chain_sets:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile CHECK_DIR=$(CHECK_DIR)/release_1_2 CHECK_SCAN_ADDED= check-scan_shift > /dev/null
	@test -f $(CHAIN_SETS_AFTER) || $(MAKE) --no-print-directory LEVEL=ddb_tile \
	    $(if $(RELEASE_VARIANT_ddb_tile),VARIANT=$(RELEASE_VARIANT_ddb_tile)) CHECK_SCAN_ADDED= check-scan_shift > /dev/null
	$(call run_check,chain_sets,python3 checks/chain_sets.py $(CHAIN_SETS_BEFORE) $(CHAIN_SETS_AFTER))

# The file that the 1.50 GHz grade's tile takes its chains' flops from
# (SCAN_CHAIN_SETS), generated from the scan check's listing of release 1.2's
# tile and committed
.PHONY: chain-sets-view
chain-sets-view:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile CHECK_DIR=$(CHECK_DIR)/release_1_2 CHECK_SCAN_ADDED= check-scan_shift > /dev/null
	python3 flow/chain_membership.py $(CHAIN_SETS_BEFORE) views/ddb_tile_chain_sets.txt

# Release 1.5's file of the same (SCAN_CHAIN_SETS of its tile): the same
# listing with the names that its synthesis gives, which drop the enable from
# the kind of the flops that its patch gates
.PHONY: chain-sets-view-r15
chain-sets-view-r15:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile CHECK_DIR=$(CHECK_DIR)/release_1_2 CHECK_SCAN_ADDED= check-scan_shift > /dev/null
	@$(MAKE) --no-print-directory tile-r15-synth
	python3 flow/chain_membership.py $(CHAIN_SETS_BEFORE) views/ddb_tile_chain_sets_r15.txt \
	    --names build/ddb_tile_r15/synth/ddb_tile.v

# The same check on a bad input: the released listing with one flop moved
# from chain 0 to chain 1
check-chain_sets_bad_input: check-chain_sets
	@python3 tests/checks/chain_sets_bad.py $(CHAIN_SETS_AFTER) $(CHECK_DIR)/chain_sets_bad.txt
	@if python3 checks/chain_sets.py $(CHAIN_SETS_BEFORE) $(CHECK_DIR)/chain_sets_bad.txt > $(CHECK_DIR)/chain_sets_bad.log 2>&1; \
	then echo "FAIL  chain_sets passed on the bad input"; exit 1; \
	else echo "PASS  chain_sets failed on the bad input, as it must: $$(grep -m1 '^FAIL' $(CHECK_DIR)/chain_sets_bad.log)"; fi

# Release 1.3's held top: its DEF, netlists, extraction and constraints are
# release 1.2's byte for byte
HELD_START ?= build/ddb_top/rec_final
HELD_DIR ?= build/ddb_top/r13_final
HELD_FILES = ddb_top.def ddb_top.v ddb_top_pg.v ddb_top.spef ddb_top.sdc
.PHONY: check-held_layout check-held_layout_bad_input
check-held_layout:
	$(call run_check,held_layout,python3 checks/held_layout.py $(HELD_START) $(HELD_DIR) $(HELD_FILES))

# The same check on two bad inputs made from the held DEF: a component moved
# by one site, and a wire's end moved by one track
BAD_HELD_DIR = $(CHECK_DIR)/bad_held
check-held_layout_bad_input:
	@mkdir -p $(BAD_HELD_DIR)
	@python3 tests/checks/held_layout_bad.py $(HELD_DIR)/ddb_top.def $(BAD_HELD_DIR)
	@status=0; for bad in bad_placement bad_wire; do \
	    if python3 checks/held_layout.py $(HELD_START) $(BAD_HELD_DIR)/$$bad ddb_top.def > $(BAD_HELD_DIR)/$$bad.log 2>&1; \
	    then echo "FAIL  held_layout passed on the bad input $$bad"; status=1; \
	    else echo "PASS  held_layout failed on the bad input $$bad, as it must: $$(grep -m1 '^FAIL' $(BAD_HELD_DIR)/$$bad.log | cut -c1-160)"; fi; \
	done; exit $$status

# The 1.50 GHz grade's top keeps release 1.3's tile row and SRAM places
MACRO_PLACES_START ?= build/ddb_top/r13_final/ddb_top.def
MACRO_PLACES_FINAL ?= build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.def
MACRO_PLACES_MASTERS = ddb_tile fakeram7_64x256
.PHONY: check-macro_places check-macro_places_bad_input
check-macro_places:
	$(call run_check,macro_places,python3 checks/macro_places.py $(MACRO_PLACES_START) $(MACRO_PLACES_FINAL) $(MACRO_PLACES_MASTERS))

# The same check on a bad input: the final DEF with its first SRAM moved by
# one site
check-macro_places_bad_input:
	@mkdir -p $(CHECK_DIR)
	@python3 tests/checks/macro_places_bad.py $(MACRO_PLACES_FINAL) $(CHECK_DIR)/macro_places_bad.def
	@if python3 checks/macro_places.py $(MACRO_PLACES_START) $(CHECK_DIR)/macro_places_bad.def $(MACRO_PLACES_MASTERS) \
	    > $(CHECK_DIR)/macro_places_bad.log 2>&1; \
	then echo "FAIL  macro_places passed on the bad input"; exit 1; \
	else echo "PASS  macro_places failed on the bad input, as it must: $$(grep -m1 '^FAIL' $(CHECK_DIR)/macro_places_bad.log | cut -c1-160)"; fi

# Record port of release 1.2
# The bench copy with the record port runs, which designs/ddb_top_rec_bench.json
# names, and a patched RTL copy of the check's own, each made from its patch
REC_BENCH = build/ddb_top/rec_tb/ddb_top_tb.sv
REC_CHECK_DIR = $(CHECK_DIR)/record_loss
REC_CHECK_RTL = $(REC_CHECK_DIR)/rtl
.PHONY: rec-bench check-record_loss check-record_loss_bad_input
rec-bench: $(REC_BENCH)

$(REC_BENCH): $(wildcard tb/*.sv tb/models/*) eco/rec_ready_tb.patch
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r tb/. $(@D)
	@cd $(@D) && patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/eco/rec_ready_tb.patch

# Release 1.6's bench copy: release 1.2's with the test of a transfer held
# over a fabric reset
AHB_BENCH = build/ddb_top/ahb_tb/ddb_top_tb.sv
.PHONY: ahb-bench
ahb-bench: $(AHB_BENCH)
$(AHB_BENCH): $(wildcard tb/*.sv tb/models/*) eco/rec_ready_tb.patch eco/ahb_reset_tb.patch
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r tb/. $(@D)
	@cd $(@D) && for patch in eco/rec_ready_tb.patch eco/ahb_reset_tb.patch; do \
	    patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done

# Release 1.7's bench copy: release 1.6's with the test of an ERROR response
# that a fabric reset meets
ERROR_BENCH = build/ddb_top/error_tb/ddb_top_tb.sv
ERROR_TB_PATCHES = eco/rec_ready_tb.patch eco/ahb_reset_tb.patch eco/ahb_error_tb.patch
.PHONY: error-bench
error-bench: $(ERROR_BENCH)
$(ERROR_BENCH): $(wildcard tb/*.sv tb/models/*) $(ERROR_TB_PATCHES)
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r tb/. $(@D)
	@cd $(@D) && for patch in $(ERROR_TB_PATCHES); do \
	    patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done

$(REC_CHECK_RTL)/.patched: $(TOP_RTL) eco/rec_ready.patch
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl/. $(@D)
	@cd $(@D) && patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/eco/rec_ready.patch
	@touch $@

# Records lost behind rec_ready held low from reset, on release 1.1's RTL and
# on release 1.2's: 1.2 may keep no fewer and drop no more, and the merge may
# hold no more than 17 and 18 records. Each run's log ends with the simulator's
# exit status, and the comparison judges the runs from their logs.
REC_RTL_1_2 = $(patsubst rtl/%,$(REC_CHECK_RTL)/%,$(TOP_RTL))
rec_backlog = $(call sim_four_state,ddb_top_tb,,$(CLOCK_GATE_MODEL) $(1) $(REC_BENCH) checks/merge_held_check.sv \
    +test=backlog +merge_held=$(2) +merge_held_limit=$(3)) > $(4) 2>&1; echo "simulator exit $$?" >> $(4)
check-record_loss: $(REC_BENCH) $(REC_CHECK_RTL)/.patched
	@mkdir -p $(REC_CHECK_DIR)
	@$(call rec_backlog,$(TOP_RTL),17,17,$(REC_CHECK_DIR)/release_1_1.log)
	@$(call rec_backlog,$(REC_RTL_1_2),18,18,$(REC_CHECK_DIR)/release_1_2.log)
	$(call run_check,record_loss,python3 checks/record_loss.py $(REC_CHECK_DIR)/release_1_1.log $(REC_CHECK_DIR)/release_1_2.log)

# The comparison on three bad inputs: release 1.1's log made up to keep one
# record more, the same log without its figures, and release 1.2's merge held
# to 17 records
check-record_loss_bad_input: check-record_loss
	@sed -e 's/^FIGURE records_held .*/FIGURE records_held 26/' -e 's/^FIGURE records_lost .*/FIGURE records_lost 101/' \
	    $(REC_CHECK_DIR)/release_1_1.log > $(REC_CHECK_DIR)/bad_kept.log
	@grep -v '^FIGURE' $(REC_CHECK_DIR)/release_1_1.log > $(REC_CHECK_DIR)/bad_figures.log
	@$(call rec_backlog,$(REC_RTL_1_2),18,17,$(REC_CHECK_DIR)/bad_limit.log)
	@status=0; for pair in bad_kept:release_1_2 bad_figures:release_1_2 release_1_1:bad_limit; do \
	    old=$(REC_CHECK_DIR)/$${pair%%:*}.log; new=$(REC_CHECK_DIR)/$${pair#*:}.log; \
	    if python3 checks/record_loss.py $$old $$new > $(REC_CHECK_DIR)/$${pair%%:*}_$${pair#*:}.txt 2>&1; \
	    then echo "FAIL  record_loss passed on the bad input $$pair"; status=1; \
	    else echo "PASS  record_loss failed on the bad input $$pair, as it must: $$(grep -m1 '^FAIL' $(REC_CHECK_DIR)/$${pair%%:*}_$${pair#*:}.txt)"; fi; \
	done; exit $$status

# Release 1.2's own targets on the ECO'd top, on sign-off's extraction and
# reference registers of its last run: rec_ready reaches no more than eight
# registers, all of the port control and no clock-gate enable, and every
# path from it keeps 100 ps of setup at SS (the grade's settings give 52 ps,
# the same arrival inside its shorter period) and 12 ps of hold at FF
REC_READY_SETUP_PS ?= 100
REC_SIGNOFF ?= build/signoff/$(RELEASE_CONFIG_ddb_top)
REC_READY_ENV = REC_DB=build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.odb REC_SIGNOFF=$(REC_SIGNOFF) $(RELEASE_MACRO_ENV) \
    REC_READY_ALLOWED='^u_merge\.(stage_valid\[[01]\]|stage_select|rec_valid|record_taken)\$$'
rec_ready = $(call check_command,$(1),env $(REC_READY_ENV) REC_CORNER=$(2) REC_READY_MAX_FLOPS=$(3) \
	REC_READY_SETUP=$(4) REC_READY_HOLD=$(5) $(PNR_RUN) checks/rec_ready.tcl)
.PHONY: check-rec_ready check-rec_ready_bad_input rec-checks
check-rec_ready:
	@status=0; \
	$(call rec_ready,rec_ready_slow,slow,8,$(REC_READY_SETUP_PS),12) || status=1; \
	$(call rec_ready,rec_ready_fast,fast,8,$(REC_READY_SETUP_PS),12) || status=1; \
	exit $$status

# The same check on bad bounds: four registers at most, and 40 ps of hold
check-rec_ready_bad_input:
	@status=0; \
	for run in slow:4:0 fast:8:40; do corner=$${run%%:*}; rest=$${run#*:}; \
	    if env $(REC_READY_ENV) REC_CORNER=$$corner REC_READY_MAX_FLOPS=$${rest%%:*} REC_READY_SETUP=0 \
	        REC_READY_HOLD=$${rest#*:} $(PNR_RUN) checks/rec_ready.tcl > $(CHECK_DIR)/rec_ready_bad_$$corner.log 2>&1; \
	    then echo "FAIL  rec_ready passed on the bad bounds $$run"; status=1; \
	    else echo "PASS  rec_ready failed on the bad bounds $$run, as it must: $$(grep -m1 '^FAIL' $(CHECK_DIR)/rec_ready_bad_$$corner.log)"; fi; \
	done; exit $$status

# Scan shift through every chain and the four-state reset, on the ECO'd
# netlist and the patched RTL, into a folder of their own
REC_RTL_FILES_CHECK = $(patsubst rtl/%,build/ddb_top/rec_rtl/%,$(TOP_RTL))
rec-checks: check-rec_ready check-record_loss
	@$(MAKE) --no-print-directory LEVEL=ddb_top CHECK_DIR=$(CHECK_DIR)/rec CHECK_STAGES="$(RELEASE_STAGE_ddb_top) final" \
	    CHECK_SCAN_ADDED="build/ddb_top/rec_netlist/scan_added.txt $(RELEASE_SCAN_ADDED)" check-scan_shift
	@$(MAKE) --no-print-directory CHECK_DIR=$(CHECK_DIR)/rec RESET_TOP_NETLIST=build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.v \
	    RESET_TILE_RTL="$(TILE_RTL)" RESET_TOP_RTL="$(REC_RTL_FILES_CHECK)" check-reset_4state
