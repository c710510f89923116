# Clock leaves: every register is clocked by a leaf driver beside it
#
# Synthesis infers one gate for each register enable, however far apart its
# registers stand: three gates of the partial unit drive over 500 registers
# spread across 200 um each. The tree builder put up to four levels of buffers
# below such a gate and balanced the rest of the clock against it, which made
# the tree twelve to sixteen stages deep.
#
# We therefore give every register a leaf driver of its own group. Each
# inferred gate with more than CROAKER_LEAF_SINKS registers, or with registers
# spread wider than CROAKER_LEAF_SPAN_UM, is cloned, with the
# same clock, enable and test enable, and its registers are shared out among
# the copies by recursive bisection along the longer side of their bounding
# box. Registers that take a first-row gate's clock or a port's clock directly
# are grouped the same way behind buffers (CROAKER_LEAF_BUFFER). Every leaf
# driver then stands at the centre of its group and drives it without a tree,
# so each register sits exactly one leaf driver below the tree that the tree
# builder makes over the first-row gates and the leaf drivers.
# The first-row gates (u_gate_*/u_icg) stay at the die centre.

proc gate_sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits a list of {iterm x y} into groups of at most $limit that span at most
# $span database units, cutting across the longer side of the bounding box each
# time, in proportion to the groups on each side
proc gate_sink_groups {sinks limit span} {
  set count [llength $sinks]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, ($groups / 2) * $count / $groups)}]
  return [concat \
    [gate_sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [gate_sink_groups [lrange $sorted $cut end] $limit $span]]
}

proc split_clock_gates {limit span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "no clock gate master $master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    # Spare gates are dont_touch and clock nothing
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_*/u_icg [$inst getName]] &&
        ![$inst isDoNotTouch]} {
      lappend gates $inst
    }
  }
  set added 0
  set split 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      utl::error FLW 951 "clock gate [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      utl::error FLW 951 "clock gate [$gate getName] drives nothing"
    }
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set groups [gate_sink_groups $sinks $limit $span]
    if {[llength $groups] > 1} {
      incr split
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $master
      } else {
        set name "[$gate getName]_leaf$index"
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      lassign [gate_sink_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 952 "[llength $gates] leaf clock gates as $master_name, $split split into $added more"
}


# Groups a clock net's register sinks behind buffers of the given master. A net
# must not share its name with a cell, or readers of the SPEF take the net's
# nodes for the cell's pins.
proc buffer_register_groups {net limit span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "no buffer master $master_name"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set sink_master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![string match ICG* $sink_master] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    return 0
  }
  set index 0
  foreach group [gate_sink_groups $sinks $limit $span] {
    set buffer [odb::dbInst_create $block $master "[$net getName]_leaf_buffer$index"]
    set below [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $below setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    lassign [gate_sink_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

set leaf_span [expr {round($::env(CROAKER_LEAF_SPAN_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
split_clock_gates $::env(CROAKER_LEAF_SINKS) $leaf_span $::env(CROAKER_LEAF_GATE)

set block [ord::get_db_block]
set tree_nets {}
foreach port {core_clk fabric_clk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
foreach gate {u_gate_loader u_gate_front u_gate_array u_gate_partial} {
  lappend tree_nets [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]
}
foreach net $tree_nets {
  set count [buffer_register_groups $net $::env(CROAKER_LEAF_SINKS) $leaf_span $::env(CROAKER_LEAF_BUFFER)]
  utl::info FLW 954 "[$net getName]: registers behind $count leaf buffers"
}
global_connect
