# Pin order of a level for hand-off: every signal pin with its edge, layer and
# centre, in order along each edge
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/final/$::env(DESIGN).odb

set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            # Pins stick into the die from their edge, so a side pin is
            # wider than high; the top's L has inner edges facing east and north
            if {[$box getDX] > [$box getDY]} {
                set edge [expr {[$box xMin] == [$die xMin] ? "west" : "east"}]
            } else {
                set edge [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]
            }
        }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer [um $x] [um $y]]
}

set out [open $::env(BUILD_DIR)/final/$::env(DESIGN)_pins.csv w]
puts $out "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row - - name direction layer x y
        puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
        incr order
    }
}
close $out
puts "[llength $rows] pins written"
