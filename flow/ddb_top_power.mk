# Release 1.5's top: release 1.3's routed top with its power recovered, on
# release 1.5's tile (make LEVEL=ddb_top power). Stages, each in build/ddb_top:
#   r15_start  release 1.3's top as it stands, in release 1.2's database of it
#   r15_eco    the SRAM clock gates, release 1.4's drop fixes, the flops'
#              threshold recovery and the repair of what misses
#   r15_final  fill, views and extraction, as for the final layout
R15_TILE_BUILD = build/ddb_tile_r15
R15_TILE_VIEWS = $(R15_TILE_BUILD)/abstract/ddb_tile
R15_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
R15_START_DIR = $(BUILD_DIR)/r15_start
R15_START_DB = $(R15_START_DIR)/$(DESIGN).odb
R15_ECO_DB = $(BUILD_DIR)/r15_eco/$(DESIGN).odb
R15_DIR = $(BUILD_DIR)/r15_final
R15_DB = $(R15_DIR)/$(DESIGN).odb

# Patched sources: release 1.2's patch, then the tile's and the top's power
# patches, on a copy of the frozen RTL
R15_RTL_DIR = $(BUILD_DIR)/r15_rtl
R15_PATCHES = eco/rec_ready.patch eco/tile_power.patch eco/sram_clock_gate.patch
R15_RTL_FILES = $(patsubst rtl/%,$(R15_RTL_DIR)/%,$(RTL_FILES))
R15_SOURCES = $(R15_RTL_DIR)/.patched
$(R15_SOURCES): $(RTL_FILES) $(R15_PATCHES)
	@rm -rf $(R15_RTL_DIR) && mkdir -p $(R15_RTL_DIR) && cp -r rtl/. $(R15_RTL_DIR)
	@cd $(R15_RTL_DIR) && for patch in $(R15_PATCHES); do \
	    patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched copy, with release 1.2's constraints for it
R15_NETLIST = $(BUILD_DIR)/r15_synth/$(DESIGN).v
$(R15_NETLIST): $(R15_SOURCES) $(BUILD_DIR)/rec_synth/synth.sdc tools/synth.tcl $(MACRO_LIBS)
	$(call run_stage,r15_synth,env SYNTH_DIR=$(@D) RTL_FILES="$(R15_RTL_FILES)" \
	    SDC_FUNC=$(BUILD_DIR)/rec_synth/synth.sdc $(SYNTH_RUN))

.PHONY: power-sources power-synth power-rtl-files
power-sources: $(R15_SOURCES)
power-synth: $(R15_NETLIST)
power-rtl-files:
	@echo $(R15_RTL_FILES)

# Release 1.3's layout, copied as it is, and release 1.2's database of it
$(R15_START_DIR)/$(DESIGN).def: $(R13_DIR)/$(DESIGN).def
	@mkdir -p $(@D)
	@for ext in $(R13_COPIED); do \
	    case $$ext in _*) name=$(DESIGN)$$ext;; *) name=$(DESIGN).$$ext;; esac; \
	    cp $(R13_DIR)/$$name $(@D)/$$name; \
	done
$(R15_START_DB): $(R15_START_DIR)/$(DESIGN).def $(REC_FINAL_DB) $(R15_TILE_VIEWS).lef
	@cmp -s $(R15_START_DIR)/$(DESIGN).def $(BUILD_DIR)/rec_final/$(DESIGN).def || \
	    { echo "$(LEVEL): release 1.3's DEF is not rec_final's"; exit 1; }
	@cmp -s $(R15_TILE_VIEWS).lef build/ddb_tile/abstract/ddb_tile.lef || \
	    { echo "$(LEVEL): release 1.5's tile LEF is not release 1.2's"; exit 1; }
	cp $(REC_FINAL_DB) $@

# The ECO (flow/grade_eco.tcl with this release's steps and settings)
# SRAM gates: the clock gate cell that takes each SRAM's leaf buffer's place.
# A gate is slower than the BUFx12f leaf: in run p1 the ICGx4 (LVT) cut the
# SRAMs' mean lead over their address registers from 72.5 to 47.8 ps at SS
# and from 44.5 to 35.7 ps at FF; the SLVT ICGx8DC keeps 69.0 and 44.1 ps.
R15_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_SL
# Threshold recovery of the top's flops: twin, setup slack to take it, and
# the margins under which a flop goes back; the registers that rec_ready
# reaches keep theirs
R15_FLOP_TWIN = R
R15_FLOP_SLACK = 15
R15_FLOP_SETUP_MIN = 10
R15_FLOP_HOLD_MIN = 3
R15_FLOP_KEEP_FROM = rec_ready
R15_ECO_ENV = ECO_FROM=r15_start ECO_TO=r15_eco ECO_STEPS=flow/sram_gate_eco.tcl \
    SRAM_GATE_CELL=$(R15_SRAM_GATE_CELL) ECO_FLOP_TWIN=$(R15_FLOP_TWIN) ECO_FLOP_SLACK=$(R15_FLOP_SLACK) \
    ECO_FLOP_SETUP_MIN=$(R15_FLOP_SETUP_MIN) ECO_FLOP_HOLD_MIN=$(R15_FLOP_HOLD_MIN) \
    ECO_FLOP_KEEP_FROM=$(R15_FLOP_KEEP_FROM) ECO_FIXED_CLOCKS=1 G15_SWAPS=
$(R15_ECO_DB): $(R15_START_DB) flow/grade_eco.tcl flow/sram_gate_eco.tcl flow/vt_recovery.tcl \
    tools/layout_hooks.tcl $(GRADE_SETTINGS) $(POWER_SETTINGS)
	$(call run_stage,r15_eco,env $(R15_ECO_ENV) $(PNR_RUN) flow/grade_eco.tcl)

$(R15_DB): $(R15_ECO_DB) flow/final.tcl
	$(call run_stage,r15_final,env FINAL_FROM=r15_eco FINAL_TO=r15_final $(PNR_RUN) flow/final.tcl)
$(R15_DIR)/$(DESIGN).gds: $(R15_TILE_BUILD)/final/ddb_tile.gds

# Every step on these stages reads release 1.5's tile views
R15_TARGETS = $(R15_START_DB) $(R15_ECO_DB) $(R15_DB) $(R15_DIR)/$(DESIGN).gds \
    $(R15_DIR)/report_slow.log $(R15_DIR)/report_fast.log $(R15_DIR)/$(DESIGN)_pins.csv $(R15_DIR)/$(DESIGN)_bumps.toml
ifeq ($(RELEASE_STAGE_$(LEVEL)),r15_final)
R15_TARGETS += $(BUILD_DIR)/handoff/$(DESIGN).lef $(BUILD_DIR)/handoff/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff/$(DESIGN)_shift.sdc final-check
endif
$(R15_TARGETS): private MACRO_LEFS = $(SRAM) $(R15_TILE_VIEWS).lef
$(R15_TARGETS): private MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R15_TARGETS): private SLOW_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R15_TARGETS): private TYPICAL_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_typical.lib
$(R15_TARGETS): private FAST_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib
$(R15_TARGETS): private MACRO_GDS = $(R15_TILE_BUILD)/final/ddb_tile.gds

# The SRAMs' clock lead over their address registers on a stage's own
# extraction (release 1.3's r13_final against this release's r15_final)
.PHONY: sram-lead
sram-lead:
	@for stage in r13_final r15_final; do \
	    tile=$$([ $$stage = r13_final ] && echo $(R13_TILE_VIEWS) || echo $(R15_TILE_VIEWS)); \
	    env LEAD_STAGE=$$stage MACRO_LEFS="$(SRAM) $$tile.lef" MACRO_LIBS="$(R15_SRAM_LIB) $${tile}_slow.lib" \
	        SLOW_MACRO_LIBS="$(R15_SRAM_LIB) $${tile}_slow.lib" FAST_MACRO_LIBS="$(R15_SRAM_LIB) $${tile}_fast.lib" \
	        $(PNR_RUN) flow/sram_clock_lead.tcl 2>&1 | grep '^sram lead' || exit 1; \
	done

.PHONY: power-start power
power-start: $(R15_START_DB)
power: $(R15_DB) $(R15_DIR)/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=r15_final pins bumps

# Once release 1.5 is the top's release, the project's checks that read the
# top's database take its tile views too
ifeq ($(RELEASE_STAGE_$(LEVEL)),r15_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(R15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib"
endif
