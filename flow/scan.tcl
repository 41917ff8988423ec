# Scan swap: every plain flop becomes its SDFH twin, with SE on scan_en
source flow/common.tcl
read_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# A new instance under the old name, because the twin has two more pins and
# the database swaps masters only between equal pin lists
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan swap: $swapped flops"

write_stage scan
