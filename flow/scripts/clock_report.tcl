# Clock skew, and the spread of clock arrivals at the registers by clock and corner
# Needs a propagated clock and the SDC's helper (/opt/signoff/sdc.tcl) loaded.

report_clock_skew -setup
report_clock_skew -hold

proc report_register_arrivals {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner $seconds
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set least [sta::time_sta_ui [lindex $values 0]]
      set most [sta::time_sta_ui [lindex $values end]]
      set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      puts [format "CLOCK %s %s registers %d insertion min %.1f mean %.1f max %.1f spread %.1f" \
        $clock $corner [llength $values] $least $mean $most [expr {$most - $least}]]
    }
  }
}
report_register_arrivals

# SRAM clock pins, by clock and corner
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      puts [format "CLOCK sram %s %s %s arrival %.1f" [$inst getName] $clock $corner [sta::time_sta_ui $seconds]]
    }
  }
}
