# ibecc clocks, margins and ports of both modes

# Forward the write clocks through their gate and matched delay
create_generated_clock -name wclk_a -source [get_ports clk_core] -divide_by 1 [get_ports wclk_a]
create_generated_clock -name wclk_b -source [get_ports clk_core] -divide_by 1 [get_ports wclk_b]

# Set the clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories further, since they have only a typical view; their hold checks grow too
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

# Count port budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival cfg_clk]
set rclk_a_clock [at_mean_arrival rclk_a]
set rclk_b_clock [at_mean_arrival rclk_b]

# Core port
set core_inputs [get_ports {core_req_valid core_req_addr* core_req_id* core_req_write core_wr_valid core_wr_data* core_wr_strb* core_rd_ready core_wack_ready}]
set core_outputs [get_ports {core_req_ready core_wr_ready core_rd_valid core_rd_data* core_rd_id* core_rd_status* core_rd_last core_wack_valid core_wack_id* core_wack_status*}]
set_input_delay {*}$core_clock -max 450 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 450 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Sequencer commands
set seq_inputs [get_ports {seq_a_ready seq_a_idle seq_b_ready seq_b_idle}]
set seq_outputs [get_ports {seq_a_valid seq_a_write seq_a_mask seq_a_addr* seq_b_valid seq_b_write seq_b_mask seq_b_addr*}]
set_input_delay {*}$core_clock -max 450 $seq_inputs
set_input_delay {*}$core_clock -min 0 $seq_inputs
set_output_delay {*}$core_clock -max 450 $seq_outputs
set_output_delay {*}$core_clock -min 0 $seq_outputs

# Register port on cfg_clk
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_err reg_irq}]
set_input_delay {*}$cfg_clock -max 2500 $reg_inputs
set_input_delay {*}$cfg_clock -min 0 $reg_inputs
set_output_delay {*}$cfg_clock -max 2500 $reg_outputs
set_output_delay {*}$cfg_clock -min 0 $reg_outputs

# Scan and test ports, chains 0 to 12 on clk_core
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_clock -max 450 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 450 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# Scan chain 13 on rclk_a, which starts with the falling-edge FIFO flops
set_input_delay {*}$rclk_a_clock -clock_fall -max 450 [get_ports {scan_in[13]}]
set_input_delay {*}$rclk_a_clock -clock_fall -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$rclk_a_clock -max 450 [get_ports {scan_out[13]}]
set_output_delay {*}$rclk_a_clock -min 0 [get_ports {scan_out[13]}]

# Scan chain 14 on rclk_b, which starts with the falling-edge FIFO flops
set_input_delay {*}$rclk_b_clock -clock_fall -max 450 [get_ports {scan_in[14]}]
set_input_delay {*}$rclk_b_clock -clock_fall -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$rclk_b_clock -max 450 [get_ports {scan_out[14]}]
set_output_delay {*}$rclk_b_clock -min 0 [get_ports {scan_out[14]}]

# Scan chain 15 on cfg_clk
set_input_delay {*}$cfg_clock -max 450 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_clock -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Bound rst_n without a hold check, because it is asserted asynchronously and each domain releases it through its own synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound cfg_rst_n without a hold check, because the cfg_clk reset synchronizer releases it
set_max_delay -ignore_clock_latency 1000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Read FIFOs from rclk_a into clk_core
# Bound the crossing to one period without a hold check, because the Gray pointer synchronizers order it
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rclk_a] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rclk_a] -to [get_clocks clk_core]

# Read FIFOs from rclk_b into clk_core
# Bound the crossing to one period without a hold check, because the Gray pointer synchronizers order it
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rclk_b] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rclk_b] -to [get_clocks clk_core]

# Register handshake from cfg_clk into clk_core
# Bound the crossing to one core period without a hold check, because the request synchronizer orders it
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]

# Register handshake from clk_core into cfg_clk
# Bound the crossing to one core period without a hold check, because the acknowledge synchronizer orders it
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
