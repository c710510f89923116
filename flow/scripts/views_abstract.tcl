# Abstract LEF and netlist of the finished block
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlists without the cells that have no signal pin (fill, decap, taps), as
# sign-off writes its final netlist, and a second one with supplies for LVS
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_VERILOG)

# Reserved M7 tracks, from the technology LEF as the rule script lays them
set lef [open $::env(TECH_LEF)]
set tech_text [read $lef]
close $lef
if {![regexp {\nLAYER M7\s+TYPE ROUTING.*?\nEND M7} $tech_text m7_text]} {
  utl::error FLW 990 "no M7 layer in $::env(TECH_LEF)"
}
if {![regexp {\n\s*PITCH\s+([\d.]+)} $m7_text -> m7_pitch]} {
  utl::error FLW 990 "no M7 pitch in $::env(TECH_LEF)"
}
if {![regexp {\n\s*OFFSET\s+([\d.]+)} $m7_text -> m7_offset]} {
  set m7_offset [expr {$m7_pitch / 2.0}]
}
set dbu [$tech getDbUnitsPerMicron]
set pitch [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu)}]
set die [$block getDieArea]
set reserved {}
for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x [expr {4 * $pitch}]} {
  dict set reserved $x 1
}

# The reservation blockages would become M7 obstructions over exactly the tracks
# that the chip routes on, so this session removes them, and only them. Nothing
# is written back to the database.
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
    continue
  }
  set centre [expr {[$box xMin] + $half}]
  if {[$box xMax] - [$box xMin] == 2 * $half && [dict exists $reserved $centre]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [dict size $reserved]} {
  utl::warn FLW 991 "removed $removed reservation blockages for [dict size $reserved] reserved M7 tracks"
} else {
  utl::info FLW 992 "removed the $removed M7 reservation blockages"
}

# Pins, size and supplies from the writer. Its obstructions are replaced below,
# because they are a whole-die cover on every layer with shapes, M7 and the
# implant layers included.
set pins_lef $::env(VIEWS_LEF).pins
write_abstract_lef -bloat_occupied_layers $pins_lef

# Rectangles left of a cover once a hole is taken out. A hole at the left or
# right die edge leaves full-height pieces beside it and a column above and
# below, so a row of edge pins cuts a strip along the edge and leaves the rest
# of the cover whole. Other holes cut the other way.
proc subtract_hole {rects hole die} {
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  set columns [expr {$hole_x1 <= [$die xMin] || $hole_x2 >= [$die xMax]}]
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
      lappend pieces $rect
      continue
    }
    set inner_x1 [expr {max($x1, $hole_x1)}]
    set inner_x2 [expr {min($x2, $hole_x2)}]
    set inner_y1 [expr {max($y1, $hole_y1)}]
    set inner_y2 [expr {min($y2, $hole_y2)}]
    if {$columns} {
      set candidates [list [list $x1 $y1 $inner_x1 $y2] [list $inner_x2 $y1 $x2 $y2] \
        [list $inner_x1 $y1 $inner_x2 $inner_y1] [list $inner_x1 $inner_y2 $inner_x2 $y2]]
    } else {
      set candidates [list [list $x1 $y1 $x2 $inner_y1] [list $x1 $inner_y2 $x2 $y2] \
        [list $x1 $inner_y1 $inner_x1 $inner_y2] [list $inner_x2 $inner_y1 $x2 $inner_y2]]
    }
    foreach piece $candidates {
      lassign $piece x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

# Signal pin shapes with the spacing that a minimum-width wire asks along the
# pin around them, and the supply pin shapes, which the M8 and M9 obstructions
# leave out
set holes {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict lappend supply_pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set run [expr {max([$box getDX], [$box getDY])}]
      set spacing [$layer getSpacing [$layer getWidth] $run]
      dict lappend holes [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    }
  }
}

# Special wires above M7 with their vias' metal, so that the straps are kept as
# they are. Signal routing stops at M7 (MAX_ROUTING_LAYER), and the abstract
# check would find a signal shape above it.
set m7_level [$m7 getRoutingLevel]
set upper_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $m7_level} {
    dict set upper_layers $layer [$layer getName]
  }
}
set upper_shapes {}
set via_cache {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {[dict exists $upper_layers $layer]} {
          dict lappend upper_shapes [dict get $upper_layers $layer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {![dict exists $via_cache $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
          if {[dict exists $upper_layers [$box getTechLayer]]} {
            lappend boxes [list [dict get $upper_layers [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_cache $via $boxes
      }
      lassign [$sbox getViaXY] x y
      foreach box [dict get $via_cache $via] {
        lassign $box name x1 y1 x2 y2
        dict lappend upper_shapes $name [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
}

# Rectangles of a list that no other rectangle of it, nor a pin, contains. The
# larger ones are filed first in a coarse grid, so a via pad finds its strap.
proc outer_rects {rects pins} {
  set cell 5000
  set kept {}
  set grid {}
  set sorted [lsort -unique [concat $pins $rects]]
  set by_area {}
  foreach rect $sorted {
    lassign $rect x1 y1 x2 y2
    lappend by_area [list [expr {($x2 - $x1) * ($y2 - $y1)}] $rect]
  }
  foreach entry [lsort -integer -decreasing -index 0 $by_area] {
    lassign [lindex $entry 1] x1 y1 x2 y2
    set key "[expr {$x1 / $cell}] [expr {$y1 / $cell}]"
    set inside 0
    if {[dict exists $grid $key]} {
      foreach other [dict get $grid $key] {
        lassign $other other_x1 other_y1 other_x2 other_y2
        if {$other_x1 <= $x1 && $other_y1 <= $y1 && $x2 <= $other_x2 && $y2 <= $other_y2} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      continue
    }
    for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
      for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
        dict lappend grid "$i $j" [list $x1 $y1 $x2 $y2]
      }
    }
    if {[list $x1 $y1 $x2 $y2] ni $pins} {
      lappend kept [list $x1 $y1 $x2 $y2]
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $kept]]
}

# Obstructions by layer, in the technology's order. Below M7 the whole die is
# covered but for the signal pins, and so are the cuts up to V6, since the metal
# under them is. V7 and V8 stay open, so that the chip can place vias over the
# block wherever M7 and M8 are free.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set m7_width [$m7 getWidth]
set reach [expr {$m7_width / 2 + [$m7 getSpacing $m7_width [$die dy]]}]
set obstructions {}
# Covers and bands go out with DESIGNRULEWIDTH because they stand for minimum-width wires, not wide metal
set rule_widths {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] < $m7_level} {
    set rects [list $die_rect]
    if {[dict exists $holes $name]} {
      foreach hole [lsort -unique [dict get $holes $name]] {
        set rects [subtract_hole $rects $hole $die]
      }
    }
    dict set obstructions $name [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
    dict set rule_widths $name [$layer getWidth]
  } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getRoutingLevel] >= 1 && [[$layer getLowerLayer] getRoutingLevel] < $m7_level} {
    dict set obstructions $name [list $die_rect]
  } elseif {$layer eq $m7} {
    # Bands between reserved tracks, each the wire's half width and the
    # spacing to a band of minimum width clear of the track
    set left [$die xMin]
    set rects {}
    foreach x [lsort -integer [dict keys $reserved]] {
      if {$x - $reach > $left} {
        lappend rects [list $left [$die yMin] [expr {$x - $reach}] [$die yMax]]
      }
      set left [expr {$x + $reach}]
    }
    if {$left < [$die xMax]} {
      lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
    }
    dict set obstructions $name $rects
    dict set rule_widths $name $m7_width
  } elseif {[dict exists $upper_shapes $name]} {
    set pins {}
    if {[dict exists $supply_pins $name]} {
      set pins [dict get $supply_pins $name]
    }
    set rects [outer_rects [dict get $upper_shapes $name] $pins]
    if {[llength $rects] > 0} {
      dict set obstructions $name $rects
    }
  }
}

# OBS section in place of the writer's
proc microns {value dbu} {
  return [string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .]
}
set lines [list "  OBS"]
foreach name [dict keys $obstructions] {
  if {[dict exists $rule_widths $name]} {
    lappend lines "    LAYER $name DESIGNRULEWIDTH [microns [dict get $rule_widths $name] $dbu] ;"
  } else {
    lappend lines "    LAYER $name ;"
  }
  foreach rect [dict get $obstructions $name] {
    set values {}
    foreach value $rect {
      lappend values [microns $value $dbu]
    }
    lappend lines "      RECT  [join $values { }] ;"
  }
  utl::info FLW 993 "[format %-3s $name] [llength [dict get $obstructions $name]] obstruction rectangles"
}
lappend lines "  END"
set lef [open $pins_lef]
set pins_text [read $lef]
close $lef
if {[regsub {\n  OBS\n.*?\n  END\n(END [^\n]*\nEND LIBRARY)} $pins_text "\n[join $lines \n]\n\\1" lef_text] != 1} {
  utl::error FLW 994 "no OBS section at the end of the macro in $pins_lef"
}
set lef [open $::env(VIEWS_LEF) w]
puts -nonewline $lef $lef_text
close $lef
file delete $pins_lef
