# ECO 1: route the nets that the edit changed

source flow/setup.tcl
set out $::env(ECO_OUT)
read_db $out/edit.odb
set block [ord::get_db_block]

# Read the changed nets
set file [open $out/touched_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file

# Take their wires off and mark them for the router by reconnecting one pin each
global_route -start_incremental
set unwired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco1_route: FAIL net $name is not in the design"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "eco1_route: [llength $names] nets to route, $unwired of them had wires"

# Route them in detail
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "eco1_route: $violations violations"

write_db $out/route.odb
puts "eco1_route: done"
