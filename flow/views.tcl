# ibecc hand-off views, one corner a session

source flow/setup.tcl
set out $::env(FLOW_OUT)
set corner [lindex $corners 0]
file mkdir $out/views
read_db $out/final.odb

# Extract the routed wires and time with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/ibecc_$corner.spef
read_spef $out/views/ibecc_$corner.spef
puts "views: parasitics at $corner"

# Hold the test inputs as the sign-off modes do, not free as in the layout steps
unset ::test_inputs_free
set ::clock_tree_built 1

# Write the constraints of both modes once, each in a mode of its own
if {$corner eq "slow"} {
  foreach mode {shift func} {
    set_mode $mode
    read_sdc constraints/ibecc_$mode.sdc
    set_propagated_clock [all_clocks]
    write_mode_constraints $mode $out/views/ibecc_$mode.sdc
    puts "views: $mode constraints"
  }
}

# Read the functional constraints once more without the ports' driving cell. A driving cell hides set_drive,
# and write_timing_model would count the clock port's driver into every arc.
set_mode model
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
read_sdc constraints/ibecc_func.sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
set_propagated_clock [all_clocks]
read_spef $out/views/ibecc_$corner.spef

# Write the timing view
write_timing_model -library_name ibecc_$corner $out/views/ibecc_$corner.lib
puts "views: timing view at $corner"

# Write the abstract and netlist once, the netlist without the taps and fill, which have no timing model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/ibecc.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/views/ibecc.v
  puts "views: abstract, and netlist without [llength $physical] kinds of tap and fill"
}
puts "views: done"
