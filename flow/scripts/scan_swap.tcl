# Scan flop swap

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 1_synth.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test ports
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 100 "Port $name is missing"
  }
  return [$bterm getNet]
}
set scan_enable [port_net $block scan_en]
set scan_mode [port_net $block scan_mode]

# Swap every plain flop for its scan twin
# DFFHQN and SDFH have the same drive and QN output, but their pin lists
# differ, so each flop is rebuilt under its own name with SE on scan_en and
# SI left open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavor}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 101 "$master_name has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Join the clock gates' test enables to scan_mode
# Synthesis tied them low, and in shift mode the gates must stay open.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_mode
  incr gates
}
puts "Joined $gates clock gates to scan_mode"

# Stop on a flop that still has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $master_name] } {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 102 "[llength $plain] registers have no scan flop: [lrange $plain 0 9]"
}

save_stage 2_1_scan.odb
