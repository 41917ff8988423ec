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

# A delay cell behind each scan input where the level asks for one. Routing
# took up to 8 ps of hold from these paths after this repair, and a margin
# that large here would pad every path that the free scan enable lets through.
if {[info exists ::env(SCAN_IN_DELAY_CELL)]} {
    foreach port [get_ports $::env(SCAN_IN)*] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        lassign [[[ord::get_db_block] findBTerm [get_full_name $port]] getFirstPinLocation] - x y
        insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -net [$net getName] -location [list [um $x] [um $y]] \
            -buffer_name scan_delay -net_name scan_delay_net
    }
}

unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
repair_timing -hold -hold_margin $::env(SHIFT_MODE_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 5
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end
