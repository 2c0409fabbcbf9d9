# ibecc functional mode

# Create the core and register port clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Create the forwarded read clocks
create_clock -name rclk_a -period 1000 [get_ports rclk_a]
create_clock -name rclk_b -period 1000 [get_ports rclk_b]

# Hold the test inputs low, since the clock gates and resets run in function
if {![info exists ::test_inputs_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Add write clocks, margins and the ports of both modes
source [file join [file dirname [info script]] ibecc_ports.sdc]

# Leave the test inputs out of setup where the layout steps keep them free: scan_en for the shift paths'
# hold repair, test_mode for the slew repair of its tree. Both are static while clk_core runs at speed,
# and the shift mode holds them at 1.
if {[info exists ::test_inputs_free]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PHY read lane A, 100 to 450 ps after rclk_a at the pins
set_input_delay -clock rclk_a -max 450 [get_ports phy_a_r*]
set_input_delay -clock rclk_a -min 100 [get_ports phy_a_r*]

# PHY read lane B
set_input_delay -clock rclk_b -max 450 [get_ports phy_b_r*]
set_input_delay -clock rclk_b -min 100 [get_ports phy_b_r*]

# PHY write lane A, within 60 ps of wclk_a at the pins
set_output_delay -clock wclk_a -max -60 [get_ports phy_a_w*]
set_output_delay -clock wclk_a -min 60 [get_ports phy_a_w*]
# Check the write data against the wclk_a edge that leaves with it. Both leave on one clk_core edge by
# construction (output flops and the wclk_a gate share one clk_core branch); the testbench's write_latency
# and write_clock checks count each half-line from that edge and see wclk_a run through it.
set_multicycle_path 0 -setup -to [get_ports phy_a_w*]
set_multicycle_path -1 -hold -to [get_ports phy_a_w*]

# PHY write lane B
set_output_delay -clock wclk_b -max -60 [get_ports phy_b_w*]
set_output_delay -clock wclk_b -min 60 [get_ports phy_b_w*]
# Check the write data against the wclk_b edge that leaves with it. Both leave on one clk_core edge by
# construction (output flops and the wclk_b gate share one clk_core branch); the testbench's write_latency
# and write_clock checks count each half-line from that edge and see wclk_b run through it.
set_multicycle_path 0 -setup -to [get_ports phy_b_w*]
set_multicycle_path -1 -hold -to [get_ports phy_b_w*]
