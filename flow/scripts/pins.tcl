# Pin sides from the floorplan table, for ORFS's pin placer. The pins are then moved
# where release 1.1's abstract has them (pins_fixed.tcl), on the same sides.
set synth_stat $::env(REPORTS_DIR)/synth_stat.txt
utl::info FLW 900 [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py outline $synth_stat]
eval [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py pins $synth_stat]
