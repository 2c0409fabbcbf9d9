# SLVT share check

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
puts "slvt_share: reading $def"
read_def $def
set block [ord::get_db_block]
set limit 0.32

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
  puts "slvt_share: FAIL, the DEF declares $declared components and [llength $insts] were read"
  exit 1
}

# Count standard cells by threshold. Taps, fill and decap cells are not logic, so they count
# on neither side, as in the flow's own cell report. Macros have no threshold.
array set count {R 0 L 0 SL 0}
set skipped 0
set unknown {}
foreach inst $insts {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  incr count($vt)
}
if {[llength $unknown]} {
  puts "slvt_share: FAIL, masters of no known threshold: [join [lrange [lsort -unique $unknown] 0 9] {, }]"
  exit 1
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cells in $def"
  exit 1
}
puts [format "slvt_share: %d cells, RVT %d, LVT %d, SLVT %d, with %d macros, taps and fill left out" \
  $total $count(R) $count(L) $count(SL) $skipped]

# Judge the share
set share [expr {double($count(SL)) / $total}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "slvt_share: %.1f%% of cells, limit %.0f%%, %s" [expr {100 * $share}] [expr {100 * $limit}] $verdict]
if {$verdict ne "pass"} {
  exit 1
}
