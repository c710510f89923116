# Branch balancing below the trunk
#
# With the tree built net by net, the branches below the four first-row gates
# and the side branch end at different depths, since the partial unit spans the
# die while the front end sits near the centre. We delay the early branches at
# their inputs, a buffer at a time, while one more buffer keeps a branch's mean
# register arrival at the slow corner within CROAKER_BALANCE_PS above the latest
# branch as built. A buffer adds about 25 ps, and each branch's own last step is
# taken as its next. On full-4's placement with the tree of e4d2e36, a branch
# 14.1 ps early took one more and ended 11.4 ps after the latest, which then set
# the insertion delay. What is left early here is taken up by the leaf balance
# below, in finer steps. The delay buffers stand on the trunk beside the
# first-row gates.

# Register clock pins below a net, through buffers and gates. The tree builder's
# dummy loads are buffers that drive nothing.
proc branch_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Mean of the latest arrivals over the corners, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Puts a buffer in front of an input pin, on the pin's net
proc delay_input {iterm master index} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name [string map {/ _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master "${name}_delay$index"]
  set below [odb::dbNet_create $block "${name}_delayed$index"]
  $below setSigType CLOCK
  $iterm disconnect
  $iterm connect $below
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr {$y + 2 * [[$inst getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CROAKER_DELAY_BUFFER)]
set branches {}
foreach gate {u_gate_loader u_gate_front u_gate_array u_gate_partial} {
  set inst [$block findInst $gate/u_icg]
  dict set branches $gate [list [$inst findITerm CLK] [branch_registers [[$inst findITerm GCLK] getNet]]]
}
set side [$block findInst core_clk_side_buffer]
dict set branches side [list [$side findITerm A] [branch_registers [[$side findITerm Y] getNet]]]

set added 0
set step {}
dict for {branch facts} $branches {
  dict set step $branch 25.0
}
set previous {}
for {set round 1} {$round <= 12} {incr round} {
  set means {}
  dict for {branch facts} $branches {
    dict set means $branch [mean_arrival [lindex $facts 1]]
  }
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set summary {}
  dict for {branch mean} $means {
    lappend summary [format "%s %.1f" $branch $mean]
  }
  utl::info FLW 990 "balance round $round, mean register arrival: [join $summary {, }] ps"
  set inserted 0
  dict for {branch mean} $means {
    if {[dict exists $previous $branch] && $mean - [dict get $previous $branch] > 1.0} {
      dict set step $branch [expr {$mean - [dict get $previous $branch]}]
    }
    if {$mean + [dict get $step $branch] <= $latest + $::env(CROAKER_BALANCE_PS)} {
      delay_input [lindex [dict get $branches $branch] 0] $delay_master $added
      incr added
      incr inserted
    }
  }
  set previous $means
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 991 "$added delay buffers put in front of early branches"

# Leaf balancing
#
# Inside a branch, the tree builder's last buffers reach some leaf drivers over
# 60 to 75 um of wire while others stand beside them, so the leaf drivers of one
# branch differed by up to 57 ps at the tree step of full-2 (array branch, leaf
# means 345 to 402 ps), and the leaf drivers of the whole clock by 72 ps. Each
# leaf driver is timed by the mean arrival of its registers at the slow corner.
# A target is taken once, at a high percentile of a clock's leaf means, and a
# leaf driver more than the window ahead of it is slowed one step a round:
# first by a slower master of the same footprint or a smaller one, which adds
# no cell, and at the end of its ladder by a delay buffer in front of it. A
# step that takes a leaf past the target by more than half the window is taken
# back, and that leaf is left as it is. Chasing the latest leaf instead, with
# stronger tree buffers above it, moved the latest out by 45 ps in eight rounds.
# A slower master also sharpens its registers' clock edge less: in full-14 one
# gate slowed to ICGx2_ASAP7_75t_L, with 13 registers over 19 um, gave them a
# 67.9 ps edge at the typical corner (100.7 ps at the slow one), over the
# specification's 60 ps, and sign-off's clocks check failed. So a step is also
# taken back, and the leaf left as it is, where the slowest edge at its
# registers passes CROAKER_LEAF_SLEW_PS at the slow corner. The routed block's
# edges there were 1.30 to 1.49 times those at the typical corner.
set leaf_window_ps 20
set leaf_percentile 0.9
set leaf_rounds 6
set leaf_slew_ps $::env(CROAKER_LEAF_SLEW_PS)

# Slowest edge at the pins over the corners, in ps
proc max_slew {pins} {
  set slowest 0.0
  foreach pin $pins {
    set slowest [expr {max($slowest, [get_property [get_pins $pin] slew_max])}]
  }
  return $slowest
}

# Masters from fastest to slowest
set leaf_ladders [list \
  [list BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L] \
  [list ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L]]

proc ladder_next {ladders master} {
  foreach ladder $ladders {
    set at [lsearch -exact $ladder $master]
    if {$at >= 0 && $at + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$at + 1}]]
    }
  }
  return ""
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port at the root of a clock cell's input
proc clock_port {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[clock_input $inst] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      return ""
    }
  }
  return ""
}

# Leaf drivers: cells whose output drives register clock pins, with those pins
proc leaf_drivers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Spare flops are dont_touch, with their clock tied
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$clock getNet]]
    if {$driver ne ""} {
      dict lappend leaves [$driver getName] "[$inst getName]/CLK"
    }
  }
  return $leaves
}

# Takes a delay buffer out again
proc remove_delay {iterm buffer} {
  set above [[$buffer findITerm A] getNet]
  set below [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $iterm connect $above
}

set leaves [leaf_drivers]
set leaf_clock {}
dict for {name pins} $leaves {
  dict set leaf_clock $name [clock_port [$block findInst $name]]
}
set targets {}
set frozen {}
set last_step {}
set slowed 0
set delayed 0
set undone 0
set undone_for_slew 0
for {set round 1} {$round <= $leaf_rounds + 1} {incr round} {
  set means {}
  set by_clock {}
  dict for {name pins} $leaves {
    set mean [mean_arrival $pins]
    dict set means $name $mean
    dict lappend by_clock [dict get $leaf_clock $name] $mean
  }
  set summary {}
  dict for {clock values} $by_clock {
    set values [lsort -real $values]
    if {$round == 1} {
      dict set targets $clock [lindex $values [expr {int($leaf_percentile * ([llength $values] - 1))}]]
    }
    lappend summary [format "%s %.1f to %.1f, target %.1f" $clock [lindex $values 0] [lindex $values end] [dict get $targets $clock]]
  }
  utl::info FLW 959 "leaf round $round, leaf driver means: [join $summary {; }] ps"

  # Steps that overshot are taken back
  set changes 0
  dict for {name step} $last_step {
    set target [dict get $targets [dict get $leaf_clock $name]]
    set too_slow [expr {[max_slew [dict get $leaves $name]] > $leaf_slew_ps}]
    if {[dict get $means $name] <= $target + $leaf_window_ps / 2.0 && !$too_slow} {
      continue
    }
    if {$too_slow} {
      incr undone_for_slew
    }
    set inst [$block findInst $name]
    lassign $step kind value
    if {$kind eq "master"} {
      $inst swapMaster [[ord::get_db] findMaster $value]
      incr slowed -1
    } else {
      remove_delay [clock_input $inst] $value
      incr delayed -1
    }
    dict set frozen $name 1
    incr undone
    incr changes
  }
  set last_step {}
  if {$round > $leaf_rounds} {
    break
  }

  dict for {name mean} $means {
    set target [dict get $targets [dict get $leaf_clock $name]]
    if {[dict exists $frozen $name] || $target - $mean <= $leaf_window_ps} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set slower [ladder_next $leaf_ladders $master]
    if {$slower ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $slower]
      dict set last_step $name [list master $master]
      incr slowed
    } else {
      set buffer [delay_input [clock_input $inst] $delay_master $added]
      dict set last_step $name [list delay $buffer]
      incr added
      incr delayed
    }
    incr changes
  }
  if {!$changes} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 964 "leaf balance: $slowed leaf drivers on a slower master, $delayed delay buffers in front of leaf drivers, $undone steps taken back"
set edges {}
dict for {name pins} $leaves {
  lappend edges [max_slew $pins]
}
utl::info FLW 1033 [format "leaf balance: %d steps taken back for a register clock edge over %.0f ps at the slow corner; slowest edge now %.1f ps" \
  $undone_for_slew $leaf_slew_ps [tcl::mathfunc::max {*}$edges]]
