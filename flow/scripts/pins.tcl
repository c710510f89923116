# Pin sides from the floorplan table
set synth_stat $::env(REPORTS_DIR)/synth_stat.txt
utl::info FLW 900 [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py outline $synth_stat]
eval [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py pins $synth_stat]
