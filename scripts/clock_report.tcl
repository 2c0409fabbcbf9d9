# Clock insertion and skew

source flow/setup.tcl
set_thread_count 4
set out $::env(FLOW_OUT)
puts "clock_report: reading $out/cts.odb"
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Name the corner by the process of the loaded cell libraries
proc corner_name {scene} {
  set processes {}
  foreach library [get_libs *] {
    if {[regexp {_(SS|TT|FF)_} [get_name $library] -> process] && $process ni $processes} {
      lappend processes $process
    }
  }
  if {[llength [sta::scenes]] == 1} {
    return [join $processes /]
  }
  return $scene
}

# Return {early late} of the rising clock edge at each pin, in ps
proc arrivals {pins clock scene} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list $early $late]
    }
  }
  return $found
}

# Check one clock's pins: insertion is the latest late arrival, and skew is the range of the arrivals midway
# between early and late, so that the OCV derate is not counted as skew
set failures 0
proc check {clock label pins scene insertion_limit skew_limit} {
  global failures
  set times [arrivals $pins $clock $scene]
  if {[llength $times] != [llength $pins] || [llength $pins] == 0} {
    puts "clock_report: FAIL $clock $label, arrivals found at [llength $times] of [llength $pins] pins"
    incr failures
    return
  }
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set result PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts [format "clock_report: %-8s %-8s %-5s %6d pins  early %6.1f  insertion %6.1f (limit %3d)  skew %5.1f (limit %2d)  %s" \
    $clock $label [corner_name $scene] [llength $pins] $earliest $latest $insertion_limit $skew $skew_limit $result]
}

# Collect the flops of clk_core, macros and clock gates aside
set core_pins {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend core_pins $pin
  }
}
puts "clock_report: [llength $core_pins] clk_core register clock pins"

# Collect each channel's capture flops
foreach channel {a b} {
  set capture_pins($channel) {}
  foreach pin [get_pins -of_objects [get_cells u_rd_channel_$channel.capture_*] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend capture_pins($channel) $pin
    }
  }
  puts "clock_report: [llength $capture_pins($channel)] rclk_$channel capture flop clock pins"
}

# Check every loaded corner
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  check clk_core registers $core_pins $scene 350 80
  foreach channel {a b} {
    check rclk_$channel capture $capture_pins($channel) $scene 90 30
  }
}

if {$failures > 0} {
  puts "clock_report: $failures checks failed"
  exit 1
}
puts "clock_report: all checks passed"
