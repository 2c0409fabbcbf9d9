# Memory placement

# Keep 2.16 um free of rows round each memory, and make channels that still hold 14 um rows with taps
set halo 2.16
set channel [expr {14.04 + 2 * $halo}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# Find the memories by master, in name order
foreach memory $memory_masters {
  set found($memory) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists found($master)]} {
    lappend found($master) [$inst getName]
  }
}
foreach memory $memory_masters {
  set found($memory) [lsort -dictionary $found($memory)]
  puts "macros: [llength $found($memory)] x $memory"
}

# Place one memory at or just past a core offset, on the M4 track and row grid, inside the core, fixed
proc place_memory {name x y orientation} {
  global block dbu core_x core_y core_w core_h
  set master [[$block findInst $name] getMaster]
  set top [expr {$core_y + $core_h - double([$master getHeight]) / $dbu}]
  set right [expr {$core_x + $core_w - double([$master getWidth]) / $dbu}]
  set x [expr {min(0.108 * ceil(($core_x + $x) / 0.108 - 1e-6), 0.108 * floor($right / 0.108 + 1e-6))}]
  set y [expr {min(2.16 * ceil(($core_y + $y) / 2.16 - 1e-6), 2.16 * floor($top / 2.16 + 1e-6))}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Edges of a placed memory as core offsets
proc memory_right {name} {
  global block dbu core_x
  expr {double([[[$block findInst $name] getBBox] xMax]) / $dbu - $core_x}
}
proc memory_top {name} {
  global block dbu core_y
  expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu - $core_y}
}

# Sizes from the views
proc master_size {memory} {
  global db dbu
  set master [$db findMaster $memory]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram_256x128] data_w data_h
lassign [master_size fakeram7_64x28] tag_w tag_h
lassign [master_size fakeregfile_128x64] merge_w merge_h
lassign [master_size fakeregfile_64x64] mask_w mask_h

# Put the cache data in the middle band, clear of the write-merge row above
set gap [expr {3 * $halo}]
set data_y [expr {min(($core_h - $data_h) / 2, $core_h - $merge_h - 2 * $gap - $data_h)}]
set data_y [expr {2.16 * floor(($core_y + $data_y) / 2.16) - $core_y}]

# Cache words 0 and 1 west, pins facing east across a logic channel
lassign $found(fakeram_256x128) word0 word1 word2 word3
place_memory $word0 0 $data_y MY
place_memory $word1 [expr {[memory_right $word0] + $channel}] $data_y MY

# Cache words 2 and 3 east, pins facing west
place_memory $word2 [expr {$core_w - 2 * $data_w - $channel}] $data_y R0
place_memory $word3 [expr {$core_w - $data_w}] $data_y R0

# Stack the tags upper east, abutted, pins west, with a channel to the sequencer pins
set tag_x [expr {$core_w - $channel - $tag_w}]
set tag_y [expr {[memory_top $word3] + $gap}]
foreach tag $found(fakeram7_64x28) {
  place_memory $tag $tag_x $tag_y R0
  set tag_y [memory_top $tag]
}

# Write-merge regfiles in the north-west, each with a channel of its own. Two pin edges facing one channel
# left 370 router violations at the pins, and a macro flush with the core edge crowded the core port wires
# that pass over it, so a strip of rows stays free above them. The pins face east: mirrored, the pin edge
# lies 4 nm inside an M5 track, where pins that lie in line with a supply rail of the view can be reached
# without a short; facing west, the router left shorts at such pins on every regfile.
set merge_y [expr {$core_h - $merge_h - $gap}]
set x $channel
foreach merge $found(fakeregfile_128x64) {
  place_memory $merge $x $merge_y MY
  set x [expr {[memory_right $merge] + $channel}]
}
place_memory [lindex $found(fakeregfile_64x64) 0] $x [expr {$core_h - $mask_h - $gap}] MY
