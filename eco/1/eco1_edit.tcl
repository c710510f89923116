# ECO 1 connections on release 1.2's signed-off block, from eco/1/connections.tsv.
# Metal only: spare cells are connected and a few pins of existing cells move to
# new nets, and no instance is added, removed, moved or resized. The touched
# nets are written out for the route (flow/scripts/eco1_route.tcl).

read_db $::env(ECO1_START_DB)
set block [ord::get_db_block]

set instances_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Connections
set table [open $::env(ECO1_CONNECTIONS)]
set rows {}
foreach line [split [read $table] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend rows [split $line \t]
}
close $table

set touched {}
set created {}
set spares {}
foreach row $rows {
  lassign $row name pin net_name was
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1121 "ECO 1: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1122 "ECO 1: $name has no pin $pin"
  }
  set spare [string match spare_c* $name]
  if {$spare} {
    dict set spares $name 1
  }
  set old [$iterm getNet]

  # A pin of an existing cell moves only from the net that the table names
  if {!$spare} {
    if {$old eq "NULL" || [$old getName] ne $was} {
      utl::error FLW 1123 "ECO 1: $name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not $was"
    }
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $net_name]} {
      utl::error FLW 1124 "ECO 1: net $net_name not found, and only eco1_ nets are new"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  if {[$net getSigType] eq "CLOCK" && [string match core_clk* $net_name]} {
    utl::error FLW 1125 "ECO 1: $name/$pin would join the core clock net $net_name"
  }

  # Spares and their tie nets are dont_touch, which odb honours on an edit
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched $net_name 1
  if {$spare} {
    $inst setDoNotTouch 1
  }
}

# Checks of the result
if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 1126 "ECO 1: instance count changed from $instances_before to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] ||
      [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 1126 "ECO 1: $name was added, moved or resized"
  }
}
foreach name [dict keys $spares] {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        utl::error FLW 1127 "ECO 1: used spare output $name/[$mterm getName] drives nothing"
      }
    } elseif {$net eq "NULL"} {
      utl::error FLW 1127 "ECO 1: used spare input $name/[$mterm getName] is open"
    }
  }
}
foreach net_name $created {
  set net [$block findNet $net_name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    utl::error FLW 1128 "ECO 1: new net $net_name has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

set listed [open $::env(ECO1_NETS) w]
puts $listed [join [lsort [dict keys $touched]] \n]
close $listed
utl::info FLW 1129 "ECO 1: [llength $rows] connections on [dict size $spares] spares, [llength $created] new nets, [dict size $touched] nets touched"
write_db $::env(ECO1_EDITED_DB)
