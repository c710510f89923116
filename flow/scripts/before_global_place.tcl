# Before the global placement with pins: the signal pins where release 1.1's
# abstract has them, then rule 2's padding (rules.tcl)
source $::env(CROAKER_FLOW)/scripts/pins_fixed.tcl
source $::env(CROAKER_FLOW)/scripts/rules.tcl
