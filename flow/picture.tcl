# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, memories and the M8 and M9 mesh, without the lower layers, or the given layers hidden
set hidden {}
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
  set hidden_layers $::env(PICTURE_HIDE)
}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
puts "picture: $::env(PICTURE)"
