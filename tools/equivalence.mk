# Equivalence of each level's last layout netlist with its RTL (eq-tile, eq-top)

ifndef EQCHECK_MK
EQCHECK_MK = 1

EQ_TIMEOUT ?= 3600

.PHONY: eq-tile eq-tile-r13 eq-tile-1500 eq-tile-r15 eq-top eq-top-rec eq-top-r13 eq-top-1500 eq-top-r15 \
    eq-top-r16 eq-top-g16 eq-top-r17 eq-top-g17
eq-tile:
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_tile eq

# Release 1.3's tile against the same RTL
eq-tile-r13:
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_tile VARIANT=r13 eq

# The 1.50 GHz grade's tile against the same RTL
eq-tile-1500:
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_tile VARIANT=1500 eq

# Release 1.5's tile against its patched RTL
eq-tile-r15:
	@$(MAKE) --no-print-directory LEVEL=ddb_tile VARIANT=r15 sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_tile VARIANT=r15 eq

eq-top:
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq

# Release 1.2's ECO'd top against the patched RTL
eq-top-rec:
	@$(MAKE) --no-print-directory LEVEL=ddb_top rec-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq \
	    EQ_DEF=build/ddb_top/rec_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top rec-rtl-files)"

# Release 1.3's held top (release 1.2's DEF) against the patched RTL, the tile
# compared at its pins
eq-top-r13:
	@$(MAKE) --no-print-directory LEVEL=ddb_top rec-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_r13 \
	    EQ_DEF=build/ddb_top/r13_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top rec-rtl-files)"

# The 1.50 GHz grade's top (its ECO on release 1.3's) against the patched RTL,
# the tile compared at its pins
eq-top-1500:
	@$(MAKE) --no-print-directory LEVEL=ddb_top rec-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_1500 \
	    EQ_DEF=build/ddb_top/g15_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top rec-rtl-files)"

# Release 1.5's top (its power ECO on release 1.3's) against its patched RTL,
# the tile compared at its pins
eq-top-r15:
	@$(MAKE) --no-print-directory LEVEL=ddb_top power-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_r15 \
	    EQ_DEF=build/ddb_top/r15_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top power-rtl-files)"

# Release 1.6's tops (the register file ECO on release 1.5's top and on the
# grade's) against their patched RTL, the tile compared at its pins
eq-top-r16:
	@$(MAKE) --no-print-directory LEVEL=ddb_top ahb-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_r16 \
	    EQ_DEF=build/ddb_top/r16_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top ahb-rtl-files)"
eq-top-g16:
	@$(MAKE) --no-print-directory LEVEL=ddb_top ahb-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_g16 \
	    EQ_DEF=build/ddb_top/g16_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top ahb-grade-rtl-files)"

# Release 1.7's tops (the ERROR response ECO on both parts' release 1.6 tops)
# against their patched RTL, the tile compared at its pins
eq-top-r17:
	@$(MAKE) --no-print-directory LEVEL=ddb_top error-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_r17 \
	    EQ_DEF=build/ddb_top/r17_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top error-rtl-files)"
eq-top-g17:
	@$(MAKE) --no-print-directory LEVEL=ddb_top error-sources
	@$(MAKE) --no-print-directory -f Makefile -f tools/equivalence.mk LEVEL=ddb_top eq EQ_DIR_NAME=eq_g17 \
	    EQ_DEF=build/ddb_top/g17_final/ddb_top.def RTL_FILES="$$($(MAKE) -s --no-print-directory LEVEL=ddb_top error-grade-rtl-files)"

ifdef LEVEL

# The checker refuses paths through a symbolic link and inputs in its own
# working folder, so it runs in the real build folder with its inputs one
# folder below
EQ_BUILD = $(or $(realpath build),$(abspath build))/$(notdir $(BUILD_DIR))
EQ_DIR_NAME ?= eq
EQ_DIR = $(EQ_BUILD)/$(EQ_DIR_NAME)
EQ_IN = $(EQ_DIR)/in

# Netlist under test: EQ_NETLIST if given, else one written from the last layout
EQ_DEF ?= $(lastword $(wildcard $(foreach stage,place cts route final grid_final,$(BUILD_DIR)/$(stage)/$(LEVEL).def)))
EQ_NETLIST ?=
EQ_SOURCE = $(or $(EQ_NETLIST),$(EQ_DEF))

EQ_CLOCKS_ddb_tile = clk
EQ_CLOCKS_ddb_top = core_clk fabric_clk
EQ_CLOCKS = $(EQ_CLOCKS_$(LEVEL))

# A hardened block's own timing view stays out of the libraries, since the
# reference's boxes file declares it and it is compared at its pins
EQ_LIBS = $(SLOW_LIBS) $(filter-out $(foreach box,$(BLACKBOXES),%/$(box)_slow.lib),$(MACRO_LIBS))

# The synthesis stages guide the search. At the top they name the tile without
# declaring it and the checker skips them, so only the tile gets them.
EQ_HINTS = $(if $(BLACKBOXES),,$(EQ_BUILD)/synth/stages)

empty =
space = $(empty) $(empty)
comma = ,
eq_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# Job
# Registers are matched by behaviour (mode replace). Pairing them one to one
# would need golden_x free, which the x defaults of full case statements in the
# reference rule out. With two clocks the control rule is off, and crossings
# are left to the sign-off check.
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: $(call eq_list,$(EQ_LIBS))
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(call eq_list,$(EQ_CLOCKS))
control_rule: $(if $(word 2,$(EQ_CLOCKS)),off,on)
constants: {$(SCAN_ENABLE): 0}
hints: $(call eq_list,$(EQ_HINTS))
threads: $(THREADS)
budget_wall_s: $(EQ_TIMEOUT)
report_json: 'report.json'
log_file: 'eq.log'
endef

define EQ_NETLIST_TCL
read_lef $(TECH_LEF)
foreach lef {$(CELL_LEFS) $(MACRO_LEFS)} {
    read_lef $$lef
}
read_def $(EQ_DEF)
write_verilog $(EQ_IN)/layout.v
endef

.PHONY: eq eq-folder
eq-folder:
	@test -n "$(EQ_SOURCE)" || { echo "$(LEVEL): no layout netlist to compare"; exit 1; }
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_IN)

# The job and the netlist script are written by the recipe from the
# environment, so that make -n writes nothing
eq: export EQ_JOB_TEXT = $(EQ_JOB)
eq: export EQ_NETLIST_TEXT = $(EQ_NETLIST_TCL)
eq: eq-folder
	@printf '%s\n' "$$EQ_JOB_TEXT" > $(EQ_DIR)/job.yaml
	@printf '%s\n' "$$EQ_NETLIST_TEXT" > $(EQ_DIR)/netlist.tcl
	@echo "$(LEVEL): reference from the RTL"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	    --remove-port $(SCAN_OUT) --findings $(EQ_IN)/ref.findings \
	    -o $(EQ_IN)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_NETLIST),)
	@echo "$(LEVEL): netlist from $(EQ_DEF)"
	@$(PNR_RUN) $(EQ_DIR)/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
else
	@cp $(EQ_NETLIST) $(EQ_IN)/layout.v
endif
	@python3 tools/eq_ports.py --top $(DESIGN) --remove-port $(SCAN_OUT) $(EQ_IN)/layout.v $(EQ_IN)/netlist.v
	@echo "$(LEVEL): equivalence of $(EQ_SOURCE) with the RTL"
	@cd $(EQ_DIR) && start=$$(date +%s); \
	timeout $$(( $(EQ_TIMEOUT) + 300 )) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep 'Verdict' run.log || tail -5 run.log; \
	echo "$(LEVEL): equivalence ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

endif
endif
