# Functional ECO on the released top, one step a session (REC_STEP):
# netlist (the plan applied, new cells placed and legalized), route (the
# changed nets routed with every other net fixed), and hold_func and
# hold_shift (delay cells on new and changed endpoints, then routed the same
# way)
source flow/common.tcl

set step $::env(REC_STEP)
set block_dir $::env(BUILD_DIR)
set name $::env(DESIGN)

# The layout that the ECO starts from and the name of its stages; release
# 1.2's ECO, on release 1.1's layout, leaves both unset
set start_stage [expr {[info exists ::env(REC_START_STAGE)] ? $::env(REC_START_STAGE) : "grid_final"}]
set stage_prefix [expr {[info exists ::env(REC_STAGE_PREFIX)] ? $::env(REC_STAGE_PREFIX) : "rec"}]

# Nets whose wires the routing steps replace
proc write_touched {file nets} {
    set handle [open $file w]
    puts $handle [join [lsort -unique $nets] \n]
    close $handle
}

proc read_list {file} {
    set handle [open $file]
    set items [split [string trim [read $handle]] \n]
    close $handle
    return $items
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc place_of_net {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [inst_center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Every other signal net stands in as a fixed special net while the touched
# ones are routed, as in the supply ECO, so the router moves no neighbour
proc route_touched {touched out} {
    set block [ord::get_db_block]
    set touched_set [dict create]
    foreach net_name $touched {
        dict set touched_set $net_name 1
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set standins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[dict exists $touched_set [$net getName]]} continue
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net FIXED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] vx vy
                odb::dbSBox_create $swire $via $vx $vy NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend standins $net $wire $swire
    }
    puts "rec eco: [llength $touched] nets routed, [expr {[llength $standins] / 3}] held as fixed shapes"

    # The routed nets keep the spacing of REC_ROUTE_SPACING (empty: the
    # layers' own) from every other wire, so none of them takes the track
    # next to a held clock wire: a net there adds its coupling to the clock
    # net's load and so to the clock driver's power (runs/rec_ready_eco.rst,
    # "The drop"). Nets with a rule of their own keep it, and the ECO's own
    # clock nets keep the layers' spacing, at which the delay of the
    # registers' own clock branch was set (REC_READY_CLOCK_CHAIN).
    set spaced {}
    if {$::env(REC_ROUTE_SPACING) ne ""} {
        if {[$block findNonDefaultRule rec_eco_spacing] eq "NULL"} {
            create_ndr -name rec_eco_spacing -spacing $::env(REC_ROUTE_SPACING)
        }
        foreach net_name $touched {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} continue
            assign_ndr -ndr rec_eco_spacing -net $net_name
            lappend spaced $net
        }
        puts "rec eco: [llength $spaced] routed nets keep the spacing $::env(REC_ROUTE_SPACING)"
    }
    global_route -start_incremental
    foreach net_name $touched {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $out -droute_end_iter 64
    set_thread_count $::env(THREADS)
    foreach net $spaced {
        $net setNonDefaultRule NULL
    }

    foreach {net wire swire} $standins {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# New cells legalized with every start cell locked; fill is taken out only
# around them, and the final step fills again
proc legalize_new {new_insts margin} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($margin * $dbu)}]
    set boxes {}
    foreach inst $new_insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set fill_removed 0
    foreach inst [$block getInsts] {
        if {![string match FILL* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                odb::dbInst_destroy $inst
                incr fill_removed
                break
            }
        }
    }
    set new_set [dict create]
    foreach inst $new_insts {
        dict set new_set [$inst getName] 1
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_set [$inst getName]]} continue
        dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $status $inst_name]} continue
        lassign [dict get $status $inst_name] old_status old_location
        $inst setPlacementStatus $old_status
        if {$old_location ne [$inst getLocation]} {
            incr moved
        }
    }
    check_placement
    puts "rec eco: $fill_removed filler cells taken out, [llength $new_insts] cells legalized, $moved start cells moved"
    if {$moved} {
        exit 1
    }
}

if {$step eq "netlist"} {
    read_stage $start_stage
    set block [ord::get_db_block]
    set plan [read_list $::env(REC_PLAN)]
    set start_places [dict create]
    foreach inst [$block getInsts] {
        dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }

    # Start registers' places and the start gate's branch, before any edit
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set touched {}

    # Removed cells
    set removed 0
    set orphans {}
    foreach line $plan {
        if {[lindex $line 0] ne "remove"} continue
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            puts "rec eco: no start cell [lindex $line 1]"
            exit 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend orphans [$net getName]
            }
        }
        # Port buffers are marked untouchable for repair, not for an ECO
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    set dropped 0
    foreach net_name [lsort -unique $orphans] {
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr dropped
        } else {
            lappend touched $net_name
        }
    }
    puts "rec eco: $removed start cells removed, $dropped nets with them"

    # New cells: registers keep their names and become scan flops, the rest
    # take the ECO's prefix
    set new_insts {}
    set cell_of [dict create]
    set registers {}
    foreach line $plan {
        if {[lindex $line 0] ne "add"} continue
        lassign $line - cell_name master_name register
        set master [[ord::get_db] findMaster $master_name]
        if {$register} {
            # Start registers keep their netlist's escaped brackets, and so do the new
            set master [scan_twin $master]
            set inst_name [string map {[ \\[ ] \\]} $cell_name]
        } else {
            set inst_name $::env(REC_PREFIX)[string trim $cell_name _]
        }
        if {[$block findInst $inst_name] ne "NULL"} {
            puts "rec eco: $inst_name exists already"
            exit 1
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        dict set cell_of $cell_name $inst
        lappend new_insts $inst
        if {$register} {
            lappend registers $inst
        }
    }

    proc eco_net {spec} {
        set block [ord::get_db_block]
        set net_name $::env(REC_PREFIX)net_[string trim [string range $spec 4 end] _]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        return $net
    }

    # Connections: new nets and named start nets now, equal-valued start
    # nets and clocks once the cells have places
    set deferred {}
    set clocks {}
    foreach line $plan {
        if {[lindex $line 0] ne "connect"} continue
        lassign $line - cell_name pin spec
        set inst [dict get $cell_of $cell_name]
        set iterm [$inst findITerm $pin]
        if {$cell_name eq [lindex $::env(REC_CLOCK_TWIN) 0] && $pin eq "GCLK"} {
            set gated_root [string range $spec 4 end]
        } elseif {[string match eco:* $spec]} {
            $iterm connect [eco_net $spec]
        } elseif {[string match reuse:* $spec]} {
            lappend deferred $iterm [split [string range $spec 6 end] |]
        } elseif {[string match clock:* $spec]} {
            lappend clocks $iterm [string range $spec 6 end]
        } else {
            set net [$block findNet $spec]
            if {$net eq "NULL"} {
                puts "rec eco: no start net $spec"
                exit 1
            }
            $iterm connect $net
        }
    }
    set endpoints {}
    foreach line $plan {
        if {[lindex $line 0] ne "rewire"} continue
        lassign $line - inst_name pin spec
        set iterm [[$block findInst $inst_name] findITerm $pin]
        lappend endpoints "[[$iterm getInst] getName]/$pin"
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend touched [$old getName]
            $iterm disconnect
        }
        if {[string match eco:* $spec]} {
            $iterm connect [eco_net $spec]
        } elseif {[string match reuse:* $spec]} {
            lappend deferred $iterm [split [string range $spec 6 end] |]
        } else {
            $iterm connect [$block findNet $spec]
        }
    }

    # New logic that an input port reaches takes it through a port buffer of
    # its own, as the flow gives each port: the start may load such a port
    # with an inverter and delay cells only
    set new_names [dict create]
    foreach inst $new_insts {
        dict set new_names [$inst getName] 1
    }
    set buffered 0
    foreach bterm [$block getBTerms] {
        set port_net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND}} continue
        set new_loads {}
        foreach iterm [$port_net getITerms] {
            if {[dict exists $new_names [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {![llength $new_loads]} continue
        regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ tag
        set inner [odb::dbNet_create $block $::env(REC_PREFIX)port_net_$tag]
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] \
                        $::env(REC_PREFIX)port_buffer_$tag]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
        lappend new_insts $buffer
        lappend touched [$inner getName] [$port_net getName]
        incr buffered
    }
    puts "rec eco: $buffered input port buffers"

    # Every output port that new logic now drives gets a port buffer of its
    # own, as the flow gives each port; the port's other loads stay on the
    # logic's side
    set buffered 0
    foreach line $plan {
        if {[lindex $line 0] ne "port"} continue
        set port_name [lindex $line 1]
        set port_net [[$block findBTerm $port_name] getNet]
        set driver [driver_of $port_net]
        if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        regsub -all {[^A-Za-z0-9_]} $port_name _ tag
        set inner [odb::dbNet_create $block $::env(REC_PREFIX)port_net_$tag]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] \
                        $::env(REC_PREFIX)port_buffer_$tag]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
        lappend new_insts $buffer
        dict set cell_of $::env(REC_PREFIX)port_buffer_$tag $buffer
        lappend touched [$inner getName] [$port_net getName]
        incr buffered
    }
    puts "rec eco: $buffered port buffers"

    # Places: each new cell moves to the mean place of the cells and pins
    # that its nets join, start ones fixed, until the places settle
    set anchors [dict create]
    foreach {iterm candidates} $deferred {
        set net [$block findNet [lindex $candidates 0]]
        dict lappend anchors [[$iterm getInst] getName] [place_of_net $net]
    }
    set place [dict create]
    foreach inst $new_insts {
        dict set place [$inst getName] {}
    }
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $new_insts {
            set points {}
            if {[dict exists $anchors [$inst getName]]} {
                set points [dict get $anchors [$inst getName]]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $place [$other_inst getName]]} {
                        set point [dict get $place [$other_inst getName]]
                        if {$point ne {}} {
                            lappend points $point
                        }
                    } elseif {[llength [$net getITerms]] < 20 || [$other isOutputSignal]} {
                        lappend points [inst_center $other_inst]
                    }
                }
                foreach bterm [$net getBTerms] {
                    foreach pin [$bterm getBPins] {
                        set box [$pin getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
                    }
                }
            }
            if {![llength $points]} continue
            set sx 0
            set sy 0
            foreach point $points {
                lassign $point px py
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
            }
            dict set place [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
    foreach inst $new_insts {
        set point [dict get $place [$inst getName]]
        if {$point eq {}} {
            puts "rec eco: [$inst getName] has nothing to be placed by"
            exit 1
        }
        lassign $point x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }

    # Equal-valued start nets: the one whose driver lies nearest
    foreach {iterm candidates} $deferred {
        set inst_name [[$iterm getInst] getName]
        set here [expr {[dict exists $place $inst_name] ? [dict get $place $inst_name] : [inst_center [$iterm getInst]]}]
        set best {}
        set best_distance {}
        foreach candidate $candidates {
            set net [$block findNet $candidate]
            set point [place_of_net $net]
            set d [distance $here $point]
            if {$best eq {} || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        $iterm connect $best
        lappend touched [$best getName]
    }

    # Clocks. The new gate copies the start gate's branch buffer for buffer,
    # each copy beside its original, and each new register takes the copy
    # of the leaf that clocks the nearest register of the start branch.
    # Other new clock pins join the net that clocks the nearest start
    # register of the same block on the ungated tree.
    # An ECO without a new gate leaves REC_CLOCK_TWIN empty
    set new_gate {}
    set copy_of [dict create]
    set copies 0
    set level {}
    set branch_sinks {}
    if {![info exists gated_root]} {
        set gated_root {}
    }
    if {$::env(REC_CLOCK_TWIN) ne ""} {
        lassign $::env(REC_CLOCK_TWIN) new_gate_cell start_gate_name
        set start_gate [$block findInst $start_gate_name]
        set new_gate [dict get $cell_of $new_gate_cell]
        set gate_net [[$start_gate findITerm GCLK] getNet]
        set level [list $gate_net]
        dict set copy_of [$gate_net getName] [odb::dbNet_create $block $::env(REC_PREFIX)[$gate_net getName]]
        [$new_gate findITerm GCLK] connect [dict get $copy_of [$gate_net getName]]
        [dict get $copy_of [$gate_net getName]] setSigType CLOCK
    }
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} continue
                set master [$inst getMaster]
                if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
                    set out_net [[$inst findITerm Y] getNet]
                    set copy [odb::dbInst_create $block $master $::env(REC_PREFIX)[$inst getName]]
                    lassign [$inst getLocation] x y
                    $copy setLocation $x $y
                    $copy setPlacementStatus PLACED
                    lappend new_insts $copy
                    incr copies
                    [$copy findITerm A] connect [dict get $copy_of [$net getName]]
                    set copy_net [odb::dbNet_create $block $::env(REC_PREFIX)[$out_net getName]]
                    $copy_net setSigType CLOCK
                    [$copy findITerm Y] connect $copy_net
                    dict set copy_of [$out_net getName] $copy_net
                    lappend next $out_net
                } else {
                    lappend branch_sinks $iterm
                }
            }
        }
        set level $next
    }
    puts "rec eco: the start gate's branch copied with $copies buffers for [llength $branch_sinks] start sinks"

    proc ungated {net} {
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                return 1
            }
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                return 0
            }
            if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]]} {
                return 1
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }

    set clock_sinks 0
    foreach {iterm root} $clocks {
        set inst [$iterm getInst]
        set here [dict get $place [$inst getName]]
        if {$inst eq $new_gate} {
            set net [[$start_gate findITerm CLK] getNet]
        } elseif {$root eq $gated_root} {
            # The start register that shares the data input, else the nearest
            set data [$inst findITerm D]
            set data_net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
            set best {}
            foreach sink $branch_sinks {
                set sink_data [[$sink getInst] findITerm D]
                if {$data_net ne "NULL" && $sink_data ne "NULL" && [$sink_data getNet] eq $data_net} {
                    set best $sink
                    break
                }
                set d [distance $here [inst_center [$sink getInst]]]
                if {$best eq {} || $d < $best_distance} {
                    set best $sink
                    set best_distance $d
                }
            }
            set net [dict get $copy_of [[$best getNet] getName]]
        } elseif {$::env(REC_CLOCK_PEER) ne ""} {
            set net [[[$block findInst $::env(REC_CLOCK_PEER)] findITerm CLK] getNet]
        } else {
            set best {}
            foreach other [$block getInsts] {
                if {![string match $::env(REC_SCOPE)* [$other getName]] || [dict exists $place [$other getName]]} continue
                set clock_iterm [$other findITerm CLK]
                if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
                if {![ungated [$clock_iterm getNet]]} continue
                set d [distance $here [inst_center $other]]
                if {$best eq {} || $d < $best_distance} {
                    set best $clock_iterm
                    set best_distance $d
                }
            }
            set net [$best getNet]
        }
        $iterm connect $net
        lappend touched [$net getName]
        incr clock_sinks
    }
    foreach net [dict values $copy_of] {
        lappend touched [$net getName]
    }
    puts "rec eco: $clock_sinks new clock pins joined"

    # The registers that rec_ready reaches take their clock through a buffer
    # of their own where REC_READY_CLOCK_BUFFER names one: the capture edge
    # moves later by its delay, trading hold margin at the fast corner for
    # setup at the slow one
    set ready_flops {}
    set level [list [[$block findBTerm rec_ready] getNet]]
    set seen_nets [dict create]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[dict exists $seen_nets [$net getName]]} continue
            dict set seen_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                    lappend ready_flops $inst
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set level $next
    }
    set ready_flops [lsort -unique $ready_flops]
    puts "rec eco: rec_ready reaches [llength $ready_flops] registers: [lmap f $ready_flops {$f getName}]"
    file mkdir $block_dir/${stage_prefix}_netlist
    write_touched $block_dir/${stage_prefix}_netlist/ready_flops.txt [lmap f $ready_flops {$f getName}]

    # Registers that REC_READY_FORMS names take rec_ready in one last gate:
    # their synthesized cone from the port buffer is copied twice, with the
    # port's value tied low and high, and the gate picks between the two
    # copies. The synthesized cones reach some registers through two or
    # three gates and an inverter of unequal length, and at SS the ports'
    # setup and hold share one window, so the longest and the shortest path
    # must be close. Forms: and (the value is 0 with rec_ready low), aoi21
    # (the value with rec_ready high never exceeds the one with it low), xor
    # (an AND and an XOR, as the select's own) and mux; equivalence proves
    # each.
    set ready_gates {}
    if {$::env(REC_READY_FORMS) ne ""} {
        set ready_net {}
        foreach iterm [[[$block findBTerm rec_ready] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set port_buffer $inst
                set ready_net [[$inst findITerm Y] getNet]
            }
        }
        if {$ready_net eq ""} {
            puts "rec eco: rec_ready has no port buffer"
            exit 1
        }
        # Nets that depend on rec_ready, up to the registers
        set dependent [dict create [$ready_net getName] 1]
        set level [list $ready_net]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL"} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
                            ![dict exists $dependent [[$out getNet] getName]]} {
                            dict set dependent [[$out getNet] getName] 1
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set level $next
        }
        proc gate {master_name name} {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                puts "rec eco: no cell $master_name"
                exit 1
            }
            return [odb::dbInst_create [ord::get_db_block] $master $::env(REC_PREFIX)$name]
        }
        proc gate_net {name} {
            return [odb::dbNet_create [ord::get_db_block] $::env(REC_PREFIX)$name]
        }
        lassign $::env(REC_READY_GATES) and_master aoi21_master aoi22_master xor_master inv_master buf_master tie_high tie_low
        # Tie cells beside the port buffer, made as a copy first needs one
        set tie_nets [dict create]
        proc tie_net {value master pin_name place} {
            upvar tie_nets tie_nets new_insts new_insts touched touched
            if {![dict exists $tie_nets $value]} {
                set tie [gate $master ready_tie_$value]
                lassign $place tx ty
                $tie setLocation $tx $ty
                $tie setPlacementStatus PLACED
                set net [gate_net ready_tie_net_$value]
                [$tie findITerm $pin_name] connect $net
                lappend new_insts $tie
                lappend touched [$net getName]
                dict set tie_nets $value $net
            }
            return [dict get $tie_nets $value]
        }
        set inverted {}
        set rebuilt 0
        foreach {flop_name form} $::env(REC_READY_FORMS) {
            set flop [$block findInst $flop_name]
            if {$flop eq "NULL"} {
                set flop [$block findInst [string map {[ \\[ ] \\]} $flop_name]]
            }
            if {$flop eq "NULL" || $flop ni $ready_flops} {
                puts "rec eco: $flop_name is not a register that rec_ready reaches"
                exit 1
            }
            set data_pin [$flop findITerm D]
            set data_net [$data_pin getNet]
            regsub -all {[^A-Za-z0-9_]} [string range $flop_name [string length $::env(REC_SCOPE)] end] _ tag
            # The flop's cone: the cells on its data input's side that depend
            # on rec_ready
            set cone {}
            set level [list $data_net]
            while {[llength $level]} {
                set next {}
                foreach net $level {
                    if {$net eq $ready_net} continue
                    set driver [driver_of $net]
                    if {$driver eq "NULL"} {
                        puts "rec eco: [$net getName] in the cone of $flop_name has no driver"
                        exit 1
                    }
                    set inst [$driver getInst]
                    if {$inst in $cone} continue
                    lappend cone $inst
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                            [dict exists $dependent [[$iterm getNet] getName]]} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
                set level $next
            }
            # A copy with rec_ready tied high, and for aoi21 and mux one with
            # it tied low
            set value_nets {}
            set values [expr {$form eq "and" ? {1} : {0 1}}]
            foreach value $values {
                set tie [expr {$value ? [tie_net 1 $tie_high H [inst_center $port_buffer]] \
                                      : [tie_net 0 $tie_low L [inst_center $port_buffer]]}]
                set mapped [dict create]
                foreach inst $cone {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            dict set mapped [[$iterm getNet] getName] [gate_net ready_${tag}_${value}_[[$iterm getNet] getName]]
                        }
                    }
                }
                foreach inst $cone {
                    set copy [gate [[$inst getMaster] getName] ready_${tag}_${value}_[$inst getName]]
                    lassign [$inst getLocation] cx cy
                    $copy setLocation $cx $cy
                    $copy setPlacementStatus PLACED
                    lappend new_insts $copy
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                        set pin [$copy findITerm [[$iterm getMTerm] getName]]
                        if {$net eq $ready_net} {
                            $pin connect $tie
                        } elseif {[dict exists $mapped [$net getName]]} {
                            $pin connect [dict get $mapped [$net getName]]
                        } else {
                            $pin connect $net
                            lappend touched [$net getName]
                        }
                    }
                }
                foreach net [dict values $mapped] {
                    lappend touched [$net getName]
                }
                lappend value_nets [dict get $mapped [$data_net getName]]
            }
            set high [lindex $value_nets end]
            set low [lindex $value_nets 0]
            lassign [inst_center $flop] fx fy
            proc inverter {master net name x y} {
                set inst [gate $master $name]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set out [gate_net ${name}_net]
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $out
                return [list $inst $out]
            }
            set last_net [gate_net ready_${tag}_d]
            switch -- $form {
                and {
                    set last [gate $and_master ready_${tag}_last]
                    [$last findITerm A] connect $high
                    [$last findITerm B] connect $ready_net
                }
                aoi21 {
                    lassign [inverter $inv_master $high ready_${tag}_high_n $fx $fy] i1 high_n
                    lassign [inverter $inv_master $low ready_${tag}_low_n $fx $fy] i0 low_n
                    lappend new_insts $i1 $i0
                    lappend touched [$high_n getName] [$low_n getName]
                    set last [gate $aoi21_master ready_${tag}_last]
                    [$last findITerm A1] connect $ready_net
                    [$last findITerm A2] connect $high_n
                    [$last findITerm B] connect $low_n
                }
                mux {
                    # rec_ready and its inverse each come through one gate of
                    # their own, so that both ways are about equally long
                    if {$inverted eq ""} {
                        lassign [inst_center $port_buffer] px py
                        set mx [expr {($px + $fx) / 2}]
                        set my [expr {($py + $fy) / 2}]
                        lassign [inverter $inv_master $ready_net ready_n $mx $my] ri inverted
                        lassign [inverter $buf_master $ready_net ready_p $mx $my] rb buffered
                        lappend new_insts $ri $rb
                        lappend ready_gates $ri $rb
                        lappend touched [$inverted getName] [$buffered getName]
                    }
                    lassign [inverter $inv_master $high ready_${tag}_high_n $fx $fy] i1 high_n
                    lassign [inverter $inv_master $low ready_${tag}_low_n $fx $fy] i0 low_n
                    lappend new_insts $i1 $i0
                    lappend touched [$high_n getName] [$low_n getName]
                    set last [gate $aoi22_master ready_${tag}_last]
                    [$last findITerm A1] connect $buffered
                    [$last findITerm A2] connect $high_n
                    [$last findITerm B1] connect $inverted
                    [$last findITerm B2] connect $low_n
                }
                xor {
                    # the low copy, flipped where the two copies differ and
                    # rec_ready is high: an AND and an XOR, as the select
                    set differ [gate_net ready_${tag}_differ_net]
                    set flip_net [gate_net ready_${tag}_flip_net]
                    set compare [gate $xor_master ready_${tag}_differ]
                    [$compare findITerm A] connect $high
                    [$compare findITerm B] connect $low
                    [$compare findITerm Y] connect $differ
                    # apart from each other, so that no net of the three is
                    # joined by touching pins alone
                    lassign [inst_center [[driver_of $low] getInst]] lx ly
                    $compare setLocation $lx $ly
                    $compare setPlacementStatus PLACED
                    set flip [gate $and_master ready_${tag}_flip]
                    [$flip findITerm A] connect $differ
                    [$flip findITerm B] connect $ready_net
                    [$flip findITerm Y] connect $flip_net
                    lassign [inst_center $port_buffer] px py
                    $flip setLocation [expr {($px + $fx) / 2}] [expr {($py + $fy) / 2}]
                    $flip setPlacementStatus PLACED
                    lappend new_insts $compare $flip
                    lappend ready_gates $flip
                    lappend touched [$differ getName] [$flip_net getName]
                    set last [gate $xor_master ready_${tag}_last]
                    [$last findITerm A] connect $flip_net
                    [$last findITerm B] connect $low
                }
                default {
                    puts "rec eco: unknown form $form for $flop_name"
                    exit 1
                }
            }
            $last setLocation $fx $fy
            $last setPlacementStatus PLACED
            lappend ready_gates $last
            [$last findITerm Y] connect $last_net
            $data_pin disconnect
            $data_pin connect $last_net
            lappend new_insts $last
            lappend touched [$last_net getName] [$ready_net getName] [$data_net getName]
            incr rebuilt
        }
        # The synthesized cells that now drive nothing go, as their nets
        set swept 0
        set again 1
        while {$again} {
            set again 0
            foreach inst $new_insts {
                if {[$inst findITerm CLK] ne "NULL"} continue
                set used 0
                set outs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set net [$iterm getNet]
                        lappend outs $net
                        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                            set used 1
                        }
                    }
                }
                if {$used || ![llength $outs] || ![dict exists $dependent [[lindex $outs 0] getName]]} continue
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend inputs [[$iterm getNet] getName]
                    }
                }
                set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
                odb::dbInst_destroy $inst
                foreach net $outs {
                    odb::dbNet_destroy $net
                }
                set touched [concat $touched $inputs]
                incr swept
                set again 1
                break
            }
        }
        puts "rec eco: $rebuilt registers take rec_ready in one last gate; $swept synthesized cells left without loads removed"
    }
    # Synthesized cells on rec_ready's paths that REC_READY_SWAP gives
    # another cell of the same function
    foreach {cell_name master_name} $::env(REC_READY_SWAP) {
        set inst [$block findInst $::env(REC_PREFIX)[string trim $cell_name _]]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            puts "rec eco: cannot give $cell_name the cell $master_name"
            exit 1
        }
        $inst swapMaster $master
        lappend ready_gates $inst
    }

    # The new cells between rec_ready and those registers take the threshold
    # flavour REC_READY_VT names, where it names one
    if {$::env(REC_READY_VT) ne ""} {
        set swapped 0
        foreach net_name [dict keys $seen_nets] {
            set driver [driver_of [$block findNet $net_name]]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![dict exists $place [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$::env(REC_READY_VT) flavour
            set master [[ord::get_db] findMaster $flavour]
            if {$master ne "NULL" && $master ne [$inst getMaster]} {
                $inst swapMaster $master
                incr swapped
            }
        }
        puts "rec eco: $swapped cells on rec_ready's paths swapped to $::env(REC_READY_VT)"
    }
    if {$::env(REC_READY_CLOCK_BUFFER) ne ""} {
        set groups [dict create]
        foreach flop $ready_flops {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set count 0
        foreach leaf [dict keys $groups] {
            set skew [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REC_READY_CLOCK_BUFFER)] \
                          $::env(REC_PREFIX)ready_clock_$count]
            set skew_net [odb::dbNet_create $block $::env(REC_PREFIX)ready_clock_net_$count]
            $skew_net setSigType CLOCK
            [$skew findITerm A] connect [$block findNet $leaf]
            [$skew findITerm Y] connect $skew_net
            set sx 0
            set sy 0
            foreach flop [dict get $groups $leaf] {
                set clock_pin [$flop findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $skew_net
                lassign [inst_center $flop] fx fy
                set sx [expr {$sx + $fx}]
                set sy [expr {$sy + $fy}]
            }
            set n [llength [dict get $groups $leaf]]
            $skew setLocation [expr {$sx / $n}] [expr {$sy / $n}]
            $skew setPlacementStatus PLACED
            lappend new_insts $skew
            lappend touched $leaf [$skew_net getName]
            incr count
        }
        puts "rec eco: $count clock buffers of $::env(REC_READY_CLOCK_BUFFER) in front of the rec_ready registers"
    }

    # The registers that rec_ready reaches take their clock from a branch of
    # their own where REC_READY_CLOCK_TAP names a net of the tree: for each
    # group of registers within REC_READY_CLOCK_REACH, a chain of the buffers
    # that REC_READY_CLOCK_CHAIN lists, laid along the line from the tap's
    # driver to the group, the last one at the group's centre. The port
    # budget counts from the register at the mean arrival, whose clock runs
    # through buffers and a high-threshold gate; the merge's own leaves end
    # in long wires, which arrive early at SS and late at FF against it. A
    # branch of high-threshold buffers from the trunk arrives later at SS and
    # earlier at FF.
    set chain_insts {}
    if {$::env(REC_READY_CLOCK_TAP) ne ""} {
        set tap [$block findNet $::env(REC_READY_CLOCK_TAP)]
        if {$tap eq "NULL" || [driver_of $tap] eq "NULL"} {
            puts "rec eco: no clock tap $::env(REC_READY_CLOCK_TAP)"
            exit 1
        }
        set reach [expr {round($::env(REC_READY_CLOCK_REACH) * $dbu)}]
        set groups {}
        foreach flop $ready_flops {
            set here [inst_center $flop]
            set joined 0
            for {set g 0} {$g < [llength $groups]} {incr g} {
                set first [lindex $groups $g 0]
                if {[distance $here [inst_center $first]] <= $reach} {
                    lset groups $g [concat [lindex $groups $g] [list $flop]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $flop]
            }
        }
        proc centroid {insts} {
            set sx 0
            set sy 0
            foreach inst $insts {
                lassign [inst_center $inst] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
        }
        # Each group takes a chain of its own from the tap, laid along the
        # line from the tap's driver to the group, and its last buffer at the
        # group's centre
        lassign [inst_center [[driver_of $tap] getInst]] x0 y0
        set group_index 0
        foreach group $groups {
            lassign [centroid $group] x1 y1
            # A group whose first register REC_READY_CLOCK_CHAIN_OF names
            # takes the chain given there
            set chain $::env(REC_READY_CLOCK_CHAIN)
            set first_name [[lindex $group 0] getName]
            if {[dict exists $::env(REC_READY_CLOCK_CHAIN_OF) $first_name]} {
                set chain [dict get $::env(REC_READY_CLOCK_CHAIN_OF) $first_name]
            }
            set masters [lmap master_name $chain {[ord::get_db] findMaster $master_name}]
            if {"NULL" in $masters || [llength $masters] < 2} {
                puts "rec eco: the clock chain of $first_name is not two cells or more of the library: $chain"
                exit 1
            }
            set count [expr {[llength $masters] - 1}]
            set net $tap
            set index 0
            foreach master $masters {
                set fraction [expr {double($index + 1) / ($count + 1)}]
                if {$index == $count} {
                    set fraction 1.0
                }
                set inst [odb::dbInst_create $block $master $::env(REC_PREFIX)ready_clock_${group_index}_$index]
                $inst setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                set out [odb::dbNet_create $block $::env(REC_PREFIX)ready_clock_net_${group_index}_$index]
                $out setSigType CLOCK
                [$inst findITerm Y] connect $out
                lappend touched [$net getName] [$out getName]
                lappend chain_insts $inst
                set net $out
                incr index
            }
            foreach flop $group {
                set clock_pin [$flop findITerm CLK]
                lappend touched [[$clock_pin getNet] getName]
                $clock_pin disconnect
                $clock_pin connect $net
            }
            incr group_index
        }
        set new_insts [concat $new_insts $chain_insts]
        puts "rec eco: a clock branch of [llength $chain_insts] buffers from $::env(REC_READY_CLOCK_TAP) for\
              [llength $ready_flops] registers in [llength $groups] groups"

        # The registers' scan inputs and the endpoints behind them now meet
        # the new branch, so the hold step takes them as changed endpoints
        foreach flop $ready_flops {
            lappend endpoints "[$flop getName]/SI"
        }
        set level {}
        foreach flop $ready_flops {
            lappend level [[$flop findITerm QN] getNet]
        }
        set seen_fanout [dict create]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                if {[dict exists $seen_fanout [$net getName]]} continue
                dict set seen_fanout [$net getName] 1
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend endpoints [$bterm getName]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                        lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
                        continue
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set level $next
        }
    }

    # Scan: the new registers of each clock branch form one segment, in
    # order of place, that goes into the chain right after the start scan
    # flop nearest its first register, and takes that flop's enable
    set scan_flops {}
    foreach other [$block getInsts] {
        if {![string match $::env(REC_SCOPE)* [$other getName]] || [dict exists $place [$other getName]]} continue
        set si [$other findITerm SI]
        if {$si eq "NULL"} continue
        set qn [[$other findITerm QN] getNet]
        set links 0
        foreach iterm [$qn getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                incr links
            }
        }
        if {$links == 1 && [llength [$qn getBTerms]] == 0} {
            lappend scan_flops $other
        }
    }
    set segments [dict create]
    foreach inst $registers {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict lappend segments [[[$inst findITerm CLK] getNet] getName] [list $y $x $inst]
    }
    set stitched 0
    set scan_added {}
    foreach branch [lsort [dict keys $segments]] {
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $segments $branch]]] {
            lappend order [lindex $item 2]
        }
        set first [lindex $order 0]
        set here [inst_center $first]
        set best {}
        foreach other $scan_flops {
            set d [distance $here [inst_center $other]]
            if {$best eq {} || $d < $best_distance} {
                set best $other
                set best_distance $d
            }
        }
        set after $best
        foreach inst $order {
            [$inst findITerm SE] connect [[$best findITerm SE] getNet]
            set link_net [[$after findITerm QN] getNet]
            foreach iterm [$link_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next_si $iterm
                }
            }
            set own_net [[$inst findITerm QN] getNet]
            $next_si disconnect
            $next_si connect $own_net
            [$inst findITerm SI] connect $link_net
            lappend endpoints "[[$next_si getInst] getName]/SI"
            lappend touched [$link_net getName] [$own_net getName] [[[$best findITerm SE] getNet] getName]
            set after $inst
            incr stitched
        }
        puts "rec eco: [llength $order] new scan flops of $branch stitched after [$best getName]"
        lappend scan_added [list [$best getName] [llength $order]]
    }

    # Every new net and every net of a new cell
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    # Start cells whose loads all went go too. The plan keeps every start net
    # equal to a new input, and where the nearest one was taken the others'
    # drivers may be left without a load.
    set new_set [dict create]
    foreach inst $new_insts {
        dict set new_set [$inst getName] 1
    }
    set unloaded 0
    set pending [lsort -unique $touched]
    while {[llength $pending]} {
        set next {}
        foreach net_name $pending {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
            set only [lindex [$net getITerms] 0]
            set inst [$only getInst]
            if {![$only isOutputSignal] || [dict exists $new_set [$inst getName]] ||
                [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set loaded 1
                }
            }
            if {$loaded} continue
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    lappend next [$other getName]
                    lappend touched [$other getName]
                }
            }
            odb::dbInst_destroy $inst
            incr unloaded
        }
        set pending [lsort -unique $next]
    }
    puts "rec eco: $unloaded start cells left without loads removed"

    # Nets that the edits emptied go; any other touched net must still join
    # a driver and a load
    set emptied 0
    set open_nets {}
    foreach net_name [lsort -unique $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins == 0} {
            odb::dbNet_destroy $net
            incr emptied
        } elseif {$pins < 2} {
            # An unused output of a new cell (a full adder's sum, say) is left open
            set only [lindex [$net getITerms] 0]
            if {$only ne "" && [$only isOutputSignal] && [string match $::env(REC_PREFIX)* $net_name]} {
                $only disconnect
                odb::dbNet_destroy $net
                incr emptied
            } else {
                lappend open_nets $net_name
            }
        }
    }
    puts "rec eco: $emptied emptied nets removed"
    if {[llength $open_nets]} {
        puts "rec eco: nets left with one pin: $open_nets"
        exit 1
    }
    global_connect
    legalize_new $new_insts $::env(REC_FILL_MARGIN)

    # Repair of the new logic alone: every start cell and every net that the
    # ECO did not touch is held, so only new cells are sized and only new or
    # touched nets are buffered
    set touched_set [dict create]
    foreach net_name $touched {
        dict set touched_set $net_name 1
    }
    set new_set [dict create]
    foreach inst $new_insts {
        dict set new_set [$inst getName] 1
    }
    set held_status [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $new_set [$inst getName]]} {
            $inst setDoNotTouch 1
            dict set held_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $touched_set [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    # The registers' own clock branch keeps its buffers as laid, and the
    # gates that take rec_ready keep their cells
    foreach inst [concat $chain_insts $ready_gates] {
        $inst setDoNotTouch 1
    }
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(REC_SETUP_MARGIN) -remap
    set repaired {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $new_set [$inst getName]]} {
            lappend repaired $inst
        }
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        if {[dict exists $held_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $held_status [$inst getName]]
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    puts "rec eco: repair added [llength $repaired] cells"
    set kept_new {}
    foreach inst_name [dict keys $new_set] {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            lappend kept_new $inst
        }
    }
    puts "rec eco: repair removed [expr {[dict size $new_set] - [llength $kept_new]}] new cells"
    set new_insts $kept_new
    foreach inst $repaired {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    legalize_new $new_insts $::env(REC_FILL_MARGIN)

    # No start cell that stays may have moved, repair included
    set moved {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $start_places $inst_name] && ![string match FILL* [[$inst getMaster] getName]] &&
            [dict get $start_places $inst_name] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend moved $inst_name
        }
    }
    if {[llength $moved]} {
        puts "rec eco: start cells moved: $moved"
        exit 1
    }

    set out $block_dir/${stage_prefix}_netlist
    file mkdir $out
    set existing {}
    foreach net_name $touched {
        if {[$block findNet $net_name] ne "NULL"} {
            lappend existing $net_name
        }
    }
    write_touched $out/touched.txt $existing
    set handle [open $out/new_cells.txt w]
    foreach inst $new_insts {
        puts $handle [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    close $handle
    write_touched $out/endpoints.txt $endpoints
    set handle [open $out/scan_added.txt w]
    puts $handle [join $scan_added \n]
    close $handle
    write_stage ${stage_prefix}_netlist
    exit
}

# Held nets whose wires on the lowest layers cross a new cell would shut its
# pins in, so they are routed again too
proc freed_nets {new_names touched margin} {
    set block [ord::get_db_block]
    set reach [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst_name $new_names {
        set box [[$block findInst $inst_name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set touched_set [dict create]
    foreach net_name $touched {
        dict set touched_set $net_name 1
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set freed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        if {[dict exists $touched_set [$net getName]]} continue
        # Clock wires stay where they are, so no start register's clock moves
        set clock_net 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_net 1
                break
            }
        }
        if {$clock_net} continue
        set hit 0
        $itr begin [$net getWire]
        while {!$hit && [$itr next $shape]} {
            if {[$shape isVia]} {
                set box [$shape getBox]
            } elseif {[[$shape getTechLayer] getName] in $::env(REC_PIN_LAYERS)} {
                set box [$shape getBox]
            } else {
                continue
            }
            foreach cell $boxes {
                lassign $cell x1 y1 x2 y2
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend freed [$net getName]
        }
    }
    return $freed
}

if {$step eq "route"} {
    read_stage ${stage_prefix}_hold_shift
    set out $block_dir/${stage_prefix}_route
    file mkdir $out
    # Start cells that REC_ROUTE_SWAPS gives another threshold flavour of
    # the same footprint and pins, so their wires stay
    if {[info exists ::env(REC_ROUTE_SWAPS)]} {
        foreach {cell_name master_name} $::env(REC_ROUTE_SWAPS) {
            set inst [[ord::get_db_block] findInst $cell_name]
            set master [[ord::get_db] findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                puts "rec eco: cannot give $cell_name the cell $master_name"
                exit 1
            }
            $inst swapMaster $master
            puts "rec eco: $cell_name takes $master_name"
        }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set touched {}
    set new_names {}
    foreach stage [lmap part {netlist hold_func hold_shift} {string cat ${stage_prefix}_ $part}] {
        set touched [concat $touched [read_list $block_dir/$stage/touched.txt]]
        set new_names [concat $new_names [read_list $block_dir/$stage/new_cells.txt]]
    }
    set existing {}
    foreach net_name [lsort -unique $touched] {
        if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
            lappend existing $net_name
        }
    }
    set touched $existing
    set freed [freed_nets $new_names $touched $::env(REC_PIN_CLEARANCE)]
    puts "rec eco: [llength $freed] held nets cross the new cells' pins and are routed again"
    route_touched [concat $touched $freed] $out/drc.rpt

    # Violations left: the nets in them and the held signal nets within a
    # micron are routed again, twice at most
    for {set pass 1} {$pass <= 2} {incr pass} {
        set handle [open $out/drc.rpt]
        set report [read $handle]
        close $handle
        set boxes {}
        set again {}
        foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend again [string range $source 4 end]
                }
            }
        }
        foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $report] {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            lappend boxes [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
                               [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]]
        }
        if {![llength $boxes]} break
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
            set box [$net getTermBBox]
            foreach near $boxes {
                lassign $near x1 y1 x2 y2
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    lappend again [$net getName]
                    break
                }
            }
        }
        set again [lsort -unique $again]
        puts "rec eco: pass $pass, [llength $boxes] violations, [llength $again] nets routed again"
        set freed [lsort -unique [concat $freed $again]]
        route_touched $again $out/drc.rpt
    }
    write_touched $out/freed.txt $freed
    check_antennas -report_file $out/antenna.rpt
    write_stage ${stage_prefix}_route
    exit
}

# Hold: delay cells in front of new and changed endpoints that miss the
# margin, one mode a session, as in the flow's hold ECO
if {$step in {hold_func hold_shift}} {
    set mode [string range $step 5 end]
    set from ${stage_prefix}_[expr {$mode eq "func" ? "netlist" : "hold_func"}]
    set out $block_dir/${stage_prefix}_$step
    file mkdir $out
    # FF, and SS where REC_HOLD_CORNERS names it: the registers on their own
    # clock branch arrive later at SS than the leaves that feed their scan
    # inputs
    define_corners {*}$::env(REC_HOLD_CORNERS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach corner $::env(REC_HOLD_CORNERS) {
        set libs [expr {$corner eq "fast" ? [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] \
                            : [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]}]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $block_dir/$from/$name.odb
    hold_block_nets
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
        set_false_path -hold -from [get_ports $::env(SCAN_ENABLE)]
    }
    estimate_parasitics -placement
    set block [ord::get_db_block]

    set ends [dict create]
    foreach pin_name [read_list $block_dir/${stage_prefix}_netlist/endpoints.txt] {
        dict set ends [string map {\\ {}} $pin_name] 1
    }

    # The rec_ready paths keep a margin of their own
    set ready_inputs [dict create]
    foreach flop [read_list $block_dir/${stage_prefix}_netlist/ready_flops.txt] {
        dict unset ends [string map {\\ {}} $flop]/D
        dict set ready_inputs [string map {\\ {}} $flop]/SI 1
    }
    set touched {}
    set inserted {}
    # Where REC_READY_DELAYS lists them, the rec_ready paths take the delay
    # cells named for each register, in front of its data input, in place
    # of a margin on the placed estimates; the counts follow sign-off's own
    # extraction of the last trial (runs/rec_ready_eco.rst)
    if {$mode eq "func"} {
        foreach {flop masters} $::env(REC_READY_DELAYS) {
            set pin [get_pins [string map {[ \\[ ] \\]} $flop]/D]
            foreach master $masters {
                lappend touched [get_full_name [get_nets -of_objects $pin]]
                set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
                                -buffer_name ${stage_prefix}_hold -net_name ${stage_prefix}_hold_net]
                lappend inserted $buffer
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend touched [[$iterm getNet] getName]
                    }
                }
            }
        }
        # Start endpoints whose hold the ECO moved below release 1.1's worst
        # (the new cells' wires and clock pins load the branches that clock
        # them), by sign-off's figures of the last trial: one delay cell each
        foreach pin_name $::env(REC_HOLD_FORCED) {
            set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
            lappend touched [get_full_name [get_nets -of_objects $pin]]
            set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                            -buffer_name ${stage_prefix}_hold -net_name ${stage_prefix}_hold_net]
            lappend inserted $buffer
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
        if {[llength $inserted]} {
            estimate_parasitics -placement
        }
    }
    for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
        set misses {}
        set missed [dict create]
        foreach corner $::env(REC_HOLD_CORNERS) {
            set margin [expr {$corner eq "fast" ? $::env(REC_HOLD_MARGIN) : $::env(REC_HOLD_SLOW_MARGIN)}]
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set pin_name [string map {\\ {}} [get_full_name $pin]]
                if {![dict exists $ends $pin_name] || [dict exists $missed $pin_name]} continue
                # At SS only the scan inputs of the registers on their own
                # branch, which arrive later there than the leaves feeding them
                if {$corner ne "fast" && ![dict exists $ready_inputs $pin_name]} continue
                dict set missed $pin_name 1
                lappend misses $pin [get_property $path slack]
            }
        }
        if {$mode eq "func" && $::env(REC_READY_DELAYS) eq ""} {
            foreach path [find_timing_paths -path_delay min -from [get_ports rec_ready] \
                              -slack_max $::env(REC_READY_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
                lappend misses [get_property $path endpoint] [get_property $path slack]
            }
        }
        puts "rec eco $mode: round $round, [expr {[llength $misses] / 2}] new or changed endpoints under margin"
        if {![llength $misses]} break
        foreach {pin slack} $misses {
            # An output port takes the delay cell in front of its port buffer
            set name [get_full_name $pin]
            if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
                set driver [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction==output"]
                set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            }
            lappend touched [get_full_name [get_nets -of_objects $pin]]
            set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                            -buffer_name ${stage_prefix}_hold -net_name ${stage_prefix}_hold_net]
            lappend inserted $buffer
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
        estimate_parasitics -placement
    }
    puts "rec eco $mode: [llength $inserted] delay cells"
    set names {}
    foreach inst $inserted {
        lappend names [$inst getName]
    }
    if {[llength $inserted]} {
        global_connect
        legalize_new $inserted $::env(REC_FILL_MARGIN)
    }
    set existing {}
    foreach net_name $touched {
        if {[$block findNet $net_name] ne "NULL"} {
            lappend existing $net_name
        }
    }
    write_touched $out/touched.txt $existing
    write_touched $out/new_cells.txt $names
    write_stage ${stage_prefix}_$step
    estimate_parasitics -placement
    report_checks -path_delay min -from [get_ports rec_ready] -group_path_count 8 -format end
    exit
}
