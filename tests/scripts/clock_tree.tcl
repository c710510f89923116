# Clock arrival, skew and clock-pin slew at every core_clk sink (register and SRAM
# clock pins), one corner a session
#
#   CORNER=slow|typical|fast CLOCK_TREE_DESIGN=X.odb openroad -no_init -exit tests/scripts/clock_tree.tcl
#
# CLOCK_TREE_DESIGN may also be a Verilog netlist, with CLOCK_TREE_TOP naming its top.
# CLOCK_TREE_SDC lists the constraints (default: the project's, in functional mode).
# CLOCK_TREE_SPEF gives parasitics; a placed database gets estimated ones instead.
# CLOCK_TREE_IDEAL=1 lets a database without a tree run on ideal clocks, to try the script.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set clock core_clk
set max_skew 80.0
set max_insertion 350.0

# Corner
set corner [setting CORNER slow]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "CORNER must be slow, typical or fast, not $corner"
}
set tag [dict get $corner_tags $corner]

foreach flavour {LVT RVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib*]]
    if {![llength $found]} {
      fail "no $family $flavour $tag Liberty in $platform/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
# The SRAM views are typical only, so every corner reads the same one
foreach ram {fakeram7_256x32 fakeram7_64x256 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# Design
set design [setting CLOCK_TREE_DESIGN ""]
if {$design eq "" || ![file exists $design]} {
  fail "no design '$design' (set CLOCK_TREE_DESIGN)"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach ram {fakeram7_256x32 fakeram7_64x256 fakeram7_2048x39} {
    read_lef $platform/lef/$ram.lef
  }
  read_verilog $design
  link_design [setting CLOCK_TREE_TOP croaker_wge]
}
set block [ord::get_db_block]

# Constraints
set MODE func
set sdc_files [setting CLOCK_TREE_SDC "$root/flow/constraints/croaker_wge.sdc $root/flow/constraints/scan.sdc"]
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "no constraints file $sdc"
  }
  source $sdc
}
if {![llength [get_clocks -quiet $clock]]} {
  fail "the constraints define no clock $clock"
}

# Clock network from the port: buffers, gates and the register clock pins
set port [$block findBTerm $clock]
if {$port eq "NULL"} {
  fail "no port $clock"
}
set nets [list [$port getNet]]
set seen {}
set buffers 0
set gates 0
set others {}
set macro_pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      incr gates
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      lappend others "[$inst getName] ($master)"
    }
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {[llength $macro_pins] != $macros} {
  fail "the clock reaches [llength $macro_pins] clock pins of the $macros SRAMs"
}
if {[llength $others]} {
  puts "note: the clock also reaches logic: [lrange $others 0 4]"
}
set built [expr {$buffers > 0}]
puts "clock network of $clock: $buffers buffers and inverters, $gates clock gates, [llength $macro_pins] SRAM clock pins"
if {!$built && [setting CLOCK_TREE_IDEAL 0] ne "1"} {
  fail "$design has no clock tree on $clock (CLOCK_TREE_IDEAL=1 runs it on ideal clocks)"
}

# Parasitics and timing
source $platform/setRC.tcl
set spef [setting CLOCK_TREE_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} elseif {[llength [$block getInsts]] && [[lindex [$block getInsts] 0] isPlaced]} {
  estimate_parasitics -placement
} else {
  puts "note: no placement, so nets have no wire load"
}
if {$built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks, the figures only show that the script runs"
}
sta::worst_slack_cmd max

# Arrivals of the rising edge at every register and SRAM clock pin of the clock
proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $arrival
}

set register_arrivals {}
set slews {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  lappend register_arrivals [list [arrival_of $pin] [get_full_name $pin]]
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $register_arrivals]} {
  fail "no register is clocked by $clock"
}
set macro_arrivals {}
foreach name $macro_pins {
  set pin [get_pins $name]
  lappend macro_arrivals [list [arrival_of $pin] $name]
  lappend slews [list [get_property $pin slew_max] $name]
}

proc spread {items} {
  set items [lsort -real -index 0 $items]
  set total 0.0
  foreach item $items {
    set total [expr {$total + [lindex $item 0]}]
  }
  return [list [lindex $items 0] [lindex $items end] [expr {$total / [llength $items]}]]
}

lassign [spread $register_arrivals] earliest latest mean
puts [format "corner %s: %d registers and %d SRAM clock pins on %s" $corner [llength $register_arrivals] \
        [llength $macro_arrivals] $clock]
puts [format "registers: insertion min %.1f ps (%s), max %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
        [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $mean \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
foreach item [lsort -index 1 $macro_arrivals] {
  puts [format "SRAM clock pin %s: %.1f ps" [lindex $item 1] [lindex $item 0]]
}

lassign [spread [concat $register_arrivals $macro_arrivals]] earliest latest mean
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set slews [lsort -real -index 0 $slews]
set worst_slew [lindex $slews end]
puts [format "all sinks: insertion min %.1f ps (%s), max %.1f ps (%s), mean %.1f ps" \
        [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $mean]
puts [format "skew %.1f ps" $skew]
puts [format "clock-pin slew max %.1f ps (%s)" [lindex $worst_slew 0] [lindex $worst_slew 1]]

# A max transition on the clock path in the constraints is held at the clock pins too
set slew_limit ""
foreach sdc $sdc_files {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s.*-clock_path} $line -> value] ||
        [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
      set slew_limit $value
    }
  }
  close $handle
}

set failures {}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps is above %.0f ps" $skew $max_skew]
}
if {[lindex $latest 0] > $max_insertion} {
  lappend failures [format "insertion %.1f ps is above %.0f ps" [lindex $latest 0] $max_insertion]
}
if {$slew_limit ne ""} {
  puts "clock-path max transition in the constraints: $slew_limit ps"
  if {[lindex $worst_slew 0] > $slew_limit} {
    lappend failures [format "clock-pin slew %.1f ps is above %s ps" [lindex $worst_slew 0] $slew_limit]
  }
} else {
  puts "note: the constraints set no max transition on the clock path, so slew is reported only"
}
if {!$built} {
  lappend failures "ideal clocks: nothing was measured"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: clock tree of $clock at the $corner corner"
