# Scan ports, read after croaker_wge.sdc
# Chain 0 shifts on fabric_clk and chains 1 to 7 on core_clk.
set fabric_chain_ports [get_ports {scan_in[0]}]
set core_chain_ports [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_chain_outputs [get_ports {scan_out[0]}]
set core_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Shift controls
if {$MODE eq "shift"} {
  # Shift mode runs with scan_en and test_mode both held high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Chain ports
# A third of the period outside the block on each side, in both modes, so that the
# chain ends stay constrained when functional mode ignores them.
set core_scan_budget [expr {[get_property [get_clocks core_clk] period] / 3}]
set fabric_scan_budget [expr {[get_property [get_clocks fabric_clk] period] / 3}]

set_input_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget $core_chain_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_chain_ports
set_output_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget $core_chain_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_chain_outputs

set_input_delay {*}[at_mean_arrival fabric_clk] -max $fabric_scan_budget $fabric_chain_ports
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_chain_ports
set_output_delay {*}[at_mean_arrival fabric_clk] -max $fabric_scan_budget $fabric_chain_outputs
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_chain_outputs
