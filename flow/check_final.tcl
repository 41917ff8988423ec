# Final layout against the rules that CI holds every landing to
source flow/common.tcl

read_platform
read_db $::env(RELEASE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(RELEASE_DIR)/$::env(DESIGN).spef

set block [ord::get_db_block]
set level $::env(DESIGN)

proc verdict {name ok figure} {
    if {$ok} {
        puts "PASS  ${::level}_$name: $figure"
    } else {
        puts "FAIL  ${::level}_$name: $figure"
    }
}

# Legal placement, macros included
set legal [expr {[catch {check_placement} message] == 0}]
verdict placement $legal [expr {$legal ? "legal" : $message}]

# Unrouted signal nets
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict unrouted [expr {$unrouted == 0}] "$unrouted unrouted nets"

# Unconnected supply pins
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict supply [expr {$floating == 0}] "$floating supply pins on no net"

# Unconstrained endpoints
# The timer's own list counts an endpoint bounded only by set_max_delay from
# an unclocked port (scan inputs, reset synchronizers) as unconstrained, and
# an input that nothing reads as an endpoint. Each listed endpoint is traced
# again: it passes with a bounded path to it, or as an unread input that the
# settings name.
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints
}
set open_ends {}
set bounded 0
set unread {}
foreach line [split $setup_report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {![llength $loads] && $name in $::env(UNREAD_INPUTS)} {
            lappend unread $name
            continue
        }
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins $port
    }
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $paths] && [string is double -strict [get_property [lindex $paths 0] slack]]} {
        incr bounded
    } else {
        lappend open_ends $name
    }
}
verdict constrained [expr {[llength $open_ends] == 0}] \
    "[llength $open_ends] unconstrained endpoints [lrange $open_ends 0 3]; $bounded bounded by a maximum delay, [llength $unread] unread inputs ($unread)"

# Slack, with the slow libraries
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
verdict hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
