# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}
puts "check_floorplan: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Targets
set utilization_max 0.56
set utilization_min 0.45
set halo 2.16
set channel 14.0
set top_signal_layer 7
set capture_reach 25.0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Check the 3:2 die, long edge south
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
check [expr {abs($die_w / $die_h - 1.5) < 0.005}] [format "die %.2f x %.2f um is 3:2, long edge south" $die_w $die_h]

# Check utilization: cells, taps and memories over the core
set area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend memories $inst
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "utilization %.1f%% lies within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

# Memory boxes in microns, and the edge that holds each memory's pins
proc box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc pin_edge {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  expr {$mean - $x0 < $x1 - $mean ? "west" : "east"}
}

# Free space in front of a pin edge, to the next memory or the core edge
proc free_space {inst edge} {
  global memories core
  lassign [box $inst] x0 y0 x1 y1
  set space [expr {$edge eq "west" ? $x0 - [um [$core xMin]] : [um [$core xMax]] - $x1}]
  foreach other $memories {
    lassign [box $other] u0 v0 u1 v1
    if {$other eq $inst || $v1 <= $y0 || $v0 >= $y1} {
      continue
    }
    if {$edge eq "west" && $u1 <= $x0} {
      set space [expr {min($space, $x0 - $u1)}]
    }
    if {$edge eq "east" && $u0 >= $x1} {
      set space [expr {min($space, $u0 - $x1)}]
    }
  }
  return $space
}

# Check memory counts, regions and the logic channel in front of their pins
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach {master count} {fakeram_256x128 4 fakeram7_64x28 4 fakeregfile_128x64 4 fakeregfile_64x64 1} {
  set found 0
  foreach inst $memories {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  check [expr {$found == $count}] "$found of $count $master placed"
}
foreach inst $memories {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box $inst] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set edge [pin_edge $inst]
  set space [free_space $inst $edge]
  check [expr {$space >= $channel}] [format "%s pins face %s onto %.1f um of logic" $name $edge $space]
  switch $master {
    fakeram_256x128 {
      set side [expr {$centre_x < $middle ? "west" : "east"}]
      set toward [expr {$side eq "west" ? "east" : "west"}]
      set band [expr {($centre_y - $core_y0) / ($core_y1 - $core_y0)}]
      check [expr {$edge eq $toward && $band > 0.3 && $band < 0.7}] "$name lies in the $side middle band, pins toward the centre"
    }
    fakeram7_64x28 {
      check [expr {$centre_x > $middle && $centre_y > ($core_y0 + $core_y1) / 2 && $edge eq "west"}] "$name lies upper east, pins west"
    }
    default {
      check [expr {$centre_x < $middle && $core_y1 - $y1 < 4 * $halo && $edge eq "east"}] "$name lies north-west under the core edge, pins east"
    }
  }
}

# Check keep-outs: no cell within the halo of a memory
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach memory $memories {
    lassign [box $memory] u0 v0 u1 v1
    if {$x1 > $u0 - $halo + 0.01 && $x0 < $u1 + $halo - 0.01 && $y1 > $v0 - $halo + 0.01 && $y0 < $v1 + $halo - 0.01} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies within the halo of [$memory getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells within $halo um of a memory"

# Check pin sides by name pattern
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
proc side {bterm} {
  global die_x1 die_y1
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
  set y [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
  set distances [list [expr {$die_y1 - $y}] north $y south [expr {$die_x1 - $x}] east $x west]
  list [lindex [lsort -real -stride 2 -index 0 $distances] 1] $x $y
}
set sides {
  north {core_* clk_core rst_n}
  south {phy_* rclk_a rclk_b wclk_a wclk_b}
  east {seq_*}
  west {reg_* cfg_clk cfg_rst_n scan_* test_mode}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side $bterm] edge x y
  set expected ""
  dict for {wanted patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $wanted
      }
    }
  }
  if {$edge ne $expected} {
    incr misplaced
    puts "check_floorplan: FAIL $name lies on the $edge edge, not the $expected"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > $top_signal_layer} {
    incr misplaced
    puts "check_floorplan: FAIL $name is on a layer above M$top_signal_layer"
  }
  set at($name) $x
}
check [expr {$misplaced == 0}] "$misplaced signal pins off their edge or layer"

# Check the south lanes: A west and B east, write groups outside read groups, each around its clock
proc span {pattern} {
  global at
  set xs {}
  foreach name [array names at $pattern] {
    lappend xs $at($name)
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
lassign [span phy_a_w*] a_w0 a_w1
lassign [span phy_a_r*] a_r0 a_r1
lassign [span phy_b_r*] b_r0 b_r1
lassign [span phy_b_w*] b_w0 b_w1
set half [expr {$die_x1 / 2}]
check [expr {$a_w1 < $a_r0 && $a_r1 < $half && $half < $b_r0 && $b_r1 < $b_w0}] \
  [format "south lanes in order: A write %.0f-%.0f, A read %.0f-%.0f, B read %.0f-%.0f, B write %.0f-%.0f um" $a_w0 $a_w1 $a_r0 $a_r1 $b_r0 $b_r1 $b_w0 $b_w1]
foreach {clock low high} [list wclk_a $a_w0 $a_w1 rclk_a $a_r0 $a_r1 rclk_b $b_r0 $b_r1 wclk_b $b_w0 $b_w1] {
  check [expr {$at($clock) > $low && $at($clock) < $high}] [format "%s at %.1f um lies inside its lane" $clock $at($clock)]
}
check [expr {abs($at(clk_core) - $half) < 5.0}] [format "clk_core at %.1f um enters at the north centre" $at(clk_core)]

# Check that each channel's capture flops sit within 25 um of its read clock pin
foreach channel {a b} {
  set pin [[lindex [[$block findBTerm rclk_$channel] getBPins] 0] getBBox]
  set pin_x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
  set flops 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {[string match u_rd_channel_$channel.capture_* [$inst getName]]} {
      lassign [box $inst] x0 y0 x1 y1
      set farthest [expr {max($farthest, abs(($x0 + $x1) / 2 - $pin_x), ($y0 + $y1) / 2)}]
      incr flops
    }
  }
  check [expr {$flops > 0 && $farthest <= $capture_reach}] [format "%d capture flops of channel %s lie within %.1f um of rclk_%s" $flops $channel $farthest $channel]
}

# Check the supply pins on the mesh
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  check [expr {[llength $layers] > 0 && [lsearch -not -inline -all $layers {M[89]}] eq ""}] "$net pins on $layers"
}

# Check the routing layers the flow sets
set settings [open flow/floorplan.tcl]
set text [read $settings]
close $settings
set ranges [regexp -all -inline {set_routing_layers -signal M(\d+)-M(\d+) -clock M(\d+)-M(\d+)} $text]
check [expr {[llength $ranges] == 5 && [lindex $ranges 2] <= $top_signal_layer && [lindex $ranges 4] <= $top_signal_layer}] \
  "signal and clock routing stay at or below M$top_signal_layer"

# Follow a net through buffers and inverters to the pins of one name, with the count of inversions
proc loads {net pin} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin} {
        lappend found $iterm $inversions
      } elseif {[regexp {^BUF|^HB} $master]} {
        lappend nets [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^INV|^CKINV} $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF|^HB|^INV|^CKINV} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Trace a clock pin back to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
  }
  return ""
}

# Trace the chains from scan_in to scan_out
set domains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend domains [expr {$chain < 13 ? "clk_core" : [lindex {rclk_a rclk_b cfg_clk} [expr {$chain - 13}]]}]
}
set scan_flops 0
set plain_flops 0
set async_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    incr plain_flops
  } elseif {[string match DFFASR* $master]} {
    incr async_flops
  }
}
check [expr {$plain_flops == 0}] "$plain_flops plain flops left unscanned; $async_flops asynchronous-reset flops stay unscanned"
set seen 0
foreach domain $domains chain [lsort -integer [lsearch -all $domains *]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set problems {}
  while {1} {
    set next [loads $net SI]
    if {[llength $next] != 2} {
      break
    }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > $scan_flops} {
      lappend problems "loops"
      break
    }
  }
  incr seen [llength $flops]
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    lappend problems "does not end at scan_out\[$chain\]"
  }
  set rising 0
  set previous ""
  foreach flop $flops {
    set name [$flop getName]
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $domain} {
      lappend problems "$name is clocked from $root"
    }
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      if {$rising} {
        lappend problems "falling-edge $name follows a rising-edge flop"
      }
    } else {
      set rising 1
    }
    if {[string match *sync_stage2_q* $name] && $previous ne [string map {sync_stage2_q sync_stage1_q} $name]} {
      lappend problems "$name does not follow its first stage"
    }
    set previous $name
  }
  if {[string match *sync_stage1_q* $previous]} {
    lappend problems "ends on the first synchronizer stage $previous"
  }
  check [expr {[llength $problems] == 0 && [llength $flops] > 0}] \
    "chain $chain on $domain: [llength $flops] flops[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]"
}
check [expr {$seen == $scan_flops}] "$seen of $scan_flops scan flops lie on a chain"

# Check that scan_en reaches every scan enable, uninverted, through a buffer tree
set enables 0
foreach {iterm inversions} [loads [[$block findBTerm scan_en] getNet] SE] {
  if {$inversions % 2 == 0} {
    incr enables
  }
}
set widest 0
foreach net [$block getNets] {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr fanout
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
check [expr {$enables >= $scan_flops && $widest < $scan_flops}] \
  "scan_en reaches $enables scan enables through buffers, at most $widest on one net"

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
