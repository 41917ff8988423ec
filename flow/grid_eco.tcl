# Supply ECO on the released top: metal only
#
# Adds M5 straps half way between the grid's own, inside the boxes of
# GRID_ECO_BOXES and off the macros, each with the grid's own via stacks to
# the M2 rails of its net and its vias to the M6 stripes of its net. Every new
# shape copies one of the grid's at a shift of GRID_ECO_SHIFT in x, and lands
# only where the rail or stripe that it joins runs under the new place.
#
# Nets near their timing limit on sign-off's extraction of the start, and the
# clock network, are held (flow/grid_protect.tcl lists them): a via stack
# that would come within the layer's spacing and GRID_ECO_CLEARANCE of a
# held net's wires is left out, and a strap is cut around such a wire.
# The signal nets that the new metal displaces, by overlap or by less than
# that distance, lose their wires and are routed again; no other net is
# ripped up. No cell is added, removed, moved or resized.
source flow/common.tcl

set out $::env(BUILD_DIR)/grid_eco
file mkdir $out
read_stage_corners final

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {expr {round($value * $::dbu)}}
set shift [dbu $::env(GRID_ECO_SHIFT)]
set clearance [dbu $::env(GRID_ECO_CLEARANCE)]
set min_piece [dbu $::env(GRID_ECO_MIN_STRAP)]

# Boxes, in um: x1 y1 x2 y2, one after the other
set boxes {}
foreach {x1 y1 x2 y2} $::env(GRID_ECO_BOXES) {
    lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}

# Macros, which no new strap crosses: their rows are cut away, so a strap
# there would feed nothing
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bbox [$inst getBBox]
        lappend macro_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}

# Cuts the spans {y1 y2} ... by the span c1..c2
proc cut_spans {spans c1 c2} {
    set kept {}
    foreach span $spans {
        lassign $span y1 y2
        if {$c2 <= $y1 || $c1 >= $y2} {
            lappend kept $span
            continue
        }
        if {$c1 > $y1} {
            lappend kept [list $y1 $c1]
        }
        if {$c2 < $y2} {
            lappend kept [list $c2 $y2]
        }
    }
    return $kept
}

# The spans of a new strap from x1 to x2, running y1 to y2 as its model does,
# that lie in a box and cross no macro
proc strap_spans {x1 x2 y1 y2} {
    set spans {}
    foreach box $::boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx1 || $x2 > $bx2} continue
        set pieces [list [list [expr {max($y1, $by1)}] [expr {min($y2, $by2)}]]]
        foreach macro $::macro_boxes {
            lassign $macro mx1 my1 mx2 my2
            if {$x2 <= $mx1 || $x1 >= $mx2} continue
            set pieces [cut_spans $pieces $my1 $my2]
        }
        foreach piece $pieces {
            if {[lindex $piece 1] > [lindex $piece 0]} {
                lappend spans $piece
            }
        }
    }
    return $spans
}

proc via_of {sbox} {
    if {[$sbox getTechVia] ne "NULL"} {
        return [$sbox getTechVia]
    }
    return [$sbox getBlockVia]
}

# The grid's shapes of one net, sorted by kind. Stacks are keyed by their
# place: the VIA23, M3 fill, VIA34 and VIA45 at one rail crossing.
proc grid_shapes {net} {
    set shapes [dict create straps {} rails {} stripes {} m6vias {}]
    set stacks [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {[$sbox isVia]} {
                set name [[via_of $sbox] getName]
                if {[regexp {^VIA(23|34|45)_} $name]} {
                    dict lappend stacks $cx,$cy $sbox
                } elseif {[string match via5_6_* $name]} {
                    dict lappend shapes m6vias $sbox
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set type [$sbox getWireShapeType]
            if {$layer eq "M5" && $type eq "STRIPE"} {
                dict lappend shapes straps $sbox
            } elseif {$layer eq "M2" && $type eq "FOLLOWPIN"} {
                dict lappend shapes rails $sbox
            } elseif {$layer eq "M6" && $type eq "STRIPE"} {
                dict lappend shapes stripes $sbox
            } elseif {$layer eq "M3" && $type eq "DRCFILL"} {
                dict lappend stacks $cx,$cy $sbox
            }
        }
    }
    dict set shapes stacks $stacks
    return $shapes
}

# Does a shape of the net run under the span x1..x2 at height y?
proc covers {sboxes x1 x2 y} {
    foreach sbox $sboxes {
        if {[$sbox xMin] <= $x1 && [$sbox xMax] >= $x2 && [$sbox yMin] <= $y && [$sbox yMax] >= $y} {
            return 1
        }
    }
    return 0
}

# Shapes of a supply box moved by dx: {layer x1 y1 x2 y2} each
proc moved_rects {sbox dx} {
    set rects {}
    if {[$sbox isVia]} {
        lassign [$sbox getViaXY] vx vy
        foreach box [[via_of $sbox] getBoxes] {
            lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx + $dx}] [expr {[$box yMin] + $vy}] \
                               [expr {[$box xMax] + $vx + $dx}] [expr {[$box yMax] + $vy}]]
        }
    } else {
        lappend rects [list [[$sbox getTechLayer] getName] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
                           [expr {[$sbox xMax] + $dx}] [$sbox yMax]]
    }
    return $rects
}

# Reach of a layer: its spacing and the clearance
set reach [dict create]
proc reach {layer} {
    if {![dict exists $::reach $layer]} {
        dict set ::reach $layer [expr {[[$::tech findLayer $layer] getSpacing] + $::clearance}]
    }
    dict get $::reach $layer
}

# Rectangles indexed by layer and by 2 um bins in x
set bin [dbu 2.0]
proc index_add {name layer x1 y1 x2 y2} {
    upvar #0 $name index
    set r [reach $layer]
    for {set b [expr {($x1 - $r) / $::bin}]} {$b <= ($x2 + $r) / $::bin} {incr b} {
        dict lappend index $layer,$b [list $x1 $y1 $x2 $y2]
    }
}
# The indexed rectangles within reach of a rectangle on its layer
proc index_hits {name layer x1 y1 x2 y2} {
    upvar #0 $name index
    set r [reach $layer]
    set hits {}
    for {set b [expr {$x1 / $::bin}]} {$b <= $x2 / $::bin} {incr b} {
        if {![dict exists $index $layer,$b]} continue
        foreach rect [dict get $index $layer,$b] {
            lassign $rect nx1 ny1 nx2 ny2
            if {$x1 < $nx2 + $r && $x2 > $nx1 - $r && $y1 < $ny2 + $r && $y2 > $ny1 - $r} {
                lappend hits $rect
            }
        }
    }
    return $hits
}

# Wire shapes of a signal net: {layer x1 y1 x2 y2} each, vias by their boxes
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
proc wire_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    $::itr begin $wire
    while {[$::itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
            lassign [$::shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                                   [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        } else {
            lappend rects [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $rects
}

# Held nets
set held_index [dict create]
set held {}
foreach list_file $::env(GRID_PROTECT_FILES) {
    set file [open $list_file]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            lappend held $name
        }
    }
    close $file
}
set held [lsort -unique $held]
set held_set [dict create]
foreach name $held {
    dict set held_set $name 1
}
set held_wires 0
foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "grid eco: held net $name is not in the layout"
        exit 1
    }
    foreach rect [wire_rects $net] {
        index_add held_index {*}$rect
        incr held_wires
    }
}
puts "grid eco: [llength $held] nets held, $held_wires wire shapes"

proc held_near {rects} {
    foreach rect $rects {
        if {[llength [index_hits held_index {*}$rect]]} {
            return 1
        }
    }
    return 0
}

# New metal
set new_index [dict create]
set added [dict create straps 0 stacks 0 m6vias 0 length 0 held_stacks 0 held_m6vias 0 held_cuts 0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes [grid_shapes $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap [dict get $shapes straps] {
        set x1 [expr {[$strap xMin] + $shift}]
        set x2 [expr {[$strap xMax] + $shift}]
        set spans [strap_spans $x1 $x2 [$strap yMin] [$strap yMax]]
        # Cut around held wires on M5
        set r [reach M5]
        foreach span $spans {
            foreach rect [index_hits held_index M5 $x1 [lindex $span 0] $x2 [lindex $span 1]] {
                lassign $rect hx1 hy1 hx2 hy2
                set spans [cut_spans $spans [expr {$hy1 - $r}] [expr {$hy2 + $r}]]
                dict incr added held_cuts
            }
        }
        foreach span $spans {
            lassign $span y1 y2
            if {$y2 - $y1 < $min_piece} continue
            odb::dbSBox_create $swire [$strap getTechLayer] $x1 $y1 $x2 $y2 STRIPE
            index_add new_index M5 $x1 $y1 $x2 $y2
            dict incr added straps
            dict set added length [expr {[dict get $added length] + $y2 - $y1}]
            # Via stacks to the rails, copied from the strap's own where the
            # rail runs under the new place
            dict for {place group} [dict get $shapes stacks] {
                lassign [split $place ,] cx cy
                if {$cx < [$strap xMin] || $cx > [$strap xMax]} continue
                set rects {}
                foreach sbox $group {
                    lappend rects {*}[moved_rects $sbox $shift]
                }
                set inside 1
                foreach rect $rects {
                    if {[lindex $rect 0] eq "M5" && ([lindex $rect 2] < $y1 || [lindex $rect 4] > $y2)} {
                        set inside 0
                    }
                }
                if {!$inside} continue
                if {![covers [dict get $shapes rails] [expr {$cx + $shift - 1}] [expr {$cx + $shift + 1}] $cy]} continue
                if {[held_near $rects]} {
                    dict incr added held_stacks
                    continue
                }
                foreach sbox $group {
                    if {[$sbox isVia]} {
                        lassign [$sbox getViaXY] vx vy
                        odb::dbSBox_create $swire [via_of $sbox] [expr {$vx + $shift}] $vy STRIPE
                    } else {
                        odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $shift}] [$sbox yMin] \
                            [expr {[$sbox xMax] + $shift}] [$sbox yMax] DRCFILL
                    }
                }
                foreach rect $rects {
                    index_add new_index {*}$rect
                }
                dict incr added stacks
            }
            # Vias to the M6 stripes
            foreach sbox [dict get $shapes m6vias] {
                if {[$sbox xMin] < [$strap xMin] || [$sbox xMax] > [$strap xMax]} continue
                if {[$sbox yMin] < $y1 || [$sbox yMax] > $y2} continue
                set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {![covers [dict get $shapes stripes] [expr {[$sbox xMin] + $shift}] [expr {[$sbox xMax] + $shift}] $cy]} continue
                set rects [moved_rects $sbox $shift]
                if {[held_near $rects]} {
                    dict incr added held_m6vias
                    continue
                }
                lassign [$sbox getViaXY] vx vy
                odb::dbSBox_create $swire [via_of $sbox] [expr {$vx + $shift}] $vy STRIPE
                foreach rect $rects {
                    index_add new_index {*}$rect
                }
                dict incr added m6vias
            }
        }
    }
}
puts [format "grid eco: %d M5 straps, %.1f um, %d via stacks to the rails, %d vias to M6" \
          [dict get $added straps] [expr {[dict get $added length] / double($dbu)}] \
          [dict get $added stacks] [dict get $added m6vias]]
puts [format "grid eco: left out for held nets: %d via stacks, %d vias to M6, %d strap cuts" \
          [dict get $added held_stacks] [dict get $added held_m6vias] [dict get $added held_cuts]]

# Displaced signal wires: any wire or via shape within reach of a new shape
# on its layer
set displaced {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    foreach rect [wire_rects $net] {
        if {[llength [index_hits new_index {*}$rect]]} {
            if {[dict exists $held_set [$net getName]]} {
                puts "grid eco: held net [$net getName] is displaced"
                exit 1
            }
            lappend displaced $net
            break
        }
    }
}
set file [open $out/rerouted_nets.txt w]
foreach net $displaced {
    puts $file [$net getName]
}
close $file
puts "grid eco: [llength $displaced] signal nets displaced by the new metal"

# Wires of every signal net before routing, to count what the router changed
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set before [$net getName] [wire_rects $net]
}

# Route them again, and nothing else. The router otherwise moves neighbours
# too, so every other signal net stands in as a special net for the run: its
# wires become fixed special shapes, and its own wire is set aside and put
# back afterwards.
set displaced_set [dict create]
foreach net $displaced {
    dict set displaced_set [$net getName] 1
}
set standins {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict exists $displaced_set $name]} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net FIXED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] vx vy
            odb::dbSBox_create $swire $via $vx $vy NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend standins $net $wire $swire
}
puts "grid eco: [expr {[llength $standins] / 3}] signal nets stand as fixed special shapes while the displaced ones are routed"

global_route -start_incremental
foreach net $displaced {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)

foreach {net wire swire} $standins {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $out/antenna.rpt

# Nets whose wires differ from the start: the displaced ones, and any other
# that the router moved. A held net that moved fails the stage.
set changed 0
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name]} continue
    if {[lsort [dict get $before $name]] eq [lsort [wire_rects $net]]} continue
    incr changed
    if {[dict exists $held_set $name]} {
        lappend moved $name
    }
}
puts "grid eco: $changed signal nets routed again, [llength $displaced] of them displaced"
if {[llength $moved]} {
    puts "grid eco: the router moved [llength $moved] held nets: [lrange $moved 0 9]"
    exit 1
}
write_stage grid_eco
