# Raw wire handling: decode a routed wire and write it again with another path
# type. The router keeps a net whose paths are FIXED as it stands, and odb sets
# that type only per path, in the encoding.

# A wire's operations as decoded, one list each: the name of the operation, what
# the comparison reads, then what the encoder needs
proc wire_ops {wire} {
  set names [dict create \
    $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction \
    $odb::dbWireDecoder_SHORT short $odb::dbWireDecoder_VWIRE vwire \
    $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
    $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via \
    $odb::dbWireDecoder_RECT rect $odb::dbWireDecoder_ITERM iterm \
    $odb::dbWireDecoder_BTERM bterm $odb::dbWireDecoder_RULE rule]
  # The decoder gives no rectangle in Tcl, so they are read from the raw
  # entries: an opcode of 14 and its offset, then three operands
  set rects {}
  set raw [wire_raw $wire]
  for {set i 0} {$i < [llength $raw]} {incr i} {
    if {([lindex $raw $i 0] & 0x1f) == 14} {
      lappend rects [list [lindex $raw $i 1] [lindex $raw $i+1 1] [lindex $raw $i+2 1] [lindex $raw $i+3 1]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  # Junction ids count raw entries, so they are read as the index of the
  # operation that they name
  set index_of [dict create]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![dict exists $names $op]} {
      utl::error FLW 955 "[[$wire getNet] getName]: wire operation $op not known"
    }
    set name [dict get $names $op]
    switch $name {
      path {
        set layer [$decoder getLayer]
        lappend ops [list path [$layer getName] [$decoder getWireType] $layer]
      }
      junction {
        set value [$decoder getJunctionValue]
        if {![dict exists $index_of $value]} {
          utl::error FLW 955 "[[$wire getNet] getName]: junction $value names no point or via"
        }
        lappend ops [list junction [dict get $index_of $value] [$decoder getWireType]]
      }
      point {
        dict set index_of [$decoder getJunctionId] [llength $ops]
        lappend ops [list point [$decoder getPoint] [$decoder getProperty]]
      }
      point_ext {
        dict set index_of [$decoder getJunctionId] [llength $ops]
        lappend ops [list point_ext [$decoder getPoint_ext] [$decoder getProperty]]
      }
      via {
        dict set index_of [$decoder getJunctionId] [llength $ops]
        set via [$decoder getVia]
        lappend ops [list via [$via getName] $via]
      }
      tech_via {
        dict set index_of [$decoder getJunctionId] [llength $ops]
        set via [$decoder getTechVia]
        lappend ops [list tech_via [$via getName] $via]
      }
      rect {
        if {![llength $rects]} {
          utl::error FLW 955 "[[$wire getNet] getName]: more rectangles decoded than raw"
        }
        lappend ops [list rect [lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      iterm {
        set iterm [$decoder getITerm]
        lappend ops [list iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
      bterm {
        set bterm [$decoder getBTerm]
        lappend ops [list bterm [$bterm getName] $bterm]
      }
      rule {
        set rule [$decoder getRule]
        lappend ops [list rule $rule $rule]
      }
      default {
        utl::error FLW 955 "[[$wire getNet] getName]: wire operation $name not handled"
      }
    }
  }
  return $ops
}

# A wire's raw entries, each an opcode and its operand
proc wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend raw [list [$wire getOpcode $i] [$wire getData $i]]
  }
  return $raw
}

# Type bits of the entries that start a path (path, short, junction, virtual
# wire), and the codes of the types
proc wire_type_bits {opcode} {
  if {($opcode & 0x1f) in {0 1 2 13}} {
    return [expr {$opcode & 0xe0}]
  }
  return ""
}
set ::wire_type_codes [dict create COVER 0x20 FIXED 0x40 ROUTED 0x60]

# The shapes of a wire: its raw entries with the type bits taken out. The
# router ends some paths with an empty property entry, which the encoder does
# not write, and which holds no shape.
proc wire_form {raw} {
  set form {}
  foreach entry $raw {
    lassign $entry opcode data
    if {($opcode & 0x1f) == 12 && $data == 0} {
      continue
    }
    if {[wire_type_bits $opcode] ne ""} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend form [list $opcode $data]
  }
  return $form
}

# Writes the operations into the wire with every path of the given type
proc wire_encode {wire ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set rule ""
    if {[lindex $op 0] in {path junction} && $i + 1 < $count && [lindex $ops $i+1 0] eq "rule"} {
      set rule [lindex $ops $i+1 2]
    }
    switch [lindex $op 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [lindex $op 3] $type $rule
          incr i
        } else {
          $encoder newPath [lindex $op 3] $type
        }
      }
      junction {
        set id [dict get $ids [lindex $op 1]]
        if {$rule ne ""} {
          $encoder newPath $id $type $rule
          incr i
        } else {
          $encoder newPath $id $type
        }
      }
      point {
        # With three arguments the Tcl binding takes the third as an extension
        if {[lindex $op 2] != 0} {
          utl::error FLW 955 "[[$wire getNet] getName]: point with property [lindex $op 2]"
        }
        lassign [lindex $op 1] x y
        dict set ids $i [$encoder addPoint $x $y]
      }
      point_ext {
        if {[lindex $op 2] != 0} {
          utl::error FLW 955 "[[$wire getNet] getName]: point with property [lindex $op 2]"
        }
        lassign [lindex $op 1] x y ext
        dict set ids $i [$encoder addPoint $x $y $ext]
      }
      via {
        dict set ids $i [$encoder addVia [lindex $op 2]]
      }
      tech_via {
        dict set ids $i [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lindex $op 1]
      }
      iterm {
        $encoder addITerm [lindex $op 2]
      }
      bterm {
        $encoder addBTerm [lindex $op 2]
      }
      rule {
        utl::error FLW 955 "[[$wire getNet] getName]: rule without a path before it"
      }
    }
  }
  $encoder end
}

# Writes each net's wire again with the given type, and fails unless the raw
# entries read back the same apart from the type, which every path has
proc wire_retype {nets type} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 956 "[$net getName] has no wire to set $type"
    }
    set form [wire_form [wire_raw $wire]]
    wire_encode $wire [wire_ops $wire] $type
    wire_retype_check $net $form $type
  }
}

proc wire_retype_check {net form type} {
  set raw [wire_raw [$net getWire]]
  if {[wire_form $raw] ne $form} {
    utl::error FLW 956 "[$net getName]: wire changed when set to $type"
  }
  set code [dict get $::wire_type_codes $type]
  foreach entry $raw {
    set bits [wire_type_bits [lindex $entry 0]]
    if {$bits ne "" && $bits != $code} {
      utl::error FLW 956 "[$net getName]: a path is not $type"
    }
  }
}
