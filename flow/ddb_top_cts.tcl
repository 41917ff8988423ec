# Top clock structure: core_clk trunk and tile tree by hand, trees of the leg
# by the tree builder, then the branches aligned and timing repaired
source flow/common.tcl
read_stage_corners place

set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc location {iterm} {
    lassign [$iterm getAvgXY] - x y
    list [um $x] [um $y]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer placed at {x y} in front of the given load pins; the buffers of
# the structure are held, so repair and legalizing leave the tree as built
set ::structure {}
proc add_buffer {name cell loads x y} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name]
    lappend ::structure $buffer
    return $buffer
}

proc input_pin {buffer} {
    return "[get_full_name $buffer]/A"
}

# Repeaters in front of a load pin, on a straight line from the pin towards
# {x y}, at most REPEATER_SPACING apart. Clock wires in ASAP7 are too
# resistive to run 100 um unbuffered. Returns the pin that the line now starts at.
proc lead {name pin x y} {
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [location $iterm] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set count [expr {int(ceil($distance / $::env(REPEATER_SPACING))) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set buffer [add_buffer ${name}_$i $::env(TREE_BUFFER) [list $pin] \
            [expr {$pin_x + $share * ($x - $pin_x)}] [expr {$pin_y + $share * ($y - $pin_y)}]]
        set pin [input_pin $buffer]
    }
    return $pin
}

# Mean arrival of the clock at a set of pins at one corner, midway between
# early and late
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at [lindex $pins 0] and [llength $pins] pins in all"
    }
    expr {$sum / $count}
}

# Sinks of core_clk
set clock_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
set sram_pins {}
set leg_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ddb_tile"} {
        lappend tile_pins [list [lindex [location $iterm] 0] [pin_name $iterm]]
    } elseif {[$master getName] eq $::env(SRAM_MASTER)} {
        lappend sram_pins [pin_name $iterm]
    } else {
        lappend leg_pins [pin_name $iterm]
    }
}
set tile_pins [lmap pair [lsort -real -index 0 $tile_pins] { lindex $pair 1 }]
puts "core_clk sinks: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs, [llength $leg_pins] leg registers and clock gates"

# Tile tree
# A balanced binary tree along the middle of the strip: each leaf buffer sits
# midway between the clk pins of two neighbouring tiles, and each buffer above
# midway between its two children, so every tile sees the same wire length.
set tile_master [$db findMaster ddb_tile]
set strip_y [expr {[um [$tile_master getHeight]] + $::env(STRIP_HEIGHT) / 2.0}]
set level 4
set nodes {}
foreach pin $tile_pins {
    lappend nodes [list [lindex [location [[$block findInst [file dirname $pin]] findITerm clk]] 0] $pin]
}
while {[llength $nodes] > 1} {
    set parents {}
    set index 0
    foreach {left right} $nodes {
        set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
        set loads {}
        foreach child [list $left $right] side {west east} {
            lappend loads [lead clk_tile_${level}_${index}_$side [lindex $child 1] $x $strip_y]
        }
        set buffer [add_buffer clk_tile_${level}_$index $::env(TREE_BUFFER) $loads $x $strip_y]
        lappend parents [list $x [input_pin $buffer]]
        incr index
    }
    set nodes $parents
    incr level -1
}
lassign [lindex $nodes 0] tree_x tree_input
puts [format "Tile tree: root at %.1f um, strip middle at %.1f um" $tree_x $strip_y]

# Trunk
# From the clock pin on the leg's east edge along the strip to the root of the
# tile tree
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set entry_x [expr {[um [$pin_box xMin]] - 2.0}]
set entry_y [um [$pin_box yMin]]
set trunk_input [lead clk_trunk $tree_input $entry_x $strip_y]

# Branch roots
# The trunk starts beside the clock pin. The leg's registers and the SRAMs get
# their roots at the centre of their sinks, each led from the pin by repeaters.
proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [location [[ord::get_db_block] findITerm $pin]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
set trunk_root [add_buffer clk_trunk_root $::env(TREE_BUFFER) [list $trunk_input] $entry_x $strip_y]
set leg_root [add_buffer clk_leg_root $::env(TREE_BUFFER) $leg_pins {*}[centre $leg_pins]]
set sram_root [add_buffer clk_sram_root $::env(TREE_BUFFER) $sram_pins {*}[centre $sram_pins]]
set entry [add_buffer clk_entry $::env(TREE_BUFFER) [list [input_pin $trunk_root] \
    [lead clk_leg [input_pin $leg_root] $entry_x $entry_y] [lead clk_sram [input_pin $sram_root] $entry_x $entry_y]] $entry_x $entry_y]
puts [format "Roots: leg at %.1f %.1f um, SRAMs at %.1f %.1f um" {*}[centre $leg_pins] {*}[centre $sram_pins]]

# Wide wires
# Trunk and tree nets between buffers are routed on M6 and M7 at the width
# table's second step, a fifth of the resistance of a minimum wire. At the
# slow corner a minimum M6 wire of 95 um took 22 ps, as much as its buffer.
create_ndr -name clock_trunk -width $::env(TRUNK_WIDTH) -spacing $::env(TRUNK_SPACING)
set structure_names [lmap buffer $::structure { get_full_name $buffer }]
foreach buffer $::structure {
    set name [get_full_name $buffer]
    set net [[[$block findInst $name] findITerm Y] getNet]
    set between_buffers 1
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne $name && $load ni $structure_names} {
            set between_buffers 0
        }
    }
    if {$between_buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
estimate_parasitics -placement

# Trees of the leg
# The tree builder takes the leg's registers, the SRAMs and the fabric clock,
# with every clock gate's output net, and keeps the trunk and tile tree as
# built, since their nets are not named.
set leg_net [[[$block findInst [get_full_name $leg_root]] findITerm Y] getNet]
set sram_net [[[$block findInst [get_full_name $sram_root]] findITerm Y] getNet]
set fabric_net [[$block findBTerm fabric_clk] getNet]
set tree_nets [list [$leg_net getName] [$sram_net getName] [$fabric_net getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock in [list $leg_net $fabric_net] && $gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}
puts "Tree builder nets: [llength $tree_nets]"

# Registers of the leg's core clock, taken before the tree adds its nets, as
# an even sample for the alignment below
set leg_registers {}
foreach net [concat [list $leg_net] [lmap name [lrange $tree_nets 3 end] { $block findNet $name }]] {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leg_registers [pin_name $iterm]
        }
    }
}
set stride [expr {max(1, [llength $leg_registers] / $::env(ALIGN_SAMPLE))}]
set leg_sample {}
for {set i 0} {$i < [llength $leg_registers]} {incr i $stride} {
    lappend leg_sample [lindex $leg_registers $i]
}
# The gated nets are built first, so that the trees above the clock gates see
# their insertion delay and balance the gated registers against the rest
set_dont_touch $::structure
foreach nets [list [lrange $tree_nets 3 end] [lrange $tree_nets 0 2]] {
    clock_tree_synthesis -clk_nets $nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Alignment
# The leg's registers are balanced to the tiles' registers, which the tile's
# slow view places its own insertion delay behind the clk pin, and the SRAMs
# run SRAM_ADVANCE ahead of the leg, so their hold is met by skew. A branch
# that is early gets delay buffers in front of its root.
set view [open [lindex $::env(MACRO_LIBS) end]]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[^\"\]+)\"" $text -> values
    lappend insertion [lindex [split $values ,] $::env(TILE_SLEW_INDEX)]
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc pad_branch {root name target pins} {
    set count 0
    while {1} {
        estimate_parasitics -placement
        set arrival [mean_arrival $pins slow]
        if {$target - $arrival < $::env(PAD_STEP) / 2.0 || $count >= $::env(PAD_LIMIT)} {
            puts [format "%s: %.1f ps against %.1f ps after %d delay buffers" $name $arrival $target $count]
            return $arrival
        }
        lassign [location [[[ord::get_db_block] findInst [get_full_name $root]] findITerm A]] x y
        set root [add_buffer ${name}_delay_$count $::env(PAD_BUFFER) [list [input_pin $root]] $x $y]
        incr count
    }
}

unset_dont_touch $::structure
set tile_arrival [mean_arrival $tile_pins slow]
set leg_arrival [mean_arrival $leg_sample slow]
puts [format "Before alignment: tile clk pins %.1f ps, tile registers %.1f ps (view %.1f ps), leg registers %.1f ps, SRAMs %.1f ps" \
    $tile_arrival [expr {$tile_arrival + $tile_insertion}] $tile_insertion $leg_arrival [mean_arrival $sram_pins slow]]
if {$tile_arrival + $tile_insertion > $leg_arrival} {
    set leg_arrival [pad_branch $leg_root clk_leg [expr {$tile_arrival + $tile_insertion}] $leg_sample]
} else {
    set tile_arrival [pad_branch $trunk_root clk_trunk [expr {$leg_arrival - $tile_insertion}] $tile_pins]
}
pad_branch $sram_root clk_sram [expr {$leg_arrival - $::env(SRAM_ADVANCE)}] $sram_pins
foreach corner {slow fast} {
    set tiles {}
    foreach pin $tile_pins {
        lappend tiles [mean_arrival [list $pin] $corner]
    }
    puts [format "%s: tile clk pins %.1f to %.1f ps (spread %.1f ps), leg registers %.1f ps, SRAMs %.1f ps" $corner \
        [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
        [expr {[tcl::mathfunc::max {*}$tiles] - [tcl::mathfunc::min {*}$tiles]}] \
        [mean_arrival $leg_sample $corner] [mean_arrival $sram_pins $corner]]
}

set_dont_touch $::structure

# Port budgets are taken from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold, from the delay cells alone, as in the tile: shift paths first, then
# the functional paths with the margin
unset_dont_use $::env(HOLD_CELLS)
set_dont_use BUF*
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 30
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -max_buffer_percent 30
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_stage
