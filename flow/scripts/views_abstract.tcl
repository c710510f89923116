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

# Shapes go out at their own size. Any bloat closes the gap over a reserved track
# between two M7 wires, and -bloat_occupied_layers covers the whole layer.
write_abstract_lef -bloat_factor 0 $::env(VIEWS_LEF)
