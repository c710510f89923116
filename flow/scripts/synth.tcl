# Stock ORFS synthesis with leaf clock gates inferred on register enables

# Gates go in just ahead of flop mapping. Yosys ties SE low here, and scan_swap.tcl
# moves every leaf gate's SE onto scan_en once the netlist is in OpenROAD.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(LEAF_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
