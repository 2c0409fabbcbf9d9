# Clock insertion and skew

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
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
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

# Return {pin early late} of the rising clock edge at each pin, in ps
proc arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "cannot read the arrival of $clock at [get_full_name $pin] from: [string trim $text]"
    }
    lappend found [list [get_full_name $pin] $early $late]
  }
  return $found
}

# Check one group of clock pins. Insertion is the latest late arrival, counted from the ideal edge, so
# it includes the constraints' driving cell at the clock pin (4 to 11 ps at SS). Skew or spread is
# the range of the arrivals midway between early and late, so that the OCV derate is not counted in it.
set failures 0
proc check {clock label pins insertion_limit skew_name skew_limit} {
  global failures corner
  if {[llength $pins] == 0} {
    puts "clock_report: FAIL $label has no clock pins"
    incr failures
    return
  }
  set times [arrivals $pins $clock]
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
  set middles [lsort -real -index 1 [lmap time $times {
    list [lindex $time 0] [expr {([lindex $time 1] + [lindex $time 2]) / 2.0}]
  }]]
  lassign [lindex $middles 0] first_pin first
  lassign [lindex $middles end] last_pin last
  set skew [expr {$last - $first}]
  set result PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts [format "clock_report: %-11s %s %6d flops  early %6.1f  insertion %6.1f (limit %3d)  %-6s %5.1f (limit %2d)  %s" \
    $label $corner [llength $pins] $earliest $latest $insertion_limit $skew_name $skew $skew_limit $result]
  puts [format "clock_report: %-11s mean of early and late arrival: first %.1f at %s, last %.1f at %s" \
    $label $first $first_pin $last $last_pin]
}

# Collect the flops of clk_core, macros and clock gates aside
set core_pins {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend core_pins $pin
  }
}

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
puts "clock_report: [llength $core_pins] clk_core register clock pins"

# Check the corner against the specification's limits
check clk_core clk_core $core_pins 350 skew 80
foreach lane {a0 a1 b0 b1} {
  check rclk_[string index $lane 0] "rclk_[string index $lane 0] $lane" $lane_pins($lane) 90 spread 30
}

if {$failures > 0} {
  puts "clock_report: FAIL at $corner, $failures of 5 checks outside the specification's limits, parasitics $parasitics"
  exit 1
}
puts "clock_report: PASS at $corner, clk_core and lanes a0 a1 b0 b1 within the specification's limits, parasitics $parasitics"
