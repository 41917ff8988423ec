# Release 1.6: the AHB-Lite register file holds a transfer over a fabric
# reset, as a functional ECO on each part's routed top. Stages, each in
# build/ddb_top, with r16 for the 1.40 GHz part (on release 1.5's r15_final)
# and g16 for the 1.50 GHz grade (on g15_final):
#   *_synth     the patched RTL, synthesized for the netlist difference
#   *_plan      cells removed, added and rewired inside the register file
#   *_netlist   the plan applied, new cells placed and legalized
#   *_hold_func, *_hold_shift   delay cells on new and changed endpoints
#   *_route     the touched nets routed with every other net fixed
#   *_final     fill, views and extraction, as for the final layout
AHB_PATCH = eco/ahb_reset.patch

# Patched sources: each part's own RTL copy with the register file's patch
R16_RTL_DIR = $(BUILD_DIR)/r16_rtl
R16_PATCHES = $(R15_PATCHES) $(AHB_PATCH)
G16_RTL_DIR = $(BUILD_DIR)/g16_rtl
G16_PATCHES = $(REC_PATCH) $(AHB_PATCH)
R16_RTL_FILES = $(patsubst rtl/%,$(R16_RTL_DIR)/%,$(RTL_FILES))
G16_RTL_FILES = $(patsubst rtl/%,$(G16_RTL_DIR)/%,$(RTL_FILES))
$(BUILD_DIR)/%16_rtl/.patched: $(RTL_FILES) $(R16_PATCHES) $(G16_PATCHES)
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl/. $(@D)
	@cd $(@D) && for patch in $(if $(filter r,$*),$(R16_PATCHES),$(G16_PATCHES)); do \
	    patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

$(BUILD_DIR)/%16_synth/$(DESIGN).v: $(BUILD_DIR)/%16_rtl/.patched $(BUILD_DIR)/rec_synth/synth.sdc tools/synth.tcl $(MACRO_LIBS)
	$(call run_stage,$*16_synth,env SYNTH_DIR=$(@D) \
	    RTL_FILES="$(if $(filter r,$*),$(R16_RTL_FILES),$(G16_RTL_FILES))" \
	    SDC_FUNC=$(BUILD_DIR)/rec_synth/synth.sdc $(SYNTH_RUN))

.PHONY: ahb-sources ahb-synth ahb-rtl-files ahb-grade-rtl-files
ahb-sources: $(R16_RTL_DIR)/.patched $(G16_RTL_DIR)/.patched
ahb-synth: $(BUILD_DIR)/r16_synth/$(DESIGN).v $(BUILD_DIR)/g16_synth/$(DESIGN).v
ahb-rtl-files:
	@echo $(R16_RTL_FILES)
ahb-grade-rtl-files:
	@echo $(G16_RTL_FILES)

# Netlist difference against each part's final top, inside the register file.
# The start keeps release 1.2's names for the merge's registers, and the held
# address's low bits are the start's threshold index. Every match is checked
# again under 2^18 vectors: a good access is about one vector in 10,000, and
# under the first 2,048 the bad-access decode matched the bare access term.
AHB_VERIFY_WIDTH = 262144
AHB_REGISTERS = $(REC_REGISTERS) flow/$(LEVEL)_ahb_registers.txt
$(BUILD_DIR)/%16_plan/plan.tcl: $(BUILD_DIR)/%16_synth/$(DESIGN).v $(BUILD_DIR)/%15_final/$(DESIGN).odb \
    flow/rec_diff.py $(AHB_REGISTERS)
	@mkdir -p $(@D)
	cat $(AHB_REGISTERS) > $(@D)/registers.txt
	$(call run_stage,$*16_plan,$(PYTHON_EXE) flow/rec_diff.py $(BUILD_DIR)/$*15_final/$(DESIGN).v \
	    $(BUILD_DIR)/$*16_synth/$(DESIGN).v $(@D)/registers.txt $(@D)/plan.json $(SLOW_LIBS) $(MACRO_LIBS) \
	    --scope u_regs. --ignore-port 'scan_out*' --verify-width $(AHB_VERIFY_WIDTH))

# Layout steps (flow/rec_eco.tcl with this ECO's settings). New registers
# join the nearest register file flop on the ungated tree, and no gate,
# clock branch or rec_ready setting of release 1.2 applies.
AHB_ECO_ENV = REC_SCOPE=u_regs. REC_CLOCK_TWIN= REC_CLOCK_PEER= REC_READY_FORMS= REC_READY_SWAP= \
    REC_READY_VT= REC_READY_CLOCK_BUFFER= REC_READY_CLOCK_TAP= REC_READY_DELAYS= REC_HOLD_FORCED= \
    REC_READY_HOLD_MARGIN=-1000 REC_HOLD_CORNERS=fast REC_HOLD_MARGIN=$(AHB_HOLD_MARGIN) \
    REC_SETUP_MARGIN=$(AHB_SETUP_MARGIN)
# Hold at FF on new and changed endpoints, and the repair's setup margin, in ps
AHB_HOLD_MARGIN = 6
AHB_SETUP_MARGIN = 110
ahb_eco_env = $(AHB_ECO_ENV) REC_START_STAGE=$(1)15_final REC_STAGE_PREFIX=$(1)16 REC_PREFIX=$(1)16_eco_ \
    REC_PLAN=$(BUILD_DIR)/$(1)16_plan/plan.tcl REC_ROUTE_SWAPS="$(AHB_ROUTE_SWAPS_$(1))"
# The grade's rec_ready setup at SS read 51.4 ps after the ECO against its
# 52 ps bound (release 1.4: 52.6), with 19.7 ps of hold at FF against 12:
# the last gate of rec_valid's path goes back to the SLVT XOR that the
# grade's ECO had swapped for LVT
AHB_ROUTE_SWAPS_r =
AHB_ROUTE_SWAPS_g = rec_eco_ready_rec_valid__DFFE_PP__last XOR2xp5_ASAP7_75t_SL
$(BUILD_DIR)/%16_netlist/$(DESIGN).odb: $(BUILD_DIR)/%16_plan/plan.tcl $(BUILD_DIR)/%15_final/$(DESIGN).odb flow/rec_eco.tcl
	$(call run_stage,$*16_netlist,env $(call ahb_eco_env,$*) REC_STEP=netlist $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%16_hold_func/$(DESIGN).odb: $(BUILD_DIR)/%16_netlist/$(DESIGN).odb
	$(call run_stage,$*16_hold_func,env $(call ahb_eco_env,$*) REC_STEP=hold_func $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%16_hold_shift/$(DESIGN).odb: $(BUILD_DIR)/%16_hold_func/$(DESIGN).odb
	$(call run_stage,$*16_hold_shift,env $(call ahb_eco_env,$*) REC_STEP=hold_shift $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%16_route/$(DESIGN).odb: $(BUILD_DIR)/%16_hold_shift/$(DESIGN).odb $(AHB_SETTINGS)
	$(call run_stage,$*16_route,env $(call ahb_eco_env,$*) REC_STEP=route $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%16_final/$(DESIGN).odb: $(BUILD_DIR)/%16_route/$(DESIGN).odb flow/final.tcl
	$(call run_stage,$*16_final,env FINAL_FROM=$*16_route FINAL_TO=$*16_final $(PNR_RUN) flow/final.tcl)
$(BUILD_DIR)/r16_final/$(DESIGN).gds: $(R15_TILE_BUILD)/final/ddb_tile.gds
$(BUILD_DIR)/g16_final/$(DESIGN).gds: $(G15_TILE_BUILD)/final/ddb_tile.gds

# Every step on these stages reads its part's tile views, and the grade's its
# own period
AHB_STAGES = plan/plan.tcl netlist/$(DESIGN).odb hold_func/$(DESIGN).odb hold_shift/$(DESIGN).odb \
    route/$(DESIGN).odb final/$(DESIGN).odb final/$(DESIGN).gds final/report_slow.log final/report_fast.log \
    final/$(DESIGN)_pins.csv final/$(DESIGN)_bumps.toml
R16_TARGETS = $(addprefix $(BUILD_DIR)/r16_,$(AHB_STAGES))
G16_TARGETS = $(addprefix $(BUILD_DIR)/g16_,$(AHB_STAGES))
.SECONDARY: $(R16_TARGETS) $(G16_TARGETS)
ifeq ($(RELEASE_STAGE_$(LEVEL)),r16_final)
R16_TARGETS += $(BUILD_DIR)/handoff/$(DESIGN).lef $(BUILD_DIR)/handoff/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff/$(DESIGN)_shift.sdc final-check
endif
ifeq ($(RELEASE_STAGE_$(LEVEL)),g16_final)
G16_TARGETS += $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN).lef $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_shift.sdc final-check
endif
$(R16_TARGETS): private MACRO_LEFS = $(SRAM) $(R15_TILE_VIEWS).lef
$(R16_TARGETS): private MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R16_TARGETS): private SLOW_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R16_TARGETS): private TYPICAL_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_typical.lib
$(R16_TARGETS): private FAST_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib
$(R16_TARGETS): private MACRO_GDS = $(R15_TILE_BUILD)/final/ddb_tile.gds
$(G16_TARGETS): private MACRO_LEFS = $(SRAM) $(G15_TILE_VIEWS).lef
$(G16_TARGETS): private MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G16_TARGETS): private SLOW_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G16_TARGETS): private TYPICAL_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_typical.lib
$(G16_TARGETS): private FAST_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib
$(G16_TARGETS): private MACRO_GDS = $(G15_TILE_BUILD)/final/ddb_tile.gds
$(G16_TARGETS): private SDC_FUNC = $(G15_SDC_FUNC)

.PHONY: ahb ahb-grade
ahb: $(BUILD_DIR)/r16_final/$(DESIGN).odb $(BUILD_DIR)/r16_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=r16_final pins bumps
ahb-grade: $(BUILD_DIR)/g16_final/$(DESIGN).odb $(BUILD_DIR)/g16_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=g16_final pins bumps

# Once release 1.6 is the top's release, the project's checks that read the
# top's database take its part's tile views too
ifeq ($(RELEASE_STAGE_$(LEVEL)),r16_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(R15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib"
endif
ifeq ($(RELEASE_STAGE_$(LEVEL)),g16_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(G15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib" \
    SDC_FUNC=$(G15_SDC_FUNC)
endif
