# ASAP7 views for the layout steps

set platform $::env(FLOW_HOME)/platforms/asap7
set memory_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}

# Router hooks
source tools/layout_hooks.tcl

# Pin the thread count so runs repeat
set_thread_count 8

# Read the technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}

# Read the slow corner, where setup is judged, and the fast one where CORNERS asks for it
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
    read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib*]
  }
  foreach memory $memory_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$memory.lib
  }
}

# Leave the test inputs free in the layout steps, so that shift paths get hold repair and the test_mode
# tree gets slew repair; the sign-off modes hold both by case analysis
set ::test_inputs_free 1

# Bar DFFHQx4 and DFFLQx4, which have no scan twin, and the smallest cells, which crowd the pins
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep clocked cells off SLVT
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
