# Utilization check

# Read the technology, cells and memories
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}

# Read the layout
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/place.def"}]
puts "utilization: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit 0.56

# Take the component count that the DEF states, so that no component can be lost unseen
set stream [open $def]
set declared -1
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
    break
  }
}
close $stream
set insts [$block getInsts]
if {$declared != [llength $insts]} {
  puts "utilization: FAIL, the DEF declares $declared components and [llength $insts] were read"
  exit 1
}

# Sum the areas by class. Fill and decap cells (CORE_SPACER) are left out, as the
# specification's figure counts standard cells, taps and macros only.
array set count {cells 0 taps 0 macros 0 fill 0}
array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set unknown {}
foreach inst $insts {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
      set class cells
    }
    CORE_WELLTAP {
      set class taps
    }
    BLOCK {
      set class macros
    }
    CORE_SPACER {
      set class fill
    }
    default {
      lappend unknown "[$master getName] ([$master getType])"
      continue
    }
  }
  set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {$size <= 0.0} {
    lappend unknown "[$master getName] (no size)"
  }
  incr count($class)
  set area($class) [expr {$area($class) + $size}]
}
if {[llength $unknown]} {
  puts "utilization: FAIL, masters of no known class: [join [lrange [lsort -unique $unknown] 0 9] {, }]"
  exit 1
}
foreach class {cells taps macros fill} name {"standard cells" "taps" "macros" "fill and decap, left out"} {
  puts [format "utilization: %-26s %7d  %10.1f um^2" $name $count($class) $area($class)]
}

# Divide by the core, the box of the rows
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {[llength [$block getRows]] == 0 || $core_area <= 0.0 || $count(cells) == 0} {
  puts "utilization: FAIL, no rows, core or standard cells in $def"
  exit 1
}
puts [format "utilization: core %.2f x %.2f um, %.1f um^2" $core_width $core_height $core_area]
set used [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]
set verdict [expr {$used <= $limit ? "pass" : "FAIL"}]
puts [format "utilization: %.2f%% of core, limit %.0f%%, %s" [expr {100 * $used}] [expr {100 * $limit}] $verdict]

# The routed design sizes the fixed outline, so it must also come within half a point of the limit
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  set floor [expr {$limit - 0.005}]
  if {$used < $floor} {
    puts [format "utilization: routed design %.2f%% of core, floor %.1f%%, FAIL" [expr {100 * $used}] [expr {100 * $floor}]]
    set verdict FAIL
  } else {
    puts [format "utilization: routed design %.2f%% of core, floor %.1f%%, pass" [expr {100 * $used}] [expr {100 * $floor}]]
  }
}
if {$verdict ne "pass"} {
  exit 1
}
