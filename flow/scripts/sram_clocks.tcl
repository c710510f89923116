# SRAM clocks ahead of their registers
#
# The kit's SRAM views ask 50 ps of hold on every input at every corner, and the
# SRAM clock pins came out of the tree level with the leaf drivers, up to 40 ps
# after the registers that launch into them. Over half of full-9's hold buffers
# stood on SRAM data inputs. Those inputs have over 400 ps of setup to spare at
# the slow corner, so each SRAM's clock buffer is moved up the tree it stands on,
# to the net of a higher tree buffer, as far as the SRAM's inputs need. The
# SRAMs stay on the register tree. The nets above the tree builder's own buffers
# (side buffer, first-row gates) are left alone.
#
# The specification's skew and insertion limits cover the SRAM clock pins too. The
# balance that follows delays whole branches, so an SRAM keeps its place against
# the mean register arrival of its own branch, and a buffer takes only a level
# whose arrival lies from CROAKER_SRAM_EARLY_PS before that mean to
# CROAKER_SRAM_LATE_PS after it. Hold repair takes up what is left at the SRAM
# inputs. Held only to the latest register of the block instead, before the
# balance, the kernel-map SRAMs stayed at their leaf level, 42 ps after their
# branch's mean, and the balance took them 23 ps past the latest register. The
# top net of a branch is left out, because the balance does not delay it: the
# kernel-map SRAMs hung there ended 34 ps before the earliest register.

set block [ord::get_db_block]
set sram_levels 3

proc sram_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  utl::error FLW 967 "[$buffer getName] drives no SRAM"
}

proc tree_buffer_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[regexp {^(clkbuf_|wire)} [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]}]
    }
  }
  return 0
}

proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set above [[[$iterm getInst] findITerm A] getNet]
      if {[tree_buffer_net $above]} {
        return $above
      }
    }
  }
  return NULL
}

# Candidate nets of each buffer, from its own up, and the top net of its branch
set candidates [dict create]
set branches [dict create]
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set net [[$buffer findITerm A] getNet]
  set nets [list $net]
  if {[tree_buffer_net $net]} {
    for {set level 0} {$level < $sram_levels} {incr level} {
      set net [tree_parent $net]
      if {$net eq "NULL"} {
        break
      }
      lappend nets $net
    }
  }
  set top [lindex $nets end]
  while {[set above [tree_parent $top]] ne "NULL"} {
    set top $above
  }
  if {[llength $nets] > 1 && [lindex $nets end] eq $top} {
    set nets [lrange $nets 0 end-1]
  }
  dict set candidates $buffer $nets
  dict set branches $buffer $top
}

# Mean arrival at the register clock pins below a net, through buffers and gates
proc branch_mean {net} {
  set total 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  if {!$count} {
    utl::error FLW 1042 "no register below [$net getName]"
  }
  return [expr {$total / $count}]
}

proc sram_input_hold {buffer} {
  set sram [file dirname [sram_clock_pin $buffer]]
  set inputs {}
  foreach pin [get_pins $sram/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set paths [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Every buffer is tried at each level at once, one timing update a level. The
# branch means are read with every buffer at its own level.
set arrivals [dict create]
set holds [dict create]
for {set level 0} {$level <= $sram_levels} {incr level} {
  dict for {buffer nets} $candidates {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
  }
  estimate_parasitics -placement
  if {$level == 0} {
    set means [dict create]
    foreach top [lsort -unique [dict values $branches]] {
      dict set means [$top getName] [branch_mean $top]
    }
    utl::info FLW 1040 "SRAM branches, mean register arrival: [join [lmap {name mean} $means {format {%s %.1f ps} $name $mean}] {, }]"
  }
  dict for {buffer nets} $candidates {
    if {$level < [llength $nets]} {
      dict set arrivals $buffer $level [get_property [get_pins [sram_clock_pin $buffer]] arrival_max_rise]
      dict set holds $buffer $level [sram_input_hold $buffer]
    }
  }
}

# Each buffer goes only as high as its SRAM's inputs need to meet hold with the
# flow's margin before repair, since every SRAM hung higher loads a net that
# clocks registers too, and only to a level within the window. Where no level in
# the window is enough, the best of those is taken, and where none lies in it,
# the nearest. Moved beside its new driver
# instead, to keep its wire off the upper net, a buffer gained too little: on
# full-9's placement the tree step then spent 1,750 hold cells against 967.
set moved {}
dict for {buffer nets} $candidates {
  set mean [dict get $means [[dict get $branches $buffer] getName]]
  set floor [expr {$mean - $::env(CROAKER_SRAM_EARLY_PS)}]
  set ceiling [expr {$mean + $::env(CROAKER_SRAM_LATE_PS)}]
  set allowed {}
  set table {}
  dict for {level slack} [dict get $holds $buffer] {
    set arrival [dict get $arrivals $buffer $level]
    lappend table [format "%d: clock %.1f ps (%+.1f), input hold %.1f ps" $level $arrival [expr {$arrival - $mean}] $slack]
    if {$arrival >= $floor && $arrival <= $ceiling} {
      lappend allowed $level
    }
  }
  utl::info FLW 1041 "[sram_clock_pin $buffer] on [[dict get $branches $buffer] getName] by level: [join $table {; }]"
  set best ""
  foreach level $allowed {
    if {[dict get $holds $buffer $level] >= $::env(HOLD_SLACK_MARGIN)} {
      set best $level
      break
    }
  }
  if {$best eq "" && [llength $allowed]} {
    set best [lindex $allowed 0]
    foreach level $allowed {
      if {[dict get $holds $buffer $level] > [dict get $holds $buffer $best]} {
        set best $level
      }
    }
  }
  if {$best eq ""} {
    set best 0
    set distance Inf
    dict for {level arrival} [dict get $arrivals $buffer] {
      set outside [expr {max($floor - $arrival, $arrival - $ceiling)}]
      if {$outside < $distance} {
        set best $level
        set distance $outside
      }
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $nets $best]
  set pin [sram_clock_pin $buffer]
  if {$best > 0} {
    lappend moved [format "%s %d up to %s (clock %.1f to %.1f ps, input hold %.1f to %.1f ps)" $pin $best \
      [[lindex $nets $best] getName] [dict get $arrivals $buffer 0] [dict get $arrivals $buffer $best] \
      [dict get $holds $buffer 0] [dict get $holds $buffer $best]]
  }
}
estimate_parasitics -placement
utl::info FLW 968 "[llength $moved] SRAM clock buffers moved up the tree: [join $moved {; }]"
