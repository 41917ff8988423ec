# Simulator command of the project checks, included beside checks/checks.mk
#
# $(call sim_four_state,TOP,INCLUDE_DIR,FILES) runs RTL or a netlist from an
# all-X start, with the cells' specify blocks off

sim_four_state = poppy sim -nospecify --top $(1) $(if $(2),-I $(2)) $(3)
