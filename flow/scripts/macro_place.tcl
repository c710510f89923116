# SRAMs from the floorplan table

# place_macro moves a macro up to put its pins on the M4 tracks, which pushes a
# macro that is flush with the north core edge a few nanometres out of the core.
# We then move it down by whole M4 pitches, which keeps the pins on the tracks.
proc place_in_core {name x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [[[ord::get_db_tech] findLayer M4] getPitch]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set macro [$block findInst $name]
  set excess [expr {[[$macro getBBox] yMax] - [$core yMax]}]
  if {$excess > 0} {
    set status [$macro getPlacementStatus]
    lassign [$macro getLocation] left bottom
    $macro setPlacementStatus PLACED
    $macro setLocation $left [expr {$bottom - $step * (($excess + $step - 1) / $step)}]
    $macro setPlacementStatus $status
  }
}

set synth_stat $::env(REPORTS_DIR)/synth_stat.txt
eval [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py macros $synth_stat]
