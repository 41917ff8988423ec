# Scan stitch by location, after global placement
#
# SDFH has only QN, so every hop inverts. Each clock's flops are cut into
# bands of equal count across the y axis, one band a chain, and each band is
# walked in columns from west to east, up one column and down the next.

set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Removes buffers and ties that drive nothing once a scan output is rewired
proc remove_dangling {net} {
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
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list [um $x] [um $y] $inst]
}

# Chains
# SCAN_CHAINS pairs each chain number with the clock port that feeds its flops
set chains {}
foreach {chain clock} $::env(SCAN_CHAINS) {
    dict lappend chains $clock $chain
}
set column $::env(SCAN_COLUMN_WIDTH)
set avoid_end $::env(SCAN_AVOID_END)
dict for {clock numbers} $chains {
    if {![dict exists $flops $clock]} {
        error "no scan flop on clock $clock"
    }
    set members [lsort -real -index 1 [dict get $flops $clock]]
    set total [llength $members]
    set count [llength $numbers]
    set ordered_numbers [lsort -real -index 1 [lmap number $numbers {
        list $number [um [lindex [[$block findBTerm "$::env(SCAN_IN)\[$number\]"] getFirstPinLocation] 2]]
    }]]
    for {set i 0} {$i < $count} {incr i} {
        set number [lindex $ordered_numbers $i 0]
        set band [lrange $members [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set walk [lmap item $band {
            set index [expr {int([lindex $item 0] / $column)}]
            set along [expr {$index % 2 ? -[lindex $item 1] : [lindex $item 1]}]
            list $index $along [lindex $item 2]
        }]
        set walk [lsort -integer -index 0 [lsort -real -index 1 $walk]]
        set chain [lmap item $walk { lindex $item 2 }]

        # No chain ends on a synchronizer's first stage
        set last [lindex $chain end]
        if {[string match $avoid_end [$last getName]]} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }

        set scan_in [$block findBTerm "$::env(SCAN_IN)\[$number\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        foreach flop $chain {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$number\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        remove_dangling $old
        puts "Scan chain $number on $clock: [llength $chain] flops"
    }
}
