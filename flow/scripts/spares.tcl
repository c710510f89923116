# Spare cells for metal-only ECOs
#
# Clusters are chosen after detailed placement by a greedy cover of the placed
# logic: the standard cells are binned, and each new cluster goes to the legal
# site that brings the most uncovered cells within the reach. Every spare input
# is tied low by a tie cell of its own cluster and every output is left open.
# Spares and their tie nets are dont_touch, so no repair, tree step or ECO
# resizes, buffers, moves into a chain or removes them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set reach [expr {round($::env(CROAKER_SPARE_REACH_UM) * $dbu)}]
set bin [expr {round($::env(CROAKER_SPARE_BIN_UM) * $dbu)}]
set macro_clearance [expr {round($::env(CROAKER_SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
set trunk_clearance [expr {round($::env(CROAKER_SPARE_TRUNK_CLEARANCE_UM) * $dbu)}]
set tie_fanout $::env(CROAKER_SPARE_TIE_FANOUT)
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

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
    utl::error FLW 960 "spare master $name not found"
  }
  lappend mix $master $count
}
close $table

# Logic cells by bin
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(max(($x - $x0) / $bin, 0), $columns - 1)}]
  set row [expr {min(max(($y - $y0) / $bin, 0), $rows - 1)}]
  dict incr load "$column $row"
  incr cells
}

# Trunk end: the first-row clock gates on the core clock port's net
set trunk_points {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend trunk_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $trunk_points]} {
  utl::error FLW 960 "no clock gate on the core_clk port's net"
}

# Candidate sites: bin centres on a row, clear of the macros and the trunk
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc on_row {x y} {
  upvar row_spans row_spans
  dict for {bottom spans} $row_spans {
    foreach span $spans {
      lassign $span left right top
      if {$y >= $bottom && $y < $top && $x >= $left && $x < $right} {
        return 1
      }
    }
  }
  return 0
}
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x0 + $column * $bin + $bin / 2}]
    set y [expr {$y0 + $row * $bin + $bin / 2}]
    set clear 1
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$x > $left - $macro_clearance && $x < $right + $macro_clearance &&
          $y > $bottom - $macro_clearance && $y < $top + $macro_clearance} {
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
      lappend candidates [list $column $row]
      dict set density [list $column $row] [expr {[dict exists $load "$column $row"] ? [dict get $load "$column $row"] : 0}]
    }
  }
}

# Bins that each candidate covers: the whole bin within the reach
set span [expr {$reach / $bin + 1}]
foreach candidate $candidates {
  lassign $candidate cx cy
  set covered {}
  for {set column [expr {$cx - $span}]} {$column <= $cx + $span} {incr column} {
    for {set row [expr {$cy - $span}]} {$row <= $cy + $span} {incr row} {
      if {![dict exists $load "$column $row"]} {
        continue
      }
      set far [expr {(abs($column - $cx) + abs($row - $cy) + 1) * $bin}]
      if {$far <= $reach} {
        lappend covered "$column $row"
      }
    }
  }
  dict set covers $candidate $covered
}

# Greedy cover
set uncovered $load
set clusters {}
while {[dict size $uncovered]} {
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    set gain 0
    foreach key [dict get $covers $candidate] {
      if {[dict exists $uncovered $key]} {
        incr gain [dict get $uncovered $key]
      }
    }
    # Ties go to the emptier bin, where the cluster legalizes with less disturbance
    if {$gain > $best_gain || ($gain == $best_gain && $gain > 0 &&
        [dict get $density $candidate] < [dict get $density $best])} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "[dict size $uncovered] bins of logic have no spare site within $::env(CROAKER_SPARE_REACH_UM) um: [lrange [dict keys $uncovered] 0 9]"
  }
  lappend clusters $best
  foreach key [dict get $covers $best] {
    dict unset uncovered $key
  }
}

# Cells of each cluster, laid out in a few rows around the site for the
# legalizer, with every input tied low
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round(6.0 * $dbu)}]
set spares 0
set index 0
foreach cluster $clusters {
  lassign $cluster column row
  set cx [expr {$x0 + $column * $bin + $bin / 2}]
  set cy [expr {$y0 + (($row * $bin + $bin / 2) / $site_height) * $site_height}]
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
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set cell [odb::dbInst_create $block $tie_master "${name}_tie_$tie"]
    set net [odb::dbNet_create $block "${name}_low_$tie"]
    [$cell findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $cell
  }

  # Rows above and below the site in turn
  set x [expr {$cx - $row_width / 2}]
  set line 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + $row_width / 2} {
      incr line
      set x [expr {$cx - $row_width / 2}]
    }
    set offset [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
    $inst setLocation $x [expr {$cy + $offset * $site_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + $width + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    incr spares
  }
}
global_connect
detailed_placement
utl::info FLW 962 "$spares spare cells in [llength $clusters] clusters cover $cells logic cells within $::env(CROAKER_SPARE_REACH_UM) um"
