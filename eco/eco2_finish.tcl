# ECO 2: the final design from the spliced DEF

source flow/setup.tcl
set out $::env(ECO_OUT)
read_def $out/final.def
set block [ord::get_db_block]

# Give the database the platform's layer and via resistances, as the flow's databases carry them, since a DEF holds
# none and the views' extraction and the reports read them
source $platform/setRC.tcl

# Count the design and its fill
set cells 0
set fill 0
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getName] in $fillers} {
    incr fill
  }
}
puts "eco2_finish: $cells cells, $fill of them fill"

# Every signal net with pins must have wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "eco2_finish: net [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts "eco2_finish: FAIL $unrouted nets without wires"
  exit 1
}
check_placement

write_db $out/final.odb
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/final.v
puts "eco2_finish: done"
