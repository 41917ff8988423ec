# Scan chains regrouped by clock leaf once the clock tree stands. Each chain
# keeps its flops and scan pins, visits one leaf's flops together and the
# leaves in the tree's depth-first order, so that most shift hops share their
# clock path and need no delay cells. At each level the order is kept short
# by location.

set block [ord::get_db_block]

# Does the flop's output reach a port, on its own net or through buffers and
# inverters?
proc drives_port {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The leaf of the clock tree that clocks a flop: the cell driving its clock pin
proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

# Chains as they stand: from each scan output back to its scan input
proc trace_chain {number} {
    set block [ord::get_db_block]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$number\]"]
    set net [$scan_out getNet]
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [$net getFirstOutput]
        }
        if {$driver eq "NULL"} break
        set flop [$driver getInst]
        if {![string match SDFH* [[$flop getMaster] getName]]} {
            error "scan chain $number: [$flop getName] is no scan flop"
        }
        set chain [linsert $chain 0 $flop]
        set net [[$flop findITerm SI] getNet]
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "$::env(SCAN_IN)\[$number\]"} {
        error "scan chain $number does not start at its scan input"
    }
    return $chain
}

# Buffers left driving nothing once their load is rewired
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} return
        if {![string match BUF* [[$driver getMaster] getName]]} return
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Manhattan distance between two points {x y}
proc gap {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The centre of an instance, or of a port's first pin, in um
proc inst_point {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_point {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    list [um $x] [um $y]
}

# An order of points from start to end: nearest first, then 2-opt (reversing
# a run while that shortens the path), with both ends held. points is a list
# of {x y item}; returns the items in order.
proc short_path {start points end} {
    set count [llength $points]
    set left $points
    set order {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_gap Inf
        set index 0
        foreach point $left {
            set d [gap $here $point]
            if {$d < $best_gap} {
                set best_gap $d
                set best $index
            }
            incr index
        }
        set here [lindex $left $best]
        lappend order $here
        set left [lreplace $left $best $best]
    }
    # Path with the ends: 0 is the start, count + 1 the end
    set path [concat [list $start] $order [list $end]]
    set improved 1
    set rounds 0
    while {$improved && $rounds < 50} {
        set improved 0
        incr rounds
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [gap $a $b]
            for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                if {[gap $a $c] + [gap $b $d] < $ab + [gap $c $d] - 1e-9} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                    set b [lindex $path [expr {$i + 1}]]
                    set ab [gap $a $b]
                }
            }
        }
    }
    lmap point [lrange $path 1 end-1] { lindex $point 2 }
}

# The clock buffers and gates from the clock port down to a leaf, as names,
# the port's first
proc tree_path {leaf} {
    set block [ord::get_db_block]
    set path [list $leaf]
    set inst [$block findInst $leaf]
    while {$inst ne "NULL"} {
        set input "NULL"
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
    }
    return $path
}

# Leaves in depth-first order of the tree: at each level the branches are
# ordered by their centres, from where the chain enters towards where it goes
proc tree_order {tree centres depth from to} {
    if {[llength $centres] <= 1} {
        return [lmap centre $centres { lindex $centre 2 }]
    }
    set branches {}
    foreach centre $centres {
        set path [dict get $tree [lindex $centre 2]]
        set key [expr {$depth < [llength $path] ? [lindex $path $depth] : [lindex $path end]}]
        dict lappend branches $key $centre
    }
    if {[dict size $branches] == 1} {
        set only [lindex [dict values $branches] 0]
        set deepest [tcl::mathfunc::max {*}[lmap centre $only { llength [dict get $tree [lindex $centre 2]] }]]
        if {$depth >= $deepest} {
            return [lmap centre [short_path $from $only $to] { lindex $centre 2 }]
        }
        return [tree_order $tree $only [expr {$depth + 1}] $from $to]
    }
    set points {}
    dict for {key members} $branches {
        lassign [centre_of $members] x y
        lappend points [list $x $y $key]
    }
    set order {}
    set here $from
    set keys [short_path $from $points $to]
    for {set k 0} {$k < [llength $keys]} {incr k} {
        set members [dict get $branches [lindex $keys $k]]
        set next [expr {$k + 1 < [llength $keys] ? [centre_of [dict get $branches [lindex $keys [expr {$k + 1}]]]] : $to}]
        set part [tree_order $tree $members [expr {$depth + 1}] $here $next]
        lappend order {*}$part
        foreach centre $members {
            if {[lindex $centre 2] eq [lindex $part end]} {
                set here [lrange $centre 0 1]
            }
        }
    }
    return $order
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc path_length {points} {
    set total 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set total [expr {$total + [gap [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $total
}

# Each chain's flops as stitched, traced before any chain is rewired
set walks {}
foreach {number clock} $::env(SCAN_CHAINS) {
    dict set walks $number [trace_chain $number]
}

# A build variant may take each chain's flops from a file (SCAN_CHAIN_SETS:
# "chain N COUNT" lines, each followed by its flops' names), so that its
# chains hold an earlier tile's flops; only their order is then its own
set members {}
if {[info exists ::env(SCAN_CHAIN_SETS)] && $::env(SCAN_CHAIN_SETS) ne ""} {
    set by_name {}
    dict for {number walk} $walks {
        foreach flop $walk {
            dict set by_name [string map {\\ {}} [$flop getName]] $flop
        }
    }
    set file [open $::env(SCAN_CHAIN_SETS)]
    set current ""
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain (\d+) (\d+)$} $line -> current count]} {
            dict set members $current {}
            dict set counts $current $count
            continue
        }
        if {$current eq "" || ![dict exists $by_name $line]} {
            error "scan chain sets: $line is no scan flop of a chain here"
        }
        dict lappend members $current [dict get $by_name $line]
        dict unset by_name $line
    }
    close $file
    if {[dict size $by_name]} {
        error "scan chain sets: [dict size $by_name] flops of the chains are in no set, such as [lindex [dict keys $by_name] 0]"
    }
    dict for {number flops} $members {
        if {[llength $flops] != [dict get $counts $number] || ![dict exists $walks $number]} {
            error "scan chain sets: chain $number holds [llength $flops] flops, not [dict get $counts $number]"
        }
    }
    puts "Scan chain sets taken from $::env(SCAN_CHAIN_SETS)"
}

foreach {number clock} $::env(SCAN_CHAINS) {
    set walk [dict get $walks $number]
    set chain_flops [expr {[dict exists $members $number] ? [dict get $members $number] : $walk}]
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$number\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$number\]"]
    set start [port_point $scan_in]
    set end [port_point $scan_out]
    set leaves {}
    foreach flop $chain_flops {
        dict lappend leaves [clock_leaf $flop] $flop
    }

    # Leaves by their centres
    set centres {}
    dict for {leaf flops} $leaves {
        set x 0.0
        set y 0.0
        foreach flop $flops {
            lassign [inst_point $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set n [llength $flops]
        lappend centres [list [expr {$x / $n}] [expr {$y / $n}] $leaf]
    }

    # Leaves in the tree's own order: the branches below each buffer are
    # visited one after the other, by location, so that a hop between leaves
    # mostly joins two leaves of one buffer, whose common clock path the
    # timing credits back
    set tree {}
    foreach centre $centres {
        set leaf [lindex $centre 2]
        dict set tree $leaf [tree_path $leaf]
    }
    set leaf_order [tree_order $tree $centres 0 $start $end]

    # Flops of each leaf, from where the chain enters it towards the next
    # leaf's centre
    set centre_of {}
    foreach centre $centres {
        dict set centre_of [lindex $centre 2] [lrange $centre 0 1]
    }
    set chain {}
    set here $start
    set count [llength $leaf_order]
    for {set k 0} {$k < $count} {incr k} {
        set leaf [lindex $leaf_order $k]
        set next [expr {$k + 1 < $count ? [dict get $centre_of [lindex $leaf_order [expr {$k + 1}]]] : $end}]
        set points [lmap flop [dict get $leaves $leaf] { concat [inst_point $flop] [list $flop] }]
        set ordered [short_path $here $points $next]
        lappend chain {*}$ordered
        set here [inst_point [lindex $ordered end]]
    }
    if {[llength $chain] != [llength $chain_flops] || [llength [lsort -unique $chain]] != [llength $chain_flops]} {
        error "scan chain $number: the new order does not hold the chain's flops once each"
    }

    # No chain ends on a synchronizer's first stage, nor on a flop whose
    # output is a port, whose net scan_out would then share: the nearest such
    # flop to the end that is neither is moved to the end
    set last [lindex $chain end]
    if {[string match $::env(SCAN_AVOID_END) [$last getName]] || [drives_port $last]} {
        for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
            set flop [lindex $chain $k]
            if {![string match $::env(SCAN_AVOID_END) [$flop getName]] && ![drives_port $flop]} break
        }
        if {$k < 0} {
            error "scan chain $number: every flop is a synchronizer's first stage or drives a port"
        }
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    set before [path_length [concat [list $start] [lmap flop $walk { inst_point $flop }] [list $end]]]
    set after [path_length [concat [list $start] [lmap flop $chain { inst_point $flop }] [list $end]]]

    set old_nets {}
    set net [$scan_in getNet]
    foreach flop $chain {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    lappend old_nets [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $net
    foreach name [lsort -unique $old_nets] {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
    }
    puts [format "Scan chain %s regrouped: %d flops on %d clock leaves, hop length %.0f um (%.0f um as stitched)" \
        $number [llength $chain] [dict size $leaves] $after $before]
}
