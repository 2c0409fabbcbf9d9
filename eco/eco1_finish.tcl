# ECO 1: fill and the final design

source flow/setup.tcl
set out $::env(ECO_OUT)
read_db $out/timing.odb
set block [ord::get_db_block]

# Fill the rows again, as the flow does
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count the design
set cells 0
set fill 0
foreach inst [$block getInsts] {
  incr cells
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "eco1_finish: $cells cells, $fill of them fill"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/final.v
puts "eco1_finish: done"
