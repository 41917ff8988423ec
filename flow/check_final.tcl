# Final layout against the rules that CI holds every landing to
source flow/common.tcl

read_platform
read_db $::env(BUILD_DIR)/final/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(BUILD_DIR)/final/$::env(DESIGN).spef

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
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints
}
puts $setup_report
set open_ends [regexp -all -line {^\s+\S+} $setup_report]
verdict constrained [expr {$open_ends == 0}] "$open_ends unconstrained endpoints"

# Slack, with the slow libraries
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
verdict hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
