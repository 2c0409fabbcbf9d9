# ECO 1: timing on the extracted wires, with repair only where a margin is missed

source flow/setup.tcl
set out $::env(ECO_OUT)
read_db $out/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Extract before the constraints are read, as the sign-off does
source $platform/setRC.tcl
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]

# The cells of the edit
set added {}
set file [open $out/added_cells.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lappend added [lindex [split $line "\t"] 0]
}
close $file
set edit_pins [get_pins -of_objects [get_cells $added]]

# Worst slack at each corner, overall and through the edit
puts "eco1_timing: after routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach path {max min} {
  report_checks -path_delay $path -through $edit_pins -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair only a missed margin: 5 ps of setup and 7 ps of hold, as in the flow's timing ECO
set setup [sta::worst_slack_cmd max]
puts "eco1_timing: worst setup slack $setup s"
set hold [sta::worst_slack_cmd min]
if {$setup < 5e-12 || $hold < 7e-12} {
  puts "eco1_timing: repair, setup [format %.1f [expr {$setup * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
  repair_timing -setup_margin 5 -hold_margin 7
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $out/timing_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_parasitics -for_timing {*}$extract_args
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} else {
  puts "eco1_timing: every margin met, no repair"
}

write_db $out/timing.odb
puts "eco1_timing: done"
