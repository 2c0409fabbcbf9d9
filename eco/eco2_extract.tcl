# ECO 2: parasitics of the final design, extracted as the sign-off's timer reads them

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $out/final.def

# Give the cuts the platform's via resistances, in ohms, which the technology LEF leaves out
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "eco2_extract: $layer [expr {$kilohms * 1000.0}] ohms a cut"
  }
}
close $file

# Extract with the platform's rules and write one SPEF for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
puts "eco2_extract: done"
