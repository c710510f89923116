# M6 to M8 via stacks on free M7 tracks

# pdngen's stacks take whatever M7 tracks the strap overlap gives, reserved ones
# included, so we replace them. Each stack is a VIA67 and a VIA78 at two rows
# across the strap, joined by one M7 pad, on every eighth M7 track counted from
# two past a reserved one.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set track_pitch [$m7 getPitch]
set track_offset [expr {$track_pitch / 2}]
set half_width [expr {[$m7 getWidth] / 2}]
set die_area [$block getDieArea]
set row_step [expr {round(0.040 * $dbu)}]
set pad_reach [expr {$row_step + round(0.027 * $dbu)}]

# Old stacks
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set drop 0
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in {M6 M7} || [[$via getTopLayer] getName] in {M7 M8}} {
          set drop 1
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        set drop 1
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# New stacks where an M8 strap lies on an M6 strap of the same net
set stacks 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch -- [[$box getTechLayer] getName] {
        M6 { lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  if {![llength $lower] || ![llength $upper]} {
    continue
  }
  set swire [lindex [$net getSWires] 0]
  foreach bottom $lower {
    lassign $bottom bx0 by0 bx1 by1
    foreach top $upper {
      lassign $top tx0 ty0 tx1 ty1
      set x0 [expr {max($bx0, $tx0)}]
      set y0 [expr {max($by0, $ty0)}]
      set x1 [expr {min($bx1, $tx1)}]
      set y1 [expr {min($by1, $ty1)}]
      if {$y1 - $y0 < 2 * $pad_reach || $x1 - $x0 < 4 * $track_pitch} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      set track [expr {($x0 - [$die_area xMin] - $track_offset + $track_pitch - 1) / $track_pitch}]
      set track [expr {$track + (8 + 2 - $track % 8) % 8}]
      for {set x [expr {[$die_area xMin] + $track_offset + $track * $track_pitch}]} {$x + $half_width + $track_pitch / 2 <= $x1} {incr x [expr {8 * $track_pitch}]} {
        if {$x - $half_width - $track_pitch / 2 < $x0} {
          continue
        }
        foreach row [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
          odb::dbSBox_create $swire $via67 $x $row STRIPE
          odb::dbSBox_create $swire $via78 $x $row STRIPE
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $pad_reach}] \
          [expr {$x + $half_width}] [expr {$y + $pad_reach}] STRIPE
        incr stacks
      }
    }
  }
}
utl::info FLW 950 "M6 to M8: removed $removed shapes of pdngen's, built $stacks stacks on free M7 tracks"

# The reserved tracks go in after the grid. pdngen takes their M7 blockages for
# obstructions and then drops every M6 strap (PDN-0179).
source $::env(CROAKER_FLOW)/scripts/rules.tcl
