# PHY port timing per lane

proc fail {message} {
  puts "port_report: FAIL $message"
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
set design [option PORT_DESIGN ""]
set spef [option PORT_SPEF ""]
set sdc [option PORT_SDC constraints/ibecc_func.sdc]
set clocks [option PORT_CLOCKS propagated]
set out [option PORT_OUT build/port-report]
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
if {$clocks ni {propagated ideal}} {
  fail "PORT_CLOCKS is $clocks, not propagated or ideal"
}
if {$design eq ""} {
  fail "PORT_DESIGN names no DEF or ODB"
}
foreach file [concat [list $design $sdc] $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set_thread_count 4
set started [clock seconds]

# Read the technology and cells, which a DEF needs and a database holds
set platform $::env(FLOW_HOME)/platforms/asap7
set memory_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memory_masters {
    read_lef $platform/lef/$memory.lef
  }
}

# Read the corner's cell libraries and the memories' only view. FF has two SIMPLE_RVT
# releases, so each file is named by its date, as the platform's own lists do.
puts "port_report: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      fail "found [llength $files] libraries for $group $vt $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach memory $memory_masters {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Read the design
puts "port_report: reading $design"
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}

# Give the wires their values. The constraints are read once the parasitics exist, so that the
# port budgets' reference registers are chosen on real arrivals.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
proc load_parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Load the parasitics again, because a load set after them is timed wrongly until they are
load_parasitics
set parasitics [expr {$spef eq "" ? "estimated from placement" : "from $spef"}]
puts "port_report: $clocks clocks, parasitics $parasitics"

# List the drivers that the parasitics leave bare, so that no lane is timed through one
set bare {}
if {$spef ne ""} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  set expected 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      dict set bare $name 1
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the annotation report line: $line"
    }
  }
  if {[dict size $bare] != $expected} {
    fail "the annotation report lists [dict size $bare] drivers of $expected"
  }
  puts "port_report: $expected drivers without parasitics in the design"
}

proc check_parasitics {pins what} {
  foreach pin $pins {
    if {[dict exists $::bare [get_full_name $pin]]} {
      fail "$what runs through [get_full_name $pin], whose net has no parasitics"
    }
  }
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

# Group the ports by byte lane, DQ pins 8l to 8l+7 with their DMI bits, and the valids apart
set lanes {0 1 valid}
foreach channel {a b} {
  foreach lane {0 1} {
    set read_ports($channel,$lane) [concat [bits phy_${channel}_rdata [expr {64 * $lane}] 64] \
      [bits phy_${channel}_rdmi [expr {8 * $lane}] 8]]
    set write_ports($channel,$lane) [concat [bits phy_${channel}_wdata [expr {64 * $lane}] 64] \
      [bits phy_${channel}_wdmi [expr {8 * $lane}] 8]]
  }
  foreach {direction name} {read rvalid write wvalid} {
    set ${direction}_ports($channel,valid) [get_ports -quiet phy_${channel}_$name]
    if {[llength [set ${direction}_ports($channel,valid)]] != 1} {
      fail "no port phy_${channel}_$name"
    }
  }

  # Check that the groups hold every PHY data port of the channel exactly once
  foreach {direction pattern} {read r* write w*} {
    set grouped {}
    foreach lane $lanes {
      foreach port [set ${direction}_ports($channel,$lane)] {
        lappend grouped [get_full_name $port]
      }
    }
    set all [lmap port [get_ports phy_${channel}_$pattern] {get_full_name $port}]
    if {[lsort $grouped] ne [lsort $all] || [llength [lsort -unique $grouped]] != [llength $grouped]} {
      fail "the $direction lanes of channel $channel group [llength $grouped] ports of [llength $all]"
    }
  }
}

# Return {slack arrival pin} of the worst path through a port, and check that the path is the
# one the lane is timed by: from rclk_x into a capture flop, or from clk_core out against wclk_x
proc worst_path {port direction channel min_max} {
  set name [get_full_name $port]
  if {$direction eq "read"} {
    set paths [find_timing_paths -from $port -path_delay $min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay $min_max]
  }
  if {[llength $paths] != 1} {
    fail "$name has no constrained $min_max path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$name has an unconstrained $min_max path (slack $slack)"
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    fail "$name has a $min_max path without a launch or capture clock"
  }
  set launch [get_name $launch]
  set capture [get_name $capture]
  if {$direction eq "read"} {
    set flop [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {$launch ne "rclk_$channel" || $capture ne "rclk_$channel"
        || ![string match "u_rd_channel_$channel.capture_*" $flop]} {
      fail "$name $min_max path runs from $launch to $flop on $capture, not to a capture flop on rclk_$channel"
    }
  } elseif {$launch ne "clk_core" || $capture ne "wclk_$channel"} {
    fail "$name $min_max path runs from $launch to $capture, not from clk_core to wclk_$channel"
  }
  check_parasitics [[$path path] pins] "the $min_max path of $name"
  set clock_path [$path target_clk_path]
  if {$clock_path ne "NULL"} {
    check_parasitics [$clock_path pins] "the $min_max capture clock of $name"
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [list $slack $arrival $name]
}

# Return the entry with the least first element
proc least {entries} {
  return [lindex [lsort -real -index 0 $entries] 0]
}

# Return the pins from a forwarded clock's port back through its matched delay, gate and tree
proc forwarded_clock_pins {clock} {
  set pins {}
  set pin [sta::get_port_pin [get_ports $clock]]
  while {$pin ne "NULL"} {
    set driver ""
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $others finish
    set pin "NULL"
    if {$driver eq ""} {
      break
    }
    lappend pins $driver
    if {[$driver is_top_level_port]} {
      break
    }
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lappend pins $input
        set pin $input
      }
    }
  }
  return $pins
}

# Return {early late} of the rising edge of a clock at its own pin
proc clock_arrival {clock} {
  check_parasitics [forwarded_clock_pins $clock] $clock
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $clock]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "cannot read the arrival of $clock at its pin from: [string trim $text]"
  }
  return [list $early $late]
}

# Measure every lane
puts "port_report: timing [llength [get_ports {phy_a_r* phy_a_w* phy_b_r* phy_b_w*}]] PHY data ports"
set block [ord::get_db_block]
set rows {}
foreach channel {a b} {
  lassign [clock_arrival wclk_$channel] wclk_early wclk_late
  foreach lane $lanes {

    # Read setup and hold from the input delays to the capture flops
    set setups {}
    set holds {}
    set unused 0
    foreach port $read_ports($channel,$lane) {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
      }
      if {$loads == 0} {
        incr unused
        continue
      }
      lappend setups [worst_path $port read $channel max]
      lappend holds [worst_path $port read $channel min]
    }
    if {[llength $setups] == 0} {
      fail "read lane $channel $lane has no port with a load"
    }
    set read_count [llength $setups]
    lassign [least $setups] read_setup - read_setup_pin
    lassign [least $holds] read_hold - read_hold_pin

    # Write window: data edges against the wclk edge at the pins, early against early and late
    # against late, so that the derate counts on both sides alike; the range covers both
    set setups {}
    set holds {}
    set earliest ""
    set latest ""
    foreach port $write_ports($channel,$lane) {
      set setup [worst_path $port write $channel max]
      set hold [worst_path $port write $channel min]
      lappend setups $setup
      lappend holds $hold
      set early [expr {[lindex $hold 1] - $wclk_early}]
      set late [expr {[lindex $setup 1] - $wclk_late}]
      if {$earliest eq "" || min($early, $late) < $earliest} {
        set earliest [expr {min($early, $late)}]
      }
      if {$latest eq "" || max($early, $late) > $latest} {
        set latest [expr {max($early, $late)}]
      }
    }
    set write_count [llength $setups]
    lassign [least $setups] write_setup - write_setup_pin
    lassign [least $holds] write_hold - write_hold_pin

    set status [expr {min($read_setup, $read_hold, $write_setup, $write_hold) < 0 ? "outside" : "inside"}]
    lappend rows [list $corner $channel $lane $read_count $unused $read_setup $read_setup_pin $read_hold $read_hold_pin \
      $write_count $wclk_early $wclk_late $earliest $latest $write_setup $write_setup_pin $write_hold $write_hold_pin $status]
  }
}

# Print the table
puts ""
puts "port_report: corner $corner, $design, $clocks clocks, parasitics $parasitics"
puts [format "%-7s %-5s | %5s %6s %8s %8s | %5s %13s %9s %9s %8s %8s | %s" \
  channel lane pins unused setup hold pins "wclk at pin" earliest latest setup hold window]
foreach row $rows {
  lassign $row - channel lane read_count unused read_setup - read_hold - write_count wclk_early wclk_late \
    earliest latest write_setup - write_hold - status
  puts [format "%-7s %-5s | %5d %6d %8.1f %8.1f | %5d %6.1f:%-6.1f %+9.1f %+9.1f %8.1f %8.1f | %s" \
    $channel $lane $read_count $unused $read_setup $read_hold $write_count $wclk_early $wclk_late \
    $earliest $latest $write_setup $write_hold $status]
}
puts "(ps; read: worst setup and hold slack from the pins to the capture flops; write: data edges against\
the wclk edge at the pins, early with early and late with late, and the slack of the +/-60 ps window)"
puts ""

# Write the table for the corner
file mkdir $out
set tsv [file join $out ports_[string tolower $corner].tsv]
set tsv_file [open $tsv w]
puts $tsv_file [join {corner channel lane read_pins read_unused read_setup_ps read_setup_pin read_hold_ps read_hold_pin
  write_pins wclk_early_ps wclk_late_ps write_earliest_ps write_latest_ps write_setup_ps write_setup_pin
  write_hold_ps write_hold_pin window} "\t"]
foreach row $rows {
  puts $tsv_file [join [lmap value $row {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
  }] "\t"]
}
close $tsv_file
puts "port_report: wrote $tsv in [expr {[clock seconds] - $started}] s"
