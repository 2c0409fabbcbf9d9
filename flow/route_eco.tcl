# ibecc routing repair, fill and the final design

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_db $out/timing_eco.odb
set block [ord::get_db_block]

# Read the nets that the router left with violations
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Reroute those nets from their guides, a few rounds, while violations remain
set report $out/timing_eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets $report]
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "route_eco: FAIL net $name of the report is not in the design"
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $out/route_eco_drc_$round.rpt
  puts "route_eco: round $round, [llength $nets] nets rerouted"
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Count what is left
set violations 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "route_eco: $violations violations left"

# Fill the rows, which also carry the rails across the gaps
puts "route_eco: fill"
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Save the final design
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/final.v
puts "route_eco: done"
