# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT first and SLVT beside it, at the slow corner. RVT is read only for the
# clock gate that the RTL instantiates and the driving cell that the
# constraints name.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_*.lib*]
}
read_liberty [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF}_RVT_SS_nldm_*.lib*]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come later or from the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# SLVT counts a fifth larger, so it is taken on critical paths only
set_layout_estimate -figures {leak_price 0.2}

# Every register of the RTL stays, with its name and polarity, for the
# equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v

# Reports
report_results
report_cell_usage
report_checks -path_count 5
