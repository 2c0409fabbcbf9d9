# Pin placement

set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

# Ports by name pattern, in name order
proc ports {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# Edge spans free of the memories, in die microns
set data_bottom [expr {double([[[$block findInst $word0] getBBox] yMin]) / $dbu}]
set data_top [expr {double([[[$block findInst $word0] getBBox] yMax]) / $dbu}]
set keep 4.0

# South: each channel's write lane toward its corner, read lane toward the middle, each lane a group in bit
# order with its clock in the middle
set quarter [expr {$die_w / 4}]
foreach {lane clock from to} [list \
    phy_a_w* wclk_a $keep $quarter \
    phy_a_r* rclk_a $quarter [expr {2 * $quarter}] \
    phy_b_r* rclk_b [expr {2 * $quarter}] [expr {3 * $quarter}] \
    phy_b_w* wclk_b [expr {3 * $quarter}] [expr {$die_w - $keep}]] {
  set names [ports $lane]
  set half [expr {[llength $names] / 2}]
  set names [linsert $names $half $clock]
  set_io_pin_constraint -pin_names $names -region bottom:$from-$to
  set_io_pin_constraint -group -order -pin_names $names
  puts [format "pins: %s around %s on the south edge, within %.1f to %.1f" $lane $clock $from $to]
}

# North: core clock and reset at the centre, requests and write data west, read data and acknowledges east
set middle [expr {$die_w / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $die_h] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 1.0}] $die_h] -force_to_die_boundary

# Spread each north group evenly over its half in bus order, control next to the clock pin. Left to the
# pin placer, both groups ran at the least pin spacing next to the middle, and global routing overflowed
# where their wires turned along the edge.
proc spread_pins {names from to} {
  global block die_h dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $pitch}]
    set x [expr {($first + round(($x * $dbu - $first) / double($step)) * $step) / double($dbu)}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_h] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d pins spread on the north edge from %.1f to %.1f, %.3f um apart" [llength $names] $from $to $pitch]
}
set write_side {}
for {set byte 0} {$byte < 32} {incr byte} {
  lappend write_side "core_wr_strb\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend write_side "core_wr_data\[$bit\]"
  }
}
lappend write_side core_wr_valid core_wr_ready {*}[ports core_req_addr*] {*}[ports core_req_id*] \
  core_req_write core_req_valid core_req_ready
set read_side [concat core_rd_valid core_rd_ready core_rd_last [ports core_rd_status*] [ports core_rd_id*] \
  [ports core_wack_*] [ports core_rd_data*]]
foreach {side pattern} [list $write_side {core_req_* core_wr_*} $read_side {core_rd_* core_wack_*}] {
  if {[lsort $side] ne [lsort [ports {*}$pattern]]} {
    puts "pins: FAIL, the north list does not hold exactly the ports $pattern"
    exit 1
  }
}
spread_pins $write_side $keep [expr {$middle - 1.0}]
spread_pins $read_side [expr {$middle + 2.0}] [expr {$die_w - $keep}]

# East: sequencer commands above the cache data, beside the tags
set_io_pin_constraint -pin_names [ports seq_*] -region right:[expr {$data_top + $halo}]-[expr {$die_h - $keep}]

# West: register port above the cache data, scan and test below it
set_io_pin_constraint -pin_names [ports reg_* cfg_clk cfg_rst_n] -region left:[expr {$data_top + $halo}]-[expr {$die_h - $keep}]
set_io_pin_constraint -pin_names [ports scan_* test_mode] -region left:$keep-[expr {$data_bottom - $halo}]

puts "pins: placing"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
