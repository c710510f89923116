# Block timing at the models' arcs, one corner per session, for compare_views.py
# Each figure follows write_timing_model: setup is the latest data arrival from an
# input with no delay, less the capture clock's arrival, plus the flop's setup time
# (hold alike with the earliest), and clock to output is the latest arrival at the
# port from a register's clock edge. The models are written without derates, so
# the derated figure is only printed beside them.
set corner $::env(VIEWS_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "no libraries for corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

set inputs {fill_valid {fill_data[0]} drain_ready {ahb_haddr[2]} ahb_hsel {scan_in[1]}}
set outputs {fill_ready {drain_data[0]} drain_last {ahb_hrdata[0]} ahb_hreadyout {scan_out[1]}}

# The measured inputs get a plain input delay of 0 on their own clock. OpenSTA
# can't replace a delay that names a reference pin, so those lines are left out.
set source [open $::env(VIEWS_MODEL_SDC)]
set kept {}
set input_clock {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]
      && $port in $inputs} {
    dict set input_clock $port $clock
    continue
  }
  lappend kept $line
}
close $source
set constraints [file join $::env(VIEWS_COMPARE_WORK) compare_$corner.sdc]
set sink [open $constraints w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $constraints
foreach port $inputs {
  if {![dict exists $input_clock $port]} {
    error "the model constraints give $port no input delay"
  }
  set_input_delay 0 -clock [get_clocks [dict get $input_clock $port]] [get_ports $port]
}

# The models carry no output load, so the chip's is put back here. It must be set
# before the parasitics are read, or the nets keep their reduced models without it.
set_load $::env(VIEWS_COMPARE_LOAD_FF) [get_ports $outputs]

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc in_ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Worst figure over every path end from or to one port and data edge
proc measure {kind port edge} {
  if {$kind eq "clock_to_output"} {
    set ends [find_timing_paths -from [all_registers -clock_pins] -${edge}_to [get_ports $port] \
      -path_delay max -group_path_count 100 -endpoint_path_count 100]
  } else {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set worst {}
  foreach end $ends {
    if {$kind ne "clock_to_output" && [$end is_output_delay]} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set arrival [$end data_arrival_time]
    switch -- $kind {
      setup { set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}] }
      hold { set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}] }
      clock_to_output { set value $arrival }
    }
    if {$worst eq "" || $value > [lindex $worst 1]} {
      set worst [list $clock $value]
    }
  }
  return $worst
}

proc measure_all {} {
  global inputs outputs
  set found {}
  foreach port $inputs {
    foreach kind {setup hold} {
      foreach edge {rise fall} {
        dict set found [list $kind $port $edge] [measure $kind $port $edge]
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      dict set found [list clock_to_output $port $edge] [measure clock_to_output $port $edge]
    }
  }
  return $found
}

set with_derates [measure_all]
unset_timing_derate
set plain [measure_all]

set sink [open $::env(VIEWS_COMPARE_OUT) w]
puts $sink "# corner $corner, ps: kind port edge clock block block_with_derates"
dict for {key value} $plain {
  lassign $value clock time
  if {$time eq ""} {
    puts $sink "[join $key "\t"]\t-\t-\t-"
    continue
  }
  set derated [lindex [dict get $with_derates $key] 1]
  puts $sink "[join $key "\t"]\t$clock\t[in_ps $time]\t[in_ps $derated]"
}
close $sink
