# Placement: global placement, scan stitch by location, repair, detailed placement
source flow/common.tcl
read_stage scan

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Scan chains
source flow/stitch.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
optimize_mirroring

write_stage place

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
