# M6 strap rows and the clock trunk's global route
#
# The M6 supply straps stand in pairs 0.672 um wide every 5.4 um, so the gcell
# rows that they cross keep one or two free M6 tracks. Routed alone, the trunk
# took such a row for 76 um (clknet_2_1_0_core_clk_side at y = 73.0 to 73.5 um
# in full-6), where the detailed router met the signal wires that the first
# route had put on those tracks and stepped down to M4: all seven trunk runs
# below M6 of full-6, and those of full-4 and full-5, lie in that row. For the
# trunk's route, M6 gets no capacity in the rows that a strap crosses, so that
# its horizontal runs keep to rows with all their tracks. Sourced by
# after_global_route.tcl, once the first global route has made the gcell grid.

# Sets a region adjustment of 1 on M6 over each M6 strap and returns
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
    set_global_routing_region_adjustment $region -layer M6 -adjustment 1.0
    for {set row [expr {($y0 - $origin) / $tile}]} {$row <= ($y1 - $origin) / $tile} {incr row} {
      dict set rows $row 1
    }
  }
  utl::info FLW 983 "[llength $straps] M6 strap wires, M6 capacity taken from [dict size $rows] gcell rows of $tile DBU for the trunk route"
  return [list $origin $tile $rows]
}

# Stops with an error if any of the nets has an M6 guide longer than one gcell
# in a strap row, which means that the adjustment did not hold
proc strap_rows_check {nets strap_rows} {
  lassign $strap_rows origin tile rows
  set m6 [[ord::get_db_tech] findLayer M6]
  set found {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] ne $m6 || [$box dx] <= $tile} {
        continue
      }
      for {set row [expr {([$box yMin] - $origin) / $tile}]} {$row < ([$box yMax] - $origin) / $tile} {incr row} {
        if {[dict exists $rows $row]} {
          lappend found "[$net getName] row $row x [$box xMin]-[$box xMax]"
        }
      }
    }
  }
  if {[llength $found]} {
    utl::error FLW 984 "[llength $found] trunk guides run along M6 in a strap's gcell row: [lrange $found 0 9]"
  }
  utl::info FLW 984 "no trunk guide runs along M6 in a strap's gcell row"
}
