# ibecc floorplan

source flow/setup.tcl
set out $::env(FLOW_OUT)
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design ibecc
read_sdc constraints/ibecc_func.sdc
source $platform/setRC.tcl

# Sum the synthesized area, with the growth of the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} [$master getName] -> edge drive vt]} {
    set scan [$db findMaster SDF${edge}x${drive}_$vt]
    set scan_area [expr {$scan_area + double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu - $area}]
  }
}
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# Size the core for 56% at the end. The growth covers port buffers, repair, the trees, hold buffers and taps:
# from synthesis with scan to the routed design it was 8.2% to 8.3% in the run11 trials with the release 1.1
# RTL, hold cells only on the routed wires and scan chains ordered by clock branch (25,033 to 27,117 um2)
set utilization 0.56
set growth 1.0855
set core_area [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $utilization}]

# Shape a 3:2 die, long edge south, around a core of whole rows and sites
set row 0.27
set margin 2.16
set core_height [expr {(-$margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set rows [expr {int(round($core_height / $row))}]
set core_height [expr {$rows * $row}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {0.216 * round(1.5 * $die_height / 0.216)}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]

# Hold the die to the outline fixed at RTL freeze
set die_limit 63700.0
if {$die_width * $die_height > $die_limit} {
  puts [format "floorplan: FAIL, die area %.0f um2 over the fixed outline's %.0f um2" [expr {$die_width * $die_height}] $die_limit]
  exit 1
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M7, under the M8 and M9 supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# Place memories, taps, grid and pins
source flow/macros.tcl
puts "floorplan: taps"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
source flow/pdn.tcl
source flow/pins.tcl

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Save the floorplan
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/floorplan.v
puts "floorplan: done"
