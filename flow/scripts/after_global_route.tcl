# After global routing: the clock trunk again, on M6 and M7 only

# The router's clock range reaches a net only if it drives no register, so the
# trunk nets, found from the clock ports down to the clock gates, are routed
# again on M6 and M7 by name. A route restricted to them replaces their guides
# and leaves every other net's as it is.
set trunk [trunk_nets]
set_routing_layers -signal M2-M7 -clock M6-M7

# M6 under the straps (strap_rows.tcl): the trunk's route gets no M6 capacity
# in the gcell rows that an M6 strap crosses
source $::env(CROAKER_FLOW)/scripts/strap_rows.tcl
set strap_rows [strap_rows_reserve]
foreach net $trunk {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt -verbose
utl::info FLW 980 "[llength $trunk] clock trunk nets rerouted on M6 and M7"

strap_rows_check $trunk $strap_rows

# Guides of every clock net by layer, pin access included
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set group [expr {$net in $trunk ? "trunk" : "other"}]
  foreach guide [$net getGuides] {
    dict incr layers($group) [[$guide getLayer] getName]
  }
}
utl::info FLW 981 "trunk guides by layer: $layers(trunk)"
utl::info FLW 982 "other clock guides by layer: $layers(other)"
