# The wire type procedures (flow/scripts/wires.tcl), which the trunk route and
# the ECO use, on a routed database, with a good case and a bad one.
#
#   DB=<routed .odb> CROAKER_FLOW=<repo>/flow TECH_LEF=<kit tech LEF> \
#     openroad -exit -no_init tests/cases/eco/wire_type.tcl
#
# Good case: every clock trunk wire written as FIXED reads FIXED to the decoder
# and keeps its raw entries, and written back as ROUTED equals the original
# entry for entry. Bad case: a trunk wire written with one point left out
# must fail the check. Exits non-zero unless both cases come out as stated.
read_db $::env(DB)
set ::rules_procedures_only 1
source $::env(CROAKER_FLOW)/scripts/rules.tcl

source $::env(CROAKER_FLOW)/scripts/wires.tcl

set trunk [trunk_nets]
if {![llength $trunk]} {
  puts "wire type test: no trunk nets"
  exit 1
}
set before {}
foreach net $trunk {
  lappend before [wire_raw [$net getWire]]
}
wire_retype $trunk FIXED
foreach net $trunk {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    puts "wire type test: [$net getName] reads [$decoder getWireType] after FIXED"
    exit 1
  }
}
wire_retype $trunk ROUTED
foreach net $trunk raw $before {
  if {[wire_raw [$net getWire]] ne $raw} {
    puts "wire type test: [$net getName] differs after FIXED and back"
    exit 1
  }
}
puts "wire type test: good case passed on [llength $trunk] trunk nets"

# Bad case
set net [lindex $trunk 0]
set form [wire_form [wire_raw [$net getWire]]]
set ops [wire_ops [$net getWire]]
set point [lsearch -index 0 $ops point]
wire_encode [$net getWire] [lreplace $ops $point $point] FIXED
if {![catch {wire_retype_check $net $form FIXED} message]} {
  puts "wire type test: the bad case passed"
  exit 1
}
puts "wire type test: bad case failed as it must ($message)"
