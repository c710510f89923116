# Manufacturability rules from the installed kit: clock trunk layers, padding and
# reserved M7 tracks. Sourced as a flow hook it applies them, and with
# RULES_MODE=report on a routed database it counts what breaks each rule.

# ORFS sources hooks inside a procedure, so what the procedures below share is
# declared global.
global die offset pitch reserved rules_m7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit numbers
# The technology LEF gives M7 no OFFSET, which LEF reads as half a pitch.
set lef [open $::env(TECH_LEF)]
set tech_text [read $lef]
close $lef
if {![regexp {\nLAYER M7\s+TYPE ROUTING.*?\nEND M7} $tech_text m7_text]} {
  utl::error FLW 940 "no M7 layer in $::env(TECH_LEF)"
}
if {![regexp {\n\s*PITCH\s+([\d.]+)} $m7_text -> m7_pitch]} {
  utl::error FLW 940 "no M7 pitch in $::env(TECH_LEF)"
}
if {![regexp {\n\s*OFFSET\s+([\d.]+)} $m7_text -> m7_offset]} {
  set m7_offset [expr {$m7_pitch / 2.0}]
}
set m7 [$tech findLayer M7]
set rules_m7 $m7
set dbu [$tech getDbUnitsPerMicron]
set pitch [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu)}]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set die [$block getDieArea]

# Reserved tracks: every fourth M7 track from the LEF offset
proc reserved_tracks {} {
  global die offset pitch
  set first [expr {[$die xMin] + $offset}]
  set lines {}
  for {set x $first} {$x < [$die xMax]} {incr x [expr {4 * $pitch}]} {
    lappend lines $x
  }
  return $lines
}

# Cells that get a site of padding each side
proc padded_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[$master isSequential] || [string match ICG* $name] || $signals >= 5} {
      lappend masters $name
    }
  }
  return $masters
}

# Clock trunk nets: from each clock port, every net from which a clock gate's
# clock pin is reached through buffers and inverters alone. The search stops at
# the gates, so the trees below them are not trunk.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port {core_clk fabric_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend roots [$bterm getNet]
    }
  }
  set trunk {}
  foreach root $roots {
    trunk_search $root trunk
  }
  return $trunk
}

# Adds to the named list the nets at and below net that reach a clock gate, and
# returns whether net reaches one
proc trunk_search {net trunk_name} {
  upvar $trunk_name trunk
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set reaches 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[trunk_search [$output getNet] trunk]} {
            set reaches 1
          }
        }
      }
    }
  }
  if {$reaches} {
    lappend trunk $net
  }
  return $reaches
}

# A routed wire's straight pieces, as {layer x0 y0 x1 y1} in database units: two
# points in a row on one layer. Vias and the start of a new path break a piece.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 0] eq $layer} {
        lappend segments [list $layer {*}[lrange $previous 1 2] $x $y]
      }
      set previous [list $layer $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  return $segments
}

# Rule 1's runs: every straight piece of the nets' wires on a layer other than M6
# and M7 that is longer than a pin-access stub of 2 um, as
# {net layer length xmin ymin xmax ymax} in database units. Via stacks and the
# stubs down to pins stay under that length.
proc trunk_layer_runs {nets} {
  set stub [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set runs {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach segment [wire_segments [$net getWire]] {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$layer ni {M6 M7} && $length > $stub} {
        lappend runs [list [$net getName] $layer $length [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
  return $runs
}

# The damage script of the report's bad case needs the procedures alone
if {[info exists ::rules_procedures_only] && $::rules_procedures_only} {
  return
}

if {![info exists ::env(RULES_MODE)] || $::env(RULES_MODE) ne "report"} {
  # Rule 1: the global router keeps non-leaf clock nets on M6 and M7
  set_routing_layers -signal M2-M7 -clock M6-M7

  # Rule 2
  set padded [padded_masters]
  if {[llength $padded]} {
    set_placement_padding -masters $padded -left 1 -right 1
  }

  # Rule 3: router tracks at the LEF's M7 grid, so that every reserved track is one
  # of them. The platform lays M7 at a quarter pitch, which no reserved line would hit.
  set grid [$block findTrackGrid $m7]
  set relay 1
  if {$grid ne "NULL" && [$grid getNumGridPatternsX] == 1} {
    set lines [$grid getGridX]
    if {[lindex $lines 0] == [$die xMin] + $offset && [lindex $lines 1] - [lindex $lines 0] == $pitch} {
      set relay 0
    }
  }
  if {$relay} {
    if {$grid ne "NULL"} {
      odb::dbTrackGrid_destroy $grid
    }
    make_tracks M7 -x_offset $m7_offset -x_pitch $m7_pitch -y_offset $m7_offset -y_pitch $m7_pitch
    utl::info FLW 943 "M7 tracks laid at offset $m7_offset, pitch $m7_pitch"
  }

  # A blockage one wire wide on each reserved track, laid once
  set laid 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      set laid 1
      break
    }
  }
  if {!$laid} {
    set half [expr {[$m7 getWidth] / 2}]
    foreach x [reserved_tracks] {
      odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    }
    utl::info FLW 941 "reserved [llength [reserved_tracks]] M7 tracks, pitch $m7_pitch offset $m7_offset"
  }
  return
}

# Report mode
set counts [dict create trunk_layer 0 padding 0 reserved_track 0]

# Rule 1: trunk wiring outside M6 and M7, beyond via stacks and pin-access stubs
foreach run [trunk_layer_runs [trunk_nets]] {
  lassign $run name layer length
  dict incr counts trunk_layer
  puts "rule 1: $name runs [expr {double($length) / $dbu}] um on $layer"
}

# Rule 2: a padded cell with a neighbour closer than one site in its row
set padded [padded_masters]
set rows_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] getName] in $padded}] [$inst getName]]
}
dict for {y cells} $rows_of {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_min left_max left_padded left_name
    lassign [lindex $cells $i] right_min right_max right_padded right_name
    if {($left_padded || $right_padded) && $right_min - $left_max < $site_width} {
      dict incr counts padding
      puts "rule 2: $left_name and $right_name are [expr {double($right_min - $left_max) / $dbu}] um apart"
    }
  }
}

# Horizontal extents of a routed wire's M7 segments and via pads
proc m7_wire_spans {wire} {
  global rules_m7
  set half [expr {[$rules_m7 getWidth] / 2}]
  set spans {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [$decoder getLayer]
      if {$previous ne "" && [$layer getName] eq "M7"} {
        set left [expr {min([lindex $point 0], [lindex $previous 0]) - $half}]
        set right [expr {max([lindex $point 0], [lindex $previous 0]) + $half}]
        lappend spans [list $left $right]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      # A via stands at the last point of its path
      if {$previous eq ""} {
        continue
      }
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M7"} {
          lappend spans [list [expr {[lindex $previous 0] + [$box xMin]}] [expr {[lindex $previous 0] + [$box xMax]}]]
        }
      }
    } else {
      set previous ""
    }
  }
  return $spans
}

# Rule 3: any M7 shape of ours that covers a reserved track
set reserved [reserved_tracks]
proc covers_reserved {xmin xmax} {
  global reserved pitch
  foreach x $reserved {
    if {$x > $xmin && $x < $xmax} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "M7" && [covers_reserved [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]} {
            dict incr counts reserved_track
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7" && [covers_reserved [$box xMin] [$box xMax]]} {
        dict incr counts reserved_track
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach span [m7_wire_spans $wire] {
      if {[covers_reserved {*}$span]} {
        dict incr counts reserved_track
        puts "rule 3: [$net getName] covers a reserved M7 track"
      }
    }
  }
}

dict for {rule count} $counts {
  puts "RULES $rule $count"
}
if {[tcl::mathop::+ {*}[dict values $counts]]} {
  utl::error FLW 942 "manufacturability rules broken: $counts"
}
