# Eight scan chains by location: chain 0 on fabric_clk, chains 1 to 7 on core_clk

set block [ord::get_db_block]
set core_chains 7

# Clock of a net, traced back through buffers and clock gates to a port
proc clock_root {net} {
  global root_of
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        set mterm [$input getMTerm]
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {[$mterm getName] in {A CLK}} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set root_of($key) $root
  return $root
}

# Flops by domain, with their centres
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $root {
    fabric_clk { lappend fabric_flops $entry }
    core_clk { lappend core_flops $entry }
    default { utl::error FLW 920 "[$inst getName] is clocked from '$root', not a clock port" }
  }
}

# Serpentine order inside a strip: rows of about 10 um, alternating direction
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / 10000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains 1 to 7 are vertical strips of the core flops, of equal count
set chains [list [serpentine $fabric_flops]]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}

# A chain must not end on the first stage of a synchronizer, because that flop's
# output would then leave the block unsynchronized in capture.
proc is_sync_first {inst} {
  return [regexp {u_sync[^/]*/first} [$inst getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  return $bterm
}

# A port buffer from net 'from' to net 'to', on the core's edge nearest the port.
# Repair after placement sizes it like the others. The flow sources this script
# inside a procedure, so the name is global.
set ::croaker_port_buffer_master BUFx4_ASAP7_75t_L
proc port_buffer_at {bterm name from to} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::croaker_port_buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 924 "no port buffer master $::croaker_port_buffer_master"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    utl::error FLW 925 "port [$bterm getName] has no pin shape"
  }
  set box [lindex $boxes 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch
set index 0
foreach chain $chains {
  set insts [lmap entry $chain {lindex $entry 0}]
  if {![llength $insts]} {
    utl::error FLW 922 "scan chain $index is empty"
  }
  set tail [expr {[llength $insts] - 1}]
  while {$tail > 0 && [is_sync_first [lindex $insts $tail]]} {
    set insts [linsert [lreplace $insts $tail $tail] 0 [lindex $insts $tail]]
  }

  # scan_in, through its port buffer. Placement buffers only the ports that the
  # netlist uses, and the RTL leaves scan_in unread, so a port without a buffer
  # gets one here (full-2: scan_in[0], [3], [4] and [5] met flops directly).
  set in_bterm [port_net "scan_in\[$index\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_port_$index"]
    $in_bterm connect $in_net
  }
  set port_buffer ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    set below [odb::dbNet_create $block "scan_in_buffered_$index"]
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
      $iterm connect $below
    }
    set port_buffer [port_buffer_at $in_bterm "scan_in_buffer_$index" $in_net $below]
  }
  set in_net [[$port_buffer findITerm Y] getNet]
  set previous $in_net
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # scan_out, replacing the RTL's constant
  set out_bterm [port_net "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    # No buffer drives the port: one goes between the chain's last flop and
    # the port, so that the port does not load the flop's own logic (full-2:
    # scan_out[0] hung on a flop output that also fed two gates).
    set tie_net $out_net
    $out_bterm disconnect
    set port_side [odb::dbNet_create $block "scan_out_port_$index"]
    $out_bterm connect $port_side
    port_buffer_at $out_bterm "scan_out_buffer_$index" $previous $port_side
  }
  if {$tie_net ne "NULL"} {
    set users [$tie_net getITerms]
    if {[llength $users] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex $users 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  utl::info FLW 923 "scan chain $index: [llength $insts] flops"
  incr index
}
