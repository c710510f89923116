# Spare cells for metal-only ECOs
#
# Clusters are chosen after detailed placement by a greedy cover of the rows,
# weighted by the placed logic: the standard cells and the SRAM pins, beside
# which the tree step and the hold repair add cells later, are binned, every
# other bin of row counts once, and each new cluster goes to the site on a row
# that brings the most uncovered weight within the reach. Every
# spare input is tied low by a tie cell of its own cluster and every output is
# left open. Spares and their tie nets are dont_touch, so no repair, tree step
# or ECO resizes, buffers, moves into a chain or removes them.

# ORFS sources hooks inside a procedure, so what the procedures below share is
# declared global
global x0 y0 bin columns rows load row_spans site_height half_width covers uncovered

set ::rules_procedures_only 1
source $::env(CROAKER_FLOW)/scripts/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(CROAKER_SPARE_REACH_UM) * $dbu)}]
set bin [expr {round($::env(CROAKER_SPARE_BIN_UM) * $dbu)}]
set step [expr {round($::env(CROAKER_SPARE_SITE_STEP_UM) * $dbu)}]
set row_width [expr {round($::env(CROAKER_SPARE_ROW_UM) * $dbu)}]
set macro_clearance [expr {round($::env(CROAKER_SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
set trunk_clearance [expr {round($::env(CROAKER_SPARE_TRUNK_CLEARANCE_UM) * $dbu)}]
set tie_fanout $::env(CROAKER_SPARE_TIE_FANOUT)
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]

# Mix
set mix {}
set table [open $::env(CROAKER_FLOW)/spares.tsv]
foreach line [split [read $table] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "spare master $name not found"
  }
  lappend mix $master $count
}
close $table

# Footprint of one cluster, laid out in lines of the row width with a site
# between cells for rule 2's padding
set lines 1
set x 0
dict for {master count} $mix {
  for {set i 0} {$i < $count} {incr i} {
    set width [expr {[$master getWidth] + 2 * $site_width}]
    if {$x + $width > $row_width} {
      incr lines
      set x 0
    }
    incr x $width
  }
}
set half_width [expr {$row_width / 2}]
set half_height [expr {($lines + 2) * $site_height / 2}]

# Points to cover by bin: logic cells, and the macros' signal pins
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]
proc add_point {x y} {
  global x0 y0 bin columns rows load
  set column [expr {min(max(($x - $x0) / $bin, 0), $columns - 1)}]
  set row [expr {min(max(($y - $y0) / $bin, 0), $rows - 1)}]
  dict incr load "$column $row"
}
set macros {}
set cells 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        set pin [$iterm getBBox]
        add_point [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr pins
      }
    }
    continue
  }
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  add_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr cells
}

# Rows with no logic yet, since the repairs put wire buffers there (full-12 left
# one 36 um from the nearest spare, beside the south ports)
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$bin / 2}]} {
    set key "[expr {min(max(($x - $x0) / $bin, 0), $columns - 1)}] [expr {min(max(($y - $y0) / $bin, 0), $rows - 1)}]"
    if {![dict exists $load $key]} {
      dict set load $key 1
    }
  }
}

# Trunk end: the first-row clock gates on the core clock port's net, and the
# core's centre, where the tree step puts them
set trunk_points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend trunk_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Candidate sites on a row, whose footprint keeps clear of the macros and the trunk
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc on_row {x y} {
  global row_spans y0 site_height
  set bottom [expr {$y0 + (($y - $y0) / $site_height) * $site_height}]
  if {![dict exists $row_spans $bottom]} {
    return 0
  }
  foreach span [dict get $row_spans $bottom] {
    lassign $span left right
    if {$x - $::half_width >= $left && $x + $::half_width <= $right} {
      return 1
    }
  }
  return 0
}
set candidates {}
for {set x [expr {$x0 + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {$y0 + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set clear 1
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$x + $half_width > $left - $macro_clearance && $x - $half_width < $right + $macro_clearance &&
          $y + $half_height > $bottom - $macro_clearance && $y - $half_height < $top + $macro_clearance} {
        set clear 0
        break
      }
    }
    foreach point $trunk_points {
      lassign $point tx ty
      if {abs($x - $tx) + abs($y - $ty) < $trunk_clearance} {
        set clear 0
        break
      }
    }
    if {$clear && [on_row $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}

# Bins that each candidate covers: the whole bin within the reach
set span [expr {$reach / $bin + 1}]
foreach candidate $candidates {
  lassign $candidate x y
  set cx [expr {($x - $x0) / $bin}]
  set cy [expr {($y - $y0) / $bin}]
  set covered {}
  for {set column [expr {$cx - $span}]} {$column <= $cx + $span} {incr column} {
    for {set row [expr {$cy - $span}]} {$row <= $cy + $span} {incr row} {
      if {![dict exists $load "$column $row"]} {
        continue
      }
      set left [expr {$x0 + $column * $bin}]
      set bottom [expr {$y0 + $row * $bin}]
      set far [expr {max(abs($x - $left), abs($x - $left - $bin)) + max(abs($y - $bottom), abs($y - $bottom - $bin))}]
      if {$far <= $reach} {
        lappend covered "$column $row"
      }
    }
  }
  dict set covers $candidate $covered
  dict set density $candidate [expr {[dict exists $load "$cx $cy"] ? [dict get $load "$cx $cy"] : 0}]
}

# Greedy cover. Gains only fall as bins are covered, so a candidate's stale gain
# bounds its true one and only the leaders are counted again.
proc gain_of {candidate} {
  global covers uncovered
  set gain 0
  foreach key [dict get $covers $candidate] {
    if {[dict exists $uncovered $key]} {
      incr gain [dict get $uncovered $key]
    }
  }
  return $gain
}
set uncovered $load
set queue {}
foreach candidate $candidates {
  lappend queue [list [gain_of $candidate] [dict get $density $candidate] $candidate]
}
set clusters {}
while {[dict size $uncovered]} {
  set queue [lsort -index 1 -integer -increasing $queue]
  set queue [lsort -index 0 -integer -decreasing $queue]
  if {![llength $queue] || [lindex $queue 0 0] == 0} {
    utl::error FLW 1002 "[dict size $uncovered] bins of logic have no spare site within $::env(CROAKER_SPARE_REACH_UM) um: [lrange [dict keys $uncovered] 0 9]"
  }
  set candidate [lindex $queue 0 2]
  set gain [gain_of $candidate]
  if {[llength $queue] > 1 && $gain < [lindex $queue 1 0]} {
    lset queue 0 0 $gain
    continue
  }
  lappend clusters $candidate
  set queue [lrange $queue 1 end]
  foreach key [dict get $covers $candidate] {
    dict unset uncovered $key
  }
}

# Cells of each cluster, in lines above and below the site in turn, every
# input tied low
set spare_cells {}
set tie_nets {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy
  set cy [expr {$y0 + (($cy - $y0) / $site_height) * $site_height}]
  set name [format "spare_c%02d" $index]
  incr index

  set members {}
  dict for {master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set kind [lindex [split [$master getName] _] 0]
      lappend members [odb::dbInst_create $block $master "${name}_${kind}_$i"]
    }
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  set x [expr {$cx - $half_width}]
  set line 0
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    if {$x + $width > $cx + $half_width} {
      incr line
      set x [expr {$cx - $half_width}]
    }
    set offset [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
    $inst setLocation [expr {$x + $site_width}] [expr {$cy + $offset * $site_height}]
    $inst setPlacementStatus PLACED
    incr x $width
  }

  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set cell [odb::dbInst_create $block $tie_master "${name}_tie_$tie"]
    set net [odb::dbNet_create $block "${name}_low_$tie"]
    [$cell findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $cell setLocation $cx [expr {$cy - ($line / 2 + 1 + $tie) * $site_height}]
    $cell setPlacementStatus PLACED
    lappend members $cell
    lappend tie_nets $net
  }
  lappend spare_cells {*}$members
}

# Supplies first: global_connect leaves dont_touch cells alone
global_connect
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1004 "spare [$inst getName] has [[$iterm getMTerm] getName] on no net"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set_placement_padding -masters [padded_masters] -left 1 -right 1
detailed_placement
utl::info FLW 1003 "[llength $spare_cells] spare cells in [llength $clusters] clusters cover $cells logic cells and $pins SRAM pins within $::env(CROAKER_SPARE_REACH_UM) um"
