# Scan chain stitching

# Trace a clock pin back through buffers and gates to its clock port. Returns the port and the first clock
# gate on the way, or the port again where the pin is ungated.
proc clock_source {iterm} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
        return [list $root [expr {$gate eq "" ? $root : $gate}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Return the Manhattan distance between two units
proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Order units from a start point, each next unit the nearest one left
proc nearest_path {units x y} {
  set path {}
  while {[llength $units]} {
    set nearest 0
    set index 0
    foreach unit $units {
      set length [distance $unit [list $x $y]]
      if {$index == 0 || $length < $nearest_length} {
        set nearest $index
        set nearest_length $length
      }
      incr index
    }
    set unit [lindex $units $nearest]
    set units [lreplace $units $nearest $nearest]
    lappend path $unit
    lassign $unit x y
  }
  return $path
}

# Shorten a path by 2-opt moves towards each unit's nearest neighbours; the first unit stays first
proc shorten {path cell} {
  set count [llength $path]
  if {$count < 4} {
    return $path
  }

  # Find up to eight neighbours of each unit in a grid of buckets
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $path $i] x y
    lappend bucket([expr {$x / $cell}],[expr {$y / $cell}]) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set unit [lindex $path $i]
    set bx [expr {[lindex $unit 0] / $cell}]
    set by [expr {[lindex $unit 1] / $cell}]
    set candidates {}
    for {set ring 0} {$ring <= 2 && [llength $candidates] < 8} {incr ring} {
      set candidates {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {[info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
            foreach other $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
              if {$other != $i} {
                lappend candidates [list [distance $unit [lindex $path $other]] $other]
              }
            }
          }
        }
      }
    }
    set neighbours($i) [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 7] {lindex $entry 1}]
  }

  # Reverse stretches of the path wherever that joins a unit to a neighbour and shortens the path
  set order {}
  for {set i 0} {$i < $count} {incr i} {
    lappend order $i
    set place($i) $i
  }
  set improved 1
  for {set round 0} {$improved && $round < 8} {incr round} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set a [lindex $order $i]
      foreach c $neighbours($a) {
        set j $place($c)
        set close [distance [lindex $path $a] [lindex $path $c]]
        if {$j > $i + 1} {
          set b [lindex $order [expr {$i + 1}]]
          set gain [expr {[distance [lindex $path $a] [lindex $path $b]] - $close}]
          if {$j < $count - 1} {
            set d [lindex $order [expr {$j + 1}]]
            set gain [expr {$gain + [distance [lindex $path $c] [lindex $path $d]] - [distance [lindex $path $b] [lindex $path $d]]}]
          }
          set first [expr {$i + 1}]
          set last $j
        } elseif {$j < $i - 1 && $j > 0} {
          set b [lindex $order [expr {$i - 1}]]
          set d [lindex $order [expr {$j - 1}]]
          set gain [expr {[distance [lindex $path $a] [lindex $path $b]] + [distance [lindex $path $c] [lindex $path $d]] \
            - $close - [distance [lindex $path $b] [lindex $path $d]]}]
          set first $j
          set last [expr {$i - 1}]
        } else {
          continue
        }
        if {$gain > 0} {
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          for {set k $first} {$k <= $last} {incr k} {
            set place([lindex $order $k]) $k
          }
          set improved 1
          set a [lindex $order $i]
        }
      }
    }
  }
  return [lmap i $order {lindex $path $i}]
}

# Order units by clock branch: each clock gate's units stay together on a short path, and each next gate
# begins at the unit nearest to the last. A shift hop between two gates loses the common clock path that
# pessimism removal credits and adds the skew between the branches, which took most of the hold buffers.
proc by_clock_branch {units cell} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 4] $unit
  }
  set order {}
  if {[llength $units] == 0} {
    return $order
  }
  set tail [list [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 0}]] \
    [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 1}]]]
  while {[dict size $groups]} {
    set best ""
    dict for {gate members} $groups {
      foreach unit $members {
        set length [distance $unit $tail]
        if {$best eq "" || $length < $best_length} {
          set best $gate
          set best_length $length
        }
      }
    }
    lassign $tail x y
    set path [shorten [nearest_path [dict get $groups $best] $x $y] $cell]
    dict unset groups $best
    lappend order {*}$path
    set tail [lindex $path end]
  }
  return $order
}

# Sort scan flops by domain and place; a first synchronizer stage travels with its second
set chains_of {clk_core 13 rclk_a 1 rclk_b 1 cfg_clk 1}
foreach domain [dict keys $chains_of] {
  set units($domain) {}
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
foreach {name inst} $scan_flops {
  if {[string match *sync_stage2_q* $name]} {
    set first [string map {sync_stage2_q sync_stage1_q} $name]
    if {[dict exists $scan_flops $first]} {
      continue
    }
  }
  set members [list $inst]
  if {[string match *sync_stage1_q* $name]} {
    set second [string map {sync_stage1_q sync_stage2_q} $name]
    if {![dict exists $scan_flops $second]} {
      error "scan_stitch: $name has no scanned second stage"
    }
    lappend members [dict get $scan_flops $second]
  }
  lassign [clock_source [$inst findITerm CLK]] domain gate
  if {![info exists units($domain)]} {
    error "scan_stitch: $name is clocked from '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  lappend units($domain) [list $x $y $falling $members $gate]
}

# Cut each domain into stripes by x, one a chain, and order each stripe by clock branch; falling-edge flops lead
set cell [expr {4 * [$block getDbUnitsPerMicron]}]
set order {}
foreach {domain count} $chains_of {
  set sorted [lsort -integer -index 0 $units($domain)]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set leading {}
    set trailing {}
    foreach unit $stripe {
      if {[lindex $unit 2]} {
        lappend leading $unit
      } else {
        lappend trailing $unit
      }
    }
    set flops {}
    set gates 0
    foreach unit [concat [by_clock_branch $leading $cell] [by_clock_branch $trailing $cell]] {
      lappend flops {*}[lindex $unit 3]
    }
    foreach part [list $leading $trailing] {
      incr gates [llength [lsort -unique [lmap unit $part {lindex $unit 4}]]]
    }
    lappend order [list $domain $flops $gates]
  }
}

# Connect scan_in, each QN to the next SI, and the last QN to scan_out in place of its tie cell
set report [open $out/scan_chains.tsv w]
puts $report "chain\tposition\tdomain\tinstance"
set index 0
foreach chain $order {
  lassign $chain domain flops gates
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  set length 0
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    puts $report "$index\t$position\t$domain\t[$flop getName]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tie_net
  $scan_out connect $net
  puts [format "scan_stitch: chain %d on %s, %d flops, %d clock branches, %.0f um between flops" \
    $index $domain $position $gates [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  incr index
}
close $report
