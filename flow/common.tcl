# Procedures shared by the layout scripts

# Options and steps that only some layout programs take come from the hook
# file of the program in use; these are the plain ones
set ::cts_limits {}
set ::hold_options {}
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(BUILD_DIR) timing.spef]
    write_spef $spef
    read_spef $spef
}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc read_platform {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    read_platform
    read_db $::env(BUILD_DIR)/$stage/$::env(DESIGN).odb
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {stage} {
    set base $::env(BUILD_DIR)/$stage/$::env(DESIGN)
    write_db $base.odb
    write_def $base.def
}

# The scan twin of a plain flop, or the master itself
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    return $master
}

proc cell_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Supply wires that a pin must clear, as {low high} across the layer
proc supply_spans {layer} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend spans [list [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return $spans
}

# Pin slots on every PIN_TRACK_STEP-th track of a layer, clear of the grid
proc pin_slots {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
    set spans [supply_spans $layer]
    set slots {}
    for {set i 0} {$i < [llength $tracks]} {incr i $::env(PIN_TRACK_STEP)} {
        set track [lindex $tracks $i]
        set free 1
        foreach span $spans {
            if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots [list [um $track] $layer_name]
        }
    }
    return $slots
}

# Bits of the named buses, in order of index
proc bus_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list 0 $bterm_name]
            } elseif {[string first "$name\[" $bterm_name] == 0
                      && [scan [string range $bterm_name [string length $name] end] {[%d]} index] == 1} {
                lappend found [list $index $bterm_name]
            }
        }
        if {![llength $found]} {
            error "no port $name"
        }
        foreach pair [lsort -integer -index 0 $found] {
            lappend bits [lindex $pair 1]
        }
    }
    return $bits
}

# Both corners, for the stages from the clock tree on: setup at the slow
# corner, hold at the fast one
proc read_platform_corners {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

proc read_stage_corners {stage {sdc ""}} {
    read_platform_corners
    read_db $::env(BUILD_DIR)/$stage/$::env(DESIGN).odb
    hold_block_nets
    set ::clock_tree_built 1
    read_sdc [expr {$sdc eq "" ? $::env(SDC_FUNC) : $sdc}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Scan enable stays free in layout, as in placement
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    # Clock nets between buffers are priced and routed on their own layers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)

    # A non-default rule read back from a database is priced at minimum width
    # by the estimates, which put the top's trunk 200 ps late at the fast
    # corner, so the trunk's nets get a fresh copy of its rule
    if {[info exists ::env(TRUNK_WIDTH)]} {
        set copy 1
        while {[[ord::get_db_block] findNonDefaultRule clock_trunk_$copy] ne "NULL"} {
            incr copy
        }
        create_ndr -name clock_trunk_$copy -width $::env(TRUNK_WIDTH) -spacing $::env(TRUNK_SPACING)
        foreach net [[ord::get_db_block] getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]} {
                assign_ndr -ndr clock_trunk_$copy -net [$net getName]
            }
        }
    }
}

# Slack, clock and area figures of a stage
proc report_stage {} {
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach corner {slow fast} {
        report_clock_latency -corner $corner
    }
    report_clock_skew
    report_clock_skew -hold
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format slack_only
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -path_delay min -corner fast -group_path_count 10 -format end
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner fast -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Nets that join hardened blocks alone, the tile-to-tile hops, stay straight
# wires across their channel, so no repair may buffer them
proc hold_block_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
        set blocks_only 1
        foreach iterm $iterms {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set blocks_only 0
                break
            }
        }
        if {$blocks_only} {
            lappend names [$net getName]
        }
    }
    if {[llength $names]} {
        set_dont_touch $names
    }
    puts "Nets between blocks held: [llength $names]"
}

# A port whose net meets logic or a register, rather than only buffers or
# inverters, gets a buffer of its own beside the pin, so that the outside
# sees one known driver or load. It runs after hold repair, whose delay cells
# already stand at most inputs, and the buffers are held from later repair.
# Clock nets are left to the tree.
# A build variant may also give a buffer to each input whose net carries
# more than PORT_BUFFER_MAX_CAP fF on the placement's estimates (hold cells
# placed far from the pin), so that a neighbour's small output driver meets
# the input's slew limit.
proc buffer_logic_ports {} {
    set heavy {}
    if {[info exists ::env(PORT_BUFFER_MAX_CAP)] && $::env(PORT_BUFFER_MAX_CAP) ne ""} {
        estimate_parasitics -placement
        foreach port [get_ports -filter "direction == input"] {
            set port_net [get_nets -quiet -of_objects $port]
            if {$port_net ne "" && [get_property $port_net capacitance] > $::env(PORT_BUFFER_MAX_CAP)} {
                lappend heavy [get_full_name $port]
            }
        }
        puts "Inputs over $::env(PORT_BUFFER_MAX_CAP) fF: [llength $heavy]"
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set logic [expr {[$bterm getName] in $heavy}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] in {CLK clk}} {
                set logic 0
                break
            }
            if {![$master isBlock] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                set logic 1
            }
        }
        if {!$logic} continue
        lassign [$bterm getFirstPinLocation] - x y
        set location [list [um $x] [um $y]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location $location \
                -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$bterm getName]] \
                -location $location -buffer_name port_buffer -net_name port_net
        }
    }
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match port_buffer* [$inst getName]]} {
            lappend buffers [get_cells [$inst getName]]
        }
    }
    if {[llength $buffers]} {
        set_dont_touch $buffers
    }
    puts "Port buffers: [llength $buffers]"
}

