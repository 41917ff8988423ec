# ddb_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The core period: the 1.40 GHz part's, or the grade's where the grade's own
# constraints name one first (constraints/grade_1500.sdc)
set core_period [expr {[info exists grade_core_period] ? $grade_core_period : 714}]
set fabric_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan enable is low in functional operation, so the scan multiplexers and the
# clock gates' test inputs are out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Die pixels
set core_arrival [at_mean_arrival core_clk]
set die_inputs [get_ports {die_valid die_data[*] die_sol die_sof die_eos}]
set_input_delay {*}$core_arrival -max 320 $die_inputs
set_input_delay {*}$core_arrival -min 0 $die_inputs
set_output_delay {*}$core_arrival -max 320 [get_ports die_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports die_ready]

# Reference pixels
set ref_inputs [get_ports {ref_valid ref_data[*] ref_sol ref_sof ref_eos}]
set_input_delay {*}$core_arrival -max 250 $ref_inputs
set_input_delay {*}$core_arrival -min 0 $ref_inputs
set_output_delay {*}$core_arrival -max 250 [get_ports ref_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ref_ready]

# Defect records
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_arrival -max 360 $rec_outputs
set_output_delay {*}$core_arrival -min 0 $rec_outputs
set_input_delay {*}$core_arrival -max 360 [get_ports rec_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports rec_ready]

# AHB-Lite
set fabric_arrival [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Scan ports
# They are static while scan_en is low, and chains 0 to 3 return from the far
# end of the tile row, so here they are bounded like asynchronous ports. Their
# budgets apply in the shift mode.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 3000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock domain crossings
# Core and fabric clocks are asynchronous. Every crossing is a two-stage
# synchronizer or handshake data held stable behind one, so the setup check is
# replaced by a bound of one core period on the data, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets enter through synchronizers in their own domains. The bound keeps
# the raw reset within one core period of every first stage, and hold has no
# meaning for an asynchronous edge.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
