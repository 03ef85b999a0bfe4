# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_arrival [at_mean_arrival clk]
set tck_arrival [at_mean_arrival tck]

# VOXELS IN
set_input_delay {*}$clk_arrival -max 590 [get_ports {vox_in_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {vox_in_*}]

# VOXELS OUT
set_output_delay {*}$clk_arrival -max 530 [get_ports {vox_out_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {vox_out_*}]

# RAYS
set_input_delay {*}$clk_arrival -max 470 [get_ports {ray_in_valid ray_in_data[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {ray_in_valid ray_in_data[*]}]
set_output_delay {*}$clk_arrival -max 470 [get_ports ray_in_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports ray_in_ready]

# SEGMENTS
set_output_delay {*}$clk_arrival -max 470 [get_ports {seg_out_valid seg_out_data[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {seg_out_valid seg_out_data[*]}]
set_input_delay {*}$clk_arrival -max 470 [get_ports seg_out_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports seg_out_ready]

# SCAN
# Scan ports get 40% of the clk period on each side, which is 4 ns of the 10 ns shift clock.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_arrival -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# TAP
set_input_delay {*}$tck_arrival -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_arrival -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_arrival -min 0 [get_ports {tdo tdo_en}]

# ASYNCHRONOUS RESETS
# rst_n and trst_n have no clock at the pin. Each is bounded to one clk period and its hold check is cut.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CLOCK DOMAIN CROSSINGS
# test_mode and the MBIST run level enter clk through sync_2ff, MBIST done enters tck the same way,
# and the fail bits stay stable while done is high. Every path between the clocks is bounded to one clk period
# and its hold check is cut, since the clocks have no phase relation.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
