# Bad floorplan input: one read pin moved to the north edge

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Move phy_a_rdata[0] up to the top edge, keeping its x
set pin [lindex [[$block findBTerm {phy_a_rdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top
puts "move_pin: phy_a_rdata\[0\] moved to the north edge"
write_def $::env(BAD_DEF)
