# Flow checks after placement

source flow/setup.tcl
set out $::env(FLOW_OUT)
set mode $::env(MODE)
read_db $out/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  global failures
  puts "ci_checks: FAIL $text"
  incr failures
}

# Fail every query of the constraints that matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [matched_QUERY {*}$args]
    if {[llength $found] == 0} {
      fail "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}
puts "ci_checks: reading the $mode constraints"
read_sdc constraints/ibecc_$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename matched_$query $query
}

# List unconstrained endpoints; forwarded clock ports are clock sources, not data
if {$mode eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$mode.txt
  set report [open $out/unconstrained_$mode.txt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
      fail "unconstrained endpoint $endpoint"
    }
  }
  close $report
}

# Check the memories: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "memory $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "memory $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "memory $name is off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "memory $name overlaps $other"
    }
  }
  lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci_checks: [expr {[llength $placed] / 2}] memories checked"

# Check that every supply pin is joined and both grids hang together
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fail "supply $net has no block pin"
  }
  if {![check_power_grid -net $net]} {
    fail "supply $net grid is broken"
  }
}

if {$failures} {
  puts "ci_checks: $failures failures in the $mode mode"
  exit 1
}
puts "ci_checks: $mode mode passed"
