# Hold ECO on the routed level, one mode and one corner a session
# Paths from input ports count from the register nearest the mean clock
# arrival, while their capture registers often sit deep in a gated branch.
# Sign-off times one corner a session, where that register differs from the
# one chosen with both corners loaded, and its extraction puts the gated
# branches some 8 ps later at the fast corner than the router's own. So a
# path from a port that meets hold at the fast corner by less than the ECO
# margin gets delay cells in front of its endpoint. Each cell drives that one
# pin alone, so no other path changes. A first pass at the slow corner lists
# the port endpoints too close to setup to take a cell.
source flow/common.tcl

set mode $::env(ECO_MODE)
set out $::env(BUILD_DIR)/eco
set guard_file $out/setup_guard.txt

# One corner
set corner [expr {$mode eq "guard" ? "slow" : "fast"}]
define_corners $corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] : [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)]}] {
    read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/[expr {$mode eq "shift" ? "eco" : "route"}]/$::env(DESIGN).odb
hold_block_nets
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {$mode eq "shift"} {
    # Static for the whole shift, as in the clock tree stage
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    set_false_path -hold -from [get_ports $::env(SCAN_ENABLE)]
}
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco $mode at $corner: before"
report_worst_slack -min
report_worst_slack -max

# Setup guard
set margin $::env(ECO_PORT_HOLD_MARGIN)
if {$mode eq "guard"} {
    set guarded {}
    foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max $::env(ECO_SETUP_FLOOR) \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend guarded [get_full_name [get_property $path endpoint]]
    }
    file mkdir $out
    set file [open $guard_file w]
    puts $file [join [lsort -unique $guarded] \n]
    close $file
    puts "eco guard: [llength [lsort -unique $guarded]] port endpoints under $::env(ECO_SETUP_FLOOR) ps of setup slack"
    exit
}
set file [open $guard_file]
set guarded [split [string trim [read $file]] \n]
close $file

# Delay cells
set block [ord::get_db_block]
global_route -start_incremental
set touched {}
set inserted 0
set refused {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_full_name $pin] ni $refused} {
            lappend ends $pin [get_property $path slack]
        }
    }
    puts "eco $mode: round $round, [expr {[llength $ends] / 2}] port endpoints under $margin ps"
    if {![llength $ends]} break
    foreach {pin slack} $ends {
        set name [get_full_name $pin]
        if {$name in $guarded} {
            lappend refused $name
            puts [format "eco $mode: %s left at %.1f ps of hold, too close to setup" $name $slack]
            continue
        }
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                        -buffer_name eco_hold -net_name eco_hold_net]
        foreach iterm [$buffer getITerms] {
            set buffer_net [$iterm getNet]
            if {$buffer_net ne "NULL"} {
                lappend touched [$buffer_net getName]
            }
        }
        incr inserted
    }
}
puts "eco $mode: $inserted delay cells, [llength $refused] endpoints left for setup"

# Only the new cells move. Every net of a cell that moved is routed again.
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
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/drc_$mode.rpt -droute_end_iter 64
set_thread_count $::env(THREADS)
check_antennas -report_file $out/antenna_$mode.rpt

write_stage eco

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco $mode at $corner: after"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -format end
