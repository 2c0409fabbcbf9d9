# ECO 2: timing of the final design at one corner, through the edit and over the whole block

source flow/setup.tcl
set out $::env(ECO_OUT)
set corner [lindex $corners 0]
read_db $out/final.odb
set block [ord::get_db_block]

# Time the functional constraints at this corner alone, on the OpenRCX parasitics of eco2_extract.tcl. The
# layout tool's own extraction read release 2.0's least hold at FF, at the write-merge mask memory, 3.5 ps
# better than the sign-off's timer, which reads OpenRCX's SPEF.
read_spef $out/final.spef
unset ::test_inputs_free
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]

# Pins of the edit: the spares that it uses and the pin that it moved
set edit_pins {}
set file [open $out/spares_used.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lappend edit_pins {*}[get_pins -of_objects [get_cells [lindex [split $line "\t"] 0]]]
}
close $file
set net [$block findNet eco2_refusal_idle]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend edit_pins [timing_pin $iterm]
  }
}

# Worst paths through the edit and over the block
puts "eco2_timing: $corner corner"
report_checks -path_delay max -through [lindex $edit_pins end] -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -through [lindex $edit_pins end] -fields {slew cap input_pins} -digits 1
set failed 0
foreach {path margin} {max 5.0 min 10.0} {
  set worst [expr {[sta::worst_slack_cmd $path] * 1e12}]
  set through [get_property [lindex [find_timing_paths -path_delay $path -through $edit_pins] 0] slack]
  puts "eco2_timing: $corner $path worst slack [format %.1f $worst] ps, through the edit [format %.1f $through] ps"
  if {$through < $margin} {
    puts "eco2_timing: FAIL $corner $path slack through the edit is under the flow's margin of $margin ps"
    set failed 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$failed} {
  exit 1
}
puts "eco2_timing: done"
