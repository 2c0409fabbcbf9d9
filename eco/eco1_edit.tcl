# ECO 1: gate-level edit of the lookup's source select

source flow/setup.tcl
set out $::env(ECO_OUT)
read_db $out/read.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $out/scan_chains.tsv

# Nets that the anchor search found for a role, with the given polarity
proc anchor_nets {role polarity} {
  global out block
  set nets {}
  set file [open $out/anchors/$role.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^find_nets: (equal|inverse) (\S+) driven by} $line -> found name] && $found eq $polarity} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco1_edit: FAIL anchor net $name of $role is not in the design"
        exit 1
      }
      lappend nets $net
    }
  }
  close $file
  return $nets
}

# The one register whose name starts with the given text
proc register {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "eco1_edit: FAIL [llength $found] registers named $prefix*"
    exit 1
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Centre of a list of instances, in database units
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The net among several that lies nearest a point, by its driver
proc nearest_net {nets point} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Registers of the lookup that the edit reads
set select_valid [register {u_issue.u_lookup.select_valid_q}]
set select_source_0 [register {u_issue.u_lookup.select_source_q\[0\]}]
set select_source_1 [register {u_issue.u_lookup.select_source_q\[1\]}]
set last_source_0 [register {u_issue.u_lookup.last_source_q\[0\]}]
set last_source_1 [register {u_issue.u_lookup.last_source_q\[1\]}]
set select_valid_n [pin_net $select_valid QN]
set select_source_0_n [pin_net $select_source_0 QN]
set select_source_1_n [pin_net $select_source_1 QN]
set last_source_0_n [pin_net $last_source_0 QN]
set last_source_1_n [pin_net $last_source_1 QN]

# Source queue flags and the reset, found by function
set ready_valid [anchor_nets ready_valid equal]
if {[llength $ready_valid] != 1 || [llength [anchor_nets ready_valid inverse]] != 0} {
  puts "eco1_edit: FAIL ready_valid must be one net of its own polarity"
  exit 1
}
set ready_valid [lindex $ready_valid 0]
set site [centre [list $select_valid $select_source_0 $select_source_1 $last_source_0 $last_source_1]]
set read_valid [nearest_net [anchor_nets read_valid equal] $site]
set old_valid [nearest_net [anchor_nets old_valid equal] $site]
set reset [nearest_net [anchor_nets reset equal] $site]
puts "eco1_edit: ready_valid [$ready_valid getName], read_valid [$read_valid getName],\
  old_valid [$old_valid getName], reset [$reset getName]"

# Every net that the edit creates or whose pins it changes
set touched {}
proc touch {net} {
  global touched
  if {[lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}

# New nets by name
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# Add a cell with its pins on the given nets
set added {}
proc add_cell {name master connections} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    puts "eco1_edit: FAIL could not create $name of $master"
    exit 1
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
  return $inst
}

# Nets of the edit
set walk [new_net eco1_walk]
set update [new_net eco1_update]
set update_n [new_net eco1_update_n]
set source_0 [new_net eco1_source_0]
set ready_source [new_net eco1_ready_source]
set ready_source_n [new_net eco1_ready_source_n]
set run_full [new_net eco1_run_full]
set run_0 [new_net eco1_run_0]
set run_1 [new_net eco1_run_1]
set run_0_n [new_net eco1_run_0_n]
set run_1_n [new_net eco1_run_1_n]
set step_0 [new_net eco1_step_0]
set step_1 [new_net eco1_step_1]
set count_0 [new_net eco1_count_0]
set count_1 [new_net eco1_count_1]
set next_0_n [new_net eco1_next_0_n]
set next_1_n [new_net eco1_next_1_n]
set data_0 [new_net eco1_data_0]
set data_1 [new_net eco1_data_1]
set turn [new_net eco1_turn]
set turn_n [new_net eco1_turn_n]
set turn_take [new_net eco1_turn_take]
set turn_take_n [new_net eco1_turn_take_n]
set turn_next_n [new_net eco1_turn_next_n]
set turn_data [new_net eco1_turn_data]
set writes_out_n [new_net eco1_writes_out_n]
set ready_open [new_net eco1_ready_open]
set rotate_n [new_net eco1_rotate_n]
set rotate [new_net eco1_rotate]
set hold_rotation [new_net eco1_hold_rotation]
set last_data_0 [new_net eco1_last_data_0]
set last_data_1 [new_net eco1_last_data_1]

# Decision seen one cycle later: a lookup that was not the walker's, and whether it was a write
add_cell eco1_walk_g NOR2x1_ASAP7_75t_R [list A $select_source_0_n B $select_source_1_n Y $walk]
add_cell eco1_update_g NOR2x1_ASAP7_75t_R [list A $select_valid_n B $walk Y $update]
add_cell eco1_update_n_g OR2x2_ASAP7_75t_R [list A $select_valid_n B $walk Y $update_n]
add_cell eco1_source_0_g INVx1_ASAP7_75t_R [list A $select_source_0_n Y $source_0]
add_cell eco1_ready_source_g NOR2x1_ASAP7_75t_R [list A $select_source_1_n B $source_0 Y $ready_source]
add_cell eco1_ready_source_n_g OR2x2_ASAP7_75t_R [list A $select_source_1_n B $source_0 Y $ready_source_n]

# Count the write lookups in a row up to three, and clear the count on any other lookup
add_cell eco1_run_full_g NOR2x1_ASAP7_75t_R [list A $run_0_n B $run_1_n Y $run_full]
add_cell eco1_run_0_g INVx1_ASAP7_75t_R [list A $run_0_n Y $run_0]
add_cell eco1_run_1_g INVx1_ASAP7_75t_R [list A $run_1_n Y $run_1]
add_cell eco1_step_0_g OR2x2_ASAP7_75t_R [list A $run_0_n B $run_1 Y $step_0]
add_cell eco1_step_1_g NAND2x1_ASAP7_75t_R [list A $run_0_n B $run_1_n Y $step_1]
add_cell eco1_count_0_g AND2x2_ASAP7_75t_R [list A $ready_source B $step_0 Y $count_0]
add_cell eco1_count_1_g AND2x2_ASAP7_75t_R [list A $ready_source B $step_1 Y $count_1]
add_cell eco1_next_0_g AOI22x1_ASAP7_75t_R [list A1 $update A2 $count_0 B1 $update_n B2 $run_0 Y $next_0_n]
add_cell eco1_next_1_g AOI22x1_ASAP7_75t_R [list A1 $update A2 $count_1 B1 $update_n B2 $run_1 Y $next_1_n]
add_cell eco1_data_0_g NOR2x1_ASAP7_75t_R [list A $reset B $next_0_n Y $data_0]
add_cell eco1_data_1_g NOR2x1_ASAP7_75t_R [list A $reset B $next_1_n Y $data_1]

# Note whether the read or the old-line read took a decision that the writes sat out
add_cell eco1_turn_g INVx1_ASAP7_75t_R [list A $turn_n Y $turn]
add_cell eco1_turn_take_g AND3x1_ASAP7_75t_R [list A $update B $run_full C $ready_source_n Y $turn_take]
add_cell eco1_turn_take_n_g INVx1_ASAP7_75t_R [list A $turn_take Y $turn_take_n]
add_cell eco1_turn_next_g AOI22x1_ASAP7_75t_R [list A1 $turn_take A2 $source_0 B1 $turn_take_n B2 $turn Y $turn_next_n]
add_cell eco1_turn_data_g NOR2x1_ASAP7_75t_R [list A $reset B $turn_next_n Y $turn_data]

# Writes sit out a decision after three in a row while a read or old-line read waits. The queue flags arrive
# late, so they pass two gates only.
add_cell eco1_writes_out_n_g OAI21x1_ASAP7_75t_R [list A1 $read_valid A2 $old_valid B $run_full Y $writes_out_n]
add_cell eco1_ready_open_g AND2x4_ASAP7_75t_R [list A $ready_valid B $writes_out_n Y $ready_open]

# A write lookup that leaves the count full sets last_source_q to the turn, {0, read_turn_q}, in the cycle after
# the decision, in which no decision can be made; the reset keeps its own value
set last_data_old_0 [pin_net $last_source_0 D]
set last_data_old_1 [pin_net $last_source_1 D]
add_cell eco1_rotate_n_g NAND3x1_ASAP7_75t_R [list A $update B $ready_source C $run_1 Y $rotate_n]
add_cell eco1_rotate_g NOR2x1_ASAP7_75t_R [list A $rotate_n B $reset Y $rotate]
add_cell eco1_hold_rotation_g OR2x2_ASAP7_75t_R [list A $rotate_n B $reset Y $hold_rotation]
add_cell eco1_last_data_1_g AND2x2_ASAP7_75t_R [list A $last_data_old_1 B $hold_rotation Y $last_data_1]
add_cell eco1_last_data_0_g AO22x1_ASAP7_75t_R [list A1 $rotate A2 $turn B1 $hold_rotation B2 $last_data_old_0 Y $last_data_0]
foreach {flop data} [list $last_source_0 $last_data_0 $last_source_1 $last_data_1] {
  set iterm [$flop findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $data
}

# A load on the scan path: a scan input, or a buffer that leads only to scan inputs
proc on_scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![on_scan_path $load]} {
      return 0
    }
  }
  return 1
}

# Scan inputs reached from a net through buffers
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_inputs $output]
      }
    }
  }
  return $found
}

# Hand the select logic the new flag. The new gate that reads the old net keeps it.
set keep [list eco1_ready_open_g]
proc move_select_loads {from to} {
  global keep
  set moved 0
  foreach iterm [$from getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![on_scan_path $iterm] && $name ni $keep} {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [llength [scan_inputs [$iterm getNet]]] > 0 &&
          [llength [scan_inputs [[[$iterm getInst] findITerm Y] getNet]]] > 0} {
        puts "eco1_edit: FAIL buffer $name carries both logic and the scan path of [$from getName]"
        exit 1
      }
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  touch $from
  return $moved
}
puts "eco1_edit: [move_select_loads $ready_valid $ready_open] loads of ready_valid moved"

# Registers, sequential or macro instances reached from an instance's outputs through logic
proc reached {inst} {
  set found {}
  set seen {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK"} {
          lappend found [$next getName]
        } elseif {[lsearch -exact $seen [$next getName]] < 0} {
          lappend seen [$next getName]
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The net of a role that no other net of the role drives through a gate, with its polarity
proc root_net {role} {
  set nets {}
  foreach polarity {equal inverse} {
    foreach net [anchor_nets $role $polarity] {
      lappend nets [list $net $polarity]
    }
  }
  set roots {}
  foreach entry $nets {
    set net [lindex $entry 0]
    set fed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [lsearch -index 0 $nets [$input getNet]] >= 0} {
            set fed 1
          }
        }
      }
    }
    if {!$fed} {
      lappend roots $entry
    }
  }
  if {[llength $roots] != 1} {
    puts "eco1_edit: FAIL $role has [llength $roots] root nets"
    exit 1
  }
  return [lindex $roots 0]
}

# A READ held for a check-word write keeps its data: while the record queue is empty and the head READ is held,
# the read FIFOs show empty to their pop logic, so the discard after the drain takes nothing
set drained [register {u_return.u_rd_align.drained}]
set queue_count_0 [register {u_return.u_rd_align.queue_count\[0\]}]
set queue_count_1 [register {u_return.u_rd_align.queue_count\[1\]}]
set valid_head_n [lindex [anchor_nets valid_head inverse] 0]
set hold_n [lindex [anchor_nets head_hold inverse] 0]
if {$valid_head_n eq "" || $hold_n eq ""} {
  puts "eco1_edit: FAIL no inverse net of the head's valid or hold"
  exit 1
}
set held_n [new_net eco1_held_n]
set queue_busy [new_net eco1_queue_busy]
set keep_data [new_net eco1_keep_data]
add_cell eco1_held_n_g OR2x2_ASAP7_75t_R [list A $valid_head_n B $hold_n Y $held_n]
add_cell eco1_queue_busy_g NAND2x1_ASAP7_75t_R [list A [pin_net $queue_count_0 QN] B [pin_net $queue_count_1 QN] Y $queue_busy]
add_cell eco1_keep_data_g NOR3x1_ASAP7_75t_R [list A [pin_net $drained QN] B $queue_busy C $held_n Y $keep_data]
foreach channel {a b} {
  set ready [register "u_rd_channel_$channel.u_sync_lane_ready.sync_stage2_q"]
  set ready_n [pin_net $ready QN]
  set closed [new_net eco1_lane_closed_$channel]
  set gate [add_cell eco1_lane_closed_${channel}_g OR2x2_ASAP7_75t_R [list A $ready_n B $keep_data Y $closed]]
  set moved 0
  foreach iterm [$ready_n getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $gate || [[$inst getMaster] isSequential]} {
      continue
    }
    set fifo_side 1
    foreach name [reached $inst] {
      if {![string match "u_rd_channel_$channel.lane_fifo*" $name] && ![string match "u_return.u_rd_align.drained*" $name] &&
          ![string match "u_return.u_rd_align.quiet_count*" $name]} {
        set fifo_side 0
      }
    }
    if {$fifo_side} {
      $iterm disconnect
      $iterm connect $closed
      incr moved
    }
  }
  touch $ready_n
  if {$moved != 2} {
    puts "eco1_edit: FAIL channel $channel has $moved FIFO empty gates on its lane-ready flag, not 2"
    exit 1
  }
  puts "eco1_edit: channel $channel, $moved FIFO empty gates take the closed lane flag"
}

# Write-back reads wait while any check word is ready to be written
set ready_n {}
set ready {}
for {set place 0} {$place < 4} {incr place} {
  lappend ready_n [lindex [anchor_nets slot_ready_$place inverse] 0]
  lappend ready [lindex [anchor_nets slot_ready_$place equal] 0]
}
if {"" in $ready_n || "" in $ready} {
  puts "eco1_edit: FAIL a check-word place lacks a ready net of either polarity"
  exit 1
}
set op_ready_n [new_net eco1_op_ready_n]
add_cell eco1_op_ready_n_g AND4x1_ASAP7_75t_R [list A [lindex $ready_n 0] B [lindex $ready_n 1] C [lindex $ready_n 2] \
  D [lindex $ready_n 3] Y $op_ready_n]
set op_ready ""
for {set macro 0} {$macro < 4} {incr macro} {
  lassign [root_net wb_read_valid_$macro] root polarity
  set gated [new_net eco1_wb_read_$macro]
  if {$polarity eq "equal"} {
    set gate [add_cell eco1_wb_read_${macro}_g AND2x2_ASAP7_75t_R [list A $root B $op_ready_n Y $gated]]
  } else {
    if {$op_ready eq ""} {
      set op_ready [new_net eco1_op_ready]
      add_cell eco1_op_ready_g OR4x1_ASAP7_75t_R [list A [lindex $ready 0] B [lindex $ready 1] C [lindex $ready 2] \
        D [lindex $ready 3] Y $op_ready]
    }
    set gate [add_cell eco1_wb_read_${macro}_g OR2x2_ASAP7_75t_R [list A $root B $op_ready Y $gated]]
  }
  set moved 0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      $iterm disconnect
      $iterm connect $gated
      incr moved
    }
  }
  touch $root

  # Gates that form the grant from the registers themselves, without the flag, read the gated done bit: those
  # that read fetch_done_q of this macro and reach its pending bit, and nothing but the fetch registers and the
  # cache data macros
  set done [register "u_issue.u_encode_path.fetch_done_q\\\[$macro\\\]"]
  set done_n [pin_net $done QN]
  set done_open_n ""
  set grants 0
  set root_driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_driver [$iterm getInst]
    }
  }
  foreach iterm [$done_n getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $root_driver || [[$inst getMaster] isSequential] || $inst in $added} {
      continue
    }
    set names [reached $inst]
    set pending 0
    set others 0
    foreach name $names {
      if {[string match "u_issue.u_encode_path.fetch_pending_q*" $name]} {
        set pending 1
      } elseif {![string match "u_issue.u_encode_path.fetch_done_q*" $name] &&
                ![string match "u_issue.u_cache_data.g_word*" $name]} {
        set others 1
      }
    }
    if {$pending && !$others} {
      if {$done_open_n eq ""} {
        set done_open_n [new_net eco1_done_open_n_$macro]
        add_cell eco1_done_open_n_${macro}_g AND2x2_ASAP7_75t_R [list A $done_n B $op_ready_n Y $done_open_n]
      }
      $iterm disconnect
      $iterm connect $done_open_n
      incr grants
    }
  }
  touch $done_n
  puts "eco1_edit: macro $macro, $moved loads of the write-back read ([$root getName], $polarity) gated,\
    $grants grant gates read the gated done bit"
}

# New registers, scan flops on the lookup's clock branch and scan enable
set clock [pin_net $select_valid CLK]
set scan_enable [pin_net $select_valid SE]
set flops {}
foreach {name data output} [list \
    {u_issue.u_lookup.write_run_q\[0\]$_DFFE_PP_} $data_0 $run_0_n \
    {u_issue.u_lookup.write_run_q\[1\]$_DFFE_PP_} $data_1 $run_1_n \
    {u_issue.u_lookup.read_turn_q$_DFFE_PP_} $turn_data $turn_n] {
  lappend flops [add_cell $name SDFHx1_ASAP7_75t_R [list CLK $clock D $data QN $output SE $scan_enable]]
}
touch $clock
touch $scan_enable

# Chain the new flops behind select_valid_q: its scan output feeds the first, the last feeds its old follower
set follower [scan_inputs [pin_net $select_valid QN]]
if {[llength $follower] != 1} {
  puts "eco1_edit: FAIL select_valid_q reaches [llength $follower] scan inputs"
  exit 1
}
set follower [lindex $follower 0]
set previous [$follower getNet]
$follower disconnect
foreach flop $flops {
  [$flop findITerm SI] connect $previous
  touch $previous
  set previous [pin_net $flop QN]
}
$follower connect $previous
touch $previous
puts "eco1_edit: [llength $flops] flops chained between select_valid_q and [[$follower getInst] getName]"

# Write the chain table with the new flops behind select_valid_q
set input [open $chains_in]
set output [open $chains_out w]
set shift 0
set anchor_chain ""
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  set fields [split $line "\t"]
  lassign $fields chain position domain instance
  if {$anchor_chain ne "" && $chain eq $anchor_chain} {
    set position [expr {$position + [llength $flops]}]
  }
  puts $output [join [list $chain $position $domain $instance] "\t"]
  if {[string match "u_issue.u_lookup.select_valid_q*" $instance]} {
    set anchor_chain $chain
    foreach flop $flops {
      incr position
      puts $output [join [list $chain $position $domain [$flop getName]] "\t"]
    }
  }
}
close $input
close $output
if {$anchor_chain eq ""} {
  puts "eco1_edit: FAIL select_valid_q is not in the chain table"
  exit 1
}

# Place the new cells beside the select registers, with every other cell locked
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ni $added} {
        lappend neighbours [$other getInst]
      }
    }
  }
  if {[llength $neighbours] == 0} {
    set neighbours [list $select_valid]
  }
  set target($inst) [centre $neighbours]
  $inst setLocation {*}$target($inst)
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $added {
  lassign [$inst getLocation] ix iy
  lassign $target($inst) x y
  set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $farthest} {
    set farthest $distance
  }
}
check_placement
puts "eco1_edit: [llength $added] cells added, each placed within [format %.1f $farthest] um of the cells it joins"

# Record what changed for the routing stage
set file [open $out/touched_nets.txt w]
puts $file [join [lsort $touched] "\n"]
close $file
set file [open $out/added_cells.txt w]
foreach inst $added {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
puts "eco1_edit: [llength $touched] nets touched"

write_db $out/edit.odb
puts "eco1_edit: done"
