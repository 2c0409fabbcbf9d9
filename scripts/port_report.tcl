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
set out [option PORT_OUT build/port-report]
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
if {$design eq ""} {
  fail "PORT_DESIGN names no routed DEF or ODB"
}
if {$spef eq ""} {
  fail "PORT_SPEF names no parasitics of the routed design"
}
foreach file [list $design $spef $sdc] {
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

# Read the constraints once the parasitics exist, so that the port budgets' reference registers are
# chosen on real arrivals. Read the parasitics again after them, because a load set by the
# constraints is timed wrongly until they are.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "port_report: propagated clocks, parasitics from $spef"

# List the drivers that the parasitics leave bare, so that no lane is timed through one
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set bare {}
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
set lanes {}
foreach channel {a b} {
  foreach lane {0 1} {
    lappend lanes $channel$lane
    set lane_channel($channel$lane) $channel
    set read_ports($channel$lane) [concat [bits phy_${channel}_rdata [expr {64 * $lane}] 64] \
      [bits phy_${channel}_rdmi [expr {8 * $lane}] 8]]
    set write_ports($channel$lane) [concat [bits phy_${channel}_wdata [expr {64 * $lane}] 64] \
      [bits phy_${channel}_wdmi [expr {8 * $lane}] 8]]
  }
  lappend lanes "$channel valid"
  set lane_channel($channel\ valid) $channel
  foreach {direction name} {read rvalid write wvalid} {
    set ${direction}_ports($channel\ valid) [get_ports -quiet phy_${channel}_$name]
    if {[llength [set ${direction}_ports($channel\ valid)]] != 1} {
      fail "no port phy_${channel}_$name"
    }
  }

  # Check that the groups hold every PHY data port of the channel exactly once
  foreach {direction pattern} {read r* write w*} {
    set grouped {}
    foreach lane [list ${channel}0 ${channel}1 "$channel valid"] {
      foreach port [set ${direction}_ports($lane)] {
        lappend grouped [get_full_name $port]
      }
    }
    set all [lmap port [get_ports phy_${channel}_$pattern] {get_full_name $port}]
    if {[lsort $grouped] ne [lsort $all] || [llength [lsort -unique $grouped]] != [llength $grouped]} {
      fail "the $direction lanes of channel $channel group [llength $grouped] ports of [llength $all]"
    }
  }
}

# Return the worst path through a port after checking that it is the one the lane is timed by:
# from rclk_x into a capture flop, or from clk_core out against wclk_x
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
  return $path
}

# Convert the timer's seconds to ps
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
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

# Return {early late} of the rising edge of a forwarded clock at its own pin
proc clock_arrival {clock} {
  check_parasitics [forwarded_clock_pins $clock] $clock
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $clock]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "cannot read the arrival of $clock at its pin from: [string trim $text]"
  }
  return [list $early $late]
}

# Keep the least margin of a lane with its pin
proc keep_least {variable margin pin} {
  upvar $variable least
  if {$least eq "" || $margin < [lindex $least 0]} {
    set least [list $margin $pin]
  }
}

# Measure every lane
puts "port_report: timing [llength [get_ports {phy_a_r* phy_a_w* phy_b_r* phy_b_w*}]] PHY data ports"
set block [ord::get_db_block]
set rows {}
foreach lane $lanes {
  set channel $lane_channel($lane)
  lassign [clock_arrival wclk_$channel] wclk_early wclk_late
  set period [get_property [get_clocks rclk_$channel] period]

  # Refer the read margins to the pins. The constraints' driving cell delays the data and rclk at
  # their pins, so the slack is corrected by both delays to measure the window between the pins. The
  # read DMI pins are not used and have no load.
  set setup ""
  set hold ""
  set unused 0
  foreach port $read_ports($lane) {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads == 0 && [string match "phy_?_rdmi*" $name]} {
      incr unused
      continue
    }
    if {$loads == 0} {
      fail "$name has no load, so lane $lane is not captured"
    }
    set late_path [worst_path $port read $channel max]
    set early_path [worst_path $port read $channel min]
    set late_edge [ps [$late_path target_clk_time]]
    set early_edge [ps [$early_path target_clk_time]]
    if {abs($early_edge) > 0.001 || abs($late_edge - $period) > 0.001} {
      fail "$name is not timed from one rclk_$channel edge to the next (capture at $early_edge and $late_edge ps)"
    }
    set late_pin [get_property [lindex [get_property $late_path points] 0] arrival]
    set early_pin [get_property [lindex [get_property $early_path points] 0] arrival]
    set late_clock [[$late_path target_clk_path] start_path]
    set early_clock [[$early_path target_clk_path] start_path]
    foreach start [list $late_clock $early_clock] {
      if {[get_full_name [$start pin]] ne "rclk_$channel"} {
        fail "the capture clock of $name starts at [get_full_name [$start pin]], not at the rclk_$channel pin"
      }
    }
    keep_least setup [expr {[get_property $late_path slack] + $late_pin - 450.0 - [ps [$late_clock arrival]]}] $name
    keep_least hold [expr {[get_property $early_path slack] - $early_pin + 100.0 + [ps [$early_clock arrival]]}] $name
  }
  set used [expr {[llength $read_ports($lane)] - $unused}]
  if {$used == 0} {
    fail "read lane $lane has no port with a load"
  }
  lappend rows [list $corner $lane read $used $unused {*}$setup {*}$hold - -]

  # Measure each data edge against the wclk edge at the pins, with OCV and the common path's credit,
  # and its margin to the window after the clock uncertainty (30 ps setup, 8 ps hold). The margins must
  # equal the timer's slacks, which shows that the constraints hold the specification's window.
  set earliest ""
  set latest ""
  foreach port $write_ports($lane) {
    set name [get_full_name $port]
    set late_path [worst_path $port write $channel max]
    set early_path [worst_path $port write $channel min]
    foreach path [list $late_path $early_path] {
      if {abs([ps [$path target_clk_time]]) > 0.001} {
        fail "$name is not timed against the wclk_$channel edge that leaves with its data"
      }
    }
    set late [expr {[ps [$late_path data_arrival_time]] - [ps [$late_path target_clk_arrival]] \
      - [ps [$late_path check_crpr]]}]
    set early [expr {[ps [$early_path data_arrival_time]] - [ps [$early_path target_clk_arrival]] \
      - [ps [$early_path check_crpr]]}]
    foreach {margin slack} [list [expr {30.0 - $late}] [get_property $late_path slack] \
        [expr {$early + 52.0}] [get_property $early_path slack]] {
      if {abs($margin - $slack) > 0.05} {
        fail "the constraints give $name a window other than +/-60 ps with 30 and 8 ps of uncertainty\
          (margin $margin ps, slack $slack ps)"
      }
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
  }
  set write_setup [expr {30.0 - [lindex $latest 0]}]
  set write_hold [expr {[lindex $earliest 0] + 52.0}]
  lappend rows [list $corner $lane write [llength $write_ports($lane)] 0 $write_setup [lindex $latest 1] \
    $write_hold [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 0]]
  puts [format "port_report: %-7s read setup %6.1f hold %5.1f, write %+6.1f to %+5.1f ps of wclk_%s at %.1f:%.1f ps" \
    $lane [lindex $setup 0] [lindex $hold 0] [lindex $earliest 0] [lindex $latest 0] $channel $wclk_early $wclk_late]
}

# Write the corner's table
file mkdir $out
set table [file join $out ports_[string tolower $corner].tsv]
set file [open $table w]
puts $file "# corner $corner design $design parasitics $spef constraints $sdc"
puts $file [join {corner lane section pins unused setup_margin_ps setup_pin hold_margin_ps hold_pin earliest_ps latest_ps} "\t"]
foreach row $rows {
  puts $file [join [lmap value $row {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
  }] "\t"]
}
close $file
puts "port_report: wrote $table in [expr {[clock seconds] - $started}] s"
