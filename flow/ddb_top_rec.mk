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
# Spacing of the routed nets on the clock layers, as create_ndr takes it:
# three times the layer's own keeps the track next to every held wire free,
# clock wires included (empty: the layers' own spacing)
export REC_ROUTE_SPACING = M6:M7 *3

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
# Corners of the hold step: the fast one for new and changed endpoints, and
# the slow one for the scan inputs of the registers on their own clock branch
export REC_HOLD_CORNERS = fast slow
# Margin at the slow corner, in ps: its estimates read the scan inputs of the
# registers on the own branch up to 20 ps better than sign-off (trial d9)
export REC_HOLD_SLOW_MARGIN = 40
# Start endpoints whose hold at FF the ECO moved below release 1.1's worst
# (2.1 ps), by sign-off's figures of the last trial: a delay cell each
export REC_HOLD_FORCED = u_linebuf.u_ref_port.entry_0[3]$$_DFF_P_/SI u_linebuf.g_strip[8].u_strip.stage[7]$$_DFF_P_/SI \
    u_linebuf.u_ref_port.entry_1[12]$$_DFF_P_/SI u_linebuf.u_ref_port.entry_1[3]$$_DFF_P_/SI \
    u_linebuf.u_ref_port.taken[95]$$_DFF_P_/D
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
# The registers that rec_ready reaches take their clock from a branch of
# their own, tapped from the trunk at the net that clkbuf_4_1_0 drives: the
# merge's leaves end in long wires and arrive early at SS and late at FF
# against the port budget's reference register, and a chain of high-
# threshold buffers arrives later at SS and earlier at FF
# (runs/rec_ready_eco.rst). Each group of registers within the reach (um)
# takes a chain of its own. An empty tap leaves the registers on their leaves.
export REC_READY_CLOCK_TAP = clknet_4_1_0_clk_leg_root9057
export REC_READY_CLOCK_CHAIN = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export REC_READY_CLOCK_REACH = 25
# The transfer flag lies some 55 um west of the others, and its longer chain
# takes one buffer fewer to stay within the port registers' spread at SS
export REC_READY_CLOCK_CHAIN_OF = u_merge.record_taken$$_SDFF_PP0_ {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Registers that take rec_ready in one last gate, and the gate's form
# (flow/rec_eco.tcl); the cells: AND2, AOI21, AOI22, XOR2, inverter and
# buffer for the last gates, and the tie cells of the copied cones
export REC_READY_FORMS = u_merge.stage_valid[0]$$_DFF_P_ aoi21 u_merge.stage_valid[1]$$_DFF_P_ aoi21 \
    u_merge.rec_valid$$_DFFE_PP_ xor
export REC_READY_GATES = AND2x2_ASAP7_75t_SL AOI21xp5_ASAP7_75t_SL AOI22xp5_ASAP7_75t_SL XOR2xp5_ASAP7_75t_SL \
    INVx1_ASAP7_75t_SL BUFx2_ASAP7_75t_SL TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
# Synthesized cells on rec_ready's paths (netlist names) that take another
# cell of the same function, to trim the select's path
export REC_READY_SWAP = _078243_ AND2x2_ASAP7_75t_SL
# Delay cells in front of each rec_ready register's data input, from
# sign-off's figures of the last trial (runs/rec_ready_eco.rst); empty: a
# margin on the placed estimates (REC_READY_HOLD_MARGIN)
export REC_READY_DELAYS = u_merge.rec_valid$$_DFFE_PP_ {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} u_merge.stage_select$$_DFF_P_ {} \
    u_merge.stage_valid[0]$$_DFF_P_ {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL} \
    u_merge.stage_valid[1]$$_DFF_P_ {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L} \
    u_merge.record_taken$$_SDFF_PP0_ {BUFx2_ASAP7_75t_SL}

# The ECO'd top with its GDS, pin order and bump sources (make top-rec-eco)
.PHONY: rec-eco
rec-eco: $(REC_FINAL_DB) $(BUILD_DIR)/rec_final/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) RELEASE_STAGE=rec_final pins bumps
