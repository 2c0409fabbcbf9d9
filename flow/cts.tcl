# ibecc clock trees

source flow/setup.tcl
set_thread_count 4
set out $::env(FLOW_OUT)
read_db $out/place.odb
set block [ord::get_db_block]
read_sdc constraints/ibecc_func.sdc
source $platform/setRC.tcl

# Estimate clock wires on M5, which the trunks use, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Walk a clock network through buffers, inverters and gates. Returns the nets below the start, and the
# clock pins of the registers and macros that end it. Cells in stop are passed as sinks.
proc clock_network {net {stop {}}} {
  set nets [list $net]
  set sinks {}
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[get_full_name $cell] ni $stop && [llength $output] == 1
          && [regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]] && [sta::is_clock $output]} {
        lappend nets [get_nets -of_objects $output]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $nets $sinks]
}

# Return where a pin stands, in database units
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# Return the mean place of pins, in microns
proc centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

# Return the cells' inputs that carry a clock
proc clock_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Name the cells of the forwarded write clocks
set wclk_cells [lmap cell [get_cells {u_wclk_fwd_a.* u_wclk_fwd_b.*}] {get_full_name $cell}]

# Take the macros' clock pins off the tree, so that the builder does not give them a tree of their own
set macro_pins {}
foreach pin [lindex [clock_network [get_nets clk_core] $wclk_cells] 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk_core"

# Drive each write lane's output flops and wclk gate from one clk_core branch, for a long common path
set lane_buffers {}
foreach channel {a b} {
  set loads [clock_pins [get_cells "u_wr_queue_$channel.phy_w*"]]
  lappend loads [get_pins u_wclk_fwd_$channel.u_clock_gate.u_icg/CLK]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [centre $loads] \
    -buffer_name clk_core_lane_$channel -net_name clk_core_lane_$channel]
  lappend lane_buffers [get_full_name $buffer]
  puts "cts: write lane $channel, [llength $loads] clock pins on one branch"
}

# Size each write lane's output path for a short and even data delay: the flop, its inverter and the port
# buffer. Stronger LVT cells cut the spread across a lane at SS from about 100 ps to what the window holds.
# Repair must keep them, since the window is left out of its timing.
set db [ord::get_db]
set stronger {SDFH SDFHx2_ASAP7_75t_L INV INVx3_ASAP7_75t_L BUF BUFx6f_ASAP7_75t_L}
set resized 0
foreach port [get_ports {phy_a_w* phy_b_w*}] {
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  while {[regexp {^(SDFH|INV|BUF)} [get_property $cell ref_name] -> kind]} {
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [$db findMaster [dict get $stronger $kind]]
    $inst setDoNotTouch 1
    incr resized
    if {$kind eq "SDFH"} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  }
}
puts "cts: $resized cells of the write lanes' output paths resized"

# Give a write lane flop whose shift output leaves its lane a buffer beside it for that load. A chain that
# left the strip from phy_b_wdata[119] put 10.9 fF of shift wire on its QN and took the bit 10 ps past the
# write window (run13). Repair must keep the buffers, since the window is left out of its timing.
set isolated 0
set block_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach channel {a b} {
  foreach cell [get_cells "u_wr_queue_$channel.phy_w*"] {
    set inst [sta::sta_to_db_inst $cell]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      continue
    }
    set leaving {}
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && ![string match "u_wr_queue_$channel.phy_w*" [[$iterm getInst] getName]]} {
        lappend leaving $iterm
      }
    }
    foreach iterm $leaving {
      lassign [$inst getLocation] x y
      incr isolated
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [timing_pin $iterm]] \
        -location [list [expr {double($x) / $block_dbu}] [expr {double($y) / $block_dbu}]] \
        -buffer_name shift_out_$channel$isolated -net_name shift_out_$channel$isolated]
      [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    }
  }
}
puts "cts: $isolated shift outputs of the write lanes buffered beside their flops"

# Set the matched delay after each wclk gate, two LVT and two SLVT buffers, which centres wclk in the data
# window at SS and at FF with the output paths above
foreach channel {a b} {
  set stages [lsort [lmap cell [get_cells u_wclk_fwd_$channel.u_delay*] {get_full_name $cell}]]
  foreach name $stages master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {
    [sta::sta_to_db_inst [get_cells $name]] swapMaster [$db findMaster $master]
  }
}
puts "cts: matched delays of wclk_a and wclk_b set"

# Keep the forwarded write clocks' gates and matched delays as placed
foreach channel {a b} {
  foreach cell [get_cells u_wclk_fwd_$channel.*] {
    set inst [sta::sta_to_db_inst $cell]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "cts: matched delays of wclk_a and wclk_b kept"

# Build every tree, gated branches and write lanes balanced against the rest. Gates are not copied, so that each
# write lane stays on its own branch. Non-default rules are given after repair, because repair on ruled clock nets
# stops (ODB-0445).
puts "cts: building the trees"
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL} \
  {*}[clock_tree_bounds 50] \
  -apply_ndr none

# Check that each write lane kept its branch
foreach name $lane_buffers {
  set lane_net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  lassign [clock_network $lane_net $wclk_cells] nets sinks
  puts "cts: $name drives [llength $sinks] clock pins through [llength $nets] nets"
}

# Remove clock buffers left without loads, and those above them that are left so in turn
proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set upper {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend upper [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $upper
  }
  return $removed
}

# Rebuild each rclk tree's capture side by hand: a buffer at the pin, one trunk and five leaf buffers along the
# capture strip. The FIFO branch stays as built, behind its own root buffer on the same trunk.
set rclk_cells {}
set rclk_pin_buffers {}
set dbu [$block getDbUnitsPerMicron]
foreach channel {a b} {
  set pin_x [expr {[[[$block findBTerm rclk_$channel] getBBox] xCenter] / double($dbu)}]
  set pin_buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets rclk_$channel] \
    -location [list $pin_x 1.0] -buffer_name rclk_${channel}_pin -net_name rclk_${channel}_trunk]
  lappend rclk_cells [get_full_name $pin_buffer]
  lappend rclk_pin_buffers [get_full_name $pin_buffer]
  set trunk [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $pin_buffer -filter "direction == output"]]]

  set capture {}
  set built_nets {}
  foreach pin [clock_pins [get_cells u_rd_channel_$channel.capture_*]] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend built_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $trunk
    lappend capture [list [lindex [pin_location $pin] 0] $pin]
  }
  set removed [remove_unloaded $built_nets]

  set capture [lmap entry [lsort -integer -index 0 $capture] {lindex $entry 1}]
  set groups 5
  set size [expr {([llength $capture] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set loads [lrange $capture [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [centre $loads] \
      -buffer_name rclk_${channel}_leaf -net_name rclk_${channel}_leaf]
    lappend rclk_cells [get_full_name $leaf]
  }
  puts "cts: rclk_$channel, pin buffer and $groups leaf buffers over [llength $capture] capture flops, $removed tree buffers removed"
}
# Keep the hand-built rclk buffers through repair
foreach name $rclk_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Hang each macro beside the nearest leaf buffer of the register tree, ahead of every clock gate, with a buffer of its own
set gates [lmap cell [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $cell}]
set leaves {}
foreach net [lindex [clock_network [get_nets clk_core] [concat $gates $lane_buffers]] 0] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "BUFx12_ASAP7_75t_SL"} {
    continue
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[regexp {^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend leaves [list [sta::sta_to_db_net $net] {*}[pin_location $driver]]
      break
    }
  }
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[lindex [$best getITerms] 0] getInst] findITerm A] getNet]
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set parent [[[$term getInst] findITerm A] getNet]
    }
  }
  $iterm connect $parent
  set pin [timing_pin $iterm]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_core_macro -net_name clk_core_macro
}
puts "cts: [llength $macro_pins] macro clock pins hung beside [llength $leaves] leaf nets of clk_core"

# Legalize the hand-placed buffers
detailed_placement

# Time against the built trees, with port budgets from the mean register clock
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ibecc_func.sdc
set_propagated_clock [all_clocks]

# Leave the write windows out of repair. With both corners loaded, the forwarded clocks' latency mixes them;
# the windows are judged one corner at a time by the port report, and held by the matched delays.
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]
puts "cts: clocks before repair"
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slews and loads on the nets that the trees changed
repair_design

# Repair setup. Hold waits for the routed wires: on the estimates after the tree it took 13,000 buffers,
# most of them on shift paths between branches of different clock gates, and the outline has no room to spare.
puts "cts: setup repair"
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Report timing after repair
estimate_parasitics -placement
puts "cts: timing at SS after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Give the upper three levels of clk_core, the write lane branches and the rclk trunks double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [get_nets clk_core]]
set level [list [get_nets clk_core]]
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach net $level {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^BUF} [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  lappend trunk_nets {*}$next
  set level $next
}
foreach name [concat $lane_buffers $rclk_pin_buffers] {
  lappend trunk_nets [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}
set trunks 0
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  incr trunks
}
puts "cts: $trunks trunk nets on the double rule"

# Count cells by threshold, and the buffers and inverters that drive clock nets
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cts: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
foreach clock {clk_core cfg_clk rclk_a rclk_b} {
  set buffers 0
  foreach net [lindex [clock_network [get_nets $clock]] 0] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr buffers
    }
  }
  puts "cts: $clock, $buffers buffers and inverters"
}

# Save the design with its trees
write_db $out/cts.odb
write_def $out/cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/cts.v
puts "cts: done"
