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
set_io_pin_constraint -pin_names [ports core_req_* core_wr_*] -region top:$keep-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names [ports core_rd_* core_wack_*] -region top:[expr {$middle + 2.0}]-[expr {$die_w - $keep}]

# East: sequencer commands above the cache data, beside the tags
set_io_pin_constraint -pin_names [ports seq_*] -region right:[expr {$data_top + $halo}]-[expr {$die_h - $keep}]

# West: register port above the cache data, scan and test below it
set_io_pin_constraint -pin_names [ports reg_* cfg_clk cfg_rst_n] -region left:[expr {$data_top + $halo}]-[expr {$die_h - $keep}]
set_io_pin_constraint -pin_names [ports scan_* test_mode] -region left:$keep-[expr {$data_bottom - $halo}]

puts "pins: placing"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
