# Chip trial: the block's abstract as a fixed macro among port buffers, placed and
# routed to M7, without supplies, a power grid or timing
set work $::env(CHIP_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(CHIP_BLOCK_LEF)
read_verilog $::env(CHIP_VERILOG)
link_design chip_trial

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Floorplan
# The block's corner sits on a multiple of 1.728 um in x and 8.64 um in y, so
# that the rows and the M2 to M6 tracks of the top fall on the block's own grid.
set block_x 44.928
set block_y 43.2
set die {0 0 374.544 277.56}
initialize_floorplan -die_area $die -core_area {2.16 2.16 372.384 275.4} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Vertical M7 tracks at the block's reserved lines alone. With every M7 track
# laid, the detailed router started the feed-throughs on other tracks and jogged
# over M6 onto a reserved one near the block, and the V6 cut spacing that broke
# was left to its guide-tile iterations, which grew to 6 to 9 GB.
set m7 [$tech findLayer M7]
set reserved_first [expr {$block_x + 0.032}]
set reserved_pitch 0.256
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset [expr {$reserved_first - $reserved_pitch * floor($reserved_first / $reserved_pitch)}] \
  -x_pitch $reserved_pitch -y_offset 0.032 -y_pitch 0.064

# Macro placement
# FIRM is DEF's FIXED
place_macro -macro_name block -location [list $block_x $block_y] -orientation R0 -exact
[$block findInst block] setPlacementStatus FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Feed-throughs
# Each pair of buffers is fixed south and north of the block at its port's x, so
# that the net between them crosses the block.
set feed_count 0
while {[$block findBTerm "feed_in\[$feed_count\]"] ne "NULL"} {
  incr feed_count
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set south_y [expr {round(21.6 * $dbu)}]
set north_y [expr {round(255.96 * $dbu)}]
for {set index 0} {$index < $feed_count} {incr index} {
  set x [expr {$block_x + 20.0 + 35.0 * $index}]
  set port_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  set cell_x [expr {round(round($port_x / 0.054) * 0.054 * $dbu)}]
  place_pin -pin_name "feed_in\[$index\]" -layer M5 -location [list $port_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
  place_pin -pin_name "feed_out\[$index\]" -layer M5 -location [list $port_x [lindex $die 3]] -pin_size {0.024 0.084} -force_to_die_boundary
  foreach side {south north} y [list $south_y $north_y] {
    set inst [$block findInst feed_${side}_$index]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $cell_x $y
    $inst setPlacementStatus FIRM
  }
}
puts "chip_trial: $feed_count feed-throughs"

# Placement
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement -verbose

# Routing
set_routing_layers -signal M2-M7
global_route -congestion_report_file $work/congestion.rpt -verbose
write_guides $work/route.guide

# The global router merges a macro's obstructions on a layer into their bounding
# box and so sees no M7 over the block, and it takes every feed-through round
# the block. The feed-through guides are therefore laid again, three gcells wide,
# from each buffer to the block's edge on M1 to M6 and from buffer to buffer on
# M7, so that the detailed router meets the reserved tracks. A single gcell of
# via stack at each buffer left V6 cut spacing markers to the later iterations,
# whose workers along the whole column ran to 6 GB. The other nets keep their
# global route.
set block_box [[$block findInst block] getBBox]
set crossing 0
set layers {}
foreach level {1 2 3 4 5 6 7} {
  lappend layers [$tech findRoutingLayer $level]
}
for {set index 0} {$index < $feed_count} {incr index} {
  set net [$block findNet "feed_cross\[$index\]"]
  set ends {}
  set over 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M1" && [$guide isConnectedToTerm]} {
      lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[[$guide getLayer] getName] eq "M7" && [$box yMin] < [$block_box yMin] && [$box yMax] > [$block_box yMax]} {
      set over 1
    }
  }
  incr crossing $over
  if {[llength $ends] != 2} {
    utl::error FLW 969 "[$net getName] has [llength $ends] pin gcells on M1"
  }
  set ends [lsort -integer -index 1 $ends]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [lindex $ends 0] x1 south_y1 x2 south_y2
  lassign [lindex $ends 1] - north_y1 - north_y2
  set tile [expr {$x2 - $x1}]
  set left [expr {$x1 - $tile}]
  set right [expr {$x2 + $tile}]
  set south_edge [expr {[$block_box yMin] / $tile * $tile}]
  set north_edge [expr {([$block_box yMax] + $tile - 1) / $tile * $tile}]
  foreach y1 [list $south_y1 $north_y1] y2 [list $south_y2 $north_y2] {
    odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  foreach y1 [list $south_y1 $north_edge] y2 [list $south_edge $north_y2] {
    for {set level 1} {$level < 6} {incr level} {
      odb::dbGuide_create $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] \
        [odb::new_Rect $left $y1 $right $y2] 0
    }
  }
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $left $south_y1 $right $north_y2] 0
}
puts "chip_trial: the global route took $crossing of $feed_count feed-throughs over the block on M7"
write_guides $work/route_feed.guide

# The damaged abstract's case stops after the first iterations. Its feed-throughs
# cannot be mended, and the guide-tile iterations along their long guides grew
# past 7 GB.
set iterations 64
if {[info exists ::env(CHIP_DRT_ITERATIONS)]} {
  set iterations $::env(CHIP_DRT_ITERATIONS)
}
detailed_route -output_drc $work/drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
write_db $work/chip_trial.odb
write_def $work/chip_trial.def
puts "chip_trial: done"
