# SRAM clock gates on the routed top (eco/sram_clock_gate.patch)
#
# Each strip's SRAM clock pin has a leaf buffer of its own on the SRAM
# branch. The strip's gate takes that buffer's place and its input net, so
# the tree keeps its depth and the SRAM keeps most of its lead over its
# address and data registers. The gate's enable is the strip's ram_ce
# register, which also drives the SRAM's ce_in, and its test input is the
# strip's own scan enable net, as on its other gates.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "sram gates: no master $::env(SRAM_GATE_CELL)"
}

proc sram_gate_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sram gates: [$inst getName]/$pin is not connected"
    }
    return $iterm
}

set sram_gate_nets {}
for {set strip 0} {$strip < 16} {incr strip} {
    set prefix "u_linebuf.g_strip\\\[$strip\\\].u_strip"
    set sram [$block findInst $prefix.u_ram.u_ram]
    set read_gate [$block findInst $prefix.u_read_gate.u_icg]
    if {$sram eq "NULL" || $read_gate eq "NULL"} {
        error "sram gates: strip $strip has no SRAM or read gate"
    }

    # the leaf buffer that drives the SRAM's clock pin alone
    set clock_net [[sram_gate_iterm $sram clk] getNet]
    set driver [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set leaf [$driver getInst]
    if {[llength [$clock_net getITerms]] != 2 || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "sram gates: the clock of strip $strip's SRAM is not a leaf buffer of its own"
    }
    set parent_net [[sram_gate_iterm $leaf A] getNet]
    set enable_net [[sram_gate_iterm $sram ce_in] getNet]
    set test_net [[sram_gate_iterm $read_gate SE] getNet]
    lassign [$leaf getLocation] x y
    set orient [$leaf getOrient]
    set leaf_name [$leaf getName]
    odb::dbInst_destroy $leaf

    set gate [odb::dbInst_create $block $gate_master $prefix.u_ram_gate.u_icg]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $test_net
    [$gate findITerm GCLK] connect $clock_net
    lappend sram_gate_nets $parent_net $clock_net $enable_net $test_net
    puts [format "sram gates: strip %d, %s in place of %s at (%.3f, %.3f) um" $strip \
        [$gate getName] $leaf_name [um $x] [um $y]]
}

# The gates join the rails, and their nets are routed again
global_connect
foreach net [lsort -unique $sram_gate_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "sram gates: 16 gates of $::env(SRAM_GATE_CELL), [llength [lsort -unique $sram_gate_nets]] nets routed again"
