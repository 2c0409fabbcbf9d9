# Bad clock input: one capture flop off its leaf buffer

read_db $::env(CLOCK_DESIGN)
set block [ord::get_db_block]

# Follow phy_a_rdata[0] through its input buffer to its capture flop, in lane a0
set flop ""
set net [[$block findBTerm {phy_a_rdata[0]}] getNet]
for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set load [lindex $loads 0]
  if {[$load findITerm CLK] ne "NULL"} {
    set flop $load
  } else {
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
if {$flop eq ""} {
  puts "move_capture_clock: no capture flop found behind phy_a_rdata\[0\]"
  exit 1
}

# Hang its clock straight on the rclk_a pin net, ahead of the pin buffer and the leaf. The routed
# wires stay as they were, so the moved connection has no extracted parasitics.
set clock_pin [$flop findITerm CLK]
set leaf [[$clock_pin getNet] getName]
set pin_net [[$block findBTerm rclk_a] getNet]
$clock_pin disconnect
$clock_pin connect $pin_net
puts "move_capture_clock: [$flop getName] moved from $leaf to [$pin_net getName]"
write_db $::env(BAD_DESIGN)
