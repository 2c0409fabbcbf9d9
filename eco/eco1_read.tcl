# ECO 1: the start database

source flow/setup.tcl
set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out
read_db $start/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Time the start with its extracted parasitics, one corner
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]
read_spef $start/views/ibecc_slow.spef
puts "eco1_read: start timing at SS"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Count the start and take out the fill, which holds the free sites
set cells 0
set fill {}
foreach inst [$block getInsts] {
  incr cells
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill $inst
  }
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}
puts "eco1_read: $cells cells, [llength $fill] fill cells removed"

write_db $out/read.odb
puts "eco1_read: done"
