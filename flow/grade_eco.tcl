# ECO on release 1.3's routed top, for the 1.50 GHz grade (stages g15_start
# and g15_eco) and for release 1.5 (r15_start and r15_eco, ECO_FROM and
# ECO_TO): the level's own steps first (ECO_STEPS), then the drop's causes,
# then the paths that miss, repaired on the routed database with the
# router's own extraction. Macros and start cells keep their places; cells
# are resized and added, and their nets routed again.
source flow/common.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "g15_start"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "g15_eco"}]
read_stage_corners $eco_from
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(BUILD_DIR)/$eco_to
file mkdir $out

proc report_eco {when} {
    puts "grade eco: $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

remove_fillers
extract_for_timing $rules
report_eco before

set block [ord::get_db_block]
# The start is a DEF, whose database holds no rules for the supply pins of
# new cells: the fill and the cells that this ECO adds join the rails as in
# the floorplan
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_route -start_incremental

# The level's own steps
if {[info exists ::env(ECO_STEPS)]} {
    foreach step $::env(ECO_STEPS) {
        source $step
    }
}

# Supply straps: where the bump plan leaves a gap (tile 14 lies 64.8 um
# between two VSS bump columns, against 43.2 elsewhere) or a corner far from
# any bump (the leg's south-west corner), the M8 mesh carries the current a
# long way to a bump. Each strap of G15_M8_STRAPS (net, y of its centre, x
# from and to, in um) lies half way between two of the mesh's own, as wide,
# with vias to every M9 strap of its net that it crosses and to every M7
# strap of its net that runs under its whole width. M8 carries nothing else.
proc add_m8_strap {net_name y x1 x2} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    set half [expr {round(0.8 * $dbu)}]
    set yc [expr {round($y * $dbu)}]
    set xa [expr {round($x1 * $dbu)}]
    set xb [expr {round($x2 * $dbu)}]
    set crossings {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M7 M9}} continue
            set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            if {$cx - $half < $xa || $cx + $half > $xb} continue
            if {[$sbox yMin] > $yc - $half || [$sbox yMax] < $yc + $half} continue
            lappend crossings [list $layer $cx]
        }
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M8] $xa [expr {$yc - $half}] $xb [expr {$yc + $half}] STRIPE
    set counts [dict create M7 0 M9 0]
    foreach crossing [lsort -unique $crossings] {
        lassign $crossing layer cx
        set via_name [expr {$layer eq "M9" ? "via8_9_1600_1600_14_14_114_114" : "via7_8_544_1600_21_7_78_78"}]
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
            error "grade eco: via $via_name not found"
        }
        odb::dbSBox_create $swire $via $cx $yc STRIPE
        dict incr counts $layer
    }
    puts [format "grade eco: %s M8 strap at y %.3f um from x %.3f to %.3f um, %d vias to M9 and %d to M7" \
        $net_name $y $x1 $x2 [dict get $counts M9] [dict get $counts M7]]
}
foreach {net_name y x1 x2} $::env(G15_M8_STRAPS) {
    add_m8_strap $net_name $y $x1 $x2
}

# Supply: each named cell (G15_SUPPLY_CELLS, pairs of a cell and its net)
# draws its current into its rail several um from the nearest via stack of
# that net, and the rail run is the most of its drop. The cell is centred
# over that stack, in its own row, and the cells in its way are legalized
# around it.
proc rail_stacks {net_name ylo yhi} {
    set xs {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || ![regexp {^VIA(12|23)} [[$sbox getBlockVia] getName]]} continue
            set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$cy >= $ylo && $cy <= $yhi} {
                lappend xs [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    return $xs
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [[lindex [$block getRows] 0] getOrigin]
set row_x0 [lindex $row_x0 0]
foreach {name net_name} $::env(G15_SUPPLY_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "grade eco: supply cell $name not found"
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set stacks [rail_stacks $net_name [expr {[$box yMin] - 10}] [expr {[$box yMax] + 10}]]
    if {![llength $stacks]} {
        error "grade eco: no via stack of $net_name on the rails of $name"
    }
    set best [lindex $stacks 0]
    foreach x $stacks {
        if {abs($x - $centre) < abs($best - $centre)} {
            set best $x
        }
    }
    set x [expr {$row_x0 + $site * round(($best - $width / 2.0 - $row_x0) / double($site))}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $old_y
    $inst setPlacementStatus LOCKED
    puts [format "grade eco: %s moved from x %.3f to %.3f um, centred on the %s stack at %.3f um (%.2f um from its old centre)" \
        $name [um $old_x] [um $x] $net_name [um $best] [um [expr {abs($best - $centre)}]]]
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
}
detailed_placement
check_placement
foreach {name net_name} $::env(G15_SUPPLY_CELLS) {
    [$block findInst $name] setPlacementStatus PLACED
}
set touched {}
set moved 0
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
foreach name $::env(G15_SUPPLY_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "grade eco: [expr {[llength $::env(G15_SUPPLY_CELLS)] / 2}] supply cells placed, $moved cells moved in all, [llength $touched] nets routed again"

# The clock nets are held from the repairs below (no buffer or size on
# them), but those of the moved cells. The router still routes some of the
# merge's clock nets again whenever it runs on this layout (38 to 43 nets in
# every trial, with or without the repairs; the cause was not found), and
# their new coupling moves the arrival of the register that the flow's port
# budgets count from (runs/speed_grade_1500.rst).
set held_clocks {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $touched} {
        lappend held_clocks [get_nets [$net getName]]
    }
}
set_dont_touch $held_clocks
puts "grade eco: [llength $held_clocks] clock nets held"

# The router mends given wires that do not keep their non-default rule (the
# merge's gate nets, at double spacing, run beside signal wires in release
# 1.3's layout) and moves held nets to make way for new ones, even under
# dont_touch. Where the level asks for it (ECO_FIXED_CLOCKS), the held clock
# nets route as FIXED until the stage is written, so they stay as they are.
set fixed_clocks {}
if {[info exists ::env(ECO_FIXED_CLOCKS)] && $::env(ECO_FIXED_CLOCKS)} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && $net ni $touched && [$net getWire] ne "NULL"} {
            $net setWireType FIXED
            lappend fixed_clocks $net
        }
    }
    puts "grade eco: [llength $fixed_clocks] clock nets route as FIXED"
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc_supply.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)
extract_for_timing $rules
report_eco "supply cells placed"

# Flops take their regular-threshold twin where setup allows
# (flow/vt_recovery.tcl); no wire moves
if {[info exists ::env(ECO_FLOP_TWIN)]} {
    source flow/vt_recovery.tcl
    # the registers that the named inputs reach keep their thresholds, so
    # that their own bound (rec_ready's setup) keeps its margin
    set keep {}
    foreach port $::env(ECO_FLOP_KEEP_FROM) {
        foreach cell [get_fanout -from [get_ports $port] -endpoints_only -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL"} {
                lappend keep $inst
            }
        }
    }
    puts "threshold recovery: [llength $keep] registers reached from $::env(ECO_FLOP_KEEP_FROM) keep their thresholds"
    recover_flop_thresholds $::env(ECO_FLOP_TWIN) $::env(ECO_FLOP_SLACK) $::env(ECO_FLOP_SETUP_MIN) \
        $::env(ECO_FLOP_HOLD_MIN) $keep
    report_eco "flop thresholds recovered"
}

# Timing: setup at the slow corner and hold at the fast one, with margins
# for the difference between the router's extraction and sign-off's
set_thread_count $::env(ROUTE_THREADS)
repair_routed $rules $::env(G15_SETUP_MARGIN) $::env(G15_HOLD_MARGIN) $::env(G15_REPAIR_HOLD) $::env(G15_ROUNDS)
set_thread_count $::env(THREADS)

# Port hold: a path from an input port counts from the reference register
# that each session takes as the mean clock arrival, and sign-off's session
# takes another than this one's. The supply cells moved a branch of the
# reference port's capture clock, so every input-port endpoint under
# G15_PORT_HOLD_MARGIN of hold takes a delay cell in front of it, driving
# that pin alone, unless its setup is under G15_PORT_SETUP_FLOOR.
extract_for_timing $rules
global_route -start_incremental
set touched {}
set inserted 0
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $::env(G15_PORT_HOLD_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup < $::env(G15_PORT_SETUP_FLOOR)} {
        puts [format "grade eco: %s left at %.1f ps of hold, %.1f ps of setup" [get_full_name $pin] \
            [get_property $path slack] $setup]
        continue
    }
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell $::env(G15_PORT_HOLD_CELL) -load_pins $pin \
                    -buffer_name g15_hold -net_name g15_hold_net]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
    incr inserted
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
        }
    }
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "grade eco: $inserted delay cells at input-port endpoints"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc_port_hold.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)

# Threshold swaps of named cells (G15_SWAPS: cell and master, same
# footprint, so no wire moves): rec_ready's last gate before rec_valid, whose
# hold at SS the flow's own session reads from another reference register
# than sign-off's (runs/speed_grade_1500.rst)
foreach {name master} $::env(G15_SWAPS) {
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
        error "grade eco: swap of $name to $master: no such cell or master"
    }
    puts "grade eco: $name from [[$inst getMaster] getName] to $master"
    $inst swapMaster $new
}

unset_dont_touch $held_clocks
foreach net $fixed_clocks {
    $net setWireType ROUTED
}
# A FIXED net is not routed again when one of its cells moves
if {[llength $fixed_clocks]} {
    set faults [check_wiring]
    if {$faults > 0} {
        error "grade eco: $faults wiring faults after the route"
    }
}
write_stage $eco_to
extract_for_timing $rules
report_eco after
