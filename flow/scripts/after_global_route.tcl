# After global routing: the clock trunk again, on M6 and M7 only

# A route restricted to the trunk nets replaces their guides and leaves every
# other net's as it is. It does not see the other nets' demand, which is small
# on M6 and M7 (11% and under 1% after the first pass).
set trunk [trunk_nets]
set_routing_layers -signal M2-M7 -clock M6-M7
foreach net $trunk {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt -verbose
utl::info FLW 980 "[llength $trunk] clock trunk nets rerouted on M6 and M7"

# Trunk guides by layer, pin access included
set layers {}
foreach net $trunk {
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
}
utl::info FLW 981 "trunk guides by layer: $layers"
