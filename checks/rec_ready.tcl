# rec_ready's fan-out cone and its paths on sign-off's extraction, one
# corner a session (REC_CORNER slow: the cone and setup; fast: hold)
source flow/common.tcl

set corner $::env(REC_CORNER)
set signoff_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
set spef $::env(REC_SIGNOFF)/parasitics/$signoff_corner.spef
set sdc $::env(REC_SIGNOFF)/timing/func/$signoff_corner/effective.sdc
foreach file [list $::env(REC_DB) $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL  rec_ready: no $file"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(REC_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $spef
set block [ord::get_db_block]

# The port's budget counts from the register that sign-off took as the mean
# clock arrival in its session of this corner
set handle [open $sdc]
set reference {}
foreach line [split [read $handle] \n] {
    if {[string match "*get_ports {rec_ready}\]*" $line] &&
        [regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
        break
    }
}
close $handle
if {$reference eq ""} {
    puts "FAIL  rec_ready: no reference register for rec_ready in $sdc"
    exit 1
}
set pin [get_pins $reference]
set_input_delay 360 -max -clock core_clk -reference_pin $pin [get_ports rec_ready]
set_input_delay 0 -min -clock core_clk -reference_pin $pin [get_ports rec_ready]
puts "note: rec_ready counts from $reference at $signoff_corner, as in sign-off's session"

# Fan-out cone: through logic to the first register, macro or port
set registers {}
set gates {}
set level [list [[$block findBTerm rec_ready] getNet]]
set seen [dict create]
while {[llength $level]} {
    set next {}
    foreach net $level {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend registers "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName] [$master getName]"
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
set registers [lsort -unique $registers]
set status 0
if {$corner eq "slow"} {
    foreach item $registers {
        puts "note: rec_ready reaches $item"
    }
    set flops [lsort -unique [lmap item $registers {lindex [split [lindex $item 0] /] 0}]]
    set gated [lsearch -all -inline -regexp $registers {ICG|/ENA |/SE |/SI |^port}]
    set wrong {}
    foreach flop $flops {
        if {![regexp $::env(REC_READY_ALLOWED) [string map {\\ {}} $flop]]} {
            lappend wrong $flop
        }
    }
    if {[llength $flops] > $::env(REC_READY_MAX_FLOPS) || [llength $gated] || [llength $wrong]} {
        puts "FAIL  rec_ready cone: [llength $flops] registers (at most $::env(REC_READY_MAX_FLOPS)),\
              gate enables, scan pins or ports: [llength $gated], outside the port control: $wrong"
        set status 1
    } else {
        puts "PASS  rec_ready cone: [llength $flops] registers (at most $::env(REC_READY_MAX_FLOPS)), all port control, no clock-gate enable"
    }
}

# Every path from rec_ready, endpoint by endpoint
set side [expr {$corner eq "slow" ? "max" : "min"}]
set bound [expr {$corner eq "slow" ? $::env(REC_READY_SETUP) : $::env(REC_READY_HOLD)}]
set check [expr {$corner eq "slow" ? "setup at SS" : "hold at FF"}]
set worst {}
set count 0
foreach path [find_timing_paths -path_delay $side -from [get_ports rec_ready] -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "note: %s %s %.1f ps" $check $end $slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
    }
    incr count
}
if {!$count} {
    puts "FAIL  rec_ready $check: no path timed"
    exit 1
}
lassign $worst slack end
if {$slack < $bound} {
    puts [format "FAIL  rec_ready %s: %.1f ps at %s, at least %s ps asked (%d endpoints)" $check $slack $end $bound $count]
    set status 1
} else {
    puts [format "PASS  rec_ready %s: worst %.1f ps at %s, at least %s ps asked (%d endpoints)" $check $slack $end $bound $count]
}
exit $status
