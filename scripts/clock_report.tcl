# Clock sinks, insertion and skew

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the options
set corner [string toupper [option CORNER SS]]
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
set build [option FLOW_OUT build/flow]
set design [option CLOCK_DESIGN $build/final.odb]
set spef [option CLOCK_SPEF $build/views/ibecc_[dict get {SS slow FF fast} $corner].spef]
set sdc constraints/ibecc_func.sdc
foreach file [list $design $sdc {*}[expr {$spef eq "placement" ? {} : $spef}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set_thread_count 4

# Read one corner's cell libraries and the memories' only view. A generated clock's latency mixes
# corners when several are loaded, so each corner gets a session of its own. FF has two SIMPLE_RVT
# releases, so each file is named by its date.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      fail "found [llength $files] libraries for $group $vt $corner"
    }
    read_liberty [lindex $files 0]
  }
}
set memories {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Read the design
puts "clock_report: corner $corner, reading $design"
read_db $design

# Give the wires their values, from the extraction or, for an edited design, from placement
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics "estimated from placement"
} else {
  set parasitics "from $spef"
}
proc load_parasitics {} {
  if {$::spef eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

# Load the parasitics again after the constraints, because a load set by them is timed wrongly until they are
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
load_parasitics
puts "clock_report: parasitics $parasitics"

# Check that the extraction covers every net of the clock trees
if {$spef ne "placement"} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set expected 0
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {[llength $pin] != 1} {
        fail "cannot find the unannotated driver $name"
      }
      if {[sta::is_clock $pin]} {
        fail "the clock net driven by $name has no parasitics in $spef"
      }
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the annotation report line: $line"
    }
  }
  if {$listed != $expected} {
    fail "the annotation report lists $listed drivers of $expected"
  }
  puts "clock_report: $expected drivers without parasitics, none of them on a clock net"
}

# Return {early late} of a clock edge at a pin, in ps after the ideal edge. The edge is rise or fall of
# the clock, or any for the clock edge that makes the pin rise (memories and clock gates).
proc latency {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set waveform [[get_clocks $clock] waveform]
  set found {}
  foreach name {rise fall} symbol {{\^} v} time $waveform {
    if {![regexp "\\($clock $symbol\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      fail "cannot read the arrival of $clock at [get_full_name $pin] from: [string trim $text]"
    }
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early eq "---" || ($edge eq "any" && $transition ne "rise") || ($edge ne "any" && $name ne $edge)} {
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "cannot read the arrival of $clock at [get_full_name $pin] from: [string trim $text]"
      }
      set offset [sta::time_sta_ui $time]
      lappend found [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  if {[llength $found] != 1} {
    fail "found [llength $found] $edge edges of $clock at [get_full_name $pin] in: [string trim $text]"
  }
  return [lindex $found 0]
}

# Return {pin early late} at each pin of a list, for one edge
proc arrivals {pins clock edge} {
  set times {}
  foreach pin $pins {
    lappend times [list [get_full_name $pin] {*}[latency $pin $clock $edge]]
  }
  return $times
}

# Return {object class clock edge} for each sink of a clock's tree. The walk starts at the clock's port
# and goes through buffers, inverters and clock gates. A port where the clock leaves the block is
# returned with the clock defined on it.
proc tree_sinks {clock} {
  set registers {}
  foreach class {flops "falling-edge flops" latches latches} edge {rise fall rise fall} \
      type {-edge_triggered -edge_triggered -level_sensitive -level_sensitive} {
    foreach pin [all_registers -clock $clock -${edge}_clock $clock $type -clock_pins] {
      dict set registers [get_full_name $pin] [list $class $edge]
    }
  }

  set sinks {}
  set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  set walked {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $walked [get_full_name $net]]} {
      continue
    }
    dict set walked [get_full_name $net] 1

    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        set port_clock [get_property $port clocks]
        set port_clock [expr {[llength $port_clock] == 1 ? [get_full_name $port_clock] : $clock}]
        lappend sinks [list $port "forwarded clocks" $port_clock rise]
      }
    }

    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend sinks [list $pin memories $clock any]
      } elseif {[dict exists $registers [get_full_name $pin]]} {
        lassign [dict get $registers [get_full_name $pin]] class edge
        lappend sinks [list $pin $class $clock $edge]
      } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        set gated {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend gated $output
          }
        }
        if {[llength $gated] == 0} {
          lappend sinks [list $pin "other [get_property $cell ref_name]" $clock any]
        } else {
          set class [expr {[string match ICG* [get_property $cell ref_name]] ? "clock gates" : "clock logic"}]
          lappend sinks [list $pin $class $clock any]
          lappend nets {*}[get_nets -of_objects $gated]
        }
      }
    }
  }

  # Fail on a register clock pin that the walk missed, which would leave it out of the table
  set found {}
  foreach sink $sinks {
    dict set found [get_full_name [lindex $sink 0]] 1
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $found [get_full_name $pin]]} {
      fail "the walk of the $clock tree misses the register clock pin [get_full_name $pin]"
    }
  }
  return $sinks
}

# Print a clock's sinks by class, count, earliest and latest arrival and spread, and return the arrivals
# of each class. A class that the design must have and that has no member fails. The forwarded clock
# ports are listed after all sinks and kept out of them, because the clock leaves the block there as
# wclk_a and wclk_b after the matched delay, and the port report bounds it against the write data.
set failures 0
set checks 0
proc sink_table {clock expected} {
  global corner failures checks
  set times {}
  foreach sink [tree_sinks $clock] {
    lassign $sink object class time_clock edge
    dict lappend times $class [list [get_full_name $object] {*}[latency $object $time_clock $edge]]
  }

  foreach class $expected {
    if {![dict exists $times $class]} {
      dict set times $class {}
    }
  }

  # Order the rows by expected class, then any other, all sinks and the forwarded clock ports
  set order {}
  set all {}
  foreach class [concat $expected [lsort [dict keys $times]]] {
    if {$class ni $order && $class ne "forwarded clocks"} {
      lappend order $class
      lappend all {*}[dict get $times $class]
    }
  }
  lappend order "all sinks"
  dict set times "all sinks" $all
  if {[dict exists $times "forwarded clocks"]} {
    lappend order "forwarded clocks"
  }

  puts [format "clock_report: %-8s %s  %-18s %6s  %8s  %8s  %6s" $clock $corner sinks count earliest latest spread]
  foreach class $order {
    set rows [dict get $times $class]
    if {$class in $expected} {
      incr checks
    }
    if {[llength $rows] == 0} {
      puts [format "clock_report: %-8s %s  %-18s %6d  FAIL, none found" $clock $corner $class 0]
      incr failures
      continue
    }
    lassign [range $rows] earliest latest spread
    set note [expr {$class eq "forwarded clocks" ? "  ports [join [lsort [lmap row $rows {lindex $row 0}]]], not sinks" : ""}]
    puts [format "clock_report: %-8s %s  %-18s %6d  %8.1f  %8.1f  %6.1f%s" $clock $corner $class [llength $rows] $earliest $latest $spread $note]
  }
  return $times
}

# Return {earliest latest spread first_pin first last_pin last} of a list of {pin early late}.
# Spread is the range of the arrivals midway between early and late, so that the OCV derate is not
# counted in it.
proc range {times} {
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
  set middles [lsort -real -index 1 [lmap time $times {
    list [lindex $time 0] [expr {([lindex $time 1] + [lindex $time 2]) / 2.0}]
  }]]
  lassign [lindex $middles 0] first_pin first
  lassign [lindex $middles end] last_pin last
  return [list $earliest $latest [expr {$last - $first}] $first_pin $first $last_pin $last]
}

# Check insertion on one set of sinks and skew or spread on another. Insertion is the latest late
# arrival, counted from the ideal edge, so it includes the constraints' driving cell at the clock pin
# (4 to 11 ps at SS).
proc check {label noun times insertion_limit skew_times skew_name skew_limit} {
  global failures checks corner
  incr checks
  if {[llength $times] == 0 || [llength $skew_times] == 0} {
    puts "clock_report: FAIL $label has no clock pins"
    incr failures
    return
  }
  lassign [range $times] earliest latest
  lassign [lrange [range $skew_times] 2 end] skew first_pin first last_pin last
  set result PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts [format "clock_report: %-11s %s %6d %-5s  early %6.1f  insertion %6.1f (limit %3d)  %-6s %5.1f (limit %2d)  %s" \
    $label $corner [llength $times] $noun $earliest $latest $insertion_limit $skew_name $skew $skew_limit $result]
  puts [format "clock_report: %-11s %s over %d pins, mean of early and late arrival: first %.1f at %s, last %.1f at %s" \
    $label $skew_name [llength $skew_times] $first $first_pin $last $last_pin]
}

# Walk each clock tree and list its sinks
set expected {
  clk_core {flops memories "clock gates" "forwarded clocks"}
  cfg_clk {flops}
  rclk_a {flops "falling-edge flops" "clock gates"}
  rclk_b {flops "falling-edge flops" "clock gates"}
}
foreach {clock classes} $expected {
  puts "clock_report: walking the $clock tree"
  set sinks($clock) [sink_table $clock $classes]
}

# Check that every clock pin of every memory is a sink of clk_core
incr checks
set memory_pins {}
foreach time [dict get $sinks(clk_core) memories] {
  dict set memory_pins [lindex $time 0] 1
}
set memory_cells {}
foreach memory $memories {
  lappend memory_cells {*}[get_cells -quiet -filter "ref_name == $memory" *]
}
if {[llength $memory_cells] == 0} {
  fail "found no memory in the design"
}
set missing 0
foreach pin [get_pins -of_objects $memory_cells -filter "direction == input"] {
  if {[get_property [get_property $pin liberty_port] is_clock] && ![dict exists $memory_pins [get_full_name $pin]]} {
    puts "clock_report: FAIL the memory clock pin [get_full_name $pin] is not on the clk_core tree"
    incr missing
  }
}
if {$missing > 0} {
  incr failures
}
puts "clock_report: clk_core reaches [dict size $memory_pins] clock pins on [llength $memory_cells] memories, $missing missing"

# Return the capture flops that a lane's pins reach; only the read DMI pins, which are not used, reach none
proc capture_flops {channel ports} {
  set flops {}
  foreach port $ports {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0 && ![string match "phy_?_rdmi*" [get_full_name $port]]} {
      fail "[get_full_name $port] reaches no capture flop"
    }
    foreach path $paths {
      set flop [get_cells -of_objects [get_property $path endpoint]]
      if {![string match "u_rd_channel_$channel.capture_*" [get_full_name $flop]]} {
        fail "[get_full_name $port] reaches [get_full_name $flop], not a capture flop of channel $channel"
      }
      dict set flops [get_full_name $flop] $flop
    }
  }
  return [dict values $flops]
}

# Return the clock pins of flops
proc clock_pins {flops} {
  set pins {}
  foreach pin [get_pins -of_objects $flops -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the ports name[first] to name[first+count-1]
proc bits {name first count} {
  set ports {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set port [get_ports -quiet "$name\[$bit\]"]
    if {[llength $port] != 1} {
      fail "no port $name\[$bit\]"
    }
    lappend ports $port
  }
  return $ports
}

# Collect each byte lane's capture flops from its DQ and DMI pins. The valid flop is captured with
# both lanes of its channel, so it counts in each.
foreach channel {a b} {
  set valid [capture_flops $channel [get_ports phy_${channel}_rvalid]]
  foreach lane {0 1} {
    set ports [concat [bits phy_${channel}_rdata [expr {64 * $lane}] 64] [bits phy_${channel}_rdmi [expr {8 * $lane}] 8]]
    set lane_pins($channel$lane) [clock_pins [concat [capture_flops $channel $ports] $valid]]
    puts "clock_report: lane $channel$lane, [llength $ports] pins, [llength $lane_pins($channel$lane)] capture flops"
  }
}

# Check the corner against the specification's limits. The clock gates are left out of the skew,
# because each gate's clock pin is meant to lead its flops by the gate's delay.
set core $sinks(clk_core)
check clk_core sinks [dict get $core "all sinks"] 350 [concat [dict get $core flops] [dict get $core memories]] skew 80
foreach lane {a0 a1 b0 b1} {
  set clock rclk_[string index $lane 0]
  set times [arrivals $lane_pins($lane) $clock rise]
  check "$clock $lane" flops $times 90 $times spread 30
}

if {$failures > 0} {
  puts "clock_report: FAIL at $corner, $failures of $checks checks failed, parasitics $parasitics"
  exit 1
}
puts "clock_report: PASS at $corner, every sink class found, clk_core and lanes a0 a1 b0 b1 within the specification's limits, parasitics $parasitics"
