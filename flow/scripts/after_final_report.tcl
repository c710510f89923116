# Final timing by corner, with the extracted parasitics read into each one
# The stock report reads the SPEF once for all corners, which leaves the fast
# corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(CROAKER_FLOW)/scripts/timing_by_corner.tcl
report_timing_by_corner

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(CROAKER_FLOW)/scripts/clock_report.tcl
