# ddb_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan enable is held high for the whole shift, so every flop shifts and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core ports and chains 0 to 10
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    die_valid die_data[*] die_sol die_sof die_eos ref_valid ref_data[*] ref_sol ref_sof ref_eos rec_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    die_ready ref_ready rec_valid rec_data[*]}]
set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Fabric ports and chain 11
set fabric_arrival [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {scan_in[11] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {scan_out[11] hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_arrival -max 3000 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 3000 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# Clock domain crossings
# The two clocks stay asynchronous during shift and no chain crosses between
# them. The functional crossings keep a bound of one shift period, and hold is
# not checked across them.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets enter through synchronizers in their own domains. They are
# bounded by one shift period, and hold has no meaning for an asynchronous edge.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
