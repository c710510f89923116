# Constraints of one mode on the finished block, read as sign-off reads them
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival, which needs the built tree
set ::clock_tree_built 1
set MODE $::env(VIEWS_MODE)
set ::env(MODE) $MODE
source $::env(CROAKER_FLOW)/constraints/croaker_wge.sdc
source $::env(CROAKER_FLOW)/constraints/scan.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
