# Clock tree of the tile, then setup and hold repair against the built tree
source flow/common.tcl
read_stage_corners place

# Clock wires are estimated as M5, where the tree is routed, and not at the
# platform's figure for all clock wires, which is about 2.7 times too resistive
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

estimate_parasitics -placement

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::cts_limits -apply_ndr root_only

# Release 1.3's tile regroups its scan chains by clock leaf once the tree
# stands, before any repair (flow/restitch.tcl)
if {[info exists ::env(SCAN_REGROUP)] && $::env(SCAN_REGROUP) eq "leaf"} {
    source flow/restitch.tcl
}

# Port budgets are taken from the mean register arrival once the tree stands,
# so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold
# Hold repair takes the platform's delay cells alone. They give about twice
# the delay per area of the smallest buffer, and the tile's input ports each
# need about 35 ps at the fast corner.
# Shift paths are repaired to the plain margin first. The functional paths
# then get more, because flat timing of the array loses 4 to 6 ps of hold
# inside a tile against the tile alone.
unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 30
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 30
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
buffer_logic_ports
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_stage
