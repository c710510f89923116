# Ahead of global routing: rules, then clock layers for the first pass

source $::env(CROAKER_FLOW)/scripts/rules.tcl

# The router applies its clock layers to every clock net that drives no register,
# which includes the roots of the trees below the 200-odd leaf gates. Held to M6
# and M7 they piled up over the loader (usage 202 against 15 tracks in one cell)
# and the route overflowed. The first pass therefore routes every clock net on
# the signal layers, and the trunk alone is rerouted on M6 and M7 afterwards.
set_routing_layers -signal M2-M7 -clock M2-M7
