# ECO 2: metal-only edit of the CTRL refusal

source flow/setup.tcl
set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out
read_def $start/final.def
set block [ord::get_db_block]

proc fail {text} {
  puts "eco2_edit: FAIL $text"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

# Registers that a pin reaches through gates
proc cone_registers {iterm depth} {
  set registers {}
  set frontier [list [$iterm getInst]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set cell [$load getInst]
        set name [$cell getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[is_register $cell]} {
          lappend registers $name
        } else {
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# Read the anchor: the net that is 1 while the flush is idle
set anchor_file $out/anchors/flush_idle.txt
set idle_name ""
set file [open $anchor_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^find_nets: inverse (\S+) driven by} $line -> name]} {
    if {$idle_name ne ""} {
      fail "more than one net is the inverse of flush_busy"
    }
    set idle_name $name
  }
}
close $file
if {$idle_name eq ""} {
  fail "no net is the inverse of flush_busy"
}
set idle_net [$block findNet $idle_name]
if {$idle_net eq "NULL"} {
  fail "net $idle_name is not in the design"
}
puts "eco2_edit: flush idle net $idle_name driven by [[driver $idle_net] getName]"

# Find the load of the idle net that feeds the register bank's write refusal
set refusal_pins {}
foreach iterm [$idle_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set registers [cone_registers $iterm 10]
  set outside [lsearch -all -inline -not -glob $registers {u_regs.*}]
  if {[lsearch -glob $registers {u_regs.bank_err*}] >= 0} {
    if {[llength $outside] > 0} {
      fail "the refusal load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] also reaches [lindex $outside 0]"
    }
    lappend refusal_pins $iterm
  }
  puts "eco2_edit: idle load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches [llength $registers] registers"
}
if {[llength $refusal_pins] != 1} {
  fail "[llength $refusal_pins] loads of the idle net reach u_regs.bank_err"
}
set refusal_pin [lindex $refusal_pins 0]
set refusal_inst [$refusal_pin getInst]
set refusal_mterm [[$refusal_pin getMTerm] getName]
puts "eco2_edit: refusal pin [$refusal_inst getName]/$refusal_mterm ([[$refusal_inst getMaster] getName])"

# Follow each seq_idle input through its buffers to the inverter that gives its complement
proc inverted_port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set inverters {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match INV* [$master getName]]} {
        lappend inverters [$iterm getInst]
      } elseif {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $inverters] == 1} {
      return [output_net [lindex $inverters 0]]
    }
    if {[llength $inverters] > 1 || [llength $buffers] != 1} {
      fail "$port: [llength $inverters] inverters and [llength $buffers] buffers on net [$net getName]"
    }
    set net [output_net [lindex $buffers 0]]
  }
  fail "$port: no inverter within 8 buffers"
}
set seq_a_low [inverted_port_net seq_a_idle]
set seq_b_low [inverted_port_net seq_b_idle]
puts "eco2_edit: complement of seq_a_idle is [$seq_a_low getName] from [[driver $seq_a_low] getName]"
puts "eco2_edit: complement of seq_b_idle is [$seq_b_low getName] from [[driver $seq_b_low] getName]"

# Free spares: every data input on a tie-low net; a gate's output open, a flop's output in its scan chain
proc free_spares {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set sequential [[$inst getMaster] isSequential]
    set tie ""
    set free 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {!$sequential && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      } elseif {[$iterm isInputSignal] && (!$sequential || $pin eq "D")} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match TIELO* [[[driver $net] getMaster] getName]]} {
          set free 0
        } else {
          set tie $net
        }
      }
    }
    if {$free} {
      lappend found [list $inst $tie]
    }
  }
  return $found
}

# Choose an OR2, a scan flop and an AND2 of one cluster, nearest the pins that they join
set seq_a_driver [driver $seq_a_low]
set seq_b_driver [driver $seq_b_low]
set idle_driver [driver $idle_net]
set best ""
foreach or [free_spares OR2x2_ASAP7_75t_R] {
  lassign $or or_inst tie
  foreach flop [free_spares SDFHx1_ASAP7_75t_R] {
    lassign $flop flop_inst flop_tie
    if {$flop_tie ne $tie} {
      continue
    }
    foreach and [free_spares AND2x2_ASAP7_75t_R] {
      lassign $and and_inst and_tie
      if {$and_tie ne $tie} {
        continue
      }
      set cost [expr {[distance $or_inst $seq_a_driver] + [distance $or_inst $seq_b_driver] + [distance $or_inst $flop_inst]
                      + [distance $flop_inst $and_inst] + [distance $and_inst $idle_driver] + [distance $and_inst $refusal_inst]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $or_inst $flop_inst $and_inst $tie]
      }
    }
  }
}
if {$best eq ""} {
  fail "no free OR2x2, SDFHx1 and AND2x2 share a cluster"
}
lassign $best cost or_inst flop_inst and_inst tie_net
set chain_net [[$flop_inst findITerm QN] getNet]
if {$chain_net eq "NULL"} {
  fail "spare flop [$flop_inst getName] has no scan chain net on QN"
}
set dbu [$block getDbUnitsPerMicron]
puts "eco2_edit: spares [$or_inst getName], [$flop_inst getName] and [$and_inst getName], tie net [$tie_net getName],\
  [format %.1f [expr {double($cost) / $dbu}]] um of pin distance"
foreach inst [list $or_inst $flop_inst $and_inst $seq_a_driver $seq_b_driver $idle_driver $refusal_inst] {
  lassign [centre $inst] x y
  puts "eco2_edit: at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um: [$inst getName] ([[$inst getMaster] getName])"
}

# Take the wires off every net whose pins change
set touched [list $idle_net $seq_a_low $seq_b_low $tie_net $chain_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A sequencer busy: OR2 of the idle inputs' complements, sampled by the spare flop
set seq_busy [odb::dbNet_create $block eco2_seq_busy]
[$or_inst findITerm A] disconnect
[$or_inst findITerm A] connect $seq_a_low
[$or_inst findITerm B] disconnect
[$or_inst findITerm B] connect $seq_b_low
[$or_inst findITerm Y] connect $seq_busy
[$flop_inst findITerm D] disconnect
[$flop_inst findITerm D] connect $seq_busy

# Flush idle and no sequencer busy a cycle earlier: AND2 of the idle net and the flop's QN, which keeps its scan
# chain load, into the refusal pin in place of the flush idle net
set refusal_idle [odb::dbNet_create $block eco2_refusal_idle]
[$and_inst findITerm A] disconnect
[$and_inst findITerm A] connect $idle_net
[$and_inst findITerm B] disconnect
[$and_inst findITerm B] connect $chain_net
[$and_inst findITerm Y] connect $refusal_idle
$refusal_pin disconnect
$refusal_pin connect $refusal_idle
lappend touched $seq_busy $refusal_idle

# Write the edit and the lists that the later stages read
set file [open $out/touched_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
set file [open $out/spares_used.txt w]
foreach inst [list $or_inst $flop_inst $and_inst] {
  lassign [centre $inst] x y
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[format %.3f [expr {double($x) / $dbu}]]\t[format %.3f [expr {double($y) / $dbu}]]"
}
close $file
foreach net $touched {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  puts "eco2_edit: net [$net getName]: [llength $pins] pins"
}
write_def $out/edit.def
puts "eco2_edit: [llength $touched] nets touched"
puts "eco2_edit: done"
