# Stock ORFS synthesis with leaf clock gates inferred on register enables

# Register arrays are mapped to flops one entry at a time as soon as the design
# is loaded. Left to the stock script, Yosys widens an array's words before it
# maps them (opt_mem_widen), so that the 27 nine-bit entries of the loader's
# population order became two flop words named count[0][0..143] and
# count[1][0..98], and sign-off's rtl check paired those flops with the wrong
# RTL registers (139 mismatched next states in full-1). Mapped here, each flop
# is named by its entry and bit, count[e][b], as in the RTL.
set ::croaker_arrays_mapped 0
proc hierarchy {args} {
  yosys hierarchy {*}$args
  if {!$::croaker_arrays_mapped} {
    set ::croaker_arrays_mapped 1
    yosys proc
    yosys opt_clean
    yosys memory_collect
    yosys memory_map
    yosys opt_clean
  }
}

# Gates go in just ahead of flop mapping. Yosys ties SE low here, and scan_swap.tcl
# moves every leaf gate's SE onto scan_en once the netlist is in OpenROAD.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(LEAF_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
