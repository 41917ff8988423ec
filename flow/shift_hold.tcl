# Hold of the scan shift mode at the clock tree stage. The functional
# constraints bound the top's scan ports without a hold check, so their paths
# are repaired here against the shift constraints.
source flow/common.tcl
read_stage_corners cts $::env(SDC_SHIFT)

# Scan enable stays free here too. Held at 1 it would stop every clock gate's
# edge in this timer and leave the gated registers unclocked. It is static
# for the whole shift, so its own paths get no hold check.
set_false_path -hold -from [get_ports $::env(SCAN_ENABLE)]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -min

unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 5
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end
