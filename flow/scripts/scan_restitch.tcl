# Scan chains again, by leaf driver
#
# The chains are stitched by location after global placement, before the leaf
# drivers exist. In full-4, 6,045 of the 9,080 links then joined flops under
# different leaf drivers, and those links alone took 4,481 hold buffers: a link
# under one leaf driver keeps the whole clock path as common path (about 27 ps of
# pessimism removed), a link across two drivers about 17 ps on average. Each chain
# keeps its flops and its ports here, and only its order changes: the flops of one
# leaf driver follow each other, and the groups follow a serpentine over their
# centres.

set block [ord::get_db_block]

# The net that an output drives, followed through buffers to the SI pins on it.
# Buffers met on the way are listed, since they go once the links are cut.
proc scan_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend sinks $iterm
    } elseif {[string match BUF* $master] && ![string match scan_*_buffer* [$inst getName]]} {
      set below [[$inst findITerm Y] getNet]
      set found [scan_sinks $below buffers]
      if {[llength $found]} {
        lappend buffers $inst
        lappend sinks {*}$found
      }
    }
  }
  return $sinks
}

# Whether the scan_out buffer is reached from net, through buffers that repair
# may have put in front of it
proc reaches_scan_out {net out_buffer} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $out_buffer} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [reaches_scan_out [[$inst findITerm Y] getNet] $out_buffer]} {
      return 1
    }
  }
  return 0
}

# Buffers left driving nothing, from net upwards
proc remove_dangling_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

proc leaf_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 970 "[$inst getName] has no clock driver"
}

proc serpentine_by {entries band_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set band [expr {int($y / $band_width)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set links_before 0
set links_after 0
set removed 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  # Present order, from the scan_in buffer to the scan_out buffer
  set in_net ""
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set in_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set out_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$in_net eq "" || $out_buffer eq ""} {
    utl::error FLW 958 "scan chain $index has no port buffer at one end"
  }
  set buffers {}
  set flops {}
  set net $in_net
  while {1} {
    set sinks [scan_sinks $net buffers]
    if {[llength $sinks] != 1} {
      break
    }
    set flop [[lindex $sinks 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $sinks] > 1} {
    utl::error FLW 971 "scan chain $index branches after [llength $flops] flops"
  }
  if {![reaches_scan_out $net $out_buffer]} {
    utl::error FLW 972 "scan chain $index does not end at its scan_out buffer after [llength $flops] flops"
  }
  set previous_driver ""
  foreach flop $flops {
    set driver [leaf_driver $flop]
    if {$driver ne $previous_driver && $previous_driver ne ""} {
      incr links_before
    }
    set previous_driver $driver
  }

  # New order
  set groups {}
  foreach flop $flops {
    dict lappend groups [[leaf_driver $flop] getName] $flop
  }
  set centres {}
  dict for {driver members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend centres [list $driver [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach driver [serpentine_by $centres 20000] {
    set entries {}
    foreach flop [dict get $groups $driver] {
      lappend entries [list $flop {*}[$flop getLocation]]
    }
    lappend order {*}[serpentine_by $entries 2000]
  }
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [regexp {u_sync[^/]*/first} [[lindex $order $tail] getName]]} {
    set order [linsert [lreplace $order $tail $tail] 0 [lindex $order $tail]]
  }

  # Cut the links, then stitch in the new order. A buffer on a link goes once
  # nothing else hangs on it; the list runs from the flops upwards. The
  # scan_out buffer is taken off its net, never a buffer in front of it, since
  # such a buffer can also drive the last flop's own logic.
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set out_input [$out_buffer findITerm A]
  set old_out_net [$out_input getNet]
  $out_input disconnect
  incr removed [remove_dangling_buffers $old_out_net]
  foreach buffer $buffers {
    set below [[$buffer findITerm Y] getNet]
    if {[llength [$below getITerms]] > 1 || [llength [$below getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    incr removed
  }
  set previous $in_net
  set previous_driver ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set driver [leaf_driver $flop]
    if {$driver ne $previous_driver && $previous_driver ne ""} {
      incr links_after
    }
    set previous_driver $driver
  }
  $out_input connect $previous
  utl::info FLW 973 "scan chain $index: [llength $order] flops in [dict size $groups] leaf groups"
}
if {$index != 8} {
  utl::error FLW 974 "found $index scan chains, not 8"
}
utl::info FLW 975 "scan links across leaf drivers: $links_before before, $links_after after; $removed link buffers removed"
