# Placement: global placement, scan stitch by location, repair, detailed placement
source flow/common.tcl
read_stage scan

set block [ord::get_db_block]

# Scan enable is left free in layout, so that it gets a buffer tree and the
# shift paths get repaired; sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
hold_block_nets

# Registers that drive a macro pin named in PIN_DRIVERS_NEAR (the tiles' reset
# leaves) are placed beside that pin and held there through global placement,
# so each leaf of a registered tree sits over its own tile and only the shared
# stage before it spans the row
set held {}
if {[info exists ::env(PIN_DRIVERS_NEAR)]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::env(PIN_DRIVERS_NEAR) {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] - x y
            set flop [$driver getInst]
            $flop setLocation $x [expr {$y + round($::env(PIN_DRIVER_OFFSET) * $dbu)}]
            $flop setPlacementStatus FIRM
            lappend held $flop
        }
    }
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
source flow/stitch.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
foreach flop $held {
    $flop setPlacementStatus PLACED
}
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
