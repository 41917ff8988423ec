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

# Registers at named macro pins
# The register that drives a pin named in PIN_DRIVERS_NEAR, or the one that
# a pin named in PIN_LOADS_NEAR drives, is placed PIN_DRIVER_OFFSET outside
# the macro's edge beside that pin and held there through global placement.
# The tiles' reset leaves then sit over their own tiles, and the window bank
# and the link registers stand against tile 0's west edge, so those nets are
# as short as the hops between tiles.
proc edge_register {iterm direction} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    if {$direction eq "driver"} {
        set other [$net getFirstOutput]
        while {$other ne "NULL" && [regexp {^(BUF|INV)} [[[$other getInst] getMaster] getName]]} {
            set other [[[[$other getInst] findITerm A] getNet] getFirstOutput]
        }
    } else {
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1} {
            return NULL
        }
        set other [lindex $loads 0]
    }
    if {$other eq "NULL" || ![string match SDFH* [[[$other getInst] getMaster] getName]]} {
        return NULL
    }
    return [$other getInst]
}

set held {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round([expr {[info exists ::env(PIN_DRIVER_OFFSET)] ? $::env(PIN_DRIVER_OFFSET) : 0}] * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set base [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
        if {[info exists ::env(PIN_DRIVERS_NEAR)] && $base in $::env(PIN_DRIVERS_NEAR)} {
            set flop [edge_register $iterm driver]
        } elseif {[info exists ::env(PIN_LOADS_NEAR)] && $base in $::env(PIN_LOADS_NEAR)} {
            set flop [edge_register $iterm load]
        } else {
            continue
        }
        if {$flop eq "NULL" || $flop in $held} continue
        lassign [$iterm getAvgXY] - x y
        if {$y >= [$box yMax] - $offset} {
            incr y $offset
        } elseif {$x <= [$box xMin] + $offset} {
            incr x -$offset
        } else {
            incr x $offset
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend held $flop
    }
}
puts "Registers held at macro pins: [llength $held]"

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
