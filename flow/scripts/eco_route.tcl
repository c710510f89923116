# Route of the timing ECO, one session an attempt (eco_route_attempt.tcl)
#
# Every attempt starts from 6_0_eco_placed.odb, the database that the ECO's
# repair wrote. A route that stops on pins without access point (DRT-1231)
# leaves partial wiring, and its session keeps the router's design in memory,
# so the next attempt is a new session from the placed database, with the nets
# of every pin named so far routed again, as the sign-off help advises. An
# attempt that ends with violations, or stops on no new pin, is followed by one
# that routes every signal net again from its guides, the clock wires kept. The stage fails if no
# attempt is clean within ECO_ROUTE_ATTEMPTS.

set placed $::env(RESULTS_DIR)/6_0_eco_placed.odb
set pins_file $::env(RESULTS_DIR)/6_0_eco_route_pins.txt
set status_file $::env(RESULTS_DIR)/6_0_eco_route_status.txt
if {![file exists $placed]} {
  utl::error FLW 1063 "no placed ECO database at $placed"
}
file delete $pins_file $::env(RESULTS_DIR)/6_1_fill.odb
set kind incremental
set pins {}
set clean 0
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  file delete $status_file
  set ::env(ECO_PLACED_DB) $placed
  set ::env(ECO_ROUTE_KIND) $kind
  set ::env(ECO_ROUTE_PINS) $pins_file
  set ::env(ECO_ROUTE_STATUS) $status_file
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt
  set log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
  utl::info FLW 1062 "attempt $attempt: $kind route, nets of [llength $pins] pins routed again, log [file tail $log]"
  set started [clock seconds]
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(CROAKER_FLOW)/scripts/eco_route_attempt.tcl > $log 2>@1} message]
  # The attempt's own messages and the router's counts, for this log
  set text [open $log]
  foreach line [split [read $text] \n] {
    if {[regexp {^\[(INFO|WARNING|ERROR) (FLW|DRT-0199|DRT-1231|DRT-0198)} $line]} {
      puts "  $line"
    }
  }
  close $text
  set minutes [expr {([clock seconds] - $started + 30) / 60}]
  if {$failed || ![file exists $status_file]} {
    utl::error FLW 1063 "attempt $attempt ended without a status after $minutes min, see [file tail $log]"
  }
  set in [open $status_file]
  set status [string trim [read $in]]
  close $in
  utl::info FLW 1062 "attempt $attempt: $status, $minutes min"
  switch -- [lindex $status 0] {
    clean {
      file copy -force $::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc.rpt
      set clean 1
      break
    }
    pins {
      set named [lsort -unique [concat $pins [lrange $status 1 end]]]
      if {[llength $named] == [llength $pins] || $kind eq "signal"} {
        # Routing the same nets again would meet the same pins
        if {$kind eq "signal"} {
          break
        }
        set kind signal
        continue
      }
      set pins $named
      set out [open $pins_file w]
      puts $out [join $pins \n]
      close $out
    }
    violations {
      if {$kind eq "signal"} {
        break
      }
      set kind signal
    }
    default {
      utl::error FLW 1063 "attempt $attempt: status not known: $status"
    }
  }
}
if {!$clean} {
  utl::error FLW 997 "ECO route not clean after [expr {min($attempt, $::env(ECO_ROUTE_ATTEMPTS))}] attempts, see eco_route_drc_*.rpt"
}
utl::info FLW 945 "ECO route clean at attempt $attempt ($kind)"
