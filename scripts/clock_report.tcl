# Clock insertion and skew

set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
if {$corner ni {SS FF}} {
  puts "clock_report: FAIL CORNER is $corner, not SS or FF"
  exit 1
}
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(FLOW_OUT)/cts.odb"}]
if {![file readable $database]} {
  puts "clock_report: FAIL cannot read $database"
  exit 1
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
      puts "clock_report: FAIL found [llength $files] libraries for $group $vt $corner"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Read the design with its trees
puts "clock_report: corner $corner, reading $database"
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]

# Return {early late} of the rising clock edge at each pin, in ps
proc arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list $early $late]
    }
  }
  return $found
}

# Check one clock's pins: insertion is the latest late arrival, and skew is the range of the arrivals midway
# between early and late, so that the OCV derate is not counted as skew
set failures 0
proc check {clock label pins insertion_limit skew_limit} {
  global failures corner
  set times [arrivals $pins $clock]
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
  puts [format "clock_report: %-8s %-8s %-2s %6d pins  early %6.1f  insertion %6.1f (limit %3d)  skew %5.1f (limit %2d)  %s" \
    $clock $label $corner [llength $pins] $earliest $latest $insertion_limit $skew $skew_limit $result]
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

# Check the corner against the specification's limits
check clk_core registers $core_pins 350 80
foreach channel {a b} {
  check rclk_$channel capture $capture_pins($channel) 90 30
}

if {$failures > 0} {
  puts "clock_report: $failures checks failed at $corner"
  exit 1
}
puts "clock_report: all checks passed at $corner"
