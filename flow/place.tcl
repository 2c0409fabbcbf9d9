# ibecc placement

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc constraints/ibecc_func.sdc
source $platform/setRC.tcl

# Leave the write lanes' window to the clock tree stage. Before the tree the forwarded clocks have no latency,
# because their master is ideal, so repair would chase a window that does not exist yet.
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]

# Keep each channel's capture flops in a strip within 25 um of its read clock pin, for a short rclk tree
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach channel {a b} {
  set pin [[lindex [[$block findBTerm rclk_$channel] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set region [odb::dbRegion_create $block capture_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - 25 * $dbu}] [$core yMin] [expr {$x + 25 * $dbu}] [expr {[$core yMin] + 10 * $dbu}]
  set group [odb::dbGroup_create $region capture_$channel]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_rd_channel_$channel.capture_* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "place: $count capture flops of channel $channel kept near rclk_$channel"
}

# Keep each write lane's output flops in a strip along its pins, and its clock gate and matched delay at the
# wclk pin, so that data and clock leave the branch they share over equal, short wires
foreach channel {a b} {
  set x_min [$core xMax]
  set x_max [$core xMin]
  foreach bterm [$block getBTerms] {
    if {[string match phy_${channel}_w* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
    }
  }
  set region [odb::dbRegion_create $block write_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x_min - 2 * $dbu}] [$core yMin] [expr {$x_max + 2 * $dbu}] [expr {[$core yMin] + 8 * $dbu}]
  set group [odb::dbGroup_create $region write_$channel]
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match u_wr_queue_$channel.phy_w* [$inst getName]]} {
      $group addInst $inst
      incr flops
    }
  }

  set pin [[lindex [[$block findBTerm wclk_$channel] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set region [odb::dbRegion_create $block forward_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - 4 * $dbu}] [$core yMin] [expr {$x + 4 * $dbu}] [expr {[$core yMin] + 4 * $dbu}]
  set group [odb::dbGroup_create $region forward_$channel]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match u_wclk_fwd_$channel.* [$inst getName]]} {
      $group addInst $inst
      incr gates
    }
  }
  puts "place: $flops output flops of write lane $channel along its pins, $gates wclk_$channel cells at its pin"
}

# Place once to learn where the flops sit
puts "place: first global placement"
global_placement -density 0.65 -skip_io

# Add the spare cells beside the units, before the stitcher takes their flops into the chains
source flow/spares.tcl

# Stitch the chains by place
source flow/scan_stitch.tcl

# Buffer every port that switches
buffer_ports -inputs -outputs

# Place again with the chains and port buffers, for timing
puts "place: timing-driven global placement"
global_placement -density 0.65 -skip_io -timing_driven -incremental

# Buffer long and high-fanout nets, scan_en among them
estimate_parasitics -placement
repair_design

# Repair setup against the placed wires, then legalize. At normal effort the repair gave up on the write
# queues' select fanout, left on a chain of buffers 166 ps short; high effort runs the further rounds.
puts "place: setup repair"
raise_repair_effort
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Report setup at the slow corner with derates and uncertainty, clocks still ideal
estimate_parasitics -placement
puts "place: timing at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1

# Count cells by threshold, taps aside
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

# Release the strips. Later steps add clock and hold buffers outside the groups and legalize cells across
# the strip edges, which a kept region would count as misplaced.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Save the placement
write_db $out/place.odb
write_def $out/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/place.v
puts "place: done"
