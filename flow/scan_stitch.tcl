# Scan chain stitching

# Trace a clock pin back through buffers and gates to its clock port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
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
  set domain [clock_root [$inst findITerm CLK]]
  if {![info exists units($domain)]} {
    error "scan_stitch: $name is clocked from '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  lappend units($domain) [list $x $y $falling $members]
}

# Cut each domain into stripes by x, one a chain, and order each stripe in rows; falling-edge flops lead
set order {}
foreach {domain count} $chains_of {
  set sorted [lsort -integer -index 0 $units($domain)]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set stripe [lsort -integer -index 1 $stripe]
    set rows {}
    for {set start 0} {$start < [llength $stripe]} {incr start 16} {
      set row [lsort -integer -index 0 [lrange $stripe $start [expr {$start + 15}]]]
      if {($start / 16) % 2} {
        set row [lreverse $row]
      }
      lappend rows {*}$row
    }
    set leading {}
    set trailing {}
    foreach unit $rows {
      if {[lindex $unit 2]} {
        lappend leading {*}[lindex $unit 3]
      } else {
        lappend trailing {*}[lindex $unit 3]
      }
    }
    lappend order [list $domain [concat $leading $trailing]]
  }
}

# Connect scan_in, each QN to the next SI, and the last QN to scan_out in place of its tie cell
set report [open $out/scan_chains.tsv w]
puts $report "chain\tposition\tdomain\tinstance"
set index 0
foreach chain $order {
  lassign $chain domain flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $flops {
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
  puts "scan_stitch: chain $index on $domain, $position flops"
  incr index
}
close $report
