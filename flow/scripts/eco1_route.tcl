# Metal-only ECO route: the touched nets alone, on M1 to M5
#
# Run as: openroad -no_splash -threads 8 -exit eco1_route.tcl, with
# ECO1_EDITED_DB, ECO1_NETS and ECO1_ROUTED_DB set (ECO1_REPORTS_DIR is optional).

set start [clock seconds]
set scripts [file dirname [file normalize [info script]]]
source $scripts/wires.tcl
read_db $::env(ECO1_EDITED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports [expr {[info exists ::env(ECO1_REPORTS_DIR)] ? $::env(ECO1_REPORTS_DIR) : [file dirname $::env(ECO1_ROUTED_DB)]}]
file mkdir $reports
set top_layer M5

# Touched nets
set listed [open $::env(ECO1_NETS)]
set names [lsort -unique [lsearch -all -inline -not -exact [split [string map {\r ""} [read $listed]] \n] ""]]
close $listed
set touched {}
foreach name $names {
  set net [$block findNet [string trim $name]]
  if {$net eq "NULL"} {
    utl::error FLW 1101 "touched net $name is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 1102 "touched net $name is a [$net getSigType] net, which this route leaves alone"
  }
  lappend touched $net
}

# The core clock network, from its port through buffers, inverters and clock
# gates, is never routed again. A fabric clock leaf may be touched, and any
# other clock net is taken for the core's.
proc clock_network {port} {
  set found [dict create]
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
set core_clock [clock_network core_clk]
set fabric_clock [clock_network fabric_clk]
foreach net $touched {
  set name [$net getName]
  if {[dict exists $core_clock $name] || ([$net getSigType] eq "CLOCK" && ![dict exists $fabric_clock $name])} {
    utl::error FLW 1102 "touched net $name belongs to the core_clk network"
  }
  if {[dict exists $fabric_clock $name]} {
    utl::warn FLW 1119 "touched net $name belongs to the fabric_clk network"
  }
}
utl::info FLW 1103 "[llength $touched] touched nets: [lmap net $touched {$net getName}]"

# Edit against the signed-off block
# Given the signed-off database, its connections and cells are read in a
# session of their own. Every net whose pins changed must be in the list, since
# a held wire would otherwise keep an open or a short to a moved pin, and the
# edit may not add, move or resize a cell.
if {[info exists ::env(ECO1_RELEASE_DB)] && $::env(ECO1_RELEASE_DB) ne ""} {
  set dump_script $reports/eco1_release_dump.tcl
  set dump $reports/eco1_release_dump.txt
  set script [open $dump_script w]
  puts $script {
    read_db $::env(ECO1_RELEASE_DB)
    set out [open $::env(ECO1_RELEASE_DUMP) w]
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        puts $out [list net [$net getName] [lsort $pins]]
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      puts $out [list inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]]
    }
    close $out
  }
  close $script
  set ::env(ECO1_RELEASE_DUMP) $dump
  exec [info nameofexecutable] -no_splash -exit $dump_script > $reports/eco1_release_dump.log 2>@1
  set release_net [dict create]
  set release_inst [dict create]
  set lines [open $dump]
  while {[gets $lines line] >= 0} {
    lassign $line kind name value
    dict set release_$kind $name $value
  }
  close $lines
  set unlisted {}
  set unchanged {}
  set seen [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set seen $name 1
    set pins [lsort [concat [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
                            [lmap bterm [$net getBTerms] {$bterm getName}]]]
    set changed [expr {![dict exists $release_net $name] || [dict get $release_net $name] ne $pins}]
    if {$changed && $net ni $touched} {
      lappend unlisted $name
    } elseif {!$changed && $net in $touched} {
      lappend unchanged $name
    }
  }
  dict for {name pins} $release_net {
    if {![dict exists $seen $name] && [llength $pins]} {
      lappend unlisted "$name (removed)"
    }
  }
  if {[llength $unlisted]} {
    utl::error FLW 1115 "[llength $unlisted] nets changed their pins in the edit but are not listed: [lrange $unlisted 0 19]"
  }
  if {[llength $unchanged]} {
    utl::warn FLW 1116 "listed nets with the pins of the signed-off block, routed again anyway: $unchanged"
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_inst $name] || [dict get $release_inst $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved] || [llength [$block getInsts]] != [dict size $release_inst]} {
    utl::error FLW 1117 "the edit added, moved or changed [llength $moved] cells, [dict size $release_inst] before and [llength [$block getInsts]] after: [lrange $moved 0 19]"
  }
  utl::info FLW 1118 "edit checked against the signed-off block: [llength $touched] nets changed, every cell as signed off"
  unset release_net release_inst
}

# State before the route
proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc special_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      lappend boxes [$swire getWireType]
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend boxes [list $via {*}[$box getViaXY]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    dict set state [$net getName] $boxes
  }
  return $state
}

# A wire's shapes (type bits out) and the path types it holds
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list none {}]
  }
  set raw [wire_raw $wire]
  set types {}
  foreach entry $raw {
    set bits [wire_type_bits [lindex $entry 0]]
    if {$bits ne "" && $bits ni $types} {
      lappend types $bits
    }
  }
  return [list [join [wire_form $raw]] $types]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set touched_names [lmap net $touched {$net getName}]
set before_insts [inst_state]
set before_special [special_state]
set before_wires [dict create]
set before_pins [dict create]
set before_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_pins [$net getName] [net_pins $net]
  if {[$net getName] ni $touched_names} {
    dict set before_wires [$net getName] [wire_state $net]
    dict set before_guides [$net getName] [llength [$net getGuides]]
  }
}
utl::info FLW 1104 "state recorded: [dict size $before_insts] instances, [dict size $before_wires] held nets, [dict size $before_special] special nets"

# Old wires of the touched nets
# A wire above M5 belongs to a mask that the ECO must leave as it is, so such a
# net is named here and counted in the summary.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc above_top {layers} {
  set top [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
  set above {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      # A cut layer counts as its upper metal
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    if {$level > $top} {
      lappend above $name
    }
  }
  return $above
}
set high_nets {}
foreach net $touched {
  set above [above_top [wire_layers $net]]
  if {[llength $above]} {
    lappend high_nets [$net getName]
    utl::warn FLW 1105 "touched net [$net getName] had wire on [join $above {, }], whose masks change"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Global route of the touched nets
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
foreach net $touched {
  grt::add_net_to_route $net
}
global_route -congestion_report_file $reports/eco1_congestion.rpt -verbose
set dbu [$tech getDbUnitsPerMicron]
set halo [expr {round([expr {[info exists ::env(ECO1_HALO_UM)] ? $::env(ECO1_HALO_UM) : 10}] * $dbu)}]
set regions {}
foreach net $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ![llength [$net getGuides]]} {
    utl::error FLW 1108 "touched net [$net getName] has no guides after the global route"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend regions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Held nets
# The router rips up the wires of any net next to a violation unless they are
# FIXED, which odb sets per path in the wire encoding. Held wires within the
# halo of the touched nets' guides are written again as FIXED for the route.
# The rest are taken out and written back after it, because the router keeps
# every worker of its first pass over the die in memory at once, and with all
# 80,000 wires loaded that pass went over 35 GB.
proc in_regions {box regions} {
  lassign $box xmin ymin xmax ymax
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$xmin <= $x1 && $x0 <= $xmax && $ymin <= $y1 && $y0 <= $ymax} {
      return 1
    }
  }
  return 0
}
# The box round a wire's points, which odb gives Tcl only as an optional
proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {![llength $box]} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return $box
}

set held {}
set near_routed {}
set near 0
set set_aside [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched_names || [$net getWire] eq "NULL"} {
    continue
  }
  lappend held $net
  set types [lindex [dict get $before_wires [$net getName]] 1]
  if {[llength $types] != 1} {
    utl::error FLW 1106 "held net [$net getName] mixes path types ($types), which the rewriting cannot give back"
  }
  set type ""
  dict for {name code} $::wire_type_codes {
    if {$code == $types} {
      set type $name
    }
  }
  if {$type ni {ROUTED FIXED}} {
    utl::error FLW 1106 "held net [$net getName] has path type $types"
  }
  if {[in_regions [wire_box [$net getWire]] $regions]} {
    incr near
    if {$type eq "ROUTED"} {
      lappend near_routed $net
    }
  } else {
    dict set set_aside [$net getName] [list $type [wire_ops [$net getWire]]]
    odb::dbWire_destroy [$net getWire]
  }
}
wire_retype $near_routed FIXED
utl::info FLW 1107 "held wires: $near within [expr {double($halo) / $dbu}] um of the touched nets' guides held FIXED, [dict size $set_aside] set aside for the route"

# The router leaves a net without guides alone, so the held nets' guides are
# set aside too and read back after the route
set guides $reports/eco1_route_all.guide
write_guides $guides
foreach net $held {
  $net clearGuides
}

# Detailed route
detailed_route -droute_end_iter 30 -output_drc $reports/eco1_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Held wires back
read_guides $guides
wire_retype $near_routed ROUTED
dict for {name kept} $set_aside {
  lassign $kept type ops
  wire_encode [odb::dbWire_create [$block findNet $name]] $ops $type
}
unset set_aside

# Checks
set failures {}

foreach name [dict keys $before_insts] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "instance $name removed"
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $before_insts $name]} {
    lappend failures "instance $name moved or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before_insts]} {
  lappend failures "[expr {[llength [$block getInsts]] - [dict size $before_insts]}] instances added"
}

set changed_held {}
set nets_after 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets_after
  set name [$net getName]
  if {![dict exists $before_pins $name]} {
    lappend failures "net $name added"
    continue
  }
  if {[net_pins $net] ne [dict get $before_pins $name]} {
    lappend failures "net $name changed its pins"
  }
  if {$name in $touched_names} {
    continue
  }
  if {[wire_state $net] ne [dict get $before_wires $name]} {
    lappend changed_held $name
  }
  if {[llength [$net getGuides]] != [dict get $before_guides $name]} {
    lappend failures "net $name did not get its guides back"
  }
}
if {$nets_after != [dict size $before_pins]} {
  lappend failures "[expr {[dict size $before_pins] - $nets_after}] nets removed"
}
if {[llength $changed_held]} {
  lappend failures "[llength $changed_held] held nets changed their wire: [lrange $changed_held 0 19]"
}
if {[special_state] ne $before_special} {
  lappend failures "special nets changed"
}

# Connectivity of a touched net: its wire's shapes and its pins, joined where
# two overlap on a layer. Each shape is a list of boxes that are joined already,
# such as the three layers of a via.
proc wire_shapes {net} {
  set wire [$net getWire]
  set patches {}
  set raw [wire_raw $wire]
  for {set i 0} {$i < [llength $raw]} {incr i} {
    if {([lindex $raw $i 0] & 0x1f) == 14} {
      lappend patches [list [lindex $raw $i 1] [lindex $raw $i+1 1] [lindex $raw $i+2 1] [lindex $raw $i+3 1]]
    }
  }
  set shapes {}
  set points [dict create]
  set previous ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      set half [expr {[$layer getWidth] / 2}]
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous x0 y0
      lappend shapes [list [list [$layer getName] [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
                               [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]]
      set previous [list $x $y]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes $boxes
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch is given as offsets from the point before it
      lassign $previous x y
      lassign [lindex $patches 0] dx0 dy0 dx1 dy1
      set patches [lrange $patches 1 end]
      lappend shapes [list [list [[$decoder getLayer] getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
    }
  }
  return $shapes
}

proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $boxes
  }
  return $pins
}

proc shapes_touch {a b} {
  foreach box_a $a {
    lassign $box_a layer_a ax0 ay0 ax1 ay1
    foreach box_b $b {
      lassign $box_b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Number of pieces into which the net's pins fall, one when it is connected
proc net_pieces {net} {
  set pins [pin_shapes $net]
  set groups [concat $pins [wire_shapes $net]]
  set count [llength $groups]
  set group_of {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group_of $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[lindex $group_of $i] != [lindex $group_of $j] && [shapes_touch [lindex $groups $i] [lindex $groups $j]]} {
        set from [lindex $group_of $j]
        set to [lindex $group_of $i]
        set group_of [lmap group $group_of {expr {$group == $from ? $to : $group}}]
      }
    }
  }
  return [llength [lsort -unique [lrange $group_of 0 [llength $pins]-1]]]
}

set inner_regions {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  lappend inner_regions [list [expr {$x0 + $halo / 2}] [expr {$y0 + $halo / 2}] [expr {$x1 - $halo / 2}] [expr {$y1 - $halo / 2}]]
}
set rerouted 0
foreach net $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    utl::warn FLW 1109 "touched net [$net getName] has $pins pin and needs no wire"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend failures "touched net [$net getName] has no wire"
    continue
  }
  incr rerouted
  set pieces [net_pieces $net]
  if {$pieces != 1} {
    lappend failures "touched net [$net getName] is open, its pins fall into $pieces pieces"
  }
  set above [above_top [wire_layers $net]]
  if {[llength $above]} {
    lappend failures "touched net [$net getName] was routed on [join $above {, }]"
  }
  # Every held wire within the halo was in place for the route, so both corners
  # of a new shape must lie half the halo inside it
  foreach shape [wire_shapes $net] {
    foreach box $shape {
      lassign $box layer x0 y0 x1 y1
      if {![in_regions [list $x0 $y0 $x0 $y0] $inner_regions] || ![in_regions [list $x1 $y1 $x1 $y1] $inner_regions]} {
        lappend failures "touched net [$net getName] has a shape at [lrange $box 1 4] outside the routed region"
      }
    }
  }
}

if {$violations} {
  lappend failures "$violations router violations, see eco1_route_drc.rpt"
}

# Antennas
set antenna_nets {}
foreach net $touched {
  if {[$net getWire] ne "NULL" && [check_antennas -net [$net getName]]} {
    lappend antenna_nets [$net getName]
  }
}
if {[llength $antenna_nets]} {
  utl::warn FLW 1110 "antenna violations on [llength $antenna_nets] touched nets: $antenna_nets"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "eco1 route: $failure"
  }
  utl::error FLW 1111 "ECO route failed [llength $failures] checks, no database written"
}

write_db $::env(ECO1_ROUTED_DB)

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
utl::info FLW 1112 "[llength $touched] touched nets, $rerouted rerouted, [llength $high_nets] had wire above $top_layer ($high_nets), [llength $antenna_nets] with antenna violations, $violations router violations"
utl::info FLW 1113 "[dict size $before_wires] held nets, [llength $changed_held] changed, [dict size $before_insts] instances unchanged, special nets unchanged"
utl::info FLW 1114 "ECO route done in [expr {[clock seconds] - $start}] s, peak memory [format %.2f [expr {$peak_kb / 1048576.0}]] GB"
