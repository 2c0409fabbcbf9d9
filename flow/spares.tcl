# Spare cells

# Units, clusters and their cells
set spare_units {
  lookup     {prefix u_issue.u_lookup.     clusters 2 flops 2}
  tracker    {prefix u_issue.u_tracker.    clusters 2 flops 1}
  rd_align   {prefix u_return.u_rd_align.  clusters 2 flops 1}
  cache_data {prefix u_issue.u_cache_data. clusters 2 flops 1}
}
set unit_gates {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 OAI21x1 AO22x1 XOR2x1}

# Return the centre of an instance, in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split points into clusters by a few rounds of k-means, seeded evenly along the longer side of their box
proc cluster_centres {points count} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {(2 * $k + 1) * [llength $sorted] / (2 * $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    array unset sum
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set k 0
      foreach centre $centres {
        set distance [expr {(double($x) - [lindex $centre 0]) ** 2 + (double($y) - [lindex $centre 1]) ** 2}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      if {![info exists sum($best)]} {
        set sum($best) {0 0 0}
      }
      lassign $sum($best) sum_x sum_y members
      set sum($best) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {[info exists sum($k)]} {
        lassign $sum($k) sum_x sum_y members
        lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      } else {
        lappend moved [lindex $centres $k]
      }
    }
    set centres $moved
  }
  return $centres
}

# Collect the obstacles: fixed cells by row, memories, regions and blockages
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set large_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend large_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend row_obstacles([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend large_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend large_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place the masters on free sites of the rows nearest a point, widest first, at most 48 sites a row. Each cell
# is fixed where it lands, so that the placer and the legalizer work round it.
proc place_cluster {masters x y names} {
  global block dbu site_width large_obstacles row_obstacles
  set span [expr {48 * $site_width}]
  set ranked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend ranked [list [expr {$dx + $dy}] $row]
  }
  set pending [lsort -integer -decreasing -index 0 [lmap master $masters name $names {
    list [$master getWidth] $master $name
  }]]
  set placed {}
  foreach entry [lsort -integer -index 0 $ranked] {
    if {[llength $pending] == 0} {
      break
    }
    set row [lindex $entry 1]
    set box [$row getBBox]
    set row_y [$box yMin]
    set origin_x [lindex [$row getOrigin] 0]

    # Cut a window round the point
    set low [expr {max([$box xMin], min($x - $span / 2, [$box xMax] - $span))}]
    set high [expr {min([$box xMax], $low + $span)}]
    set taken [expr {[info exists row_obstacles($row_y)] ? $row_obstacles($row_y) : {}}]
    foreach obstacle $large_obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > $row_y} {
        lappend taken [list $x0 $x1]
      }
    }

    # Fill it from the left
    set left {}
    foreach item $pending {
      lassign $item width master name
      set position [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      set fitted 0
      while {$position + $width <= $high} {
        set clash ""
        foreach span_taken $taken {
          lassign $span_taken x0 x1
          if {$x0 < $position + $width && $x1 > $position} {
            set clash $x1
            break
          }
        }
        if {$clash eq ""} {
          set fitted 1
          break
        }
        set position [expr {$origin_x + (($clash - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      }
      if {!$fitted} {
        lappend left $item
        continue
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $position $row_y
      $inst setPlacementStatus FIRM
      lappend taken [list $position [expr {$position + $width}]]
      lappend row_obstacles($row_y) [list $position [expr {$position + $width}]]
      lappend placed $inst
    }
    set pending $left
  }
  if {[llength $pending]} {
    error [format "spares: no room for %d cells near %.1f %.1f um" [llength $pending] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $placed
}

# Find the cluster centres beside each unit. Synthesis keeps only the registers' names, so a unit is found by
# its registers and by the cells that drive its memories' address and enable pins.
set clusters {}
foreach {unit settings} $spare_units {
  set prefix [dict get $settings prefix]
  set points {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      lappend points [instance_centre $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 16
          || [string match wd_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [instance_centre [$driver getInst]]
      }
    }
  }
  if {[llength $points] < [dict get $settings clusters]} {
    error "spares: unit $unit ($prefix) has [llength $points] placed cells"
  }
  set cluster 0
  foreach centre [cluster_centres $points [dict get $settings clusters]] {
    lappend clusters [list $unit $cluster {*}$centre $unit_gates [dict get $settings flops]]
    incr cluster
  }
  puts "spares: $unit, [llength $points] registers and memory address and enable drivers"
}

# Spread the rest over the core
set core_gates {INVx1 NAND2x1 NOR2x1 AOI22x1}
set core_columns 3
set core_rows 2
set cluster 0
for {set row 0} {$row < $core_rows} {incr row} {
  for {set column 0} {$column < $core_columns} {incr column} {
    set x [expr {[$core xMin] + [$core dx] * (2 * $column + 1) / (2 * $core_columns)}]
    set y [expr {[$core yMin] + [$core dy] * (2 * $row + 1) / (2 * $core_rows)}]
    lappend clusters [list core $cluster $x $y $core_gates 0]
    incr cluster
  }
}

# Create and tie each cluster. The flops stay free of dont_touch, because the tree builder stops on such a
# clock sink, and each gets an output net for the stitcher to carry on to the next scan input.
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set counts {}
set area 0.0
foreach entry $clusters {
  lassign $entry unit cluster x y gates flops
  if {![info exists serial($unit)]} {
    set serial($unit) 0
  }
  set masters {}
  set names {}
  foreach cell [concat TIELOx1 $gates [lrepeat $flops SDFHx1]] {
    lappend masters [$db findMaster ${cell}_ASAP7_75t_R]
    lappend names spare_${unit}_$serial($unit)_$cell
    incr serial($unit)
  }
  set insts [place_cluster $masters $x $y $names]

  set low [odb::dbNet_create $block spare_${unit}_${cluster}_low]
  foreach inst $insts {
    set master [$inst getMaster]
    set cell [lindex [split [$master getName] _] 0]
    dict incr counts $cell
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$cell eq "TIELOx1"} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    } elseif {$cell eq "SDFHx1"} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_scan]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "spares: %s cluster %d at %.1f %.1f um, %d cells" $unit $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $insts]]
}

# Join the supplies and report
global_connect
puts "spares: [join [lmap {cell count} [lsort -stride 2 $counts] {list $count $cell}] {, }]"
puts [format "spares: %.2f um2 of cells" $area]
