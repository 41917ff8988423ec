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

source flow/ddb_top_clock.tcl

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
        {*}$::cts_limits -apply_ndr root_only
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Alignment
unset_dont_touch $::structure
align_branches $tile_pins $leg_sample $sram_pins $trunk_root $leg_root $sram_root {estimate_parasitics -placement}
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
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 30
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_options -max_buffer_percent 30
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use BUF*
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_CELLS)
buffer_logic_ports
detailed_placement
check_placement

write_stage cts
estimate_parasitics -placement
report_stage
