# Timing edits of the ECO revision's timing round
#
# The ECO stage sources this file on the extracted layout of the edits
# (eco/pnm_eco.tcl), with both corners' parasitics and the revision's SDC
# read. It mends the result outputs whose slack at the slow corner lies
# below ECO_OUTPUT_MARGIN (ps).
#
# On the fourth layout on the mended base the outputs' chains ran on M2,
# where a repeater's segment of about 85 um took 65 to 87 ps at SS, and the
# result_valid register drove five loads (135 ps from clock to QN): after
# routing result_valid and result_data[12] were 22.1 and 5.5 ps short at SS
# (runs/mends.rst). The stage's repair could not mend them: its rebuffering
# of result_valid stopped on a net whose global route reached one of its
# three pins (RSZ-0074). For each such output the file
# - moves the loads of the register's output, but the gate in front of the
#   port buffer, behind a new buffer beside the register, so that the
#   register drives two loads;
# - has the chain's nets, from the port buffer to the pin, routed again on
#   M4 and M5, whose resistance is 0.44 times M2's, with the ECO stage's
#   guide promotion.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_OUTPUT_MARGIN)
set ::eco_touched_nets {}
set ::eco_upper_layer_nets {}
set ::eco_upper_layer_map {M2 M4 M3 M5}
set ::eco_upper_layer_widen 2.7

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

set mended 0
set kept_nets {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr { [string match result_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue] }
}]] {
  set slack [get_property [get_ports $port] slack_max]
  if { $slack eq "INF" || $slack >= $margin } {
    continue
  }
  incr mended

  # Walk back from the pin through the chain's buffers
  set net [[$block findBTerm $port] getNet]
  set chain_nets {}
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      utl::error FLW 150 "Output $port has no driver"
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    lappend chain_nets [$net getName]
    set net [[input_iterm $inst] getNet]
  }
  set gate $inst
  puts [format "Output %s: %.1f ps at the slow corner, %d chain nets from %s" $port $slack \
    [llength $chain_nets] [$gate getName]]
  foreach name $chain_nets {
    lappend ::eco_upper_layer_nets $name
    lappend ::eco_touched_nets $name
    lappend kept_nets $name
  }
  lappend kept_nets [[[output_iterm $gate] getNet] getName] [[[input_iterm $gate] getNet] getName]

  # Give the register's output two loads
  set register_net [[input_iterm $gate] getNet]
  set register [driver_iterm $register_net]
  if { $register eq "NULL" || ![[[$register getInst] getMaster] isSequential] } {
    continue
  }
  set others [lsearch -all -inline -not -exact [lmap iterm [$register_net getITerms] {
    expr { [$iterm isInputSignal] && [$iterm getInst] ne $gate ? $iterm : "" } }] ""]
  if { [llength $others] < 2 } {
    continue
  }
  set name eco_timing_[string map {[ _ ] ""} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
  $buffer setLocation {*}[[$register getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $register_net
  [$buffer findITerm Y] connect $buffered
  $buffer setDoNotTouch 1
  lappend ::eco_touched_nets [$register_net getName] [$buffered getName]
  puts "Output $port: [llength $others] loads of [[$register getInst] getName]/[[$register getMTerm] getName] moved behind $name"
}

# Keep the mended paths as they are
# The repair times a net that the file changed without wires until the
# layout is extracted again, and on the nets left as they are it would
# rebuffer along global routes that may miss pins (RSZ-0074 above). Every
# net from the register to the pin of a mended output, with its gates and
# buffers (not the register), is dont_touch, and the stage frees them after
# legalization.
foreach name [lsort -unique $kept_nets] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isSequential] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "Timing edits: $mended outputs below $margin ps mended, [llength $::eco_upper_layer_nets] chain nets to M4 and M5"
