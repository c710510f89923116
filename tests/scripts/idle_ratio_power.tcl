# Standard-cell power of one simulated window at the typical corner
#
# Environment: IDLE_RATIO_DB (database), IDLE_RATIO_ACTIVITY (pin activities of the
# window from idle_ratio_activity.py), IDLE_RATIO_SPEF (optional), CROAKER_FLOW (the
# flow folder, for the constraints).

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source [file join [file dirname [info script]] cell_liberty.tcl]
read_db $::env(IDLE_RATIO_DB)
lassign [read_block_liberty TT] flavours macros
puts "flavours $flavours, macros $macros"

# Constraints and parasitics
set MODE func
source $::env(CROAKER_FLOW)/constraints/flow.sdc
if {[info exists ::env(IDLE_RATIO_SPEF)] && $::env(IDLE_RATIO_SPEF) ne ""} {
  read_spef $::env(IDLE_RATIO_SPEF)
  puts "parasitics from $::env(IDLE_RATIO_SPEF)"
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Activity
set annotated 0
set missed 0
set handle [open $::env(IDLE_RATIO_ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign $line name density duty
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    incr missed
    continue
  }
  sta::set_power_pin_activity $pin $density $duty
  incr annotated
}
close $handle

# Every signal pin of a cell or a port should have had its own activity
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
}
incr pins [llength [[ord::get_db_block] getBTerms]]
puts "activity set on $annotated of $pins pins, $missed activity names matched no pin"

report_power
