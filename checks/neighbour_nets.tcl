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
# A tile-to-tile net joins pins of tiles i-1 and i. A window bank net joins
# win_in of tile 0 and a cell of the top. Each is held to 1.5 times the
# channel it crosses.
set tile_index {}
dict for {index info} $tiles {
    dict set tile_index [[lindex $info 0] getName] $index
}
set checked 0
set unrouted {}
set stray {}
set longest_ratio 0.0
set longest ""
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set tile_pins {}
    set others 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $tile_index $name]} {
            lappend tile_pins [list [dict get $tile_index $name] [[$iterm getMTerm] getName]]
        } else {
            incr others
        }
    }
    set indices [lsort -integer -unique [lmap pin $tile_pins { lindex $pin 0 }]]
    if {[llength $indices] == 2} {
        lassign $indices first second
        if {$second != $first + 1 || $others} {
            lappend stray [$net getName]
            continue
        }
        set channel [lindex $channels $second]
    } elseif {[llength $indices] == 1} {
        lassign [lindex $tile_pins 0] index pin
        set side [expr {[regexp $::env(WEST_PINS) $pin] ? "west" : [regexp $::env(EAST_PINS) $pin] ? "east" : ""}]
        if {$side eq "" || !$others} continue
        if {$index == 0 && $side eq "west"} {
            # Only the window bus comes from the bank at the edge. The chains
            # and the link go on to the top's own logic in the leg.
            if {![string match {win_in\[*} $pin]} continue
            set channel [lindex $channels 0]
        } elseif {$index == $count - 1 && $side eq "east"} {
            continue
        } else {
            # An edge pin that faces a neighbour reaches it through the top's cells
            lappend stray [$net getName]
            continue
        }
    } else {
        continue
    }
    incr checked
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    set ratio [expr {$length / $channel}]
    if {$ratio > $longest_ratio} {
        set longest_ratio $ratio
        set longest [format "%s, %.3f um across %.3f um" [$net getName] $length $channel]
    }
    if {$ratio > $::env(MAX_NET_RATIO)} {
        incr over
    }
}

set expected [expr {$::env(WINDOW_BITS) + ($count - 1) * $::env(NEIGHBOUR_PINS)}]
verdict [expr {$checked == $expected}] "$checked tile-to-tile and window bank nets found, $expected expected"
verdict [expr {![llength $stray]}] "tile edge nets that skip a neighbour or pass through the top's cells: [llength $stray] [lrange $stray 0 3]"
verdict [expr {![llength $unrouted]}] "unrouted tile-to-tile nets: [llength $unrouted] [lrange $unrouted 0 3]"
verdict [expr {$over == 0 && $checked > 0}] [format "%d nets over %s times their channel; the longest %s (%.2f times)" \
    $over $::env(MAX_NET_RATIO) $longest $longest_ratio]

exit [expr {$failures > 0}]
