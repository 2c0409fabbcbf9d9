# ibecc synthesis for an ECO, built like release 2.0's

# Write the operators' build choices with "report", or build them as a choices file says with "like"
lassign $argv netlist stages mode choices
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
puts "synthesis: [llength $sources] source files into $netlist"

# Pin the thread count so runs repeat
set_thread_count 8

# Read the slow corner cells, every threshold
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the memories last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Bar DFFHQx4, which has no scan twin, and scan flops until the swap
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep sequential cells off SLVT, so the clock trees see RVT or LVT only
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Keep every register of the text, so that equivalence can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the flop arrays of the text as registers, the return buffer being the largest
set_memory_limit 65536

# Read the design
read_rtl -top ibecc $sources

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff constraints/ibecc_func.sdc

# Leave the write lanes' window to layout. The forwarded clocks have no latency here, because their matched delay is
# sized at layout, and a window missed by far would relax the whole core clock. Output flops drive these pins directly.
set_false_path -to [get_ports {phy_a_w* phy_b_w*}]

# Build and write
if {$mode eq "like"} {
  synthesize -stages $stages -like $choices
} else {
  synthesize -stages $stages
  report_choices > $choices
}
report_results
report_cell_usage
write_netlist $netlist
puts "synthesis: done"
