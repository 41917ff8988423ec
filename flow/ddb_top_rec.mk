# Release 1.2: rec_ready registered at the port, as a functional ECO on
# release 1.1's top (make top-rec-eco). The RTL change is eco/rec_ready.patch,
# applied to a copy of the RTL; the patched copy is synthesized with the
# project's script and the difference is applied to the ECO'd top.

# Patched sources
REC_RTL_DIR = $(BUILD_DIR)/rec_rtl
REC_PATCH = eco/rec_ready.patch
REC_RTL_FILES = $(patsubst rtl/%,$(REC_RTL_DIR)/%,$(RTL_FILES))
REC_SOURCES = $(REC_RTL_DIR)/.patched

$(REC_SOURCES): $(RTL_FILES) $(REC_PATCH)
	@rm -rf $(REC_RTL_DIR) && mkdir -p $(REC_RTL_DIR) && cp -r rtl/. $(REC_RTL_DIR)
	@cd $(REC_RTL_DIR) && patch -p2 -s --no-backup-if-mismatch < $(CURDIR)/$(REC_PATCH)
	@touch $@

# Synthesis of the patched copy, with the functional constraints and the
# resynthesis's own budget for rec_ready after them
REC_NETLIST = $(BUILD_DIR)/rec_synth/$(DESIGN).v
REC_SYNTH_SDC = constraints/$(DESIGN)_rec_synth.sdc
$(BUILD_DIR)/rec_synth/synth.sdc: $(SDC_FUNC) $(REC_SYNTH_SDC)
	@mkdir -p $(@D)
	cat $(SDC_FUNC) $(REC_SYNTH_SDC) > $@
$(REC_NETLIST): $(REC_SOURCES) $(BUILD_DIR)/rec_synth/synth.sdc tools/synth.tcl $(MACRO_LIBS)
	$(call run_stage,rec_synth,env SYNTH_DIR=$(@D) RTL_FILES="$(REC_RTL_FILES)" \
	    SDC_FUNC=$(BUILD_DIR)/rec_synth/synth.sdc $(SYNTH_RUN))

.PHONY: rec-sources rec-synth rec-rtl-files
rec-sources: $(REC_SOURCES)
rec-rtl-files:
	@echo $(REC_RTL_FILES)
rec-synth: $(REC_NETLIST)

# Netlist difference: the patched netlist against release 1.1's top, as a
# plan of cells removed, added and rewired inside the merge
REC_START = $(BUILD_DIR)/grid_final/$(DESIGN)
REC_PLAN_DIR = $(BUILD_DIR)/rec_plan
export REC_PLAN = $(REC_PLAN_DIR)/plan.tcl
REC_REGISTERS = flow/$(LEVEL)_rec_registers.txt
export REC_SCOPE = u_merge.
REC_IGNORED_PORTS = scan_out*
# The transfer flag's logic is rebuilt too: the start's delay cells on it
# served the paths that rec_ready no longer reaches
REC_REBUILT = u_merge.record_taken/D
$(REC_PLAN): $(REC_NETLIST) $(REC_START).odb flow/rec_diff.py $(REC_REGISTERS) $(REC_SETTINGS)
	@mkdir -p $(@D)
	$(call run_stage,rec_plan,$(PYTHON_EXE) flow/rec_diff.py $(REC_START).v $(REC_NETLIST) $(REC_REGISTERS) \
	    $(REC_PLAN_DIR)/plan.json $(SLOW_LIBS) $(MACRO_LIBS) --scope $(REC_SCOPE) \
	    $(foreach port,$(REC_IGNORED_PORTS),--ignore-port '$(port)') $(addprefix --rebuild ,$(REC_REBUILT)))

# Layout steps, each saving its database
# New comb cells and nets take this prefix; new registers keep the patched
# netlist's names. The new entry's clock gate copies the branch of the start
# gate that entry 0 kept.
export REC_PREFIX = rec_eco_
export REC_CLOCK_TWIN = u_merge.g_stage[1].u_gate.u_icg u_merge.u_record_gate.u_icg
# Fill is taken out this far around each new cell's first place, in um
export REC_FILL_MARGIN = 6

REC_NETLIST_DB = $(BUILD_DIR)/rec_netlist/$(DESIGN).odb
REC_ROUTE_DB = $(BUILD_DIR)/rec_route/$(DESIGN).odb
$(REC_NETLIST_DB): $(REC_PLAN) $(REC_START).odb flow/rec_eco.tcl $(REC_SETTINGS)
	$(call run_stage,rec_netlist,env REC_STEP=netlist $(PNR_RUN) flow/rec_eco.tcl)


.PHONY: rec-plan rec-netlist rec-route
rec-plan: $(REC_PLAN)
rec-netlist: $(REC_NETLIST_DB)
rec-route: $(REC_ROUTE_DB)

# New ungated clock pins join the leaf of the port's own valid flop, so the
# port control keeps the start's clock arrival
export REC_CLOCK_PEER = u_merge.rec_valid$$_DFFE_PP_
# Repair of the new logic at placement, in ps
export REC_SETUP_MARGIN = 110
# Held signal wires on the pin layers (and any via) that come this near a new cell,
# in um, are routed again with the touched nets
export REC_PIN_LAYERS = M1 M2
export REC_PIN_CLEARANCE = 0.05

# Fill, views and extraction of the ECO'd top, as for the final layout
REC_FINAL_FROM = rec_route
REC_FINAL_DB = $(BUILD_DIR)/rec_final/$(DESIGN).odb
$(REC_FINAL_DB): $(BUILD_DIR)/$(REC_FINAL_FROM)/$(DESIGN).odb flow/final.tcl
	$(call run_stage,rec_final,env FINAL_FROM=$(REC_FINAL_FROM) FINAL_TO=rec_final $(PNR_RUN) flow/final.tcl)

.PHONY: rec-final
rec-final: $(REC_FINAL_DB)

# Hold at the fast corner on new and changed endpoints, in ps, on the
# estimates of the placed layout. Sign-off read the rec_ready paths 10 to
# 17 ps short of these estimates (trial t5: -10.1 to -1.4 ps against +5.5 to
# +10.3), so the port margin of 12 ps is asked for with 17 ps more.
export REC_HOLD_MARGIN = 4
export REC_READY_HOLD_MARGIN = 29
REC_HOLD_FUNC_DB = $(BUILD_DIR)/rec_hold_func/$(DESIGN).odb
REC_HOLD_SHIFT_DB = $(BUILD_DIR)/rec_hold_shift/$(DESIGN).odb
$(REC_HOLD_FUNC_DB): $(REC_NETLIST_DB) flow/rec_eco.tcl $(REC_SETTINGS)
	$(call run_stage,rec_hold_func,env REC_STEP=hold_func $(PNR_RUN) flow/rec_eco.tcl)
$(REC_HOLD_SHIFT_DB): $(REC_HOLD_FUNC_DB) flow/rec_eco.tcl
	$(call run_stage,rec_hold_shift,env REC_STEP=hold_shift $(PNR_RUN) flow/rec_eco.tcl)
$(REC_ROUTE_DB): $(REC_HOLD_SHIFT_DB) flow/rec_eco.tcl $(REC_SETTINGS)
	$(call run_stage,rec_route,env REC_STEP=route $(PNR_RUN) flow/rec_eco.tcl)
# A clock buffer in front of the registers that rec_ready reaches (empty:
# none)
export REC_READY_CLOCK_BUFFER =
# Threshold flavour of the new cells on rec_ready's paths (empty: as
# synthesized)
export REC_READY_VT =

# The ECO'd top with its GDS, pin order and bump sources (make top-rec-eco)
.PHONY: rec-eco
rec-eco: $(REC_FINAL_DB) $(BUILD_DIR)/rec_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=rec_final pins bumps
