# Threshold recovery of a level's flops on its routed database, as a stage
source flow/common.tcl
source flow/vt_recovery.tcl
read_stage_corners $::env(VT_FROM)

proc vt_report {when} {
    puts "threshold recovery: $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
vt_report before
recover_flop_thresholds $::env(VT_TWIN) $::env(VT_FLOP_SLACK) $::env(VT_SETUP_MIN) $::env(VT_HOLD_MIN)
vt_report after

file mkdir $::env(VT_OUT)
write_db $::env(VT_OUT)/$::env(DESIGN).odb
write_def $::env(VT_OUT)/$::env(DESIGN).def
