# Threshold recovery of the flops on a routed database
#
# Most of the tile's power is the flops' own energy per clock edge, and the
# regular-threshold twin of a flop (same footprint and pins) takes about 5%
# less of it, for a few ps more clock-to-output and setup. Every flop with
# the setup slack takes its twin, so no wire moves; flops on paths that then
# fall under the margins go back, until none does.
proc recover_flop_thresholds {twin_suffix threshold setup_min hold_min {keep {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # flops with a twin of the recovery threshold
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^((?:SDFH|DFFHQN)x[0-9]+)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
        if {[$inst isDoNotTouch] || $inst in $keep} continue
        set twin [$db findMaster ${base}_ASAP7_75t_$twin_suffix]
        if {$twin eq "NULL"} continue
        lappend candidates [list $inst [$inst getMaster] $twin]
    }

    set swapped {}
    foreach candidate $candidates {
        lassign $candidate inst own twin
        if {[flop_setup_slack $inst] >= $threshold} {
            $inst swapMaster $twin
            lappend swapped $candidate
        }
    }
    puts "threshold recovery: [llength $swapped] of [llength $candidates] flops take the twin (setup slack at least $threshold ps)"

    # Flops at either end of a path under the margins go back, until none is
    for {set round 1} {$round <= 20} {incr round} {
        set misses [concat \
            [find_timing_paths -path_delay max -slack_max $setup_min -group_path_count 100000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -slack_max $hold_min -group_path_count 100000 -endpoint_path_count 1]]
        if {![llength $misses]} break
        set ends [path_end_insts $misses]
        set back 0
        set kept {}
        foreach candidate $swapped {
            lassign $candidate inst own twin
            if {$inst in $ends} {
                $inst swapMaster $own
                incr back
            } else {
                lappend kept $candidate
            }
        }
        set swapped $kept
        puts "threshold recovery: round $round, [llength $misses] paths under the margins, $back flops back to their own threshold"
        if {!$back} {
            puts "threshold recovery: the paths under the margins start and end at no swapped flop"
            break
        }
    }
    puts "threshold recovery: [llength $swapped] flops of [llength $candidates] at the twin threshold"
    return [llength $swapped]
}

# Worst setup slack at a flop's data pins, in and out
proc flop_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$mterm getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances at the start and end of timing paths; the database escapes the
# brackets in its own names, so each is looked up, and a port has none
proc path_end_insts {paths} {
    set insts {}
    foreach path $paths {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[regexp {^(.*)/[^/]+$} [get_full_name $point] -> inst_name]} {
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst ne "NULL"} {
                    lappend insts $inst
                }
            }
        }
    }
    return [lsort -unique $insts]
}
