# Nets that the supply ECO keeps as they are, timed on sign-off's own
# extraction of the start layout, one mode and one corner a session:
# every net of the clock network, every net at a delay cell (GRID_PROTECT_CELLS),
# and every net on a path whose slack at this corner lies within the margin
# (setup and hold at the slow corner, hold at the fast).
# New supply metal that would displace such a net is left out where it
# would stand, so no path near its limit changes.
source flow/common.tcl

set corner $::env(PROTECT_CORNER)
set mode $::env(PROTECT_MODE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set spef $::env(START_PARASITICS)/[expr {$corner eq "slow" ? "SS" : "FF"}].spef
if {![file exists $spef]} {
    puts "grid protect: no sign-off extraction at $spef"
    exit 1
}
read_spef $spef

# Setup at the slow corner, hold at both
set sides [expr {$corner eq "slow" ? {max min} : {min}}]

set nets {}
# The clock network: the nets that the tree builder and the trunk marked as
# clock nets
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend nets [$net getName]
    }
}
set clock_nets [llength $nets]
# Every net at a delay cell: its delay follows its load closely, so a
# shorter route on its output takes hold margin from the path it serves
set delay_cell_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(GRID_PROTECT_CELLS) [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
            incr delay_cell_nets
        }
    }
}
# Paths within the margin
set ends {}
foreach side $sides {
    set margin [expr {$side eq "max" ? $::env(GRID_PROTECT_SETUP) : $::env(GRID_PROTECT_HOLD)}]
    report_worst_slack -$side -digits 1
    set count 0
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        incr count
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
    }
    lappend ends "$count within $margin ps of $side slack"
}
set nets [lsort -unique $nets]
set file [open $::env(PROTECT_OUT) w]
puts $file [join $nets \n]
close $file
puts "grid protect $mode $corner: $clock_nets clock nets, $delay_cell_nets delay cell pins, endpoints [join $ends {, }], [llength $nets] nets in all"
