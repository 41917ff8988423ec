# Tamalpais-DDB implementation flow, by level (tile-STAGE, top-STAGE)

export THREADS ?= 4
export ROUTE_THREADS ?= 8
PYTHON_EXE ?= python3
STAGE_TIMEOUT ?= 3600

# ASAP7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
export SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*)
export TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*)
export FAST_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_*.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*)
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# The stage whose layout each level hands off and signs off: the tile's final
# layout, and for the top (release 1.7) the ERROR response ECO on release
# 1.6's routed top (r17_final). Release 1.6's top was the register file ECO
# on release 1.5's (r16_final), release 1.5's was the power ECO on
# release 1.3's (r15_final), release 1.3's was release 1.2's final top held
# on its own tile's views (r13_final), and release 1.2's the rec_ready ECO on
# release 1.1's layout, itself the supply ECO on the top's final layout.
RELEASE_STAGE_ddb_tile = final
RELEASE_STAGE_ddb_top = r17_final
# The tile's build variant that the release takes (empty: build/ddb_tile, the
# tile of releases 1.0 to 1.2; r13: release 1.3's tile in build/ddb_tile_r13;
# r15: release 1.5's in build/ddb_tile_r15, which releases 1.6 and 1.7 keep), the
# top's sign-off configuration and its equivalence proof
RELEASE_VARIANT_ddb_tile = r15
RELEASE_CONFIG_ddb_top = ddb_top_r17
RELEASE_EQ_TOP = eq-top-r17
# The mesh check holds release 1.7's top to release 1.3's, with the VSS
# straps that release 1.5 carried over from the grade
MESH_START = build/ddb_top/r13_final/ddb_top.def
MESH_FINAL = build/ddb_top/$(RELEASE_STAGE_ddb_top)/ddb_top.def
include flow/grade_supply.mk
MESH_ALLOW = 'via7_8_*' 'via8_9_*'
MESH_ADDED = $(G15_M8_STRAPS)

# The 1.50 GHz grade: GRADE=1500 on make's command line points the same
# variables at the grade's builds (its tile variant, its top stage g17_final,
# release 1.7's ERROR response ECO on the grade's g16_final, and their
# configurations), so that make signoff, checks, handoff and the rest judge
# the grade. The grade's period and bounds come from its own files.
GRADE ?=
ifeq ($(GRADE),1500)
RELEASE_STAGE_ddb_top = g17_final
RELEASE_VARIANT_ddb_tile = 1500
RELEASE_CONFIG_ddb_top = ddb_top_g17
RELEASE_EQ_TOP = eq-top-g17
# The grade's settings for the project's checks: flat timing at its period,
# its record-port bound (every rec_ready path keeps the same arrival inside
# the shorter period: 52 ps of setup at SS); its mesh is held to release
# 1.3's top as release 1.7's is
CHECK_DIR = build/checks_1500
FLAT_SDC = constraints/ddb_top_func_1500.sdc
REC_READY_SETUP_PS = 52
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the only grade is 1500)
endif
TILE_RELEASE_BUILD = build/ddb_tile$(if $(RELEASE_VARIANT_ddb_tile),_$(RELEASE_VARIANT_ddb_tile))
TILE_RELEASE_TARGET = tile-$(if $(RELEASE_VARIANT_ddb_tile),$(RELEASE_VARIANT_ddb_tile)-)

.PHONY: tile-% top-% all
all: tile-place top-place

include tools/tools.mk

tile-%:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile $*

# Release 1.3's tile, in build/ddb_tile_r13
tile-r13-%:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r13 $*

# The 1.50 GHz grade's tile, in build/ddb_tile_1500
tile-1500-%:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=1500 $*

# Release 1.5's tile, in build/ddb_tile_r15
tile-r15-%:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r15 $*

# The top reads the tile's views, so the tile is brought up to date first:
# release 1.2's tile, which the top's layout was built on, release 1.3's,
# which its held stage reads, and the 1.50 GHz grade's and release 1.5's,
# which their stages read (their views and layouts)
top-%:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile abstract
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r13 abstract gds
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=1500 abstract gds
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r15 abstract gds
	@$(MAKE) --no-print-directory LEVEL=ddb_top $*

ifdef LEVEL
# Each level takes its own settings alone. A make of the other level exports
# its settings, and a sub-make would otherwise inherit any that this level's
# files leave unset (FINAL_FROM, TRUNK_WIDTH), so every level setting that
# comes from the environment is dropped before the files are read. Settings
# given on the command line stay.
LEVEL_SETTINGS := $(sort FINAL_FROM $(shell sed -n 's/^\(export \)\{0,1\}\([A-Z][A-Z0-9_]*\) *[:?+]\{0,1\}=.*/\2/p' flow/*.mk))
$(foreach name,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(name))),$(eval unexport $(name))$(eval undefine $(name))))
include flow/$(LEVEL).mk
# The supply ECO's settings, for the levels that have one
ECO_SETTINGS = $(wildcard flow/$(LEVEL)_eco.mk)
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif

# A build variant of the level takes its own settings on top of the level's,
# in a build folder of its own: VARIANT=r13 is release 1.3's tile
# (make tile-r13-STAGE)
ifdef VARIANT
include flow/$(LEVEL)_$(VARIANT).mk
endif

export BUILD_DIR = build/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
export SLOW_MACRO_LIBS = $(MACRO_LIBS)
SETTINGS = flow/$(LEVEL).mk $(if $(VARIANT),flow/$(LEVEL)_$(VARIANT).mk)
NETLIST = $(BUILD_DIR)/synth/$(LEVEL).v
FLOORPLAN = $(BUILD_DIR)/floorplan/$(LEVEL).odb
SCAN = $(BUILD_DIR)/scan/$(LEVEL).odb
PLACE = $(BUILD_DIR)/place/$(LEVEL).odb
CTS = $(BUILD_DIR)/cts/$(LEVEL).odb
ROUTE = $(BUILD_DIR)/route/$(LEVEL).odb
FINAL = $(BUILD_DIR)/final/$(LEVEL).odb

.PHONY: synth floorplan scan place cts route eco final report gds abstract handoff pins bumps picture check final-check clean
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)
final: $(FINAL)

# Each stage logs beside its database and keeps the old database on failure
define run_stage
	@mkdir -p $(@D)
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	if timeout $(STAGE_TIMEOUT) $(2) > $(@D)/$(1).log 2>&1; then \
	    echo "$(LEVEL): $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -30 $(@D)/$(1).log; rm -f $@; exit 1; \
	fi
endef

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(MACRO_LIBS)
	$(call run_stage,synth,env SYNTH_DIR=$(@D) $(SYNTH_RUN))

$(FLOORPLAN): $(NETLIST) $(FLOORPLAN_TCL) flow/common.tcl $(MACRO_LEFS) $(SETTINGS)
	$(call run_stage,floorplan,$(PNR_RUN) $(FLOORPLAN_TCL))

$(SCAN): $(FLOORPLAN) flow/scan.tcl
	$(call run_stage,scan,$(PNR_RUN) flow/scan.tcl)

$(PLACE): $(SCAN) flow/place.tcl flow/stitch.tcl $(SDC_FUNC)
	$(call run_stage,place,$(PNR_RUN) flow/place.tcl)

$(CTS): $(PLACE) $(CTS_TCL) $(CLOCK_SOURCES) flow/restitch.tcl flow/shift_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS)
	$(call run_stage,cts,$(PNR_RUN) $(CTS_TCL))
	$(call run_stage,shift_hold,$(PNR_RUN) flow/shift_hold.tcl)

$(ROUTE): $(CTS) flow/route.tcl $(ROUTED_CLOCK_TCL) $(CLOCK_SOURCES) $(SETTINGS)
	$(call run_stage,route,$(PNR_RUN) flow/route.tcl)

# Hold ECO on the routed database, where the level asks for one
ECO = $(BUILD_DIR)/eco/$(LEVEL).odb
eco: $(ECO)
$(ECO): $(ROUTE) flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS)
	$(call run_stage,eco_guard,env ECO_MODE=guard $(PNR_RUN) flow/eco.tcl)
	$(call run_stage,eco_func,env ECO_MODE=func $(PNR_RUN) flow/eco.tcl)
	$(call run_stage,eco_shift,env ECO_MODE=shift $(PNR_RUN) flow/eco.tcl)

export FINAL_FROM ?= route
$(FINAL): $(BUILD_DIR)/$(FINAL_FROM)/$(LEVEL).odb flow/final.tcl
	$(call run_stage,final,env FINAL_TO=final $(PNR_RUN) flow/final.tcl)

# Supply ECO on the final layout: M5 straps and their vias added where the
# level's settings place them, the signal wires that they displace routed
# again and nothing else; then fill, views and extraction as for the final
# layout. No cell is added, removed, moved or resized.
# Nets near their limit are held, timed on sign-off's own extraction of the
# final layout, one mode and corner a session.
GRID_ECO = $(BUILD_DIR)/grid_eco/$(LEVEL).odb
GRID_FINAL = $(BUILD_DIR)/grid_final/$(LEVEL).odb
START_SIGNOFF = build/signoff/$(LEVEL)_start
export START_PARASITICS = $(START_SIGNOFF)/parasitics
GRID_HELD = $(foreach case,func_slow func_fast shift_slow shift_fast,$(BUILD_DIR)/grid_eco/held_$(case).txt)
.PHONY: grid-eco
grid-eco: $(GRID_FINAL)
$(START_PARASITICS)/FF.spef: $(FINAL)
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(START_SIGNOFF) > $(BUILD_DIR)/final/start_parasitics.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/final/start_parasitics.log; exit 1; }
	@test -f $(START_PARASITICS)/SS.spef && test -f $@
$(BUILD_DIR)/grid_eco/held_%.txt: $(FINAL) $(START_PARASITICS)/FF.spef flow/grid_protect.tcl $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SETTINGS)
	$(call run_stage,held_$*,env PROTECT_MODE=$(word 1,$(subst _, ,$*)) PROTECT_CORNER=$(word 2,$(subst _, ,$*)) \
	    PROTECT_OUT=$@ $(PNR_RUN) flow/grid_protect.tcl)
$(GRID_ECO): $(FINAL) $(GRID_HELD) flow/grid_eco.tcl $(ECO_SETTINGS)
	$(call run_stage,grid_eco,env GRID_PROTECT_FILES="$(GRID_HELD)" $(PNR_RUN) flow/grid_eco.tcl)
$(GRID_FINAL): $(GRID_ECO) flow/final.tcl
	$(call run_stage,grid_final,env FINAL_FROM=grid_eco FINAL_TO=grid_final $(PNR_RUN) flow/final.tcl)

# Release 1.2's functional ECO, for the levels that have one
REC_SETTINGS = $(wildcard flow/$(LEVEL)_rec.mk)
ifneq ($(REC_SETTINGS),)
include $(REC_SETTINGS)
endif

# Release 1.3's held top with the new tile's views, for the levels that have one
HELD_SETTINGS = $(wildcard flow/$(LEVEL)_held.mk)
ifneq ($(HELD_SETTINGS),)
include $(HELD_SETTINGS)
endif

# The 1.50 GHz grade's top, for the levels that have one
GRADE_SETTINGS = $(wildcard flow/$(LEVEL)_grade.mk)
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif

# Release 1.5's top, for the levels that have one
POWER_SETTINGS = $(wildcard flow/$(LEVEL)_power.mk)
ifneq ($(POWER_SETTINGS),)
include $(POWER_SETTINGS)
endif

# Release 1.6's register file ECO on both parts' tops, for the levels that have one
AHB_SETTINGS = $(wildcard flow/$(LEVEL)_ahb.mk)
ifneq ($(AHB_SETTINGS),)
include $(AHB_SETTINGS)
endif

# Release 1.7's ERROR response ECO on release 1.6's tops, for the levels that have one
ERROR_SETTINGS = $(wildcard flow/$(LEVEL)_error.mk)
ifneq ($(ERROR_SETTINGS),)
include $(ERROR_SETTINGS)
endif

# The layout that the level hands off
RELEASE_STAGE ?= $(RELEASE_STAGE_$(LEVEL))
export RELEASE_DIR = $(BUILD_DIR)/$(RELEASE_STAGE)
RELEASE = $(RELEASE_DIR)/$(LEVEL).odb
.PHONY: release
release: $(RELEASE)

# Timing of the final layout, one session a corner
REPORTS = $(RELEASE_DIR)/report_slow.log $(RELEASE_DIR)/report_fast.log
report: $(REPORTS)
$(RELEASE_DIR)/report_%.log: $(RELEASE) flow/report.tcl
	@env REPORT_CORNER=$* $(PNR_RUN) flow/report.tcl > $@ 2>&1 || (tail -20 $@; rm -f $@; exit 1)
	@grep -E '^(corner|worst slack|tns)' $@

# GDS, streamed from the final DEF with the cells' and macros' layouts merged
GDS = $(RELEASE_DIR)/$(LEVEL).gds
gds: $(GDS)
$(BUILD_DIR)/%/$(LEVEL).gds: $(BUILD_DIR)/%/$(LEVEL).odb flow/stream_gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/$*/$(LEVEL).def $@ $(MACRO_GDS))

# Picture of the final layout: the tile's metal, or the top's floor map with
# the supply ECO's new wires (against the final layout before it) and a legend
# (the 1.50 GHz grade's and releases 1.5 to 1.7's: their own pictures, the
# top's new metal against release 1.3's layout)
PICTURE_SUFFIX = $(if $(GRADE),_$(GRADE),$(if $(filter ddb_tile,$(LEVEL)),$(if $(RELEASE_VARIANT_ddb_tile),_$(RELEASE_VARIANT_ddb_tile)),$(if \
    $(filter r15_final r16_final r17_final,$(RELEASE_STAGE_ddb_top)),_$(RELEASE_STAGE_ddb_top:_final=))))
PICTURE = doc/images/$(LEVEL)$(PICTURE_SUFFIX).png
PICTURE_SCRIPT = $(if $(filter ddb_top,$(LEVEL)),flow/picture_top.py,flow/picture.py)
PICTURE_START = $(BUILD_DIR)/$(if $(PICTURE_SUFFIX),r13_final,final)/$(LEVEL).def
PICTURE_INPUTS = $(if $(filter ddb_top,$(LEVEL)),$(PICTURE_START) $(RELEASE_DIR)/$(LEVEL).def $(SRAM))
picture: $(PICTURE)
$(PICTURE): $(GDS) $(PICTURE_INPUTS) $(PICTURE_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(PICTURE_SCRIPT) $(GDS) $(PICTURE_INPUTS) $@

# Hand-off views: GDS, netlist, SPEF, SDC and the pin order, and the tile's
# LEF and Liberty
PINS = $(RELEASE_DIR)/$(LEVEL)_pins.csv
pins: $(PINS)

# Bump model of the top for sign-off's IR drop, from the final mesh
BUMPS = $(RELEASE_DIR)/$(LEVEL)_bumps.toml
bumps: $(BUMPS)
$(BUMPS): $(RELEASE) flow/bumps.py
	python3 flow/bumps.py $(RELEASE_DIR)/$(LEVEL).def $@
# The grade's views go to a folder of their own, beside the release's
export HANDOFF_DIR = $(BUILD_DIR)/handoff$(if $(GRADE),_$(GRADE))
HANDOFF = $(HANDOFF_DIR)/$(LEVEL)
handoff: $(GDS) $(REPORTS) $(PINS) $(HANDOFF)_func.sdc $(HANDOFF)_shift.sdc \
    $(if $(filter ddb_tile,$(LEVEL)),abstract,$(HANDOFF).lef)
$(HANDOFF).lef: $(RELEASE) flow/handoff.tcl
	$(call run_stage,handoff_lef,env HANDOFF_VIEW=lef $(PNR_RUN) flow/handoff.tcl)
$(HANDOFF)_%.sdc: $(RELEASE) flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,handoff_$*,env HANDOFF_VIEW=$* $(PNR_RUN) flow/handoff.tcl)
$(PINS): $(RELEASE) flow/pin_order.tcl
	$(call run_stage,pin_order,$(PNR_RUN) flow/pin_order.tcl)

# Tile views from the routed tile, each in its own session
ABSTRACT = $(BUILD_DIR)/abstract/$(LEVEL)
abstract: $(ABSTRACT).lef $(ABSTRACT)_slow.lib $(ABSTRACT)_typical.lib $(ABSTRACT)_fast.lib

$(ABSTRACT).lef: $(FINAL) flow/abstract.tcl
	$(call run_stage,abstract_lef,env VIEW_CORNER=lef $(PNR_RUN) flow/abstract.tcl)

$(ABSTRACT)_%.lib: $(FINAL) flow/abstract.tcl $(SDC_FUNC)
	$(call run_stage,abstract_$*,env VIEW_CORNER=$* $(PNR_RUN) flow/abstract.tcl)

# The worst paths of the level's last sign-off run, with full reports on
# sign-off's extraction and on the flow's, one mode and corner a session
# (make worst-paths-record writes runs/worst_paths_tables.rst)
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
WORST_DIR = $(BUILD_DIR)/worst
.PHONY: worst-paths
worst-paths: $(RELEASE) flow/worst_paths.py flow/worst_paths.tcl
	python3 flow/worst_paths.py select $(LEVEL) $(SIGNOFF_DIR) $(WORST_DIR)
	@for c in func_SS_max func_FF_min shift_FF_min; do \
	    mode=$${c%%_*}; rest=$${c#*_}; corner=$${rest%%_*}; side=$${rest#*_}; \
	    sdc=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	    view=$$([ $$corner = SS ] && echo slow || echo fast); \
	    for x in signoff flow; do \
	        spef=$$([ $$x = signoff ] && echo $(SIGNOFF_DIR)/parasitics/$$corner.spef || echo $(RELEASE_DIR)/$(LEVEL).spef); \
	        env REPORT_CORNER=$$view WORST_SDC=$$sdc WORST_SPEF=$$spef \
	            WORST_SIDE=$$side WORST_ENDS=$(WORST_DIR)/$$c.ends WORST_OUT=$(WORST_DIR)/$$c.$$x.rpt \
	            $(PNR_RUN) flow/worst_paths.tcl > $(WORST_DIR)/$$c.$$x.log 2>&1 || { tail -5 $(WORST_DIR)/$$c.$$x.log; exit 1; }; \
	    done; \
	    echo "$(LEVEL): worst paths $$c"; \
	done

# Hold cells and the worst hold path to each endpoint they feed
.PHONY: hold-cells
hold-cells: $(RELEASE) flow/hold_cells.tcl
	@mkdir -p $(BUILD_DIR)/holdcells
	@env HOLD_OUT=$(BUILD_DIR)/holdcells/$(LEVEL) \
	    HOLD_CELL_MASTERS='^HB[0-9]+xp67_ASAP7_75t_(L|SL|R)$$' HOLD_NAMES='^(hold|eco_hold|scan_delay)[0-9]+$$' \
	    $(PNR_RUN) flow/hold_cells.tcl > $(BUILD_DIR)/holdcells/run.log 2>&1 || { tail -5 $(BUILD_DIR)/holdcells/run.log; exit 1; }
	@grep -E '^(hold cells|endpoints):' $(BUILD_DIR)/holdcells/run.log

check: $(PLACE) flow/check_floorplan.tcl
	@$(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/place/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|check:' $(BUILD_DIR)/place/check.log; exit $$status

# Final layout: legal, routed, supplied, constrained, and no negative slack
# unless signoff/pending lists it; slack and the port reference registers are
# taken as sign-off takes them, and the references are compared with
# sign-off's own run of the same layout where there is one
CHECK_SIGNOFF_NAME = $(or $(RELEASE_CONFIG_$(LEVEL)),$(LEVEL)$(if $(VARIANT),_$(VARIANT)))
final-check: export CHECK_SIGNOFF_RUNS = $(wildcard build/signoff/$(CHECK_SIGNOFF_NAME) build/signoff/$(CHECK_SIGNOFF_NAME)_record)
final-check: $(RELEASE) flow/check_final.tcl flow/check_timing.tcl
	@$(PNR_RUN) flow/check_final.tcl > $(RELEASE_DIR)/check.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(RELEASE_DIR)/check.log || { tail -20 $(RELEASE_DIR)/check.log; exit 1; }; \
	python3 flow/pending_gate.py $(RELEASE_DIR)/check.log:7

clean:
	rm -rf $(BUILD_DIR)

else
# Both levels, tile first; without GRADE, release 1.7's views and then the
# 1.50 GHz grade's beside them
.PHONY: handoff pictures worst-paths-record hold-cells-record
handoff:
	@$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)handoff
	@$(MAKE) --no-print-directory top-handoff
	$(if $(GRADE),,@$(MAKE) --no-print-directory GRADE=1500 handoff)

# Worst paths of both levels' last sign-off runs, into runs/
worst-paths-record:
	@$(MAKE) --no-print-directory tile-worst-paths
	@$(MAKE) --no-print-directory LEVEL=ddb_top worst-paths
	python3 flow/worst_paths.py summarize runs/worst_paths_tables.rst \
	    ddb_tile:build/ddb_tile/worst ddb_top:build/ddb_top/worst

# The tile's hold cells by where their endpoint sits, into runs/
hold-cells-record:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile hold-cells
	python3 flow/hold_cells.py runs/tile_hold_cells_table.rst ddb_tile build/ddb_tile/holdcells/ddb_tile \
	    $$(grep '^ddb_tile,cell_area_um2,' runs/signoff.csv | cut -d, -f3)

# The same for release 1.3's tile, into runs/
.PHONY: hold-cells-record-r13
hold-cells-record-r13:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r13 hold-cells
	RECORD_TARGET='make hold-cells-record-r13' python3 flow/hold_cells.py runs/tile_hold_recovery_table.rst ddb_tile build/ddb_tile_r13/holdcells/ddb_tile \
	    $$(grep '^ddb_tile_r13,cell_area_um2,' runs/signoff.csv | cut -d, -f3)

pictures:
	@$(MAKE) --no-print-directory $(TILE_RELEASE_TARGET)picture
	@$(MAKE) --no-print-directory top-picture
endif

# Equivalence, project checks and continuous integration
include tools/equivalence.mk
include checks/checks.mk
include ci.mk
