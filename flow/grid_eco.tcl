# Supply ECO on the released top: metal only
#
# Three kinds of supply metal, each a copy of the grid's own shapes moved to
# a new place, and each landing only where the rail, stripe or strap that it
# joins runs under or over that place:
# - M5 straps half way between the grid's own (GRID_ECO_SHIFTS), inside the
#   boxes of GRID_ECO_BOXES and off the macros, with the grid's via stacks to
#   the M2 rails and its vias to the M6 stripes of their net;
# - rail ends: M2 rails that stop within GRID_ECO_RAIL_REACH of an M5 strap
#   of their net over a macro's halo are carried on to it, with one of that
#   strap's via stacks (GRID_ECO_RAIL_BOXES);
# - M7 straps between the grid's own (GRID_ECO_M7_SHIFTS), inside
#   GRID_ECO_M7_BOXES, with the grid's vias to the M6 pins and stripes and to
#   the M8 straps of their net.
#
# Nets near their timing limit on sign-off's extraction of the start, the
# clock network and the nets at delay cells are held (flow/grid_protect.tcl
# lists them): new metal that would come within the layer's spacing and
# GRID_ECO_CLEARANCE of a held wire is left out, and a strap is cut around it.
# The signal nets that the new metal displaces, by overlap or by less than
# that distance, lose their wires and are routed again at the spacing of
# GRID_ECO_REROUTE_SPACING; every other signal net stands in as fixed special
# shapes meanwhile, so no other net moves (unless GRID_ECO_FREE_BOXES frees
# it). The stage fails if a routed net grows by more than GRID_ECO_MAX_DETOUR
# while GRID_ECO_DETOUR_FAILS is 1. No cell is added, removed, moved or
# resized.
source flow/common.tcl

set out $::env(BUILD_DIR)/grid_eco
file mkdir $out
read_stage_corners final

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {expr {round($value * $::dbu)}}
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

# Rectangles indexed by layer and by 2 um bins in x, each index with its
# own extra reach beyond the layer's (none for the plain indexes)
set bin [dbu 2.0]
set index_extra [dict create]
proc index_reach {name layer} {
    set extra [expr {[dict exists $::index_extra $name] ? [dict get $::index_extra $name] : 0}]
    expr {[reach $layer] + $extra}
}
proc index_add {name layer x1 y1 x2 y2} {
    upvar #0 $name index
    set r [index_reach $name $layer]
    for {set b [expr {($x1 - $r) / $::bin}]} {$b <= ($x2 + $r) / $::bin} {incr b} {
        dict lappend index $layer,$b [list $x1 $y1 $x2 $y2]
    }
}
# The indexed rectangles within reach of a rectangle on its layer
# (query_extra widens the reach of clock wires for one kind of new metal)
set query_extra 0
proc index_hits {name layer x1 y1 x2 y2} {
    upvar #0 $name index
    set extra [expr {$name eq "clock_index" ? $::query_extra : 0}]
    set r [expr {[index_reach $name $layer] + $extra}]
    set hits {}
    for {set b [expr {($x1 - $extra) / $::bin}]} {$b <= ($x2 + $extra) / $::bin} {incr b} {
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

# Held nets. Clock nets are kept GRID_ECO_CLOCK_CLEARANCE further from new
# metal than other held nets, since the coupling of a long parallel strap
# would move their arrivals.
set held_index [dict create]
set clock_index [dict create]
dict set index_extra clock_index [expr {[dbu $::env(GRID_ECO_CLOCK_CLEARANCE)] - $clearance}]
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
    set index [expr {[$net getSigType] eq "CLOCK" ? "clock_index" : "held_index"}]
    foreach rect [wire_rects $net] {
        index_add $index {*}$rect
        incr held_wires
    }
}
puts "grid eco: [llength $held] nets held, $held_wires wire shapes"

proc held_near {rects} {
    foreach rect $rects {
        if {[llength [index_hits held_index {*}$rect]] || [llength [index_hits clock_index {*}$rect]]} {
            return 1
        }
    }
    return 0
}

# New metal
# A new strap is planned at each shift that GRID_ECO_SHIFTS allows (the first
# is half way between the grid's own; the others step by M5 tracks to either
# side), and each column of the grid, its VDD and VSS straps together, takes
# the shift whose pieces join the most rails and stripes: a held wire that
# runs along the column would otherwise cut the strap where it is needed.
set new_index [dict create]
set added [dict create straps 0 stacks 0 m6vias 0 length 0 held_stacks 0 held_m6vias 0 held_cuts 0 unjoined 0]
set shifts {}
foreach value $::env(GRID_ECO_SHIFTS) {
    lappend shifts [dbu $value]
}
set column_pitch [dbu $::env(GRID_ECO_COLUMN_PITCH)]

# The pieces of one strap moved by dx, each with the stacks and M6 vias that
# it would take: {y1 y2 stacks m6vias} ..., and the counts it left out
proc plan_strap {shapes strap dx} {
    set x1 [expr {[$strap xMin] + $dx}]
    set x2 [expr {[$strap xMax] + $dx}]
    set spans [strap_spans $x1 $x2 [$strap yMin] [$strap yMax]]
    # Cut around held wires on M5, and around clock wires that cross the
    # strap on the layers of GRID_ECO_CLOCK_CROSSINGS: a crossing adds the
    # overlap's capacitance to a clock net
    set cuts {held_index M5 clock_index M5}
    foreach layer $::env(GRID_ECO_CLOCK_CROSSINGS) {
        lappend cuts clock_index $layer
    }
    set held_cuts 0
    foreach {index layer} $cuts {
        set r [index_reach $index $layer]
        foreach span $spans {
            foreach rect [index_hits $index $layer $x1 [lindex $span 0] $x2 [lindex $span 1]] {
                lassign $rect hx1 hy1 hx2 hy2
                set spans [cut_spans $spans [expr {$hy1 - $r}] [expr {$hy2 + $r}]]
                incr held_cuts
            }
        }
    }
    set pieces {}
    set held_stacks 0
    set held_m6vias 0
    set unjoined 0
    set key [$strap getId]
    foreach span $spans {
        lassign $span y1 y2
        if {$y2 - $y1 < $::min_piece} continue
        # Via stacks to the rails, copied from the strap's own where the
        # rail runs under the new place
        set stacks {}
        foreach {cx cy group} [dict get $::strap_stacks $key] {
            if {$cy < $y1 || $cy > $y2} continue
            set rects {}
            foreach sbox $group {
                lappend rects {*}[moved_rects $sbox $dx]
            }
            set inside 1
            foreach rect $rects {
                if {[lindex $rect 0] eq "M5" && ([lindex $rect 2] < $y1 || [lindex $rect 4] > $y2)} {
                    set inside 0
                }
            }
            if {!$inside} continue
            if {![covers [dict get $shapes rails] [expr {$cx + $dx - 1}] [expr {$cx + $dx + 1}] $cy]} continue
            if {[held_near $rects]} {
                incr held_stacks
                continue
            }
            lappend stacks $group $rects
        }
        # Vias to the M6 stripes
        set m6vias {}
        foreach sbox [dict get $::strap_m6vias $key] {
            if {[$sbox yMin] < $y1 || [$sbox yMax] > $y2} continue
            set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {![covers [dict get $shapes stripes] [expr {[$sbox xMin] + $dx}] [expr {[$sbox xMax] + $dx}] $cy]} continue
            set rects [moved_rects $sbox $dx]
            if {[held_near $rects]} {
                incr held_m6vias
                continue
            }
            lappend m6vias $sbox $rects
        }
        # A piece that joins neither a rail nor a stripe would float
        if {![llength $stacks] || ![llength $m6vias]} {
            incr unjoined
            continue
        }
        lappend pieces [list $y1 $y2 $stacks $m6vias]
    }
    return [list $pieces $held_cuts $held_stacks $held_m6vias $unjoined]
}

# The grid's shapes of each net, its straps' own stacks and M6 vias, and the
# straps by column
set net_shapes [dict create]
set strap_stacks [dict create]
set strap_m6vias [dict create]
set columns [dict create]
foreach name {VDD VSS} {
    set shapes [grid_shapes [$block findNet $name]]
    dict set net_shapes $name $shapes
    foreach strap [dict get $shapes straps] {
        dict set strap_stacks [$strap getId] {}
        dict set strap_m6vias [$strap getId] {}
        dict lappend columns [expr {([$strap xMin] + $column_pitch / 2) / $column_pitch}] [list $name $strap]
    }
    dict for {place group} [dict get $shapes stacks] {
        lassign [split $place ,] cx cy
        foreach strap [dict get $shapes straps] {
            if {$cx >= [$strap xMin] && $cx <= [$strap xMax] && $cy >= [$strap yMin] && $cy <= [$strap yMax]} {
                dict lappend strap_stacks [$strap getId] $cx $cy $group
                break
            }
        }
    }
    foreach sbox [dict get $shapes m6vias] {
        foreach strap [dict get $shapes straps] {
            if {[$sbox xMin] >= [$strap xMin] && [$sbox xMax] <= [$strap xMax] && [$sbox yMin] >= [$strap yMin] && [$sbox yMax] <= [$strap yMax]} {
                dict lappend strap_m6vias [$strap getId] $sbox
                break
            }
        }
    }
}

set swires [dict create]
foreach name {VDD VSS} {
    dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set shift_use [dict create]
dict for {column members} $columns {
    # The shift whose pieces take the most stacks and vias; the first on a tie
    set best ""
    set best_score -1
    foreach dx $shifts {
        set plans {}
        set score 0
        foreach member $members {
            lassign $member name strap
            set plan [plan_strap [dict get $net_shapes $name] $strap $dx]
            lappend plans $name $strap $plan
            foreach piece [lindex $plan 0] {
                incr score [expr {[llength [lindex $piece 2]] / 2 + [llength [lindex $piece 3]] / 2}]
            }
        }
        if {$score > $best_score} {
            set best_score $score
            set best [list $dx $plans]
        }
    }
    lassign $best dx plans
    if {$best_score <= 0} continue
    dict incr shift_use [um $dx]
    foreach {name strap plan} $plans {
        lassign $plan pieces held_cuts held_stacks held_m6vias unjoined
        dict incr added held_cuts $held_cuts
        dict incr added held_stacks $held_stacks
        dict incr added held_m6vias $held_m6vias
        dict incr added unjoined $unjoined
        set swire [dict get $swires $name]
        set x1 [expr {[$strap xMin] + $dx}]
        set x2 [expr {[$strap xMax] + $dx}]
        foreach piece $pieces {
            lassign $piece y1 y2 stacks m6vias
            odb::dbSBox_create $swire [$strap getTechLayer] $x1 $y1 $x2 $y2 STRIPE
            index_add new_index M5 $x1 $y1 $x2 $y2
            dict incr added straps
            dict set added length [expr {[dict get $added length] + $y2 - $y1}]
            foreach {group rects} $stacks {
                foreach sbox $group {
                    if {[$sbox isVia]} {
                        lassign [$sbox getViaXY] vx vy
                        odb::dbSBox_create $swire [via_of $sbox] [expr {$vx + $dx}] $vy STRIPE
                    } else {
                        odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
                            [expr {[$sbox xMax] + $dx}] [$sbox yMax] DRCFILL
                    }
                }
                foreach rect $rects {
                    index_add new_index {*}$rect
                }
                dict incr added stacks
            }
            foreach {sbox rects} $m6vias {
                lassign [$sbox getViaXY] vx vy
                odb::dbSBox_create $swire [via_of $sbox] [expr {$vx + $dx}] $vy STRIPE
                foreach rect $rects {
                    index_add new_index {*}$rect
                }
                dict incr added m6vias
            }
        }
    }
}
puts "grid eco: columns by shift (um): $shift_use"

# Rail ends. The rows beside an SRAM column stop at the SRAM's halo, and
# the M5 strap that runs over the halo has no via stack on their rails, so
# those rows draw from the next strap of their net, 3 to 4 um away, through
# the rail alone. Where a rail of the net ends within GRID_ECO_RAIL_REACH of
# such a strap, and no macro lies between, the M2 rail is carried on to the
# strap and one of the strap's own via stacks is copied onto it, inside the
# boxes of GRID_ECO_RAIL_BOXES.
set rail_reach [dbu $::env(GRID_ECO_RAIL_REACH)]
# Rail ends sit in the bank column's clock hub: their metal keeps
# GRID_ECO_RAIL_CLOCK_CLEARANCE from clock wires, whose arrivals at the
# reference port moved by 5 ps at the fast corner with the plain clearance
set query_extra [expr {max(0, [dbu $::env(GRID_ECO_RAIL_CLOCK_CLEARANCE)] - [dbu $::env(GRID_ECO_CLOCK_CLEARANCE)])}]
set rail_boxes {}
foreach {x1 y1 x2 y2} $::env(GRID_ECO_RAIL_BOXES) {
    lappend rail_boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
set rail_added [dict create rails 0 length 0 held 0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes [dict get $net_shapes $name]
    set swire [dict get $swires $name]
    # Rail heights that a stack on each strap already serves
    set served [dict create]
    foreach strap [dict get $shapes straps] {
        foreach {cx cy group} [dict get $strap_stacks [$strap getId]] {
            dict set served [$strap getId],$cy 1
        }
    }
    foreach rail [dict get $shapes rails] {
        set cy [expr {([$rail yMin] + [$rail yMax]) / 2}]
        foreach strap [dict get $shapes straps] {
            if {[$strap yMin] > $cy || [$strap yMax] < $cy} continue
            set sx [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$sx < [$rail xMin] && [$rail xMin] - $sx <= $rail_reach} {
                set ex1 [$strap xMin]
                set ex2 [expr {[$rail xMin] + ([$rail yMax] - [$rail yMin])}]
            } elseif {$sx > [$rail xMax] && $sx - [$rail xMax] <= $rail_reach} {
                set ex1 [expr {[$rail xMax] - ([$rail yMax] - [$rail yMin])}]
                set ex2 [$strap xMax]
            } else {
                continue
            }
            if {[dict exists $served [$strap getId],$cy]} continue
            set inside 0
            foreach box $rail_boxes {
                lassign $box bx1 by1 bx2 by2
                if {$ex1 >= $bx1 && $ex2 <= $bx2 && $cy >= $by1 && $cy <= $by2} {
                    set inside 1
                }
            }
            if {!$inside} continue
            set groups [dict get $strap_stacks [$strap getId]]
            if {![llength $groups]} continue
            set blocked 0
            foreach macro $macro_boxes {
                lassign $macro mx1 my1 mx2 my2
                if {$ex1 < $mx2 && $ex2 > $mx1 && [$rail yMin] < $my2 && [$rail yMax] > $my1} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            lassign $groups gx gy group
            set dy [expr {$cy - $gy}]
            set rects [list [list M2 $ex1 [$rail yMin] $ex2 [$rail yMax]]]
            foreach sbox $group {
                foreach rect [moved_rects $sbox 0] {
                    lassign $rect layer x1 y1 x2 y2
                    lappend rects [list $layer $x1 [expr {$y1 + $dy}] $x2 [expr {$y2 + $dy}]]
                }
            }
            if {[held_near $rects]} {
                dict incr rail_added held
                continue
            }
            odb::dbSBox_create $swire [$rail getTechLayer] $ex1 [$rail yMin] $ex2 [$rail yMax] FOLLOWPIN
            foreach sbox $group {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] vx vy
                    odb::dbSBox_create $swire [via_of $sbox] $vx [expr {$vy + $dy}] STRIPE
                } else {
                    odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $dy}] \
                        [$sbox xMax] [expr {[$sbox yMax] + $dy}] DRCFILL
                }
            }
            foreach rect $rects {
                index_add new_index {*}$rect
            }
            dict set served [$strap getId],$cy 1
            dict incr rail_added rails
            dict set rail_added length [expr {[dict get $rail_added length] + $ex2 - $ex1}]
        }
    }
}
set query_extra 0
puts [format "grid eco: %d rails carried on to a strap over a halo, %.1f um of M2, each with a via stack; %d left out near held nets" \
          [dict get $rail_added rails] [expr {[dict get $rail_added length] / double($dbu)}] [dict get $rail_added held]]

# M7 straps over the tile row between the grid's own: the tiles draw their
# current from their M6 supply pins into the M7 straps, which carry it to
# the M8 straps, so each further M7 strap of a net shares the current and
# shortens its run along the pins. Each new strap copies one of the grid's at
# each shift of GRID_ECO_M7_SHIFTS in x, with the grid's vias to the M6 pins and stripes and
# to the M8 straps of its net wherever those run under or over the new place.
set m7_boxes {}
foreach {x1 y1 x2 y2} $::env(GRID_ECO_M7_BOXES) {
    lappend m7_boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
set m7_shifts {}
foreach value $::env(GRID_ECO_M7_SHIFTS) {
    lappend m7_shifts [dbu $value]
}
set m7_added [dict create straps 0 length 0 m6vias 0 m8vias 0 held_vias 0 unjoined 0 clock_cuts 0 m8_outside 0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    # Shapes of the net on M6 (the top's stripes and the tiles' pins) and M8
    set m6_shapes {}
    set m8_shapes {}
    set m7_straps {}
    set m7_vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set vname [[via_of $sbox] getName]
                if {[string match via6_7_* $vname] || [string match via7_8_* $vname]} {
                    lappend m7_vias $sbox
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "M6"} {
                lappend m6_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {$layer eq "M8"} {
                lappend m8_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {$layer eq "M7" && [$sbox getWireShapeType] eq "STRIPE"} {
                lappend m7_straps $sbox
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] ix iy
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                lappend m6_shapes [list [expr {[$box xMin] + $ix}] [expr {[$box yMin] + $iy}] \
                                       [expr {[$box xMax] + $ix}] [expr {[$box yMax] + $iy}]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach m7_shift $m7_shifts {
        foreach strap $m7_straps {
            set x1 [expr {[$strap xMin] + $m7_shift}]
            set x2 [expr {[$strap xMax] + $m7_shift}]
            foreach box $m7_boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx1 || $x2 > $bx2} continue
                set spans [list [list [expr {max([$strap yMin], $by1)}] [expr {min([$strap yMax], $by2)}]]]
                # Cut around held and clock wires on M7, and around clock wires
                # that cross the strap on the layers of GRID_ECO_M7_CLOCK_CROSSINGS:
                # the tiles' clock wires run on M6 in the strip over the tile row,
                # and each crossing adds the overlap's capacitance to a tile's clock
                set cuts {held_index M7 clock_index M7}
                foreach layer $::env(GRID_ECO_M7_CLOCK_CROSSINGS) {
                    lappend cuts clock_index $layer
                }
                foreach {index layer} $cuts {
                    set r [index_reach $index $layer]
                    foreach span $spans {
                        foreach rect [index_hits $index $layer $x1 [lindex $span 0] $x2 [lindex $span 1]] {
                            lassign $rect hx1 hy1 hx2 hy2
                            set spans [cut_spans $spans [expr {$hy1 - $r}] [expr {$hy2 + $r}]]
                            dict incr m7_added clock_cuts
                        }
                    }
                }
                foreach span $spans {
                    lassign $span y1 y2
                    if {$y2 - $y1 < $min_piece} continue
                    set down {}
                    set up {}
                    foreach sbox $m7_vias {
                        if {[$sbox xMin] < [$strap xMin] || [$sbox xMax] > [$strap xMax]} continue
                        if {[$sbox yMin] < $y1 || [$sbox yMax] > $y2} continue
                        set rects [moved_rects $sbox $m7_shift]
                        set below [expr {[string match via6_7_* [[via_of $sbox] getName]] ? "M6" : "M8"}]
                        set landed 0
                        foreach rect $rects {
                            lassign $rect layer rx1 ry1 rx2 ry2
                            if {$layer ne $below} continue
                            foreach under_rect [expr {$below eq "M6" ? $m6_shapes : $m8_shapes}] {
                                lassign $under_rect sx1 sy1 sx2 sy2
                                if {$sx1 <= $rx1 && $sx2 >= $rx2 && $sy1 <= $ry1 && $sy2 >= $ry2} {
                                    set landed 1
                                    break
                                }
                            }
                        }
                        # A via whose landing shape is not wholly inside the
                        # grid's own M6 or M8 of its net is left out: on M8 it
                        # would change the mesh that the ECO keeps
                        if {!$landed} {
                            if {$below eq "M8"} {
                                dict incr m7_added m8_outside
                            }
                            continue
                        }
                        if {[held_near $rects]} {
                            dict incr m7_added held_vias
                            continue
                        }
                        if {$below eq "M6"} {
                            lappend down $sbox $rects
                        } else {
                            lappend up $sbox $rects
                        }
                    }
                    if {![llength $down] || ![llength $up]} {
                        dict incr m7_added unjoined
                        continue
                    }
                    odb::dbSBox_create $swire [$strap getTechLayer] $x1 $y1 $x2 $y2 STRIPE
                    index_add new_index M7 $x1 $y1 $x2 $y2
                    dict incr m7_added straps
                    dict set m7_added length [expr {[dict get $m7_added length] + $y2 - $y1}]
                    foreach {kind list} [list m6vias $down m8vias $up] {
                        foreach {sbox rects} $list {
                            lassign [$sbox getViaXY] vx vy
                            odb::dbSBox_create $swire [via_of $sbox] [expr {$vx + $m7_shift}] $vy STRIPE
                            foreach rect $rects {
                                index_add new_index {*}$rect
                            }
                            dict incr m7_added $kind
                        }
                    }
                }
            }
        }
    }
}
puts [format "grid eco: %d M7 straps, %.1f um, %d vias to M6, %d vias to M8; left out: %d vias near held nets, %d pieces that joined nothing, %d vias to M8 whose M8 shape lies outside the grid's M8; %d cuts at held or clock wires" \
          [dict get $m7_added straps] [expr {[dict get $m7_added length] / double($dbu)}] \
          [dict get $m7_added m6vias] [dict get $m7_added m8vias] [dict get $m7_added held_vias] [dict get $m7_added unjoined] \
          [dict get $m7_added m8_outside] [dict get $m7_added clock_cuts]]

puts [format "grid eco: %d M5 straps, %.1f um, %d via stacks to the rails, %d vias to M6" \
          [dict get $added straps] [expr {[dict get $added length] / double($dbu)}] \
          [dict get $added stacks] [dict get $added m6vias]]
puts [format "grid eco: left out for held nets: %d via stacks, %d vias to M6, %d strap cuts; %d strap pieces left out that joined no rail or no stripe" \
          [dict get $added held_stacks] [dict get $added held_m6vias] [dict get $added held_cuts] [dict get $added unjoined]]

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
set displaced_only [llength $displaced]

# Nets freed for the router: every signal net that is not held and has a
# wire in the boxes of GRID_ECO_FREE_BOXES is routed again with the displaced
# ones, so that these find room where the new metal narrows the channel
set free_boxes {}
foreach {x1 y1 x2 y2} $::env(GRID_ECO_FREE_BOXES) {
    lappend free_boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
set freed 0
if {[llength $free_boxes]} {
    set displaced_names [dict create]
    foreach net $displaced {
        dict set displaced_names [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} continue
        if {[dict exists $held_set [$net getName]] || [dict exists $displaced_names [$net getName]]} continue
        set inside 0
        foreach rect [wire_rects $net] {
            lassign $rect layer rx1 ry1 rx2 ry2
            foreach box $free_boxes {
                lassign $box bx1 by1 bx2 by2
                if {$rx1 < $bx2 && $rx2 > $bx1 && $ry1 < $by2 && $ry2 > $by1} {
                    set inside 1
                    break
                }
            }
            if {$inside} break
        }
        if {$inside} {
            lappend displaced $net
            incr freed
        }
    }
}
puts "grid eco: $displaced_only signal nets displaced by the new metal, $freed more freed in the boxes of GRID_ECO_FREE_BOXES"

set file [open $out/rerouted_nets.txt w]
foreach net $displaced {
    puts $file [$net getName]
}
close $file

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

# Each routed net's length before, to bound its detour
set length_before [dict create]
foreach net $displaced {
    dict set length_before [$net getName] [[$net getWire] getLength]
}

# With GRID_ECO_REROUTE_SPACING at 2 the routed nets keep twice each layer's
# spacing, a free track to every wire (a net rerouted beside a held clock
# wire adds its coupling to it); at 1 they take the layer's own spacing. The
# rule is taken off again after routing.
set spacing_factor $::env(GRID_ECO_REROUTE_SPACING)
if {$spacing_factor != 1} {
    set ndr_width {}
    set ndr_spacing {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set tech_layer [$tech findLayer $layer]
        lappend ndr_width $layer [um [$tech_layer getWidth]]
        lappend ndr_spacing $layer [expr {$spacing_factor * [um [$tech_layer getSpacing]]}]
    }
    create_ndr -name eco_spacing -width $ndr_width -spacing $ndr_spacing
    foreach net $displaced {
        assign_ndr -ndr eco_spacing -net [$net getName]
    }
}

# The displaced nets are routed no higher than GRID_ECO_TOP_LAYER, below
# the leg's clock branches
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRID_ECO_TOP_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net $displaced {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -top_routing_layer $::env(GRID_ECO_TOP_LAYER)
set_thread_count $::env(THREADS)

if {$spacing_factor != 1} {
    foreach net $displaced {
        $net setNonDefaultRule NULL
    }
}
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
puts "grid eco: $changed signal nets routed again, $displaced_only of them displaced, $freed freed"

# Detours: each routed net's length after against before, worst first
set detours {}
foreach net $displaced {
    set before_length [dict get $length_before [$net getName]]
    set after_length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
    lappend detours [list [$net getName] [expr {($after_length - $before_length) / double($dbu)}] \
                         [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
}
set detours [lsort -real -decreasing -index 1 $detours]
set file [open $out/detours.txt w]
puts $file "# net, growth in um, length before and after (um)"
set total_before 0.0
set total_after 0.0
set over {}
foreach row $detours {
    lassign $row name growth before_um after_um
    puts $file [format "%s %.1f %.1f %.1f" $name $growth $before_um $after_um]
    set total_before [expr {$total_before + $before_um}]
    set total_after [expr {$total_after + $after_um}]
    if {$growth > $::env(GRID_ECO_MAX_DETOUR)} {
        lappend over $name
    }
}
close $file
puts [format "grid eco: routed nets %.1f um before, %.1f um after; the longest detour %s; %d nets grew by more than %s um" \
          $total_before $total_after [lrange [lindex $detours 0] 0 1] [llength $over] $::env(GRID_ECO_MAX_DETOUR)]
if {[llength $over]} {
    puts "grid eco: detours over the bound: [lrange $over 0 19]"
    if {$::env(GRID_ECO_DETOUR_FAILS)} {
        exit 1
    }
}
if {[llength $moved]} {
    puts "grid eco: the router moved [llength $moved] held nets: [lrange $moved 0 9]"
    exit 1
}
write_stage grid_eco
