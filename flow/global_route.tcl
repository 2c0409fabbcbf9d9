# ibecc global routing

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Count port budgets from the built trees
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]

# Route signals on M2 to M7 and clocks on M4 to M7, under the M8 and M9 supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve more of M2 and M3, where the cells' pins are reached. At 0.15 above them, global routing left
# single tracks over on a few M4 and M6 edges by the write-merge row, which detailed routing cleared each time.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Route, and keep a congested result for the report rather than stop. The report is written only where
# edges are over, so an old one goes first.
file delete -force $out/global_route_congestion.rpt $out/global_route_repaired.rpt
puts "global_route: routing"
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/global_route_congestion.rpt

# Time against the routed wires
estimate_parasitics -global_routing
puts "global_route: timing after routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair what the routed wires break, rerouting the changed nets only
if {![info exists ::env(SKIP_ROUTE_REPAIR)]} {
  global_route -start_incremental
  puts "global_route: repair"
  repair_design
  repair_timing -setup -repair_tns 100

  # Hold is left to the timing ECO on the extracted wires, which pads the input paths less than these estimates
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/global_route_repaired.rpt
  estimate_parasitics -global_routing
}

# Report timing and overflow after repair
puts "global_route: timing after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing starts only from a route without overflow
set report [expr {[info exists ::env(SKIP_ROUTE_REPAIR)] ? "global_route_congestion.rpt" : "global_route_repaired.rpt"}]
set over 0
if {[file exists $out/$report]} {
  set over [llength [regexp -all -inline -line {^violation type:} [read [open $out/$report]]]]
}
puts "global_route: $over gcell edges over capacity ($report)"
if {$over > 0} {
  puts "global_route: FAIL, overflow left for detailed routing"
  exit 1
}

# Save the routed guides with the design
write_db $out/global_route.odb
puts "global_route: done"
