# SRAM clock lead: each SRAM clock pin's arrival against the mean of its
# strip's address registers, at SS (latest) and FF (earliest), on the stage's
# own extraction (LEAD_STAGE)
source flow/common.tcl
read_stage_corners $::env(LEAD_STAGE)
read_spef -corner slow $::env(BUILD_DIR)/$::env(LEAD_STAGE)/$::env(DESIGN).spef
read_spef -corner fast $::env(BUILD_DIR)/$::env(LEAD_STAGE)/$::env(DESIGN).spef

foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set leads {}
    for {set strip 0} {$strip < 16} {incr strip} {
        set prefix "u_linebuf.g_strip\\\[$strip\\\].u_strip"
        set sram [get_property [get_pins $prefix.u_ram.u_ram/clk] $property]
        set registers [get_pins $prefix.ram_addr*/CLK]
        if {![llength $registers]} {
            error "sram lead: strip $strip has no address register"
        }
        set total 0.0
        foreach pin $registers {
            set total [expr {$total + [get_property $pin $property]}]
        }
        lappend leads [expr {$total / [llength $registers] - $sram}]
    }
    set mean [expr ([join $leads +]) / 16.0]
    puts [format "sram lead %s %s: mean %.1f ps, least %.1f ps; by strip %s" $::env(LEAD_STAGE) $corner $mean \
        [tcl::mathfunc::min {*}$leads] [join [lmap lead $leads {format %.1f $lead}] " "]]
}
