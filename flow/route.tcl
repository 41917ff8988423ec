# Global route, repair on routed estimates, detailed route
source flow/common.tcl
read_stage_corners cts

set out $::env(BUILD_DIR)/route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}

# Global route
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates, with the hold cells of the clock tree stage
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 10
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 10
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -congestion_report_file $out/congestion.rpt
check_antennas

# Detailed route, the only step that takes more threads
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)

# Repair on extracted wires
# Routed clock nets differ from their estimates by some tens of ps, so the
# level's own clock alignment, if it has one, and hold repair run once more on
# extraction, and only the changed nets are routed again.
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -min
global_route -start_incremental
if {[info exists ::env(ROUTED_CLOCK_TCL)]} {
    source $::env(ROUTED_CLOCK_TCL)
}
unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 5
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin 0 {*}$::hold_options -max_buffer_percent 5
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)
check_antennas -report_file $out/antenna.rpt

write_stage route

# Reports on extracted wires
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage
