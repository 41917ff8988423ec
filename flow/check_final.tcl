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

# Slack, one corner a session, as sign-off times it
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which the SDC picks while it is read. Sign-off picks it in one
# openroad session for each corner on its own extraction, so the check does
# the same. This program's timer, and its view of the SRAMs as registers, put
# that register elsewhere, which moved port slack by several ps.
set def $::env(RELEASE_DIR)/$::env(DESIGN).def
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
    set ::env(CHECK_SPEF) $::env(CHECK_PARASITICS)
    set extract 0
} else {
    set ::env(CHECK_SPEF) $::env(RELEASE_DIR)/check.spef
    set extract 1
}
set timing {}
foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_EXTRACT) [expr {$extract && $corner eq "slow"}]
    set log $::env(RELEASE_DIR)/check_$corner.log
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit flow/check_timing.tcl >& $log}]} {
        puts "check: timing session at $corner failed, see $log"
    }
    set report [open $log]
    foreach line [split [read $report] \n] {
        if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
            dict set timing $corner reference $clock $pin
        } elseif {[regexp {^slack setup (\S+) hold (\S+)$} $line -> setup hold]} {
            dict set timing $corner setup $setup
            dict set timing $corner hold $hold
        } elseif {[regexp {^port (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> bus direction setup hold]} {
            puts [format "port  %-6s %-14s %-6s setup %9s  hold %9s" $corner $bus $direction $setup $hold]
        }
    }
    close $report
}

proc corner_slack {side} {
    set worst {}
    set figures {}
    foreach corner {slow fast} {
        if {![dict exists $::timing $corner $side]} {
            lappend figures "none at $corner"
            set worst -inf
            continue
        }
        set slack [dict get $::timing $corner $side]
        lappend figures [format "%.1f ps at %s" $slack $corner]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst [join $figures ", "]
}
lassign [corner_slack setup] setup setup_figures
lassign [corner_slack hold] hold hold_figures
verdict setup [expr {$setup >= 0}] "worst setup slack $setup_figures"
verdict hold [expr {$hold >= 0}] "worst hold slack $hold_figures"

# Reference registers against sign-off's run of this very layout
set taken {}
set unreferenced 0
foreach corner {slow fast} {
    if {![dict exists $timing $corner reference]} {
        lappend taken "$corner: none"
        incr unreferenced
        continue
    }
    dict for {clock pin} [dict get $timing $corner reference] {
        lappend taken "$corner $clock $pin"
    }
}
set run ""
foreach candidate [expr {[info exists ::env(CHECK_SIGNOFF_RUNS)] ? $::env(CHECK_SIGNOFF_RUNS) : {}}] {
    set signed $candidate/layout/final.def
    if {[file exists $signed] && [file size $signed] == [file size $def] && ![catch {exec cmp -s $signed $def}]} {
        set run $candidate
        break
    }
}
if {$run eq ""} {
    verdict reference [expr {$unreferenced == 0}] "[join $taken {, }]; no sign-off run of this layout to compare"
} else {
    set differ {}
    foreach {corner signoff_corner} {slow SS fast FF} {
        set tsv $run/timing/func/$signoff_corner/sta.tsv
        set nearest {}
        if {[file exists $tsv] && ![catch {exec grep -P {^nearest\t} $tsv} lines]} {
            foreach line [split $lines \n] {
                lassign [split [lindex [split $line \t] 1] ,] clock pin
                dict set nearest $clock $pin
            }
        }
        dict for {clock pin} $nearest {
            set own [expr {[dict exists $timing $corner reference $clock] ? [dict get $timing $corner reference $clock] : "none"}]
            if {$own ne $pin} {
                lappend differ "$corner $clock $own (sign-off $pin)"
            }
        }
        if {![dict size $nearest]} {
            lappend differ "$corner: no reference in $tsv"
        }
    }
    if {[llength $differ]} {
        verdict reference 0 "[llength $differ] differ from $run: [join $differ {, }]"
    } else {
        verdict reference 1 "[join $taken {, }]; as in $run"
    }
}
