# ibecc hand-off views, one corner a session

source flow/setup.tcl
set out $::env(FLOW_OUT)
set corner [lindex $corners 0]
file mkdir $out/views
read_db $out/final.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/ibecc_$corner.spef
puts "views: parasitics at $corner"

# Time the routed design with its trees and the functional constraints
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/views/ibecc.sdc
}

# Write the timing view without the ports' driving cell, which the view would otherwise count into every arc
set_drive 0 [all_inputs]
write_timing_model -library_name ibecc_$corner $out/views/ibecc_$corner.lib
puts "views: timing view at $corner"

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/ibecc.lef
  write_verilog -remove_cells [lmap master [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] {get_name $master}] \
    $out/views/ibecc.v
  puts "views: abstract and netlist"
}
puts "views: done"
