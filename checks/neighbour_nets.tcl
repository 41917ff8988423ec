# Tile-to-tile nets of the routed top against the width of their channel
source checks/stage.tcl

set stage [latest_stage "neighbour nets"]
if {$stage ni $::env(CHECK_ROUTED_STAGES)} {
    puts "FAIL  neighbour nets of $::env(DESIGN): the latest database ($stage) is not routed"
    exit 1
}
set block [read_stage_db $stage]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

# Tiles by index, with their west and east edges
set tiles {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_(\d+)$} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set tiles $index [list $inst [$box xMin] [$box xMax]]
    }
}
set count [dict size $tiles]
if {$count < 2} {
    puts "FAIL  neighbour nets of $::env(DESIGN): $count tiles named u_tile_N"
    exit 1
}
for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $tiles $i]} {
        puts "FAIL  neighbour nets of $::env(DESIGN): no u_tile_$i among $count tiles"
        exit 1
    }
}

# Channels
# Channel i lies west of tile i. The window bank's channel runs from the
# leg's east edge, the step of the outline west of tile 0, to tile 0.
lassign [dict get $tiles 0] - tile0_west
set leg_east ""
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [lindex $point 0]
    if {$x > 0 && $x < $tile0_west && ($leg_east eq "" || $x > $leg_east)} {
        set leg_east $x
    }
}
if {$leg_east eq ""} {
    puts "FAIL  neighbour nets of $::env(DESIGN): no step of the outline west of u_tile_0"
    exit 1
}
set channels [list [expr {double($tile0_west - $leg_east) / $dbu}]]
for {set i 1} {$i < $count} {incr i} {
    lassign [dict get $tiles [expr {$i - 1}]] - - east
    lassign [dict get $tiles $i] - west
    lappend channels [expr {double($west - $east) / $dbu}]
}
set widest [tcl::mathfunc::max {*}$channels]
set widest_index [lsearch -exact $channels $widest]
verdict [expr {$widest <= $::env(MAX_CHANNEL)}] [format "widest channel %.3f um (west of u_tile_%d), at most %s um; channels from %.3f um" \
    $widest $widest_index $::env(MAX_CHANNEL) [tcl::mathfunc::min {*}$channels]]

# Nets
# The requirement bounds each tile-to-tile net, which joins an east pin of
# tile i-1 and a west pin of tile i, to 1.5 times the channel it crosses.
# The window bus into tile 0 is no tile-to-tile net: it comes from the top's
# window bank in the leg, and the specification budgets hold buffers on that
# crossing (Tamalpais-DDB specification, Clocking), so those nets are counted
# and measured but not held to the channel rule. Pins off the side edges
# (clock, reset, scan enable) are the top's trees and are left out.
set tile_index {}
dict for {index info} $tiles {
    dict set tile_index [[lindex $info 0] getName] $index
}
proc edge_side {pin} {
    expr {[regexp $::env(WEST_PINS) $pin] ? "west" : [regexp $::env(EAST_PINS) $pin] ? "east" : ""}
}
set checked 0
set unrouted {}
set stray {}
set longest_ratio 0.0
set longest ""
set over 0
set window_pins 0
set window_nets 0
set window_longest 0.0
set window_longest_net ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set tile_pins {}
    set others 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $tile_index $name]} {
            if {[edge_side $pin] ne ""} {
                lappend tile_pins [list [dict get $tile_index $name] $pin]
            }
        } else {
            incr others
        }
    }
    if {![llength $tile_pins]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set indices [lsort -integer -unique [lmap pin $tile_pins { lindex $pin 0 }]]
    if {[llength $indices] == 2} {
        lassign $indices first second
        set sides [lsort [lmap pin $tile_pins { edge_side [lindex $pin 1] }]]
        if {$second != $first + 1 || $others || [llength $tile_pins] != 2 || $sides ne {east west}} {
            lappend stray [$net getName]
            continue
        }
        incr checked
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set channel [lindex $channels $second]
        set ratio [expr {$length / $channel}]
        if {$ratio > $longest_ratio} {
            set longest_ratio $ratio
            set longest [format "%s, %.3f um across %.3f um" [$net getName] $length $channel]
        }
        if {$ratio > $::env(MAX_NET_RATIO)} {
            incr over
        }
    } elseif {[llength $indices] == 1} {
        set index [lindex $indices 0]
        set sides [lsort -unique [lmap pin $tile_pins { edge_side [lindex $pin 1] }]]
        if {!$others} continue
        if {$index == 0 && $sides eq "west"} {
            # The chains and the link go on to the top's own logic in the leg;
            # only the window bus is counted here
            set window [llength [lsearch -all -inline -glob [lmap pin $tile_pins { lindex $pin 1 }] {win_in\[*}]]
            if {!$window} continue
            incr window_pins $window
            incr window_nets
            if {$wire eq "NULL"} {
                lappend unrouted [$net getName]
            } elseif {$length > $window_longest} {
                set window_longest $length
                set window_longest_net [$net getName]
            }
        } elseif {$index == $count - 1 && $sides eq "east"} {
            continue
        } else {
            # An edge pin that faces a neighbour reaches it through the top's cells
            lappend stray [$net getName]
        }
    }
}

set expected [expr {($count - 1) * $::env(NEIGHBOUR_PINS)}]
verdict [expr {$checked == $expected}] "$checked tile-to-tile nets found, $expected expected"
verdict [expr {$window_pins == $::env(WINDOW_BITS)}] "$window_pins of tile 0's win_in pins on $window_nets nets from the leg, $::env(WINDOW_BITS) expected"
verdict [expr {![llength $stray]}] "tile edge nets that skip a neighbour or pass through the top's cells: [llength $stray] [lrange $stray 0 3]"
verdict [expr {![llength $unrouted]}] "unrouted tile-to-tile and window nets: [llength $unrouted] [lrange $unrouted 0 3]"
verdict [expr {$over == 0 && $checked > 0}] [format "%d tile-to-tile nets over %s times their channel; the longest %s (%.2f times)" \
    $over $::env(MAX_NET_RATIO) $longest $longest_ratio]
puts [format "note: window nets from the bank, not held to the channel rule: longest %s, %.3f um" $window_longest_net $window_longest]

exit [expr {$failures > 0}]
