# Pin sides from the floorplan table. The pins themselves are placed where release
# 1.1's abstract has them (pins_fixed.tcl), so the flow's pin placer, which these
# sides would steer, is left out.
set synth_stat $::env(REPORTS_DIR)/synth_stat.txt
utl::info FLW 900 [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py outline $synth_stat]
eval [exec python3 $::env(CROAKER_FLOW)/scripts/floorplan.py pins $synth_stat]
