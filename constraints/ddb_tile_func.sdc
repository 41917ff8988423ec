# ddb_tile, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# The core period: the 1.40 GHz part's, or the grade's where the grade's own
# constraints name one first (constraints/grade_1500.sdc)
set period [expr {[info exists grade_core_period] ? $grade_core_period : 714}]
set outside [expr {0.4 * $period}]

# Core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is low in functional operation, so the scan multiplexers and the
# clock gates' test inputs are out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tile edges
# Every port is one register-to-register hop to the neighbour, which gets 40% of
# the period. The hop's hold is split at the edge: every output holds its old
# value for 12 ps past the mean clock arrival and the hold uncertainty, so every
# input may count on those 12 ps from outside. The outputs come straight from
# registers, whose clock-to-output covers that share with no repair.
set hold_share 12
set edge_inputs [get_ports {rst_n scan_en win_in[*] cfg_in[*] lnk_out_credit[*] lnk_in_valid lnk_in_kind lnk_in_data[*] scan_in[*]}]
set edge_outputs [get_ports {win_out[*] cfg_out[*] lnk_out_valid lnk_out_kind lnk_out_data[*] lnk_in_credit[*] scan_out[*]}]
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $outside $edge_inputs
set_input_delay {*}$core_arrival -min $hold_share $edge_inputs
set_output_delay {*}$core_arrival -max $outside $edge_outputs
set_output_delay {*}$core_arrival -min [expr {-$hold_share}] $edge_outputs
