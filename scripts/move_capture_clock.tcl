# Bad clock input: one capture flop off its leaf buffer

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Find the first capture flop of channel a
set flop ""
foreach inst [$block getInsts] {
  if {[string match "u_rd_channel_a.capture_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "move_capture_clock: no capture flop of channel a"
  exit 1
}

# Hang its clock straight on the rclk_a pin net, ahead of the pin buffer and the leaf
set clock_pin [$flop findITerm CLK]
set leaf [[$clock_pin getNet] getName]
set pin_net [[$block findBTerm rclk_a] getNet]
$clock_pin disconnect
$clock_pin connect $pin_net
puts "move_capture_clock: [$flop getName] moved from $leaf to [$pin_net getName]"
write_db $::env(BAD_DB)
