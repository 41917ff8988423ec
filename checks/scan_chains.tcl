# Chain listing, netlist and testbench include for the scan shift simulation
source checks/stage.tcl

set stage [latest_stage "scan chains"]
set block [read_stage_db $stage]
set out $::env(CHECK_OUT)
file mkdir $out

write_verilog $out/$::env(DESIGN).v

# A tile on the way is entered at its scan_in pin and left at its scan_out
# pin, with its own chain taken from the tile's listing
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set listing [open $::env(BLOCK_CHAINS)]
    foreach line [split [read $listing] \n] {
        switch -- [lindex $line 0] {
            chain { dict set block_chains [lindex $line 1] flops {} }
            flop { dict with block_chains [lindex $line 1] { lappend flops [lrange $line 3 4] } }
            out { dict set block_chains [lindex $line 1] out [lindex $line 2] }
        }
    }
    close $listing
}

# The next scan input reached from a net: {flop INST inversions},
# {block INST CHAIN inversions} or {port NAMES inversions}. A flop whose QN
# also drives a port (win_out) passes on its chain behind a buffer, so ports
# count only once no scan input is left to reach.
proc next_stop {net} {
    set queue [list [list $net 0]]
    set seen {}
    set ports {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$inst getMaster]
            if {$pin eq "SI"} {
                return [list flop $inst $inversions]
            }
            if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                return [list block $inst $chain $inversions]
            }
            if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [list [$term getNet] [expr {$inversions + [string match INV* [$master getName]]}]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inversions]
            }
        }
    }
    return [list port [lmap port $ports { lindex $port 0 }] [expr {[llength $ports] ? [lindex $ports 0 1] : 0}]]
}

# Hierarchical reference to an instance's pin in the testbench
proc probe {path name pin} {
    set name [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return "$path.$name.$pin"
    }
    return "$path.\\$name .$pin"
}

set listing [open $out/chains.txt w]
set chain_of [dict create]
set probes {}
set chain_lengths {}
set out_inversions {}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $scan_ins {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set inversions 0
    set ends {}
    puts $listing "chain $chain"
    while {$net ne "NULL"} {
        set stop [next_stop $net]
        set kind [lindex $stop 0]
        if {$kind eq "port"} {
            lassign $stop - ends added
            incr inversions $added
            break
        }
        if {$kind eq "flop"} {
            lassign $stop - inst added
            set inversions [expr {$inversions + $added + 1}]
            puts $listing "flop $chain $length [list [$inst getName]] $inversions"
            dict set chain_of [$inst getName] $chain
            lappend probes [list [probe dut [$inst getName] QN] [expr {$inversions % 2}]]
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        lassign $stop - inst inner added
        incr inversions $added
        if {![dict exists $block_chains $inner out]} {
            puts "FAIL  scan chains of $::env(DESIGN): chain $chain enters [$inst getName] and the block's chain $inner is not listed"
            exit 1
        }
        set path "dut.[$inst getName]"
        foreach flop [dict get $block_chains $inner flops] {
            lassign $flop name inner_inversions
            set total [expr {$inversions + $inner_inversions}]
            puts $listing "flop $chain $length [list [$inst getName]/$name] $total"
            lappend probes [list [probe $path $name QN] [expr {$total % 2}]]
            incr length
        }
        incr inversions [dict get $block_chains $inner out]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    set expected "scan_out\[$chain\]"
    if {$ends ne [list $expected]} {
        puts "FAIL  scan chains of $::env(DESIGN): chain $chain from $port ends at {$ends}, not at $expected"
        exit 1
    }
    puts $listing "out $chain $inversions"
    lappend chain_lengths $length
    lappend out_inversions [expr {$inversions % 2}]
}
close $listing

# Lengths that the stitch step reported, where its log is at hand
set stitch_log $::env(CHECK_BUILD)/place/place.log
set reported {}
if {[file exists $stitch_log]} {
    set log [open $stitch_log]
    foreach line [split [read $log] \n] {
        if {[regexp {^Scan chain (\d+) on \S+: (\d+) flops} $line -> chain length]} {
            dict set reported $chain $length
        }
    }
    close $log
}
# Flops that later ECOs put into the chains, after a start flop each
# (lines: start flop, count), where CHECK_SCAN_ADDED names their lists
if {[info exists ::env(CHECK_SCAN_ADDED)]} {
  foreach added_file $::env(CHECK_SCAN_ADDED) {
    set added_list [open $added_file]
    foreach line [split [string trim [read $added_list]] \n] {
        lassign $line after count
        if {![dict exists $chain_of $after] || ![dict exists $reported [dict get $chain_of $after]]} {
            puts "FAIL  scan chains of $::env(DESIGN): $after, after which the ECO put $count flops, is on no stitched chain"
            exit 1
        }
        set chain [dict get $chain_of $after]
        dict set reported $chain [expr {[dict get $reported $chain] + $count}]
        puts "note: chain $chain takes $count flops of the ECO after $after"
    }
    close $added_list
  }
}
set differ {}
dict for {chain length} $reported {
    set index [lsearch -exact $scan_ins "scan_in\[$chain\]"]
    if {$index < 0 || [lindex $chain_lengths $index] != $length} {
        lappend differ "chain $chain stitched with $length"
    }
}
if {[llength $differ]} {
    puts "FAIL  scan chains of $::env(DESIGN): traced lengths [join $chain_lengths {, }] differ from the stitch log ([join $differ {, }])"
    exit 1
}

# Testbench include: the design under test, its chains and one probe a flop
set clocks $::env(CHECK_CLOCKS)
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base [lindex [split $name {[}] 0]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    if {![dict exists $ports $base]} {
        dict set ports $base [list [$bterm getIoType] $index]
    } else {
        dict set ports $base [list [$bterm getIoType] [expr {max($index, [lindex [dict get $ports $base] 1])}]]
    }
}
set include [open $out/scan_shift_dut.svh w]
puts $include "localparam int CHAINS = [llength $chain_lengths];"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $chain_lengths {, }]};"
puts $include "localparam bit OUT_INVERTS \[CHAINS\] = '{[join $out_inversions {, }]};"
puts $include "localparam int FLOPS = [llength $probes];"
puts $include "logic \[CHAINS-1:0\] scan_in;"
puts $include "wire \[CHAINS-1:0\] scan_out;"
set connections {}
dict for {base info} [lsort -stride 2 -index 0 $ports] {
    lassign $info direction msb
    if {$base in $clocks} {
        lappend connections ".$base\(shift_clock)"
    } elseif {$base eq $::env(CHECK_SCAN_ENABLE)} {
        lappend connections ".$base\(1'b1)"
    } elseif {$base in {scan_in scan_out}} {
        lappend connections ".$base\($base)"
    } elseif {$direction eq "INPUT"} {
        lappend connections ".$base\({[expr {$msb + 1}]{[expr {$base in $::env(CHECK_RESETS) ? {1'b1} : {1'b0}}]}})"
    } else {
        lappend connections ".$base\()"
    }
}
puts $include "$::env(DESIGN) dut (\n    [join $connections ",\n    "]\n);"
puts $include "wire \[FLOPS-1:0\] probe;"
puts $include "localparam int FIRST \[CHAINS\] = '{[join [lmap length $chain_lengths {
    set first [expr {[info exists sum] ? $sum : 0}]
    set sum [expr {$first + $length}]
    set first
}] {, }]};"
set index 0
foreach item $probes {
    lassign $item reference invert
    puts $include "assign probe\[$index\] = $reference[expr {$invert ? { ^ 1'b1} : {}}];"
    incr index
}
close $include

puts "PASS  scan chains of $::env(DESIGN) at $stage: [llength $chain_lengths] chains of [join $chain_lengths {, }] flops traced to their outputs,\
 [dict size $reported] of them as the stitch step reported"
