# After the clock tree: constraints on the built tree, balance, timing repair

set block [ord::get_db_block]

# Long clock wires, if the tree left any
global_connect
estimate_parasitics -placement
repair_clock_nets

# Constraints on the built tree
# Reading the SDC again after the tree moves the port budgets onto the mean
# register arrival.
set ::clock_tree_built 1
source $::env(CROAKER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CROAKER_FLOW)/scripts/sram_clocks.tcl
source $::env(CROAKER_FLOW)/scripts/clock_balance.tcl
source $::env(CROAKER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CROAKER_FLOW)/scripts/clock_report.tcl
source $::env(CROAKER_FLOW)/scripts/timing_by_corner.tcl
report_timing_by_corner

# Repair
# The platform bars every fractional-drive cell (*xp*) to ease congestion, and
# with them the kit's hold cells. An HB4xp67 gives about three times the delay of
# a BUFx2 for 1.4 times its area, so only the hold cells of the first threshold
# voltage are freed, for hold repair to pick.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair can bring masters that the padding rule has not seen yet
source $::env(CROAKER_FLOW)/scripts/rules.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_by_corner
source $::env(CROAKER_FLOW)/scripts/clock_report.tcl
