# Leakage of the standard cells and the SRAMs at one corner
#
# Environment: LEAKAGE_DB (database), LEAKAGE_CORNER (TT or SS), LEAKAGE_SPEF
# (optional), CROAKER_FLOW (the flow folder, for the constraints), and
# LEAKAGE_MAX_MW (optional): the standard cells' leakage, spares left out, must
# stay below it.

source [file join [file dirname [info script]] cell_liberty.tcl]
set corner $::env(LEAKAGE_CORNER)
if {$corner ni {TT SS}} {
  puts "FAIL: corner $corner is neither TT nor SS"
  exit 1
}
if {![file exists $::env(LEAKAGE_DB)]} {
  puts "FAIL: no database $::env(LEAKAGE_DB)"
  exit 1
}
read_db $::env(LEAKAGE_DB)

# Cells by threshold voltage, and their area
set counts {}
set cells 0
set spares 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
    if {[string match spare_c* [$inst getName]]} {
      incr spares
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
read_block_liberty $corner

set MODE func
source $::env(CROAKER_FLOW)/constraints/flow.sdc
if {[info exists ::env(LEAKAGE_SPEF)] && $::env(LEAKAGE_SPEF) ne ""} {
  read_spef $::env(LEAKAGE_SPEF)
}

# Leakage by group, from the power report's table
utl::teeStringBegin
report_power -digits 6
set report [utl::teeStringEnd]
set leakage {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group watts]} {
    dict set leakage $group $watts
  }
}
foreach group {Sequential Combinational Clock Macro} {
  if {![dict exists $leakage $group]} {
    puts "FAIL: no $group row in the power report"
    exit 1
  }
}
set cell_mw [expr {1e3 * ([dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock])}]
set macro_mw [expr {1e3 * [dict get $leakage Macro]}]

# Spare cells, reported beside the rest and held to no limit
set spare_mw 0.0
set spare_cells [get_cells -quiet spare_c*]
if {[llength $spare_cells]} {
  utl::teeStringBegin
  report_power -instances $spare_cells -digits 8
  set report [utl::teeStringEnd]
  set counted 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_c\S+)\s*$} $line -> internal switching watts total name]} {
      set spare_mw [expr {$spare_mw + 1e3 * $watts}]
      incr counted
    }
  }
  if {$counted != [llength $spare_cells]} {
    puts "FAIL: $counted of [llength $spare_cells] spare cells read from the instance power report"
    exit 1
  }
}
set cell_mw [expr {$cell_mw - $spare_mw}]
puts [format "LEAKAGE %s standard cells %.5f mW without the spares, spares %.5f mW (%d cells), SRAMs %.4f mW" \
  $corner $cell_mw $spare_mw [llength $spare_cells] $macro_mw]
puts [format "CELLS %d standard cells with %d spares (%s by threshold voltage), area %.1f um2" $cells $spares $counts $area]
if {[info exists ::env(LEAKAGE_MAX_MW)] && $::env(LEAKAGE_MAX_MW) ne ""} {
  if {$cell_mw >= $::env(LEAKAGE_MAX_MW)} {
    puts [format "FAIL: standard-cell leakage at %s is %.5f mW, not below %s mW" $corner $cell_mw $::env(LEAKAGE_MAX_MW)]
    exit 1
  }
  puts [format "PASS: standard-cell leakage at %s is below %s mW" $corner $::env(LEAKAGE_MAX_MW)]
}
