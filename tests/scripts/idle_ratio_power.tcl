# Standard-cell power of one simulated window at the typical corner
#
# Environment: IDLE_RATIO_DB (database), IDLE_RATIO_ACTIVITY (pin activities of the
# window from idle_ratio_activity.py), IDLE_RATIO_SPEF (optional), CROAKER_FLOW (the
# flow folder, for the constraints).

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

read_db $::env(IDLE_RATIO_DB)

# Typical Liberty of the flavours in the database
set flavours {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict set flavours $flavour 1
  } elseif {[string match fakeram7_* $master]} {
    dict set macros $master 1
  }
}
set vt_names {L LVT R RVT SL SLVT}
foreach flavour [dict keys $flavours] {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_[dict get $vt_names $flavour]_TT_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL: no typical Liberty for $family [dict get $vt_names $flavour]"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro [dict keys $macros] {
  read_liberty $lib_dir/$macro.lib
}
puts "flavours [dict keys $flavours], macros [dict keys $macros]"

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
