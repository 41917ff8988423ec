# Release 1.3: release 1.2's final top (rec_final) held as it stands, with
# the views of release 1.3's tile (make tile-r13-abstract). The stage
# r13_final takes the same DEF, netlist and extraction; its database is that
# DEF read with the new tile's LEF, and its GDS merges in the new tile's
# layout (make top-held).
R13_TILE_BUILD = build/ddb_tile_r13
R13_TILE_VIEWS = $(R13_TILE_BUILD)/abstract/ddb_tile
R13_FROM = $(BUILD_DIR)/rec_final
R13_DIR = $(BUILD_DIR)/r13_final
R13_DB = $(R13_DIR)/$(DESIGN).odb
R13_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
R13_COPIED = def v _pg.v spef sdc

# The held layout's files, copied as they are
$(R13_DIR)/$(DESIGN).def: $(R13_FROM)/$(DESIGN).odb
	@mkdir -p $(@D)
	@for ext in $(R13_COPIED); do \
	    case $$ext in _*) name=$(DESIGN)$$ext;; *) name=$(DESIGN).$$ext;; esac; \
	    cp $(R13_FROM)/$$name $(@D)/$$name; \
	done

$(R13_DB): $(R13_DIR)/$(DESIGN).def $(R13_TILE_VIEWS).lef flow/held_views.tcl
	$(call run_stage,r13_views,env HELD_TO=r13_final $(PNR_RUN) flow/held_views.tcl)

$(R13_DIR)/$(DESIGN).gds: $(R13_TILE_BUILD)/final/ddb_tile.gds

# Every step on this stage reads the new tile's views, and none of them
# passes to the held stages that it is copied from. The top's hand-off views
# and the final layout's check take them once release 1.3 is the top's
# release.
R13_TARGETS = $(R13_DB) $(R13_DIR)/$(DESIGN).gds $(R13_DIR)/report_slow.log $(R13_DIR)/report_fast.log \
    $(R13_DIR)/$(DESIGN)_pins.csv $(R13_DIR)/$(DESIGN)_bumps.toml
ifeq ($(RELEASE_STAGE_$(LEVEL)),r13_final)
R13_TARGETS += $(BUILD_DIR)/handoff/$(DESIGN).lef $(BUILD_DIR)/handoff/$(DESIGN)_func.sdc $(BUILD_DIR)/handoff/$(DESIGN)_shift.sdc \
    final-check
endif
$(R13_TARGETS): private MACRO_LEFS = $(SRAM) $(R13_TILE_VIEWS).lef
$(R13_TARGETS): private MACRO_LIBS = $(R13_SRAM_LIB) $(R13_TILE_VIEWS)_slow.lib
$(R13_TARGETS): private SLOW_MACRO_LIBS = $(R13_SRAM_LIB) $(R13_TILE_VIEWS)_slow.lib
$(R13_TARGETS): private TYPICAL_MACRO_LIBS = $(R13_SRAM_LIB) $(R13_TILE_VIEWS)_typical.lib
$(R13_TARGETS): private FAST_MACRO_LIBS = $(R13_SRAM_LIB) $(R13_TILE_VIEWS)_fast.lib
$(R13_TARGETS): private MACRO_GDS = $(R13_TILE_BUILD)/final/ddb_tile.gds

.PHONY: held
held: $(R13_DB) $(R13_DIR)/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=r13_final pins bumps

# Once release 1.3 is the top's release, the project's checks that read the
# top's database take the new tile's views too
ifeq ($(RELEASE_STAGE_$(LEVEL)),r13_final)
RELEASE_MACRO_ENV = MACRO_LEFS="$(SRAM) $(R13_TILE_VIEWS).lef" \
    SLOW_MACRO_LIBS="$(R13_SRAM_LIB) $(R13_TILE_VIEWS)_slow.lib" FAST_MACRO_LIBS="$(R13_SRAM_LIB) $(R13_TILE_VIEWS)_fast.lib"
endif
