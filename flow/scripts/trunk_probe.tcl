# One trial route of the clock trunk alone, in a session of its own, under the
# blockages listed so far; writes the trunk runs below M6 that it leaves

read_db $::env(TRUNK_PROBE_DB)
set ::rules_procedures_only 1
source $::env(CROAKER_FLOW)/scripts/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set listed [open $::env(TRUNK_PROBE_BLOCKAGES)]
foreach line [split [read $listed] \n] {
  if {[llength $line] == 5} {
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}
close $listed

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0

set out [open $::env(TRUNK_PROBE_RUNS) w]
foreach run [trunk_layer_runs [trunk_nets]] {
  puts $out $run
}
close $out
