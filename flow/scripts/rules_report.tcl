# Rule counts on a routed database
read_db $::env(RULES_DB)
source $::env(CROAKER_FLOW)/scripts/rules.tcl
