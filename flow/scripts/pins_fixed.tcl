# Signal pins at release 1.1's places
#
# The chip team holds release 1.1's abstract, so every signal pin is moved where
# that abstract has it, on its layer and with its size, from flow/pins_1.1.txt
# (written by tests/scripts/pin_table.py from full-11's LEF). ORFS's pin placer
# runs first (3_2_place_iop) on the sides that pins.tcl gives, and follows the
# cells' first placement: in release 1.2's first closing run (full-13) it put 322
# of the 369 signal pins at other places along their edges. It cannot be left
# out, since the place stage forgets the floorplan's FOOTPRINT_TCL, and it stops
# with a crash when every pin is placed already. So this script, sourced before
# the global placement with pins (before_global_place.tcl), moves the pins after
# it, and the global placement sees them where the abstract has them.

set table_name $::env(CROAKER_FLOW)/pins_1.1.txt
set table [open $table_name]
set placed [dict create]
foreach line [split [read $table] \n] {
  if {[lindex $line 0] ne "PIN" || [llength $line] != 7 || [lindex $line 2] in {M9}} {
    continue
  }
  lassign $line - name layer x0 y0 x1 y1
  if {[dict exists $placed $name]} {
    utl::error FLW 1031 "$table_name: $name has more than one shape"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  dict set placed $name [list $layer $x0 $y0 $x1 $y1]
}
close $table

# Every signal pin placed, each exactly as the table has it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $name]} {
    lappend faults "$name is not in the table"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {$value / double($dbu)}]}]]
    }
  }
  if {$shapes ne [list [dict get $placed $name]]} {
    lappend faults "$name placed as $shapes, the table has [dict get $placed $name]"
  }
}
if {[llength $faults]} {
  utl::error FLW 1030 "[llength $faults] signal pins not as release 1.1 has them: [lrange $faults 0 4]"
}
utl::info FLW 1032 "[dict size $placed] signal pins placed as release 1.1's abstract has them"
