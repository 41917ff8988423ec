# Release 1.7: an AHB-Lite ERROR that a fabric reset meets keeps its two
# cycles, as a functional ECO on each part's routed top of release 1.6.
# Stages, each in build/ddb_top, with r17 for the 1.40 GHz part (on
# r16_final) and g17 for the 1.50 GHz grade (on g16_final), as release 1.6's
# (flow/ddb_top_ahb.mk)
ERROR_PATCH = eco/ahb_error.patch

# Patched sources
R17_RTL_DIR = $(BUILD_DIR)/r17_rtl
R17_PATCHES = $(R16_PATCHES) $(ERROR_PATCH)
G17_RTL_DIR = $(BUILD_DIR)/g17_rtl
G17_PATCHES = $(G16_PATCHES) $(ERROR_PATCH)
R17_RTL_FILES = $(patsubst rtl/%,$(R17_RTL_DIR)/%,$(RTL_FILES))
G17_RTL_FILES = $(patsubst rtl/%,$(G17_RTL_DIR)/%,$(RTL_FILES))
$(BUILD_DIR)/%17_rtl/.patched: $(RTL_FILES) $(R17_PATCHES) $(G17_PATCHES)
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl/. $(@D)
	@cd $(@D) && for patch in $(if $(filter r,$*),$(R17_PATCHES),$(G17_PATCHES)); do \
	    patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

$(BUILD_DIR)/%17_synth/$(DESIGN).v: $(BUILD_DIR)/%17_rtl/.patched $(BUILD_DIR)/rec_synth/synth.sdc tools/synth.tcl $(MACRO_LIBS)
	$(call run_stage,$*17_synth,env SYNTH_DIR=$(@D) \
	    RTL_FILES="$(if $(filter r,$*),$(R17_RTL_FILES),$(G17_RTL_FILES))" \
	    SDC_FUNC=$(BUILD_DIR)/rec_synth/synth.sdc $(SYNTH_RUN))

.PHONY: error-sources error-synth error-rtl-files error-grade-rtl-files
error-sources: $(R17_RTL_DIR)/.patched $(G17_RTL_DIR)/.patched
error-synth: $(BUILD_DIR)/r17_synth/$(DESIGN).v $(BUILD_DIR)/g17_synth/$(DESIGN).v
error-rtl-files:
	@echo $(R17_RTL_FILES)
error-grade-rtl-files:
	@echo $(G17_RTL_FILES)

# Netlist difference against release 1.6's top, with release 1.6's register
# names and wide check
$(BUILD_DIR)/%17_plan/plan.tcl: $(BUILD_DIR)/%17_synth/$(DESIGN).v $(BUILD_DIR)/%16_final/$(DESIGN).odb \
    flow/rec_diff.py $(AHB_REGISTERS)
	@mkdir -p $(@D)
	cat $(AHB_REGISTERS) > $(@D)/registers.txt
	$(call run_stage,$*17_plan,$(PYTHON_EXE) flow/rec_diff.py $(BUILD_DIR)/$*16_final/$(DESIGN).v \
	    $(BUILD_DIR)/$*17_synth/$(DESIGN).v $(@D)/registers.txt $(@D)/plan.json $(SLOW_LIBS) $(MACRO_LIBS) \
	    --scope u_regs. --ignore-port 'scan_out*' --verify-width $(AHB_VERIFY_WIDTH))

# Layout steps, with release 1.6's settings
error_eco_env = $(AHB_ECO_ENV) REC_START_STAGE=$(1)16_final REC_STAGE_PREFIX=$(1)17 REC_PREFIX=$(1)17_eco_ \
    REC_PLAN=$(BUILD_DIR)/$(1)17_plan/plan.tcl REC_ROUTE_SWAPS=
$(BUILD_DIR)/%17_netlist/$(DESIGN).odb: $(BUILD_DIR)/%17_plan/plan.tcl $(BUILD_DIR)/%16_final/$(DESIGN).odb flow/rec_eco.tcl
	$(call run_stage,$*17_netlist,env $(call error_eco_env,$*) REC_STEP=netlist $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%17_hold_func/$(DESIGN).odb: $(BUILD_DIR)/%17_netlist/$(DESIGN).odb
	$(call run_stage,$*17_hold_func,env $(call error_eco_env,$*) REC_STEP=hold_func $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%17_hold_shift/$(DESIGN).odb: $(BUILD_DIR)/%17_hold_func/$(DESIGN).odb
	$(call run_stage,$*17_hold_shift,env $(call error_eco_env,$*) REC_STEP=hold_shift $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%17_route/$(DESIGN).odb: $(BUILD_DIR)/%17_hold_shift/$(DESIGN).odb $(ERROR_SETTINGS)
	$(call run_stage,$*17_route,env $(call error_eco_env,$*) REC_STEP=route $(PNR_RUN) flow/rec_eco.tcl)
$(BUILD_DIR)/%17_final/$(DESIGN).odb: $(BUILD_DIR)/%17_route/$(DESIGN).odb flow/final.tcl
	$(call run_stage,$*17_final,env FINAL_FROM=$*17_route FINAL_TO=$*17_final $(PNR_RUN) flow/final.tcl)
$(BUILD_DIR)/r17_final/$(DESIGN).gds: $(R15_TILE_BUILD)/final/ddb_tile.gds
$(BUILD_DIR)/g17_final/$(DESIGN).gds: $(G15_TILE_BUILD)/final/ddb_tile.gds

# Each part's tile views and the grade's period, as release 1.6's
R17_TARGETS = $(addprefix $(BUILD_DIR)/r17_,$(AHB_STAGES))
G17_TARGETS = $(addprefix $(BUILD_DIR)/g17_,$(AHB_STAGES))
.SECONDARY: $(R17_TARGETS) $(G17_TARGETS)
ifeq ($(RELEASE_STAGE_$(LEVEL)),r17_final)
R17_TARGETS += $(BUILD_DIR)/handoff/$(DESIGN).lef $(BUILD_DIR)/handoff/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff/$(DESIGN)_shift.sdc final-check
endif
ifeq ($(RELEASE_STAGE_$(LEVEL)),g17_final)
G17_TARGETS += $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN).lef $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_shift.sdc final-check
endif
$(R17_TARGETS): private MACRO_LEFS = $(SRAM) $(R15_TILE_VIEWS).lef
$(R17_TARGETS): private MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R17_TARGETS): private SLOW_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib
$(R17_TARGETS): private TYPICAL_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_typical.lib
$(R17_TARGETS): private FAST_MACRO_LIBS = $(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib
$(R17_TARGETS): private MACRO_GDS = $(R15_TILE_BUILD)/final/ddb_tile.gds
$(G17_TARGETS): private MACRO_LEFS = $(SRAM) $(G15_TILE_VIEWS).lef
$(G17_TARGETS): private MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G17_TARGETS): private SLOW_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G17_TARGETS): private TYPICAL_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_typical.lib
$(G17_TARGETS): private FAST_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib
$(G17_TARGETS): private MACRO_GDS = $(G15_TILE_BUILD)/final/ddb_tile.gds
$(G17_TARGETS): private SDC_FUNC = $(G15_SDC_FUNC)

.PHONY: error error-grade
error: $(BUILD_DIR)/r17_final/$(DESIGN).odb $(BUILD_DIR)/r17_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=r17_final pins bumps
error-grade: $(BUILD_DIR)/g17_final/$(DESIGN).odb $(BUILD_DIR)/g17_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=g17_final pins bumps

# Once release 1.7 is the top's release, the project's checks that read the
# top's database take its part's tile views too
ifeq ($(RELEASE_STAGE_$(LEVEL)),r17_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(R15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(R15_SRAM_LIB) $(R15_TILE_VIEWS)_fast.lib"
endif
ifeq ($(RELEASE_STAGE_$(LEVEL)),g17_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(G15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib" \
    SDC_FUNC=$(G15_SDC_FUNC)
endif
