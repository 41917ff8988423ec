# The 1.50 GHz grade's top: release 1.3's top (stage r13_final) on the
# grade's tile at the grade's period, with a scripted timing and supply ECO on
# the routed database (make top-grade). Stages, each in build/ddb_top:
#   g15_start  release 1.3's top as it stands, in release 1.2's database of it
#   g15_eco    the ECO: the drop's causes, then the paths that miss at 0.666 ns
#   g15_final  fill, views and extraction, as for the final layout
G15_TILE_BUILD = build/ddb_tile_1500
G15_TILE_VIEWS = $(G15_TILE_BUILD)/abstract/ddb_tile
G15_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
G15_SDC_FUNC = constraints/ddb_top_func_1500.sdc
G15_START_DIR = $(BUILD_DIR)/g15_start
G15_START_DB = $(G15_START_DIR)/$(DESIGN).odb
G15_ECO_DB = $(BUILD_DIR)/g15_eco/$(DESIGN).odb
G15_DIR = $(BUILD_DIR)/g15_final
G15_DB = $(G15_DIR)/$(DESIGN).odb

# Release 1.3's layout, copied as it is: its DEF, netlists, extraction and
# constraints, and the database that release 1.2's flow wrote for that same
# DEF (rec_final), rather than the DEF read back. The grade's tile LEF is
# the same file as release 1.2's and 1.3's, which the recipe checks.
$(G15_START_DIR)/$(DESIGN).def: $(R13_DIR)/$(DESIGN).def
	@mkdir -p $(@D)
	@for ext in $(R13_COPIED); do \
	    case $$ext in _*) name=$(DESIGN)$$ext;; *) name=$(DESIGN).$$ext;; esac; \
	    cp $(R13_DIR)/$$name $(@D)/$$name; \
	done
$(G15_START_DB): $(G15_START_DIR)/$(DESIGN).def $(REC_FINAL_DB) $(G15_TILE_VIEWS).lef
	@cmp -s $(G15_START_DIR)/$(DESIGN).def $(BUILD_DIR)/rec_final/$(DESIGN).def || \
	    { echo "$(LEVEL): release 1.3's DEF is not rec_final's"; exit 1; }
	@cmp -s $(G15_TILE_VIEWS).lef build/ddb_tile/abstract/ddb_tile.lef || \
	    { echo "$(LEVEL): the grade's tile LEF is not release 1.2's"; exit 1; }
	cp $(REC_FINAL_DB) $@

# The ECO's supply metal and supply cells (also read by the project's mesh
# check)
include flow/grade_supply.mk

# The ECO's repair: setup and hold margins in ps on the router's extraction,
# whether hold is repaired, and the most rounds of repair and routing
export G15_SETUP_MARGIN = 8
export G15_HOLD_MARGIN = 5
export G15_REPAIR_HOLD = 1
export G15_ROUNDS = 3
# Input-port endpoints under this hold slack in ps after the repair take a
# delay cell each, unless their setup is under the floor: run g15 e3 met
# hold at the reference port by 0.6 ps in sign-off where this session read
# 5 ps, after a supply cell moved a branch of its capture clock
export G15_PORT_HOLD_MARGIN = 9
export G15_PORT_SETUP_FLOOR = 60
export G15_PORT_HOLD_CELL = HB1xp67_ASAP7_75t_L
# Threshold swaps (cell, master): rec_ready's last gate before rec_valid
# takes LVT for SLVT, which gives the flow's own hold at SS the picoseconds
# that its reference register lost when the router routed the merge's
# clock nets again; sign-off kept 55.6 ps of setup there (bound 52)
export G15_SWAPS = rec_eco_ready_rec_valid__DFFE_PP__last XOR2xp5_ASAP7_75t_L
$(G15_ECO_DB): $(G15_START_DB) flow/grade_eco.tcl tools/layout_hooks.tcl $(GRADE_SETTINGS)
	$(call run_stage,g15_eco,$(PNR_RUN) flow/grade_eco.tcl)

$(G15_DB): $(G15_ECO_DB) flow/final.tcl
	$(call run_stage,g15_final,env FINAL_FROM=g15_eco FINAL_TO=g15_final $(PNR_RUN) flow/final.tcl)
$(G15_DIR)/$(DESIGN).gds: $(G15_TILE_BUILD)/final/ddb_tile.gds

# Every step on these stages reads the grade's tile views and constraints
G15_TARGETS = $(G15_START_DB) $(G15_ECO_DB) $(G15_DB) $(G15_DIR)/$(DESIGN).gds \
    $(G15_DIR)/report_slow.log $(G15_DIR)/report_fast.log $(G15_DIR)/$(DESIGN)_pins.csv $(G15_DIR)/$(DESIGN)_bumps.toml
ifeq ($(RELEASE_STAGE_$(LEVEL)),g15_final)
G15_TARGETS += $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN).lef $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_func.sdc \
    $(BUILD_DIR)/handoff_$(GRADE)/$(DESIGN)_shift.sdc final-check
endif
$(G15_TARGETS): private MACRO_LEFS = $(SRAM) $(G15_TILE_VIEWS).lef
$(G15_TARGETS): private MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G15_TARGETS): private SLOW_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib
$(G15_TARGETS): private TYPICAL_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_typical.lib
$(G15_TARGETS): private FAST_MACRO_LIBS = $(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib
$(G15_TARGETS): private MACRO_GDS = $(G15_TILE_BUILD)/final/ddb_tile.gds
$(G15_TARGETS): private SDC_FUNC = $(G15_SDC_FUNC)

.PHONY: grade-start grade
grade-start: $(G15_START_DB)
grade: $(G15_DB) $(G15_DIR)/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=g15_final pins bumps

# Once the grade is the top's release (GRADE=1500), the project's checks that
# read the top's database take the grade's tile views and constraints too
ifeq ($(RELEASE_STAGE_$(LEVEL)),g15_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(G15_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(G15_SRAM_LIB) $(G15_TILE_VIEWS)_fast.lib" \
    SDC_FUNC=$(G15_SDC_FUNC)
endif
