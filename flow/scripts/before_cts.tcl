# Ahead of the clock tree: rules, clock wire estimate, first-row gates, SRAM clocks

source $::env(CROAKER_FLOW)/scripts/rules.tcl

# The platform estimates clock wires at 51 ohm/um. Every clock net above the leaf
# drivers is routed on M6 and M7 (before_global_route.tcl), so the tree is built
# and balanced on M6's values. The leaf nets run low but span 20 um at most.
set_wire_rc -clock -layer M6

# First-row gates
# The four gates go in a square at the die centre, where the trunk from the south
# pin ends. They are fixed there, so that legalization moves the cells around
# them and not the gates; left movable they drifted up to 50 um.
set block [ord::get_db_block]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# A fixed cell keeps the orientation it is given, and one flipped against its
# row puts its supply pins on the other rail. The orientation is set before the
# place, since turning a cell moves it by its height.
proc row_orient_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 966 "no row at y = $y"
}

# The site nearest x in the rows at y where a cell of the given width, with a
# site each side, lies on a row and overlaps no fixed cell (taps, the gates)
proc free_site {x y width row_x site_width} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
  }
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set left [expr {$candidate - $site_width}]
    set right [expr {$candidate + $width + $site_width}]
    set clear 0
    foreach span $spans {
      if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
        set clear 1
      }
    }
    foreach span $fixed {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  utl::error FLW 1020 "no free site within 200 sites of x = $x at y = $y"
}

set corner 0
foreach gate {u_gate_loader u_gate_front u_gate_array u_gate_partial} {
  set inst [$block findInst $gate/u_icg]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "no first-row clock gate $gate/u_icg"
  }
  set column [expr {$corner % 2}]
  set level [expr {$corner / 2}]
  set width [[[ord::get_db] findMaster $::env(CROAKER_FIRST_ROW_GATE)] getWidth]
  if {$column == 0} {
    set x [expr {$centre_x - $width - 2 * $site_width}]
  } else {
    set x [expr {$centre_x + 2 * $site_width}]
  }
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  set y [expr {$row_y + (($centre_y - $row_y) / $row_height - 1 + 2 * $level) * $row_height}]
  $inst swapMaster [[ord::get_db] findMaster $::env(CROAKER_FIRST_ROW_GATE)]
  $inst setOrient [row_orient_at $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr corner
}
utl::info FLW 961 "first-row clock gates moved to the die centre ([expr {double($centre_x) / [$block getDbUnitsPerMicron]}], [expr {double($centre_y) / [$block getDbUnitsPerMicron]}])"

# SRAM clocks
# Each SRAM gets a buffer beside its clock pin, on the pin's clock net, before
# the tree is built. The tree builder takes the buffer's input for one more
# sink, level with the leaf drivers, so the SRAM is clocked with the registers
# and not on a macro tree of its own, clocked well ahead of them. Earlier the
# pins were held off the tree and hung afterwards on the nearest net above the
# leaf drivers: the first kernel-map SRAM's pin was 109.5 um from the nearest,
# and the long wire, with the buffers that repair added to it, made a register
# leaf on the same net the latest of the block (full-2).
set sram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName] has no clock"
  }
  # The pins face away from the macro's centre, so the buffer goes on that side
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $pin_x + $side * 3 * $dbu))}]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_count"]
  set below [odb::dbNet_create $block "sram_clock_$sram_count"]
  $below setSigType CLOCK
  $pin disconnect
  $pin connect $below
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_count
}
utl::info FLW 963 "$sram_count SRAM clock pins behind buffers of their own on the tree"

# Leaf drivers, and the scan chains again in their groups
source $::env(CROAKER_FLOW)/scripts/clock_leaves.tcl
source $::env(CROAKER_FLOW)/scripts/scan_restitch.tcl

# Each gate's enable now drives every copy of the gate, up to 27 of them, so its
# net is buffered again. Clocks are still ideal here, so the clock nets are left
# alone. Without this, two enables drove 83 and 89 fF against 46 fF (full-1).
# The slew margin allows for routing: the scan-enable net of the drain unit's
# leaf gates, 101 loads over 112 um, passed here on placement estimates and
# reached 441.6 ps against 320 at the slow corner once routed (full-2), so
# nets are repaired to 60% of the limit.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

# Side branch
# The port's net keeps only the first-row gates, beside one another at the
# centre. Its other sinks (the leaf drivers of the controller, the loader's
# header and the ungated registers) go behind a buffer next to them, so that
# they do not spread the trunk over the die. after_cts.tcl balances the side
# branch against the first-row gates.
set core_net [[$block findBTerm core_clk] getNet]
set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] core_clk_side_buffer]
set side_net [odb::dbNet_create $block core_clk_side]
$side_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [string match u_gate_*/u_icg [[$iterm getInst] getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $side_net
}
[$side_buffer findITerm A] connect $core_net
[$side_buffer findITerm Y] connect $side_net
# Fixed beside the gates like them: left movable, full-12's legalization put it
# 7 um away, and the root's net then ran 8 um on M5 in the global route
set centre_row [expr {$row_y + (($centre_y - $row_y) / $row_height) * $row_height}]
$side_buffer setOrient [row_orient_at $centre_row]
$side_buffer setLocation [free_site [expr {$centre_x + 40 * $site_width}] $centre_row [[$side_buffer getMaster] getWidth] $row_x $site_width] $centre_row
$side_buffer setPlacementStatus FIRM
lappend tree_nets $side_net

# Root
# The five sinks left on the port's net stand within 3 um of one another, and the
# tree builder still put two buffer levels over them, 47 ps at the slow corner
# in full-4. One buffer beside them drives them instead, and the port's net is
# not handed to the tree builder.
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] core_clk_root_buffer]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $core_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setOrient [row_orient_at $centre_row]
$root_buffer setLocation [free_site [expr {$centre_x - 40 * $site_width}] $centre_row [[$root_buffer getMaster] getWidth] $row_x $site_width] $centre_row
$root_buffer setPlacementStatus FIRM
set tree_nets [lsearch -all -inline -not -exact $tree_nets $core_net]

# The tree builder gets only fabric_clk's port net, the first-row gates' nets and
# the side branch. Each
# leaf driver drives its group without a tree of its own.
set clock_nets {}
foreach net $tree_nets {
  lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $clock_nets]
utl::info FLW 965 "tree built over $clock_nets"

# Legal places for the moved and added cells before the tree is built
detailed_placement
