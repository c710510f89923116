# M6 strap rows and the clock trunk's global route
#
# The M6 supply straps stand in pairs 0.672 um wide every 5.4 um, so the gcell
# rows that they cross keep few free M6 tracks. Routed alone, the trunk took such
# a row for 76 um (clknet_2_1_0_core_clk_side at y = 73.0 to 73.5 um in full-6),
# where the detailed router met the signal wires that the first route had put on
# those tracks and stepped down to M4: all seven trunk runs below M6 of full-6,
# and those of full-4 and full-5, lie in that row.
#
# Taking only M6 out of those rows was not enough (full-7 at 58996e1): the router
# plans each net on the sum of its layers first and assigns layers after, so the
# trunk kept its runs along strap rows and got them on M4 and M5 in place of M6,
# 22 runs of up to 35 um. The trunk is routed on its own after the first global
# route, so here every horizontal layer loses its capacity in the strap rows for
# that route alone: the plan then crosses those rows only upright, on M7. The
# adjustments live in this session's router and end with it; this hook runs after
# the stage's last signal route. Sourced by after_global_route.tcl, once the
# first global route has made the gcell grid.

# Sets a region adjustment of 1 on every horizontal routing layer over each M6
# strap and returns
# {origin tile rows}, rows being a dict of the gcell rows taken. The region has
# one more gcell row and column on each side, because the router reduces only
# the gcells inside a region to the given share and leaves its edge gcells as
# they are.
proc strap_rows_reserve {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set gcell_grid [$block getGCellGrid]
  if {$gcell_grid eq "NULL"} {
    utl::error FLW 979 "no gcell grid: the strap rows are taken after a global route"
  }
  set grid_y [$gcell_grid getGridY]
  set origin [lindex $grid_y 0]
  set tile [expr {[lindex $grid_y 1] - $origin}]
  set m6 [$tech findLayer M6]
  set horizontal {}
  for {set level [[ord::get_db_block] getMinRoutingLayer]} {$level <= [[ord::get_db_block] getMaxRoutingLayer]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal [$layer getName]
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 979 "no M6 straps found"
  }
  set die [$block getDieArea]
  set dbu [$tech getDbUnitsPerMicron]
  set rows {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set region {}
    foreach value [list [expr {max([$die xMin], $x0 - $tile)}] [expr {max([$die yMin], $y0 - $tile)}] \
                        [expr {min([$die xMax], $x1 + $tile)}] [expr {min([$die yMax], $y1 + $tile)}]] {
      lappend region [expr {double($value) / $dbu}]
    }
    foreach layer $horizontal {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    for {set row [expr {($y0 - $origin) / $tile}]} {$row <= ($y1 - $origin) / $tile} {incr row} {
      dict set rows $row 1
    }
  }
  utl::info FLW 983 "[llength $straps] M6 strap wires, capacity on $horizontal taken from [dict size $rows] gcell rows of $tile DBU for the trunk route"
  return [list $origin $tile $rows]
}

# Stops with an error if any of the nets has a guide below M6 longer than one
# gcell, or an M6 guide longer than one gcell in a strap row. Guides of one gcell
# below M6 are the stacks down to the pins.
proc strap_rows_check {nets strap_rows} {
  lassign $strap_rows origin tile rows
  set tech [ord::get_db_tech]
  set m6_level [[$tech findLayer M6] getRoutingLevel]
  set found {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set long [expr {max([$box dx], [$box dy]) > $tile}]
      if {!$long} {
        continue
      }
      if {$level < $m6_level} {
        lappend found "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } elseif {$level == $m6_level} {
        for {set row [expr {([$box yMin] - $origin) / $tile}]} {$row < ([$box yMax] - $origin) / $tile} {incr row} {
          if {[dict exists $rows $row]} {
            lappend found "[$net getName] M6 in strap row $row, x [$box xMin] to [$box xMax]"
          }
        }
      }
    }
  }
  if {[llength $found]} {
    utl::error FLW 984 "[llength $found] trunk guides run below M6 or along a strap row: [lrange $found 0 9]"
  }
  utl::info FLW 984 "every trunk guide longer than a gcell is on M6 or M7, and none on M6 in a strap row"
}
