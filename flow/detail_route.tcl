# ibecc detailed routing, fill and the final views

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
  -save_guide_updates \
  -verbose 1
write_db $out/detail_route.odb

# Fill the rows, which also carry the rails across the gaps
puts "detail_route: fill"
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# Count the router's remaining violations from its report
set violations 0
if {[file exists $out/detail_route_drc.rpt]} {
  set report [open $out/detail_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "detail_route: $violations violations left"

# Save the final design
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
  DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R} $out/final.v
puts "detail_route: done"
