# ECO 2: route the changed nets with every other wire held

source flow/setup.tcl
set out $::env(ECO_OUT)
read_def $out/edit.def
set block [ord::get_db_block]

proc fail {text} {
  puts "eco2_route: FAIL $text"
  exit 1
}

# Read the changed nets
set file [open $out/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name is not in the design"
  }
  dict set touched $name 1
}
close $file

# Hold every other net: its wires become special wires of the same shapes, which the router keeps and routes
# round. The router moves regular wires of other nets where it finds that easier, and a FIXED wire does not stop it.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held, $shapes shapes"

# Route the changed nets on the layers of the flow
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route \
  -output_drc $out/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

# Count the router's violations
set violations 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "eco2_route: $violations violations"

# Report each changed net's wire length by layer
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no wire after routing"
  }
  set length($name) 0
  set layers {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  puts "eco2_route: net $name on [lsort [dict keys $layers]], [expr {[$wire getLength] / 1000.0}] um"
}
write_def $out/route_scratch.def
puts "eco2_route: done"
