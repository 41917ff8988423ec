# Top: tile row, SRAM pairs, keep-outs and the pins of the leg's east edge

set tile_master [[ord::get_db] findMaster ddb_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set leg_width 0.0
set strip_top 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ne "ddb_tile" && $name ne $::env(SRAM_MASTER)} continue
    lassign [$inst getLocation] x y
    dict lappend placed $name [list [um $x] [um $y] [$inst getOrient] [$inst getName]]
}

# Tile row: R0, on the south edge, in index order, channels of 8 um at most
set tiles [lsort -real -index 0 [dict get $placed ddb_tile]]
set names [lmap tile $tiles { lindex $tile 3 }]
set row_ok [expr {[llength $tiles] == $::env(TILE_COUNT) && $names eq [lsort -dictionary $names]}]
set widest 0.0
for {set i 0} {$i < [llength $tiles]} {incr i} {
    lassign [lindex $tiles $i] x y orient
    if {$orient ne "R0" || abs($y) > 0.001} {
        set row_ok 0
    }
    if {$i > 0} {
        set widest [expr {max($widest, $x - [lindex $tiles $i-1 0] - $tile_width)}]
    }
}
set leg_width [expr {[lindex $tiles 0 0] - $widest}]
set row_end [expr {[lindex $tiles end 0] + $tile_width}]
verdict $row_ok "[llength $tiles] tiles in index order along the south edge, all R0"
verdict [expr {$widest <= 8.0}] [format "widest channel between tiles %.3f um, at most 8 um" $widest]

# Tile-to-tile nets run straight across their channel
set longest 0.0
set crooked 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    if {[lsort -unique [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]] ne "ddb_tile"} continue
    lassign [lmap iterm $iterms { lrange [$iterm getAvgXY] 1 2 }] first second
    set dx [um [expr {abs([lindex $first 0] - [lindex $second 0])}]]
    set dy [um [expr {abs([lindex $first 1] - [lindex $second 1])}]]
    set longest [expr {max($longest, $dx + $dy)}]
    if {$dy > 0.001} {
        incr crooked
    }
}
verdict [expr {$longest <= 1.5 * $widest && !$crooked}] \
    [format "longest tile-to-tile net %.3f um, at most %.3f um; %d not straight" $longest [expr {1.5 * $widest}] $crooked]

# SRAM pairs face each other across their channel
set srams [dict get $placed $::env(SRAM_MASTER)]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [um [$sram_master getWidth]]
set facing 0
foreach sram $srams {
    lassign $sram x y orient
    if {$orient eq "MY"} {
        set edge [expr {$x + $sram_width}]
        foreach other $srams {
            lassign $other other_x other_y other_orient
            set gap [expr {$other_x - $edge}]
            if {$other_orient eq "R0" && abs($other_y - $y) < 0.001 && $gap > 0 && $gap <= $::env(SRAM_PAIR_CHANNEL) + 0.5} {
                incr facing
            }
        }
    }
}
verdict [expr {2 * $facing == [llength $srams] && [llength $srams] == $::env(SRAM_COLUMNS) * $::env(SRAM_ROWS)}] \
    "$facing SRAM pairs with pin edges facing a shared channel, of [llength $srams] SRAMs"

# Keep-outs: no cell in a tile channel, past the row or in the notch
set die_box [$block getDieArea]
set strip_top 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $row_end} {
        set strip_top [expr {max($strip_top, [um [$box yMax]])}]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$x1 > $leg_width + 0.001 && $y1 > $strip_top + 0.001} {
        lappend intruders [$inst getName]
        continue
    }
    if {$y0 < $tile_height && $x0 > [lindex $tiles 0 0]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {![llength $intruders]}] "cells in the notch, a channel or past the row: [llength $intruders] [lrange $intruders 0 3]"

# Reference pins and core_clk on the leg's east edge above the strip, set
# back from the notch by the spacing to wide metal as the floorplan places them
set stray {}
set east_edge [expr {$leg_width - $::env(NOTCH_PIN_INSET)}]
foreach name [bus_bits $::env(EAST_PINS)] {
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {abs($x1 - $east_edge) > 0.001 || $y0 < $strip_top} {
        lappend stray $name
    }
}
verdict [expr {![llength $stray]}] "pins off the leg's east edge above the strip: [llength $stray] [lrange $stray 0 3]"
