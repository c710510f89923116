# Liberty of one corner for every threshold voltage and SRAM in the loaded block

proc read_block_liberty {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set flavours {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict set flavours $flavour 1
    } elseif {[string match fakeram7_* $master]} {
      dict set macros $master 1
    }
  }
  set vt_names {L LVT R RVT SL SLVT}
  foreach flavour [dict keys $flavours] {
    foreach family {AO OA INVBUF SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_[dict get $vt_names $flavour]_${corner}_nldm_*.lib*]
      if {[llength $found] == 0} {
        puts "FAIL: no $corner Liberty for $family [dict get $vt_names $flavour]"
        exit 1
      }
      read_liberty [lindex [lsort $found] 0]
    }
  }
  foreach macro [dict keys $macros] {
    read_liberty $lib_dir/$macro.lib
  }
  return [list [dict keys $flavours] [dict keys $macros]]
}
