# Fill, supply connections, final views of the routed level
source flow/common.tcl
read_stage_corners $::env(FINAL_FROM)

# FINAL_TO names the stage written, final unless an ECO on the final
# database writes its own
set stage [expr {[info exists ::env(FINAL_TO)] ? $::env(FINAL_TO) : "final"}]
set out $::env(BUILD_DIR)/$stage
file mkdir $out
set name $::env(DESIGN)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_stage $stage
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v
write_sdc $out/$name.sdc

# Parasitics, one set of rules for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
