# Ahead of global routing: rules, clock layers, layer adjustments

source $::env(CROAKER_FLOW)/scripts/rules.tcl

# Clock layers
# The router gives its clock range to every clock net that drives no register,
# which here is the trunk and the whole tree above the leaf drivers. On M2 to M4
# those nets were the slow part of the tree: in full-4 a 193 um net of the
# partial unit's tree ran on M3 and M4 and took 45 ps from its driver to its
# last leaf driver. Held to M6 and M7 from the start, the register arrivals
# estimated from the global route of full-4's tree fell from 387.8-458.2 ps
# (mean 406.3) to 343.8-385.4 ps (mean 360.9) at the slow corner, with no
# overflow. Earlier trees, whose leaf gates had trees of their own, piled up
# over the loader on M6 and M7 and overflowed.
set_routing_layers -signal M2-M7 -clock M6-M7

# Layer adjustments
# The first detailed route ended its first pass with 34,075 violations, most of
# them end-of-line keep-outs, shorts and spacing on M2 and M3 among the pins,
# while M5 carried 27 mm of wire and M7 under 2 mm. Less capacity on the lower
# layers moves the longer wires up and leaves M2 and M3 to pin access. On the same
# database the first pass then ended with 27,706 violations against 34,075.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
