# After global placement: stitch the chains, then the CI checks
source $::env(CROAKER_FLOW)/scripts/scan_stitch.tcl

# Buffers from timing-driven placement come without supply connections
global_connect

source $::env(CROAKER_FLOW)/scripts/ci_check.tcl
