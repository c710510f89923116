# Timing ECO on the routed block, written as the eco flow variant

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CROAKER_FLOW)/scripts/timing_by_corner.tcl
set start [clock seconds]

# Design and corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The kit has one RC corner, so both corners read the same extraction.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets follow the routed tree's mean arrival, as at sign-off
set ::clock_tree_built 1
source $::env(CROAKER_SDC)
set_propagated_clock [all_clocks]

puts "ECO before"
report_timing_by_corner

# Clock network
# Clock nets are held as they are. The cells on them are not marked, because hold
# repair then finds no load to buffer on a register input and stops (RSZ-3009).
# Registers and clock gates stay the same anyway, as every SDF and ICG master is
# in the don't-use list, and a changed clock net is caught further down.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Corrections of the first routed block
# Its leaf buffers and delay buffers shared their names with their nets, which
# readers of the netlist and the SPEF refuse, and two first-row gates were fixed
# flipped against their rows, with their supply pins on the wrong rails. The
# tree step no longer does either. Here the nets are renamed and the gates
# turned to their rows' orientation, and the gates' nets are rerouted below.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}

# Connections and places as routed
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y && [$row getOrient] ne [$inst getOrient]} {
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend turned [$inst getName]
      break
    }
  }
}
utl::info FLW 989 "$renamed nets renamed apart from their cells, [llength $turned] fixed cells turned to their rows: $turned"

# Repair
# Setup is mended by sizing, threshold swaps, pin swaps and cloning. Rebuffering
# builds its trees from the global routes loaded with the database, and stopped
# on a net whose guides reach only one of its two pins (RSZ-0074). Buffer
# removal and pin swaps change nets without changing any cell, which the
# comparison further down catches as well.
source $::env(CROAKER_FLOW)/scripts/rules.tcl
global_route -start_incremental

# Slew and load
# The tree step is the last to repair slew, on placement estimates, and routed
# scan-enable branches came out over the limit. They are repaired here on the
# extracted parasitics, with a tenth of the limit to spare for the routes of the
# new buffers.
proc eco_design_violations {} {
  return "slew [sta::max_slew_violation_count], load [sta::max_capacitance_violation_count]"
}
utl::info FLW 978 "before the design repair: [eco_design_violations]"
repair_design -slew_margin 10 -cap_margin 10
utl::info FLW 978 "after the design repair: [eco_design_violations]"

# Setup is sized to ECO_SETUP_MARGIN_PS in the session, since the nets of the
# resized cells are routed again and sign-off reads them after that route.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -verbose

# Hold repair can go on adding a buffer an iteration on endpoints that it no
# longer improves, until the cap stops it with an error (RSZ-0060). The buffers
# placed up to then are kept and routed, and the final report of the variant
# times the result.
#
# Each pass writes the names of its new cells to eco_hold_passes.tsv, which the
# hold table reads (make hold-table): the resizer's own count restarts whenever
# it takes a buffer back, so its log line can fall short of the cells.
set hold_passes [open $::env(REPORTS_DIR)/eco_hold_passes.tsv w]
proc hold_repair_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)(port_|end_)?hold[0-9]+$} [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}
proc record_hold_pass {pass before} {
  set count 0
  foreach name [dict keys [hold_repair_cells]] {
    if {![dict exists $before $name]} {
      puts $::hold_passes "$pass\t$name"
      incr count
    }
  }
  utl::info FLW 947 "$pass: $count hold-repair cells"
}
# The kit's hold cells are freed for the hold passes alone, as at the tree step
# (after_cts.tcl). The other repairs take them for small buffers. A hold buffer
# must leave ECO_HOLD_SETUP_MARGIN_PS of setup slack, for the ECO's own route.
proc eco_repair_hold {pass} {
  set before [hold_repair_cells]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose} message]} {
    utl::warn FLW 988 "$pass hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  record_hold_pass $pass $before
}
# Leakage
# SLVT leaks about ten times as much as LVT of the same size (the kit's typical
# Liberty gives BUFx2 13.6 nW in SLVT and 1.36 nW in LVT). A combinational cell
# outside the clock network goes to its LVT twin where its worst setup slack in
# the session is at least ECO_VT_SETUP_MARGIN_PS. Each round then puts back to
# SLVT every swapped cell whose slack fell under that margin, or whose output
# net has a slew over ECO_VT_MAX_SLEW_PS, until no cell goes back. The margin is
# twice the setup that a hold buffer must leave for the ECO's own route
# (ECO_HOLD_SETUP_MARGIN_PS). The hold passes come after it, so that they time
# the cells as they stay. Every threshold voltage of a cell has the same outline and pins, so its wires
# stay (same_outline below). Sequential cells, clock gates, hold cells, spares
# and cells that are not to be touched keep their masters.
proc vt_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}
# Worst setup slack over a cell's outputs, in ps; empty for a cell on the clock
# network or without a constrained output
proc vt_cell_slack {cell} {
  set worst {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return {}
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      return {}
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Worst slew on a cell's output nets, in ps
proc vt_cell_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc eco_vt_recovery {} {
  set margin $::env(ECO_VT_SETUP_MARGIN_PS)
  set max_slew $::env(ECO_VT_MAX_SLEW_PS)
  set swapped {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TIE)} $master]
        || [regexp {(^|/)spare_} [get_full_name $cell]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {$clock_net} {
      continue
    }
    # Each corner's library holds the twin: the first serves
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
    if {$twin eq {}} {
      continue
    }
    set slack [vt_cell_slack $cell]
    if {$slack eq {} || $slack < $margin} {
      continue
    }
    lappend swapped [list $cell $master $twin]
  }
  foreach entry $swapped {
    lassign $entry cell master twin
    if {![replace_cell $cell $twin]} {
      utl::error FLW 1066 "[get_full_name $cell] could not change from $master to [get_name $twin]"
    }
  }
  set tried [llength $swapped]
  set back_total 0
  for {set round 1} {$round <= 20} {incr round} {
    set kept {}
    set back {}
    foreach entry $swapped {
      lassign $entry cell master twin
      set slack [vt_cell_slack $cell]
      if {$slack eq {} || $slack < $margin || [vt_cell_slew $cell] > $max_slew} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    if {![llength $back]} {
      break
    }
    foreach entry $back {
      lassign $entry cell master twin
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    incr back_total [llength $back]
    set swapped $kept
    utl::info FLW 1067 "threshold-voltage round $round: [llength $back] cells back to SLVT"
  }
  if {$round > 20} {
    utl::error FLW 1068 "threshold-voltage recovery still put cells back after 20 rounds"
  }
  utl::info FLW 946 "threshold-voltage recovery: [llength $swapped] cells to LVT of $tried tried, $back_total put back; cells by threshold voltage [vt_counts]"
}
utl::info FLW 946 "before the threshold-voltage recovery: cells by threshold voltage [vt_counts]; [eco_design_violations]"
report_power -corner slow
eco_vt_recovery
utl::info FLW 946 "after the threshold-voltage recovery: [eco_design_violations]"
report_power -corner slow
report_timing_by_corner

eco_repair_hold "func 1"

# Shift mode
# The flow times test_mode at 0, so no stage before this one sees the paths that
# only shift opens, such as the reset bypass from fabric_rst_n. The constraints are read
# again in shift mode for a hold pass of its own; its 10 ns periods leave setup
# no part in it. The mode's settings replace the flow's: the clocks, delays and
# exceptions of the same names and pins are set again, and both test controls
# are held at 1.
set MODE shift
source $::env(CROAKER_FLOW)/constraints/croaker_wge.sdc
source $::env(CROAKER_FLOW)/constraints/scan.sdc
set_propagated_clock [all_clocks]
puts "ECO shift mode, before its hold pass"
report_timing_by_corner
eco_repair_hold shift

# Hold on input ports
# Port budgets count from the register nearest the mean clock arrival. Sign-off
# picks it with one corner loaded; this session holds two and can pick another
# register, clocked a few ps apart, and the new hold buffers' routes add more.
# Every input whose hold slack at the fast corner is under
# ECO_PORT_HOLD_MARGIN_PS gets a buffer in front of the endpoint, a few rounds at
# most, where the endpoint's setup slack at the slow corner leaves room for it.
# Shift mode holds both test controls high, so the chain inputs are timed too.
proc eco_port_hold {} {
  set margin $::env(ECO_PORT_HOLD_MARGIN_PS)
  set inserted {}
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    for {set round 0} {$round < 8} {incr round} {
      set paths [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
      if {![llength $paths]} {
        break
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack >= $margin} {
        break
      }
      set endpoint [get_property $path endpoint]
      set setup_paths [find_timing_paths -to $endpoint -path_delay max -corner slow -group_path_count 1]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < 50} {
        utl::warn FLW 977 "$port_name: hold slack $slack ps at [get_full_name $endpoint], whose setup slack leaves no room for a buffer"
        break
      }
      set buffer [insert_buffer -load_pins $endpoint -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_hold -net_name port_hold_net]
      lappend inserted "$port_name ([format %.1f $slack] ps at [get_full_name $endpoint])"
    }
  }
  utl::info FLW 976 "[llength $inserted] buffers on input hold paths under $margin ps: $inserted"
}
set before [hold_repair_cells]
eco_port_hold
record_hold_pass port $before

# Back to the flow's mode, scan_en free again, for a last sizing pass on setup
# and a hold pass on whatever the sizing moved
unset_case_analysis [get_ports scan_en]
set MODE flow
source $::env(CROAKER_SDC)
set_propagated_clock [all_clocks]
puts "ECO flow mode, after the shift pass"
report_timing_by_corner
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -verbose
eco_repair_hold "func 2"

# Endpoints that the hold passes leave
# The resizer can go on trying buffers on an endpoint that it never improves and
# end with it unrepaired (RSZ-0064). In full-17 and full-18 the functional passes
# left the scan step from u_partial/g_lane[0].u_lane/sum_now[9] to
# u_loader/fill_data_q[63]/SI, which joins the partial unit's clock branch to the
# loader's, at -20.2 ps at the fast corner, and sign-off read it at -3.8 ps in
# the func and shift modes after the route. The session is back in the flow's
# mode, with scan_en free, so scan steps and functional paths are both timed.
# Every endpoint still under ECO_HOLD_MARGIN_PS at the fast corner gets a buffer
# in front of it, as the input ports do, for a few rounds at most, where its
# setup slack at the slow corner leaves room.
proc eco_endpoint_hold {} {
  set margin $::env(ECO_HOLD_MARGIN_PS)
  set inserted {}
  for {set round 0} {$round < 8} {incr round} {
    # The paths are read out first: each insertion frees them
    set found {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set added 0
    foreach entry $found {
      lassign $entry endpoint_name slack
      set endpoint [get_pins $endpoint_name]
      set setup_paths [find_timing_paths -to $endpoint -path_delay max -corner slow -group_path_count 1]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < 50} {
        if {$round == 0} {
          utl::warn FLW 1064 "hold slack $slack ps at [get_full_name $endpoint], whose setup slack leaves no room for a buffer"
        }
        continue
      }
      insert_buffer -load_pins $endpoint -buffer_cell BUFx2_ASAP7_75t_L -buffer_name end_hold -net_name end_hold_net
      lappend inserted "[get_full_name $endpoint] ([format %.1f $slack] ps)"
      incr added
    }
    if {!$added} {
      break
    }
  }
  utl::info FLW 1065 "[llength $inserted] buffers on hold endpoints under $margin ps after the repair passes: $inserted"
}
set before [hold_repair_cells]
eco_endpoint_hold
record_hold_pass endpoint $before
report_timing_by_corner

close $hold_passes

# Legalize the new and resized cells alone
# A cell that changed only its threshold voltage keeps its place and its wires.
proc same_outline {before after} {
  regsub {_ASAP7_75t_(SL|L|R)$} $before {} before
  regsub {_ASAP7_75t_(SL|L|R)$} $after {} after
  return [expr {$before eq $after}]
}
set kept {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
  } elseif {![same_outline [lindex [dict get $before_cells $name] 0] [[$inst getMaster] getName]]} {
    incr resized
  } else {
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
  }
}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 992 "$added cells added, $resized resized, $swapped changed threshold voltage alone"

# Wires to redo
# A net is routed again from scratch when its pins changed or any of its cells
# changed master, place or orientation. No stretch of its old wire is kept.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {![dict exists $before_cells $cell]} {
      set moved 1
      break
    }
    lassign [dict get $before_cells $cell] master location orient
    if {![same_outline $master [[$inst getMaster] getName]] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      set moved 1
      break
    }
  }
  if {!$moved} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set on_turned 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $turned} {
        set on_turned 1
      }
    }
    if {!$on_turned} {
      utl::error FLW 993 "clock net $name changed by the ECO"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 994 "$rerouted nets to reroute"

foreach net $held_nets {
  $net setDoNotTouch 0
}

# Guides for the nets without wires, then the database that every route
# attempt starts from (eco_route.tcl). Each attempt is a session of its own: a
# detailed route that stops keeps its design in memory, and a second route in
# the same session started from that state. In full-17, the routes after a stop
# on a pin without access point (DRT-1231) all ended on the same 44 violations.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 999 "ECO repair done in [expr {([clock seconds] - $start + 30) / 60}] min"
