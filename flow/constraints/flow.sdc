# Functional constraints for the implementation flow
if {![info exists MODE]} {
  set MODE func
}
source $::env(CROAKER_FLOW)/constraints/croaker_wge.sdc
source $::env(CROAKER_FLOW)/constraints/scan.sdc
