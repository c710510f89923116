# CI gate at the end of global placement

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# The SDC is read again with every query watched, because write_sdc drops a
# command whose objects were not found.
set empty_queries {}
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
set MODE func
source $::env(CROAKER_FLOW)/constraints/croaker_wge.sdc
source $::env(CROAKER_FLOW)/constraints/scan.sdc
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Standard cells are not on rows yet, so the grid is checked with the macros only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  } elseif {!$message} {
    lappend failures "power grid of $net has unconnected parts"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CI: $failure"
  }
  utl::error FLW 930 "[llength $failures] CI failures at global placement"
}
utl::info FLW 931 "CI checks at global placement passed"
