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

# Candidate nets of each buffer, from its own up
set candidates [dict create]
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
  dict set candidates $buffer $nets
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

# Every buffer is tried at each level at once, one timing update a level
set arrivals [dict create]
set holds [dict create]
for {set level 0} {$level <= $sram_levels} {incr level} {
  dict for {buffer nets} $candidates {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
  }
  estimate_parasitics -placement
  dict for {buffer nets} $candidates {
    if {$level < [llength $nets]} {
      dict set arrivals $buffer $level [get_property [get_pins [sram_clock_pin $buffer]] arrival_max_rise]
      dict set holds $buffer $level [sram_input_hold $buffer]
    }
  }
}

# Each buffer goes only as high as its SRAM's inputs need to meet hold with the
# flow's margin before repair, since every SRAM hung higher loads a net that
# clocks registers too. Where no level is enough, the best one is taken. Moved
# beside its new driver instead, to keep its wire off the upper net, a buffer
# gained too little: on full-9's placement the tree step then spent 1,750 hold
# cells against 967.
set moved {}
dict for {buffer nets} $candidates {
  set best ""
  dict for {level slack} [dict get $holds $buffer] {
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
      set best $level
      break
    }
  }
  if {$best eq ""} {
    set best 0
    dict for {level slack} [dict get $holds $buffer] {
      if {$slack > [dict get $holds $buffer $best]} {
        set best $level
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
