# Timing model of one corner
# Each corner gets a session of its own. With several corners loaded the fast
# model takes the slow clock-to-output, which hides hold misses at the chip.
set corner $::env(VIEWS_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 993 "no libraries for corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit's extraction rules hold one RC corner, so every timing corner reads the
# final report's SPEF.
if {[file exists $::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} elseif {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)} {
  utl::warn FLW 994 "no SPEF at $::env(VIEWS_SPEF), so the $corner model rests on global-route estimates"
  estimate_parasitics -global_routing
} else {
  utl::error FLW 995 "no SPEF at $::env(VIEWS_SPEF)"
}

# The chip brings its own source latency, so only the tree inside goes into the arcs
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name croaker_wge_$corner -cell_name croaker_wge $::env(VIEWS_LIB)

# The supplies come out as signal inputs. Like the kit's SRAM models, the block's
# model leaves them to the LEF.
set model [open $::env(VIEWS_LIB)]
set text [read $model]
close $model
set removed [regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text]
if {$removed != 2} {
  utl::error FLW 996 "expected the supply pins VDD and VSS in the model, found $removed"
}
set model [open $::env(VIEWS_LIB) w]
puts -nonewline $model $text
close $model
