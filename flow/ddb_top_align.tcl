# Top clock branches aligned again on extracted wires, inside the routed
# repair. The wide trunk extracts some 40 ps faster than its estimate, so the
# tiles would otherwise clock that much ahead of the leg.
source flow/ddb_top_clock.tcl

set block [ord::get_db_block]
set ::structure {}
set tile_pins {}
set sram_pins {}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ddb_tile"} {
        lappend tile_pins "[$inst getName]/clk"
    } elseif {$master eq $::env(SRAM_MASTER)} {
        lappend sram_pins "[$inst getName]/clk"
    } elseif {[string match SDFH* $master]} {
        lappend registers "[$inst getName]/CLK"
    }
}
set stride [expr {max(1, [llength $registers] / $::env(ALIGN_SAMPLE))}]
set leg_sample {}
for {set i 0} {$i < [llength $registers]} {incr i $stride} {
    lappend leg_sample [lindex $registers $i]
}

# Tile tree
# Each node's two halves are routed apart and can reach their tiles some
# tens of ps apart, so from the root down, the half whose tiles are early gets
# delay buffers in front of its buffer. The leaves drive two tile pins each and
# are left as they are.
proc tiles_under {level index} {
    set count [expr {16 >> ($level - 1)}]
    set pins {}
    for {set i [expr {$index * $count}]} {$i < ($index + 1) * $count} {incr i} {
        lappend pins u_tile_$i/clk
    }
    return $pins
}
proc tree_buffer {level index} {
    foreach cell [get_cells clk_tile_${level}_${index}*] {
        if {[regexp "^clk_tile_${level}_${index}\\d+\$" [get_full_name $cell]]} {
            return $cell
        }
    }
    error "no buffer of the tile tree at level $level, index $index"
}
for {set level 2} {$level <= 4} {incr level} {
    for {set index 0} {$index < (1 << ($level - 1))} {incr index 2} {
        set halves {}
        foreach child [list $index [expr {$index + 1}]] {
            set pins [tiles_under $level $child]
            lappend halves [list [mean_arrival $pins slow] $child $pins]
        }
        lassign [lsort -real -index 0 $halves] early late
        set buffer [tree_buffer $level [lindex $early 1]]
        unset_dont_touch $buffer
        pad_branch $buffer clk_tile_${level}_[lindex $early 1] [lindex $late 0] [lindex $early 2] {} [expr {$::env(PAD_STEP) / 2.0}]
    }
}

set roots [list [get_cells clk_trunk_root*] [get_cells clk_leg_root*] [get_cells clk_sram_root*]]
unset_dont_touch $roots
align_branches $tile_pins $leg_sample $sram_pins {*}$roots {}
set_dont_touch [get_cells clk_*]
