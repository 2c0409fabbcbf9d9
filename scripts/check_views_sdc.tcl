# Hand-off constraints check

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "check_views_sdc: FAIL $message"
  exit 1
}

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_views_sdc: pass $text"
  } else {
    puts "check_views_sdc: FAIL $text"
    incr failures
  }
}

# Take the options
set mode [option MODE func]
set views [option VIEWS_DIR build/flow/views]
set sdc [file join $views ibecc_$mode.sdc]
set netlist [file join $views ibecc.v]
foreach file [list $sdc $netlist] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Read the kit's cells and memories at SS, each release named by its date
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Link the hand-off netlist in a session of its own
puts "check_views_sdc: reading $netlist"
read_verilog $netlist
if {[catch {link_design ibecc} message]} {
  stop "$netlist does not link: $message"
}
set unknown [lmap cell [get_cells *] {expr {[$cell liberty_cell] eq "NULL" ? [get_full_name $cell] : [continue]}}]
check [expr {[llength $unknown] == 0}] \
  "[llength [get_cells *]] instances linked to timing models[expr {[llength $unknown] ? ", [llength $unknown] without one, first [lindex $unknown 0]" : ""}]"

# Read the constraints as an integrator's timer does
puts "check_views_sdc: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc does not read: $message"
}
check [expr {[llength [all_clocks]] == 6}] "$mode constraints define [llength [all_clocks]] clocks of 6"

# Look up every object that the constraints name
set stream [open $sdc]
set text [read $stream]
close $stream
set queries [regexp -all -inline {\[get_(\w+)\s+(?:-\w+\s+)*\{([^\}]*)\}\]} $text]
set bare [regexp -all -inline {\[get_\w+\s+[^\{\]]*\]} $text]
check [expr {[llength $bare] == 0}] "every object query of $sdc is a braced list[expr {[llength $bare] ? ", not [lindex $bare 0]" : ""}]"
set named 0
set missing {}
foreach {-> kind names} $queries {
  if {$kind ni {ports pins cells nets clocks lib_cells}} {
    stop "$sdc queries get_$kind"
  }
  foreach object $names {
    incr named
    if {[llength [get_$kind -quiet $object]] != 1} {
      lappend missing "$kind $object"
    }
  }
}
foreach {-> cell} [regexp -all -inline -- {-lib_cell\s+(\S+)} $text] {
  incr named
  if {![llength [get_lib_cells -quiet */$cell]]} {
    lappend missing "lib_cell $cell"
  }
}
check [expr {$named > 0 && [llength $missing] == 0}] \
  "[expr {$named - [llength $missing]}] of $named objects named in $sdc exist[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"

# Read both timing views in the same timer, and match their pins to the netlist's ports
if {$mode eq "func"} {
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  foreach corner {slow fast} {
    set lib [file join $views ibecc_$corner.lib]
    if {[catch {read_liberty $lib} message]} {
      stop "$lib does not read: $message"
    }
    set cell [get_lib_cells -quiet ibecc_$corner/ibecc]
    set pins {}
    foreach pin [get_lib_pins -quiet ibecc_$corner/ibecc/*] {
      set bits [get_lib_pins -quiet "ibecc_$corner/ibecc/[get_name $pin]\[*\]"]
      lappend pins {*}[lmap bit [expr {[llength $bits] ? $bits : $pin}] {get_name $bit}]
    }
    set extra [lmap pin $pins {expr {$pin in $ports || $pin in {VDD VSS} ? [continue] : $pin}}]
    set absent [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    check [expr {[llength $cell] == 1 && [llength $extra] == 0 && [llength $absent] == 0}] \
      "$lib holds cell ibecc with the netlist's [llength $ports] ports[expr {[llength $absent] ? ", lacking [lrange $absent 0 4]" : ""}][expr {[llength $extra] ? ", adding [lrange $extra 0 4]" : ""}]"
  }
}

if {$failures} {
  puts "check_views_sdc: FAIL, $failures checks failed in $mode"
  exit 1
}
puts "check_views_sdc: PASS in $mode"
