# Top floorplan: L outline, tile row, SRAM array, pins, power grid and taps
source flow/common.tcl

read_platform
read_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# Coordinates go on a grid of 0.432 um in x (sites of 0.054 and M5 tracks of
# 0.048) and 0.192 um in y (M4 and M6 tracks), so that every pin of a tile or
# SRAM lies on a track of the top
set grid_x 0.432
set grid_y 0.192
proc snap {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

# Tile row
set tile_master [$db findMaster ddb_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_pitch [snap [expr {$tile_width + $::env(TILE_CHANNEL)}] $grid_x]
set channel [expr {$tile_pitch - $tile_width}]
set leg_width [snap $::env(LEG_WIDTH) $grid_x]
set row_x [expr {$leg_width + $channel}]
set tile_count $::env(TILE_COUNT)
set row_end [expr {$row_x + ($tile_count - 1) * $tile_pitch + $tile_width}]
set die_east [snap [expr {$row_end + $::env(ROW_END_MARGIN)}] $grid_x]
set strip_top [snap [expr {$tile_height + $::env(STRIP_HEIGHT)}] 0.27]
set leg_height [snap $::env(LEG_HEIGHT) 0.27]
set margin $::env(CORE_MARGIN)
puts [format "Outline: leg %.3f x %.3f um, row %.3f to %.3f um with tile pitch %.3f um (channel %.3f um), strip to %.3f um" \
    $leg_width $leg_height $row_x $row_end $tile_pitch $channel $strip_top]

set die [list 0 0 $die_east 0 $die_east $strip_top $leg_width $strip_top $leg_width $leg_height 0 $leg_height]
# The core reaches the south edge, since the tiles stand on it with their pin
# tracks in step with the top's
set core [list $margin 0 [expr {$die_east - $margin}] 0 [expr {$die_east - $margin}] [expr {$strip_top - $margin}] \
    [expr {$leg_width - $margin}] [expr {$strip_top - $margin}] [expr {$leg_width - $margin}] [expr {$leg_height - $margin}] \
    $margin [expr {$leg_height - $margin}]]
initialize_floorplan -site $::env(SITE) -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles, abutted in a row along the south edge, in index order from the west
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ddb_tile"} {
        lappend tiles $inst
    } elseif {$master eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
if {[llength $tiles] != $tile_count} {
    error "[llength $tiles] tiles, planned $tile_count"
}
set tiles [lmap name [lsort -dictionary [lmap inst $tiles { $inst getName }]] { $block findInst $name }]
set srams [lmap name [lsort -dictionary [lmap inst $srams { $inst getName }]] { $block findInst $name }]
set index 0
foreach tile $tiles {
    place_macro -macro_name [$tile getName] -location [list [expr {$row_x + $index * $tile_pitch}] 0] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    incr index
}

# SRAMs in the leg
# Columns 0 and 2 are mirrored, so each pair turns its pin edge to the
# channel between them, where both line-buffer datapaths are placed
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
lassign $::env(SRAM_ORIGIN) origin_x origin_y
set columns {}
set x [snap $origin_x $grid_x]
for {set column 0} {$column < $::env(SRAM_COLUMNS)} {incr column} {
    lappend columns $x
    set space [expr {$column % 2 ? $::env(SRAM_PAIR_GAP) : $::env(SRAM_PAIR_CHANNEL)}]
    set x [snap [expr {$x + $sram_width + $space}] $grid_x]
}
set index 0
foreach sram $srams {
    set column [expr {$index % $::env(SRAM_COLUMNS)}]
    set row [expr {$index / $::env(SRAM_COLUMNS)}]
    set y [snap [expr {$origin_y + $row * ($sram_height + $::env(SRAM_ROW_GAP))}] $grid_y]
    place_macro -macro_name [$sram getName] -location [list [lindex $columns $column] $y] \
        -orientation [expr {$column % 2 ? "R0" : "MY"}] -exact
    $sram setPlacementStatus FIRM
    incr index
}

# Keep-outs
# No top cell goes into a channel between tiles or past the row's east end, so
# every tile-to-tile net stays a straight wire across its channel. The gap
# west of tile 0 belongs to the leg, where the window bank meets the tile.
for {set index 1} {$index < $tile_count} {incr index} {
    set west [expr {$row_x + $index * $tile_pitch - $channel}]
    create_blockage -region [list $west 0 [expr {$west + $channel}] $tile_height]
}
create_blockage -region [list $row_end 0 $die_east $tile_height]

# The strip above the row is kept for the clock trunk, the reset and scan
# enable trees and the chain return. A soft blockage keeps the leg's logic out
# in global placement and still lets the tree and repair buffers in.
create_blockage -region [list $row_x $tile_height [expr {$die_east - $margin}] [expr {$strip_top - $margin}]] -soft

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -row_min_width 5 \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Power grid
# Rails and M5/M6 stripes feed the top's cells, M7 straps cross the tiles and
# land on their M6 pins, and an M8/M9 mesh spans the whole L
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# The M6 stripes run in step with the tiles' own, which their side pins keep
# clear of, so the stripes in the channels miss the tile-to-tile wires. The
# offset places the lower stripe of each pair, whichever net it carries.
set tile_stripe_y {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend tile_stripe_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}
set m6_offset [expr {fmod([tcl::mathfunc::min {*}$tile_stripe_y], 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $::env(M7_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(MESH_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(MESH_PITCH) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own M6-M7 and M8-M9 cut pitches break the via spacing rules of the deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
# The channels between tiles hold only the straight tile-to-tile wires, so
# a halo on the east side of every tile keeps the top's rails and M5/M6
# stripes out of them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ddb_tile -halo [list 0 0 $channel 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Pins of a list on evenly spread slots of the layers, from one coordinate to
# another along an edge, as {coordinate layer} each
proc spread_slots {count layers from to} {
    set slots {}
    foreach layer $layers {
        foreach slot [pin_slots $layer] {
            if {[lindex $slot 0] >= $from && [lindex $slot 0] <= $to} {
                lappend slots $slot
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    if {$count > [llength $slots]} {
        error "$count pins for [llength $slots] slots from $from to $to um"
    }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chosen [lindex $slots [expr {$count > 1 ? round($i * ([llength $slots] - 1.0) / ($count - 1)) : 0}]]
    }
    return $chosen
}

proc pin_width {layer_name} {
    um [[[ord::get_db_tech] findLayer $layer_name] getWidth]
}

set pin_length $::env(PIN_LENGTH)
set half [expr {$pin_length / 2}]

# Die pixels on the leg's west edge, beside the SRAMs that take them
set west [bus_bits $::env(WEST_PINS)]
foreach pin $west slot [spread_slots [llength $west] $::env(SIDE_PIN_LAYERS) {*}$::env(WEST_SPAN)] {
    lassign $slot y layer
    place_pin -pin_name $pin -layer $layer -location [list $half $y] -pin_size [list $pin_length [pin_width $layer]]
}

# Reference pixels on the leg's east edge above the strip, facing the
# rasterizer, with core_clk at the foot of that edge beside the strip
set east [bus_bits [lsearch -all -inline -not $::env(EAST_PINS) core_clk]]
# The east edge of the leg faces the notch, which the router counts as wide
# metal, so these pins stop short of it by the spacing to wide metal
set east_x [expr {$leg_width - $half - $::env(NOTCH_PIN_INSET)}]
lassign [lindex [spread_slots 1 M6 [expr {$strip_top + 1}] [expr {$strip_top + 3}]] 0] clock_y clock_layer
place_pin -pin_name core_clk -layer $clock_layer -location [list $east_x $clock_y] -pin_size [list $pin_length [pin_width $clock_layer]]
foreach pin $east slot [spread_slots [llength $east] $::env(SIDE_PIN_LAYERS) {*}$::env(EAST_SPAN)] {
    lassign $slot y layer
    place_pin -pin_name $pin -layer $layer -location [list $east_x $y] -pin_size [list $pin_length [pin_width $layer]]
}

# AHB-Lite, resets, scan and records on the leg's north edge, the records at
# the east end, nearest the merge
set north_y [expr {$leg_height - $half}]
foreach group $::env(NORTH_GROUPS) {
    set pins [bus_bits $::env(NORTH_$group)]
    foreach pin $pins slot [spread_slots [llength $pins] $::env(NORTH_PIN_LAYERS) {*}$::env(NORTH_${group}_SPAN)] {
        lassign $slot x layer
        place_pin -pin_name $pin -layer $layer -location [list $x $north_y] -pin_size [list [pin_width $layer] $pin_length]
    }
}

write_stage floorplan
