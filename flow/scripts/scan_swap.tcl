# Full scan: every flop becomes its SDFH twin, and every clock gate tests on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

# Flops
# odb swaps masters only between identical pin lists, so each flop is rebuilt as its
# twin under the same name, on the same CLK, D and QN nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  }
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $name"
  }
  set flop_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${flop_name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}

# Anything else sequential would be left off the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    utl::error FLW 912 "[$inst getName] is a $name, which has no scan twin"
  }
}

# Clock gates
# Yosys tied the leaf gates' SE low. Reconnecting it to scan_en lets shift clock
# every flop, and the tie cells that are left drive nothing.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old ne "NULL" && [$old getName] ne "scan_en"} {
    $se disconnect
    $se connect $scan_en
    if {[llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  incr gates
}

utl::info FLW 913 "scan swap: $swapped flops, $gates clock gates on scan_en"

# Constraints
# Rebuilding a flop drops it from every exception that names it, and an exception
# left without its -to then covers every path from its clock. We read the
# synthesis constraints again, which name the rebuilt flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
