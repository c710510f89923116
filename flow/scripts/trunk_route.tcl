# Clock trunk routed in detail ahead of the signal nets, then held FIXED
#
# Routed together with the signal nets, the trunk lost its M7 column where it
# crossed a strap row: the strap via pads and the array clock's double-spaced
# root nets took every free track, and the router stepped down to M5 (full-10).
# Routed alone, the trunk finds a free track beside each pad. The other nets'
# guides are set aside meanwhile, since the router leaves a net without guides
# alone, and are read back before the database is written.
#
# This is a session of its own between global and detailed routing (the route
# stage in flow/flow.mk): it reads 5_1_grt.odb and writes it again with the
# trunk routed. The router reads blockages only on its first call in a session,
# and keeps them after they are taken out of the database: in full-13 this
# script ran as the detailed route's own hook, and the main route that followed
# in the same session still saw the blockages, met 29 shorts against them and
# routed the trunk again below M6 next to them.

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::rules_procedures_only 1
source $::env(CROAKER_FLOW)/scripts/rules.tcl
source $::env(CROAKER_FLOW)/scripts/wires.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk [trunk_nets]

set guides $::env(RESULTS_DIR)/5_1_grt_all.guide
write_guides $guides
set set_aside 0
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $trunk && [llength [$net getGuides]]} {
    $net clearGuides
    incr set_aside
  }
}
utl::info FLW 1010 "[llength $trunk] trunk nets routed alone, guides of $set_aside nets set aside"

# Runs below M6
# Alone, the router joins two trunk pins a few microns apart on M3 or M4 rather
# than through M6. Each such run gets a blockage on M2 to M5 between its ends,
# short of each end by the margin. The router reads blockages only when it first
# reads the design in a session, so trial routes run in sessions of their own,
# each under the blockages found so far, until one leaves no run; the trunk is
# then routed here under all of them.
set margin [expr {round($::env(CROAKER_TRUNK_PIN_MARGIN_UM) * $dbu)}]
set reach [expr {round($::env(CROAKER_TRUNK_BLOCK_WIDTH_UM) * $dbu / 2)}]
set probe_db $::env(RESULTS_DIR)/5_1_trunk_probe.odb
set probe_blockages $::env(RESULTS_DIR)/5_1_trunk_blockages.txt
set probe_runs $::env(RESULTS_DIR)/5_1_trunk_runs.txt
write_db $probe_db
set blockages {}
set round 0
while {$round < $::env(CROAKER_TRUNK_ROUNDS)} {
  incr round
  set listed [open $probe_blockages w]
  puts $listed [join $blockages \n]
  close $listed
  file delete $probe_runs
  set ::env(TRUNK_PROBE_DB) $probe_db
  set ::env(TRUNK_PROBE_BLOCKAGES) $probe_blockages
  set ::env(TRUNK_PROBE_RUNS) $probe_runs
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(CROAKER_FLOW)/scripts/trunk_probe.tcl > $::env(LOG_DIR)/5_1_trunk_probe_$round.log 2>@1
  set found [open $probe_runs]
  set runs [lsearch -all -inline -not -exact [split [read $found] \n] ""]
  close $found
  utl::info FLW 1011 "trunk trial $round under [llength $blockages] blockages: [llength $runs] runs below M6 ([lmap run $runs {lrange $run 0 2}])"
  if {![llength $runs]} {
    break
  }
  foreach run $runs {
    lassign $run name layer length x0 y0 x1 y1
    if {$x0 == $x1} {
      set box [list [expr {$x0 - $reach}] [expr {$y0 + $margin}] [expr {$x1 + $reach}] [expr {$y1 - $margin}]]
    } else {
      set box [list [expr {$x0 + $margin}] [expr {$y0 - $reach}] [expr {$x1 - $margin}] [expr {$y1 + $reach}]]
    }
    foreach layer {M2 M3 M4 M5} {
      lappend blockages [list $layer {*}$box]
    }
  }
}
file delete $probe_db

set held {}
foreach blockage $blockages {
  lassign $blockage layer x0 y0 x1 y1
  lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
foreach blockage $held {
  odb::dbObstruction_destroy $blockage
}

foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1013 "trunk net [$net getName] has no wire after its own route"
  }
}
set runs [trunk_layer_runs $trunk]
if {[llength $runs]} {
  utl::warn FLW 1012 "trunk route alone left [llength $runs] runs below M6: [lmap run $runs {lrange $run 0 2}]"
}

# Held for the main route and every later one, unless the router left
# violations that only the main route can mend
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 1012 "trunk route alone left $violations violations, the trunk stays ROUTED"
} else {
  wire_retype $trunk FIXED
}
read_guides $guides
utl::info FLW 1014 "[llength $trunk] trunk nets routed under [llength $held] blockages after $round trials ([expr {$violations ? "ROUTED" : "FIXED"}]), guides of the other nets read back"

write_db $::env(RESULTS_DIR)/5_1_grt.odb
