# ibecc timing repair on the routed design

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/detail_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Extract the wires before the constraints are read, so that the port budgets take their reference register
# from the extracted clock arrivals, as the sign-off does
source $platform/setRC.tcl
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_for_timing {*}$extract_args
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]

# Leave the write windows out of repair, as in the earlier steps
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]
puts "timing_eco: timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold with 10 ps in hand and setup with 5 ps on the extracted wires, with the hold cells freed, and
# give setup slack beyond that back for area. The sign-off's timer put the tag memories' clock pins 3.2 ps
# later at FF than this session does, which took their write-data inputs to 4 ps of hold, so the margin
# covers that as well as the extraction's difference of about 1 ps.
puts "timing_eco: repair"
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_routed_design [dict create setup_margin 5 hold_margin 10 recover_area 1 extract_args $extract_args \
  route_args [list -bottom_routing_layer M2 -top_routing_layer M7]]

# Report timing after repair
extract_for_timing {*}$extract_args
puts "timing_eco: timing after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check the wiring again for the routing repair that follows
drt::check_drc -output_file $out/timing_eco_drc.rpt
write_db $out/timing_eco.odb
puts "timing_eco: done"
