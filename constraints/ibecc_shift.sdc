# ibecc scan shift mode

# Create every clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name rclk_a -period 10000 [get_ports rclk_a]
create_clock -name rclk_b -period 10000 [get_ports rclk_b]

# Hold the scan enable high, since the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, since the clock gates pass the clock while shifting
set_case_analysis 1 [get_ports test_mode]

# Add write clocks, margins and the ports of both modes
source [file join [file dirname [info script]] ibecc_ports.sdc]

# PHY read lanes, timed like the other ports from the mean register clock
set_input_delay {*}$rclk_a_clock -max 450 [get_ports phy_a_r*]
set_input_delay {*}$rclk_a_clock -min 100 [get_ports phy_a_r*]
set_input_delay {*}$rclk_b_clock -max 450 [get_ports phy_b_r*]
set_input_delay {*}$rclk_b_clock -min 100 [get_ports phy_b_r*]

# PHY write lanes, from the output flops on clk_core
set_output_delay {*}$core_clock -max 450 [get_ports {phy_a_w* phy_b_w*}]
set_output_delay {*}$core_clock -min 0 [get_ports {phy_a_w* phy_b_w*}]
