# Hold cells of a level by where their endpoint sits, for the record in runs/.
# Every hold cell (the hold-cell check's rule: a delay-cell master, or a name
# that a hold step gives) is followed forward through buffers and delay cells
# and logic to the register pins and ports it feeds. Writes HOLD_OUT.cells (cell, master,
# area, endpoints) and HOLD_OUT.rpt (the worst fast-corner hold path to each
# of those endpoints, in func mode, on the final layout's extraction).
source flow/common.tcl
source checks/stage.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(RELEASE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(RELEASE_DIR)/$::env(DESIGN).spef

set block [ord::get_db_block]
set master_pattern $::env(HOLD_CELL_MASTERS)
set name_pattern $::env(HOLD_NAMES)

proc is_hold_cell {inst} {
    expr {[regexp $::master_pattern [[$inst getMaster] getName]] || [regexp $::name_pattern [$inst getName]]}
}
# A cell that a path passes through: any cell but a register, a clock gate
# or a macro
proc is_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Endpoints that a net reaches, through buffers, delay cells and logic
proc endpoints {net {depth 0}} {
    set found {}
    if {$depth > 12} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[endpoints [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [lsort -unique $found]
}

set cells [open $::env(HOLD_OUT).cells w]
set all_ends {}
set count 0
foreach inst [$block getInsts] {
    if {![is_logic_cell [$inst getMaster]] || ![is_hold_cell $inst]} continue
    set ends {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend ends {*}[endpoints [$out getNet]]
        }
    }
    puts $cells [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f [area_um2 [$inst getMaster]]] [join $ends " "]] \t]
    lappend all_ends {*}$ends
    incr count
}
close $cells
puts "hold cells: $count"

close [open $::env(HOLD_OUT).rpt w]
foreach name [lsort -unique $all_ends] {
    # Names from the database carry their bus brackets escaped already
    set pattern [expr {[string first "\\\[" $name] >= 0 ? $name : [string map {[ \\[ ] \\]} $name]}]
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    set out [open $::env(HOLD_OUT).rpt a]
    puts $out "### $name"
    close $out
    if {[llength $pins] == 0} continue
    report_checks -to $pins -path_delay min -format full -digits 2 -no_line_splits >> $::env(HOLD_OUT).rpt
}
puts "endpoints: [llength [lsort -unique $all_ends]]"
