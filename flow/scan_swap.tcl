# Scan flop swap

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# List the plain flops; the asynchronous-reset flops have no scan twin and stay unscanned
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_$vt]
  }
}
puts "scan_swap: [llength $flops] flops to swap"

# Rebuild each flop as its scan twin under the same name, with the enable on scan_en
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
}
global_connect
puts "scan_swap: done"
