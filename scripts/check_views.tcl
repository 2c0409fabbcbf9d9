# Hand-off views check

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "check_views: FAIL $message"
  exit 1
}

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_views: pass $text"
  } else {
    puts "check_views: FAIL $text"
    incr failures
  }
}

# Take the options
set corner [string toupper [option CORNER SS]]
set views [option VIEWS_DIR build/flow/views]
set design [option VIEWS_DB build/flow/final.odb]
set gds [option VIEWS_GDS build/flow/final.gds]
set sdc [option VIEWS_SDC constraints/ibecc_func.sdc]
if {$corner ni {SS FF}} {
  stop "CORNER is $corner, not SS or FF"
}
set name [dict get {SS slow FF fast} $corner]
set started [clock seconds]
set_thread_count 4

# Check that every view exists and holds something
if {$corner eq "SS"} {
  foreach file [list $gds {*}[lmap view {ibecc.lef ibecc_slow.lib ibecc_fast.lib ibecc.v ibecc_slow.spef ibecc_fast.spef
      ibecc_func.sdc ibecc_shift.sdc} {file join $views $view}]] {
    check [expr {[file isfile $file] && [file size $file] > 0}] \
      "$file: [expr {[file isfile $file] ? "[file size $file] bytes" : "missing"}]"
  }
  if {[file isfile $gds]} {
    set stream [open $gds rb]
    binary scan [read $stream 4] H8 header
    close $stream
    check [expr {$header eq "00060002"}] "$gds begins with a stream header record"
  }
}
foreach file [list $design $sdc [file join $views ibecc_$name.lib] [file join $views ibecc_$name.spef]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Read the corner's cell libraries and the memories' only view, each release named by its date
set platform $::env(FLOW_HOME)/platforms/asap7
puts "check_views: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      stop "found [llength $files] libraries for $group $vt $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
puts "check_views: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the abstract as a library cell beside the design
if {$corner eq "SS"} {
  set lef [file join $views ibecc.lef]
  if {![file readable $lef]} {
    stop "cannot read $lef"
  }
  puts "check_views: reading $lef"
  read_lef $lef
  set master [[ord::get_db] findMaster ibecc]
  if {$master eq "NULL"} {
    stop "$lef holds no macro ibecc"
  }

  # Check the outline against the die
  set die [$block getDieArea]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set die_width [expr {[$die dx] / $dbu}]
  set die_height [expr {[$die dy] / $dbu}]
  check [expr {[$master getType] eq "BLOCK"}] "the abstract is a block macro ([$master getType])"
  check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "outline %.3f x %.3f um equals the die %.3f x %.3f um" $width $height $die_width $die_height]

  # Check that the abstract has exactly the block's ports, each in its direction
  set missing {}
  foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend missing [$bterm getName]
    }
  }
  check [expr {[llength $missing] == 0 && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
    "[llength [$master getMTerms]] abstract pins match the [llength [$block getBTerms]] ports[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]"

  # Find the edge and layer of each signal pin
  set sides {
    north {core_* clk_core rst_n}
    south {phy_* rclk_a rclk_b wclk_a wclk_b}
    east {seq_*}
    west {reg_* cfg_clk cfg_rst_n scan_* test_mode}
  }
  set layers {north M5 south M5 east M4 west M4}
  set misplaced 0
  set signals 0
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
    if {[llength $shapes] != 1} {
      incr misplaced
      puts "check_views: FAIL $pin has [llength $shapes] shapes, not one"
      continue
    }
    set shape [lindex $shapes 0]
    set x0 [expr {[$shape xMin] / $dbu}]
    set y0 [expr {[$shape yMin] / $dbu}]
    set x1 [expr {[$shape xMax] / $dbu}]
    set y1 [expr {[$shape yMax] / $dbu}]
    set gaps [list $y0 south [expr {$height - $y1}] north $x0 west [expr {$width - $x1}] east]
    lassign [lsort -real -stride 2 -index 0 $gaps] gap edge
    set expected ""
    dict for {wanted patterns} $sides {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $pin]} {
          set expected $wanted
        }
      }
    }
    set layer [[$shape getTechLayer] getName]
    if {$edge ne $expected || $gap > 0.001 || $layer ne [dict get $layers $expected]} {
      incr misplaced
      puts [format "check_views: FAIL %s lies %.3f um inside the %s edge on %s, not on the %s edge on %s" \
        $pin $gap $edge $layer $expected [dict get $layers $expected]]
    }
    set at($pin) [expr {($x0 + $x1) / 2}]
    set up($pin) [expr {($y0 + $y1) / 2}]
  }
  check [expr {$misplaced == 0 && $signals > 0}] \
    "$signals signal pins on their edges, M5 north and south, M4 east and west, $misplaced misplaced"

  # Check the lanes on the south edge, A west and B east, each around its clock
  proc span {pattern} {
    global at
    set names [array names at $pattern]
    if {![llength $names]} {
      stop "no pin matches $pattern"
    }
    set xs [lmap pin $names {set at($pin)}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
  }
  lassign [span phy_a_w*] a_w0 a_w1
  lassign [span phy_a_r*] a_r0 a_r1
  lassign [span phy_b_r*] b_r0 b_r1
  lassign [span phy_b_w*] b_w0 b_w1
  set half [expr {$width / 2}]
  check [expr {$a_w1 < $a_r0 && $a_r1 < $half && $half < $b_r0 && $b_r1 < $b_w0}] \
    [format "south lanes in order: A write %.1f-%.1f, A read %.1f-%.1f, B read %.1f-%.1f, B write %.1f-%.1f um" \
      $a_w0 $a_w1 $a_r0 $a_r1 $b_r0 $b_r1 $b_w0 $b_w1]
  foreach {clock low high} [list wclk_a $a_w0 $a_w1 rclk_a $a_r0 $a_r1 rclk_b $b_r0 $b_r1 wclk_b $b_w0 $b_w1] {
    check [expr {$at($clock) > $low && $at($clock) < $high}] [format "%s at %.1f um lies inside its lane" $clock $at($clock)]
  }

  # Check the north halves, and the register port above the scan ports on the west edge
  lassign [span core_req_*] request0 request1
  lassign [span core_wr_*] write0 write1
  lassign [span core_rd_*] read0 read1
  lassign [span core_wack_*] ack0 ack1
  check [expr {max($request1, $write1) < $half && min($read0, $ack0) > $half}] \
    [format "core_req_* and core_wr_* west of %.1f um, core_rd_* and core_wack_* east of it" $half]
  check [expr {abs($at(clk_core) - $half) < 5.0}] [format "clk_core at %.1f um enters at the north centre" $at(clk_core)]
  set register_low [tcl::mathfunc::min {*}[lmap pin [array names up reg_*] {set up($pin)}]]
  set scan_high [tcl::mathfunc::max {*}[lmap pin [concat [array names up scan_*] test_mode] {set up($pin)}]]
  check [expr {$register_low > $scan_high}] \
    [format "register port from %.1f um up the west edge, scan and test below %.1f um" $register_low $scan_high]

  # Check the supply pins on the mesh
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set supply_layers {}
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
    set supply_layers [lsort -unique $supply_layers]
    check [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $supply_layers eq {M8 M9}}] \
      "$net is a $use pin on $supply_layers"
  }

  # Check the obstructions over every routing layer, signals on M1 to M7 and the mesh on M8 and M9
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set whole 0
    foreach shape [$master getObstructions] {
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= 0 && [$shape yMin] <= 0
          && [$shape xMax] >= [$master getWidth] && [$shape yMax] >= [$master getHeight]} {
        set whole 1
      }
    }
    check $whole "$layer is obstructed over the whole outline"
  }
}

# Time the block at the corner with its own parasitics and the functional constraints. The views leave
# out the ports' driving cell and the clock uncertainty, so the block is timed here without them too.
set spef [file join $views ibecc_$name.spef]
read_spef $spef
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
read_spef $spef
puts "check_views: block timed at $corner with $spef and $sdc"

# Read the timing view's tables, each library template first
set lib [file join $views ibecc_$name.lib]
set stream [open $lib]
set liberty [read $stream]
close $stream
proc body {text open} {
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
        }
      }
    }
  }
  stop "an unbalanced group in $::lib"
}
proc numbers {text} {
  split [string map {\" "" " " "" "\\" "" "\n" ""} $text] ,
}
set templates {}
foreach {-> template text} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
  set variables {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\\w+)" $text -> variable] && [regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      lappend variables $variable [numbers $index]
    }
  }
  dict set templates $template $variables
}
if {![dict size $templates]} {
  stop "$lib has no table templates"
}

# Look a table up at a point, straight-line between and beyond its indices as a timer does
proc interpolate {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
proc lookup {template text point} {
  global templates
  if {![regexp {values\(([^)]*)\)} $text -> values]} {
    stop "a table without values in $::lib"
  }
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {numbers $row}]
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $templates $template]} {
    stop "no template $template in $::lib"
  }
  set axes [dict get $templates $template]
  foreach axis {1 2} {
    if {[regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      lset axes [expr {2 * $axis - 1}] [numbers $index]
    }
  }
  set xs {}
  foreach {variable index} $axes {
    if {![dict exists $point $variable]} {
      stop "the table $template of $::lib is indexed by $variable"
    }
    lappend xs $index [dict get $point $variable]
  }
  if {[llength $xs] == 2} {
    return [interpolate {*}$xs [lindex $rows 0]]
  }
  lassign $xs index_1 x1 index_2 x2
  set column [lmap row $rows {interpolate $index_2 $row $x2}]
  interpolate $index_1 $column $x1
}

# Return the worst value of a pin's arcs from one clock, as max or min over the tables named. The view keeps
# the early delays of an arc in a second timing group, marked by an sdf_cond, as its header says.
proc view_value {pin clock type early pick point {tables {cell_rise cell_fall rise_constraint fall_constraint}}} {
  global liberty
  set at [string first "pin(\"$pin\")" $liberty]
  if {$at < 0 || $at != [string last "pin(\"$pin\")" $liberty]} {
    stop "$::lib has no single pin $pin"
  }
  set pin_text [body $liberty [string first "\{" $liberty $at]]
  set values {}
  set from 0
  while {[set at [string first "timing()" $pin_text $from]] >= 0} {
    set timing [body $pin_text [string first "\{" $pin_text $at]]
    set from [expr {$at + [string length $timing]}]
    if {![regexp "related_pin : \"$clock\"" $timing] || ![regexp "timing_type : $type\\s*;" $timing]
        || [regexp {sdf_cond} $timing] != $early} {
      continue
    }
    foreach {-> table template text} [regexp -all -inline {(\w+)\((\w+)\)\s*\{([^\}]*)\}} $timing] {
      if {$table in $tables} {
        lappend values [lookup $template $text $point]
      }
    }
  }
  if {![llength $values]} {
    stop "$::lib has no [expr {$early ? "early " : ""}]$type arc from $clock to $pin"
  }
  tcl::mathfunc::$pick {*}$values
}
proc pin_capacitance {pin} {
  global liberty
  set at [string first "pin(\"$pin\")" $liberty]
  if {![regexp {capacitance : ([-0-9.]+)} [string range $liberty $at [expr {$at + 200}]] -> capacitance]} {
    stop "$::lib gives $pin no capacitance"
  }
  return $capacitance
}

# Block timing of the worst path that starts or ends at a port
proc worst_path {port clock from_to min_max} {
  foreach path [find_timing_paths -$from_to [get_ports $port] -path_delay $min_max -group_path_count 8] {
    set capture [get_property $path endpoint_clock]
    if {$from_to eq "to" || ($capture ne "" && [get_name $capture] eq $clock && ![[get_property $path endpoint] is_top_level_port])} {
      return $path
    }
  }
  stop "$port has no $min_max path [expr {$from_to eq "to" ? "to it" : "into a register on $clock"}]"
}
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Setup and hold at an input, counted from the data and clock edges at the pins
proc block_check {port clock min_max} {
  set path [worst_path $port $clock from $min_max]
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set window [expr {[get_property $path required] - [ps [$path target_clk_time]]}]
  expr {$min_max eq "max" ? $delay - $window : $window - $delay}
}

# Delay from the rising clock edge at time 0 to an output, or to a forwarded clock's own pin
proc block_delay {port clock min_max} {
  if {[llength [get_clocks -quiet $port]]} {
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
    if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      stop "cannot read the arrival of $port at its pin from: [string trim $text]"
    }
    return [expr {$min_max eq "max" ? $late : $early}]
  }
  set path [worst_path $port $clock to $min_max]
  set arrival [get_property $path arrival]
  if {$arrival <= 0 || $arrival >= [get_property [get_clocks $clock] period]} {
    stop "the $min_max path to $port arrives at $arrival ps, outside the first cycle of $clock"
  }
  return $arrival
}

# Load outside the block on an output, as the constraints set it
proc external_load {port} {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text [list report_net [get_full_name $net]]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> load] || ![regexp {Number of pins: 2\M} $text]} {
    stop "cannot read the load of $port alone from: [string trim $text]"
  }
  return $load
}

# Compare the view's arcs with the block's own paths. The view's delay arcs carry no OCV derate, which the
# integrator's timer applies as the functional constraints do; its setup and hold values already hold it.
set derate {max 1.05 min 0.95}
set tolerance 3.0
set share 0.01
set arcs {
  phy_a_rdata[5]    rclk_a    input
  core_req_valid    clk_core  input
  core_rd_data[17]  clk_core  output
  phy_b_wdata[100]  clk_core  output
  wclk_b            clk_core  output
  reg_wdata[3]      cfg_clk   input
  reg_ack           cfg_clk   output
}
puts "check_views: $corner arcs of $lib against the block, within $tolerance ps or [expr {100 * $share}]%"
foreach {port clock direction} $arcs {
  if {$direction eq "input"} {
    set point {related_pin_transition 0 constrained_pin_transition 0}
    set rows [list setup [view_value $port $clock setup_rising 0 max $point] [block_check $port $clock max] \
      hold [view_value $port $clock hold_rising 0 max $point] [block_check $port $clock min]]
  } else {
    set load [expr {[pin_capacitance $port] + [external_load $port]}]
    set point [list input_net_transition 0 total_output_net_capacitance $load]
    set type rising_edge
    set tables {cell_rise cell_fall}
    if {[llength [get_clocks -quiet $port]]} {
      set type combinational
      set tables cell_rise
    }
    set rows [list late [expr {[dict get $derate max] * [view_value $port $clock $type 0 max $point $tables]}] [block_delay $port $clock max] \
      early [expr {[dict get $derate min] * [view_value $port $clock $type 1 min $point $tables]}] [block_delay $port $clock min]]
  }
  foreach {what view own} $rows {
    set difference [expr {$view - $own}]
    check [expr {abs($difference) <= max($tolerance, $share * abs($own))}] \
      [format "%-17s %-9s %-5s view %7.1f  block %7.1f  difference %+6.1f ps" $port $clock $what $view $own $difference]
  }
}

if {$failures} {
  puts "check_views: FAIL, $failures checks failed at $corner in [expr {[clock seconds] - $started}] s"
  exit 1
}
puts "check_views: PASS at $corner in [expr {[clock seconds] - $started}] s"
