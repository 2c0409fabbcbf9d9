# ibecc detailed routing

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Route on the global guides
puts "detail_route: routing"
detailed_route \
  -output_drc $out/detail_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
write_db $out/detail_route.odb
puts "detail_route: done"
