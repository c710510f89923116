# One detailed route of the timing ECO, in a session of its own
#
# eco_route.tcl runs this script once an attempt. It reads the database that the
# ECO's repair left (6_0_eco_placed.odb: the changed nets without wires, with
# their guides) and routes it. ECO_ROUTE_KIND says what loses its wires first:
#   incremental  the changed nets alone, and the nets on the pins listed in
#                ECO_ROUTE_PINS, where an earlier attempt met a pin without
#                access point (DRT-1231)
#   signal       every signal net; the clock nets keep their wires, so that the
#                tree measured before the ECO is the one signed off
# The attempt writes one line to ECO_ROUTE_STATUS: "clean", "pins NAME ..."
# when the route stopped on pins without access point, or "violations N". Only
# a clean attempt goes on to rule 1's later rounds, fill and 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_PLACED_DB)
set block [ord::get_db_block]
set ::rules_procedures_only 1
source $::env(CROAKER_FLOW)/scripts/rules.tcl
source $::env(CROAKER_FLOW)/scripts/wires.tcl

proc write_status {line} {
  set out [open $::env(ECO_ROUTE_STATUS) w]
  puts $out $line
  close $out
}

# The layers of the main route (M2 to M7 for signals, M6 and M7 for clocks) are
# stored in the database, and the route reads them from there.
set route_args [list \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $::env(ECO_ROUTE_DRC) -verbose 1]

# Wires to take before the route
proc eco_destroy_wires {keep_clock} {
  set without_guides 0
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ($keep_clock && [$net getSigType] eq "CLOCK")} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr without_guides
    }
  }
  if {$without_guides} {
    utl::error FLW 987 "$without_guides nets have no routing guides for the route"
  }
  return $destroyed
}

set kind $::env(ECO_ROUTE_KIND)
set pins {}
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set listed [open $::env(ECO_ROUTE_PINS)]
  set pins [lsearch -all -inline -not -exact [split [read $listed] \n] ""]
  close $listed
}
switch $kind {
  incremental {
    # The sign-off help's remedy for DRT-1231: the blocked pin's net loses its
    # wire too, and the router finds the pin's access afresh
    foreach pin $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$split + 1}] end]] eq "NULL"} {
        utl::error FLW 1060 "pin $pin named by an earlier attempt is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 1060 "pin $pin has no signal net"
      }
      if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 1060 "pin $pin is on clock net [$net getName], whose wires the ECO keeps"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 1061 "net [$net getName] of $pin routed again"
    }
  }
  signal {
    utl::info FLW 1061 "[eco_destroy_wires 1] signal wires destroyed and routed again from their guides, clock wires kept"
  }
  default {
    utl::error FLW 1060 "ECO route kind $kind not known"
  }
}

# Rule 1 on the routed block
# The rule report counts every trunk run below M6 longer than a pin-access stub
# (rules.tcl). The trunk is routed alone before the signal nets, so this round
# is a guard that should find nothing. Such a trunk net loses its wire here, and so do
# the other nets with wire on M5 to M7 beside the run, which keep their guides,
# so that the ECO's route lays them together; the trunk net is left out of the
# wires held below. The round is repeated after the route, with a wider window,
# while runs remain, ECO_TRUNK_ROUNDS times at most; what is left goes to the
# rule report.
proc trunk_run_neighbours {runs window exclude} {
  set half [expr {round($window * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach run $runs {
    lassign $run name layer length x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $exclude} {
      continue
    }
    set near 0
    foreach segment [wire_segments [$net getWire]] {
      lassign $segment layer xa ya xb yb
      if {$layer ni {M5 M6 M7}} {
        continue
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($xa, $xb) >= $bx0 && min($xa, $xb) <= $bx1 && max($ya, $yb) >= $by0 && min($ya, $yb) <= $by1} {
          set near 1
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# Takes the wires of the trunk nets with runs, and of their neighbours, for the
# next route and returns the trunk nets taken
proc trunk_runs_release {round} {
  set runs [trunk_layer_runs [trunk_nets]]
  if {![llength $runs]} {
    return {}
  }
  set names [lsort -unique [lmap run $runs {lindex $run 0}]]
  set window [expr {1.0 * $round}]
  set neighbours [trunk_run_neighbours $runs $window $names]
  set released {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    odb::dbWire_destroy [$net getWire]
    lappend released $net
  }
  foreach net $neighbours {
    odb::dbWire_destroy [$net getWire]
  }
  set listed [lmap run $runs {format "%s %.3f um on %s" [lindex $run 0] [expr {[lindex $run 2] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [lindex $run 1]}]
  utl::info FLW 958 "rule 1, round $round: [llength $runs] trunk runs below M6 ([join $listed {, }]); their nets and [llength $neighbours] nets with wire on M5 to M7 within $window um routed again: [lrange [lmap net $neighbours {$net getName}] 0 19]"
  return $released
}
set trunk_round 1
set trunk_released [trunk_runs_release $trunk_round]

# Clock trunk wires held during the route
# The detailed router rips up the wires of any net near a violation, kept ones
# too, and could step a trunk net below M6 next to the new cells. The trunk
# comes FIXED from the route stage and is written FIXED again, net by net, for
# any that a rule-1 round routed again. The rest of the clock tree keeps its
# wires as before but may be mended next to the new cells.
proc trunk_hold {released} {
  global trunk_form
  set held {}
  set trunk_form [dict create]
  foreach net [trunk_nets] {
    if {$net ni $released} {
      lappend held $net
      dict set trunk_form [$net getName] [wire_form [wire_raw [$net getWire]]]
    }
  }
  wire_retype $held FIXED
  return $held
}

# Fails unless the held wires came through the route unchanged
proc trunk_unhold {held} {
  global trunk_form
  foreach net $held {
    if {[wire_form [wire_raw [$net getWire]]] ne [dict get $trunk_form [$net getName]]} {
      utl::error FLW 957 "clock trunk net [$net getName] changed in the route while FIXED"
    }
  }
}
set trunk [trunk_hold $trunk_released]
utl::info FLW 957 "[llength $trunk] clock trunk wires set FIXED for the route"

# Route
# A route can stop on a pin without access point (DRT-1231) of an untouched net
# next to a new cell, and the error carries only its code, so the pins are read
# from the router's log.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
set pin_names [lsort -unique [lmap {match pin_name} [regexp -all -inline {DRT-1231\][^\n]*Pin (\S+)} $route_log] {set pin_name}]]
if {$failed} {
  if {![llength $pin_names]} {
    error $message
  }
  utl::warn FLW 944 "$kind route stopped at [llength $pin_names] pins without access point: $pin_names"
  write_status "pins $pin_names"
  exit
}
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 944 "$kind route left $violations violations, see [file tail $::env(ECO_ROUTE_DRC)]"
  write_status "violations $violations"
  exit
}
if {![design_is_routed]} {
  utl::error FLW 998 "$kind route left nets unrouted"
}
utl::info FLW 945 "ECO route: $kind, clean"

# The trunk as it was before the route
trunk_unhold $trunk
utl::info FLW 957 "[llength $trunk] clock trunk wires unchanged by the route"

# Further rounds of rule 1, each with its own route, while trunk runs remain
while {[llength [trunk_layer_runs [trunk_nets]]] && $trunk_round < $::env(ECO_TRUNK_ROUNDS)} {
  incr trunk_round
  set trunk [trunk_hold [trunk_runs_release $trunk_round]]
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    utl::error FLW 997 "route of rule 1's round $trunk_round left $violations violations, see [file tail $::env(ECO_ROUTE_DRC)]"
  }
  if {![design_is_routed]} {
    utl::error FLW 998 "route of rule 1's round $trunk_round left nets unrouted"
  }
  trunk_unhold $trunk
}
set trunk_left [trunk_layer_runs [trunk_nets]]
if {[llength $trunk_left]} {
  utl::warn FLW 959 "rule 1: [llength $trunk_left] trunk runs below M6 left after $trunk_round rounds: [lmap run $trunk_left {lrange $run 0 2}]"
} else {
  utl::info FLW 959 "rule 1: no trunk run below M6 after $trunk_round rounds"
}

# The delivered block keeps its trunk FIXED, so that a later metal-only change
# routes round it
wire_retype [trunk_nets] FIXED

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_status clean
