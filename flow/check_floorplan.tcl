# Holds the placed design to the floorplan and scan targets of its settings
source flow/common.tcl
read_stage place

set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Utilization
# Cells over the rows, which leave out macros and their halos; the floorplan
# target counts the scan-inserted netlist alone, as it was sized
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + [cell_area $master]}]
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$utilization <= $::env(CHECK_MAX_UTILIZATION)}] \
    [format "utilization %.1f%% of the rows, at most %s%%" $utilization $::env(CHECK_MAX_UTILIZATION)]
set slvt_share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
verdict [expr {$slvt_share <= 28.0}] [format "SLVT %.1f%% of %d cells, at most 28%%" $slvt_share $logic_cells]
if {[info exists ::env(ASPECT_RATIO)]} {
    set aspect [expr {double([$core dy]) / [$core dx]}]
    verdict [expr {abs($aspect - $::env(ASPECT_RATIO)) < 0.05}] [format "core aspect %.2f:1, planned %s:1" $aspect $::env(ASPECT_RATIO)]
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
proc edge_of {box width height} {
    lassign $box layer x0 y0 x1 y1
    if {$x0 <= 0.001} { return west }
    if {$x1 >= $width - 0.001} { return east }
    if {$y0 <= 0.001} { return south }
    if {$y1 >= $height - 0.001} { return north }
    return inside
}
set misplaced {}
foreach side $::env(CHECK_PIN_SIDES) {
    set key [string toupper $side]_PINS
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set base [lindex [split $name {[}] 0]
        if {$base ni $::env($key)} continue
        set box [pin_box $name]
        if {![llength $box] || [edge_of $box $die_width $die_height] ne $side} {
            lappend misplaced $name
        }
    }
}
verdict [expr {![llength $misplaced]}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

# Partner pins across the tile
if {[info exists ::env(PARTNER_PINS)]} {
    set unmatched {}
    set count 0
    foreach west_bus $::env(WEST_PINS) east_bus $::env(EAST_PINS) {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[lindex [split $name {[}] 0] ne $west_bus} continue
            set partner [string replace $name 0 [expr {[string length $west_bus] - 1}] $east_bus]
            lassign [pin_box $name] west_layer - west_y0 - west_y1
            lassign [pin_box $partner] east_layer - east_y0 - east_y1
            incr count
            if {$west_layer ne $east_layer || abs($west_y0 - $east_y0) > 0.001 || $west_layer ni $::env(SIDE_PIN_LAYERS)} {
                lappend unmatched $name
            }
        }
    }
    verdict [expr {![llength $unmatched]}] "$count side pin pairs, [llength $unmatched] apart in y or layer [lrange $unmatched 0 4]"
    set middle_ok 1
    foreach name $::env(NORTH_PINS) {
        lassign [pin_box $name] - x0 - x1
        if {abs(($x0 + $x1) / 2 - $die_width / 2) > 2.0} {
            set middle_ok 0
        }
    }
    verdict $middle_ok "north pins within 2 um of the middle of the edge"
}

# Routing layers
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend too_high [$bterm getName]
            }
        }
    }
}
verdict [expr {![llength $too_high]}] "signal pins above $::env(MAX_ROUTING_LAYER): [llength $too_high]"
if {[info exists ::env(SUPPLY_PIN_LAYER)]} {
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    verdict [expr {[dict keys $supply_layers] eq $::env(SUPPLY_PIN_LAYER)}] \
        "supply pins on [dict keys $supply_layers], planned $::env(SUPPLY_PIN_LAYER)"
}

# Scan
set plain 0
set chains {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "$plain flops without scan"
# The next SI along a net, through the buffers and inverters that repair put
# in, as {flop inversions}, or the ports that the net reaches
proc next_in_chain {net} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst $inversions]
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                set invert [string match INV* $master]
                lappend queue [list [$output getNet] [expr {$inversions + $invert}]]
            }
        }
        set outputs [lmap port [$net getBTerms] { expr {[$port getIoType] eq "OUTPUT" ? [$port getName] : [continue]} }]
        if {[llength $outputs]} {
            return [list ports $outputs $inversions]
        }
    }
    return {ports {} 0}
}

foreach {number clock} $::env(SCAN_CHAINS) {
    set net [[$block findBTerm "$::env(SCAN_IN)\[$number\]"] getNet]
    set length 0
    set inversions 0
    set last ""
    while 1 {
        lassign [next_in_chain $net] kind found added
        incr inversions $added
        if {$kind eq "ports"} {
            set ends $found
            break
        }
        incr length
        incr inversions
        set last [$found getName]
        set net [[$found findITerm QN] getNet]
    }
    dict set chains $number [list $clock $length $last $ends $inversions]
}
dict for {number info} $chains {
    lassign $info clock length last ends inversions
    verdict [expr {"$::env(SCAN_OUT)\[$number\]" in $ends && ![string match $::env(SCAN_AVOID_END) $last]}] \
        "scan chain $number on $clock: $length flops, $inversions inversions, ends at $ends after $last"
}
set lengths {}
foreach {number clock} $::env(SCAN_CHAINS) {
    dict lappend lengths $clock [lindex [dict get $chains $number] 1]
}
dict for {clock values} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict [expr {$spread <= 1}] "chains on $clock differ by $spread flops"
}

# Macros and keep-outs
if {[info exists ::env(CHECK_MACROS_TCL)]} {
    source $::env(CHECK_MACROS_TCL)
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
