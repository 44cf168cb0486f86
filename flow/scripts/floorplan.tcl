# Floorplan

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 2_1_scan.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value pitch } {
  return [expr { round(ceil($value / $pitch - 1e-9)) * $pitch }]
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core
# The height is at least the one that leaves the lane under the 84 um
# macros about 10 um of rows, and grows where the design would otherwise
# run longer than the outline's aspect. The width follows from the
# utilization.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_area [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0) }]
set core_height [snap [expr { max($::env(CORE_HEIGHT), sqrt($core_area / $::env(CORE_ASPECT))) }] $row_height]
set core_width [snap [expr { $core_area / $core_height }] $site_width]

# Choose the margin
# The core starts on a row boundary of the M2 track pattern, and its top
# edge lies on the M4 track pitch, so that macros flush with it keep their
# pins on track.
set m4_pitch [um [[[$db getTech] findLayer M4] getPitch]]
set margin [snap $::env(DIE_MARGIN) $row_height]
while { abs(fmod($margin + $core_height, $m4_pitch)) > 1e-6 &&
        abs(fmod($margin + $core_height, $m4_pitch) - $m4_pitch) > 1e-6 } {
  set margin [expr { $margin + $row_height }]
}
set core_x1 [expr { $margin + $core_width }]
set core_top [expr { $margin + $core_height }]
set die_width [expr { $core_x1 + $margin }]
set die_height [expr { $core_top + $margin }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_x1 $core_top]
source $::env(MAKE_TRACKS)

# Find the macros
proc find_macro { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 110 "[llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Row along the north edge, west to east
# Each entry is a macro (master, instance pattern, orientation) or a stretch
# of logic with its share of the width that the macros leave. A macro in MY
# has its pins on its east edge, so an MY macro and the R0 macro east of it
# face each other across the channel that holds their logic. Back-to-back
# macros abut, since a gap between their pinless edges would only strand
# short rows.
set row {
  {logic west 10}
  {macro fakeram_256x128 *u_window*u_macro MY}
  {logic window_and_histogram 8}
  {macro fakeregfile_128x64 *u_hist*u_macro R0}
  {back}
  {macro fakeram_256x128 *stage1*ram_lo*u_macro MY}
  {logic stage1 8}
  {macro fakeram_256x128 *stage1*ram_hi*u_macro R0}
  {back}
  {macro fakeram_256x128 *stage2*u_macro MY}
  {logic stage2_and_stage3 8}
  {macro fakeram7_64x256 *stage3*u_macro R0}
  {back}
  {macro fakeram_256x64 *twiddle1*u_macro MY}
  {logic twiddle_and_stage4 10}
  {macro fakeram7_128x64 *stage4*u_macro R0}
  {back}
  {macro fakeregfile_64x64 *stage5*u_macro MY}
  {logic stage5_and_stage6 6}
  {macro fakeregfile_64x64 *stage6*u_macro R0}
  {logic groups3_4_and_magnitude 26}
  {logic output_stage 7}
  {macro fakeram_256x128 *u_acc*bank0*u_macro MY}
  {logic banks0_1 7}
  {macro fakeram_256x128 *u_acc*bank1*u_macro R0}
  {back}
  {macro fakeram_256x128 *u_acc*bank2*u_macro MY}
  {logic banks2_3 7}
  {macro fakeram_256x128 *u_acc*bank3*u_macro R0}
  {logic east 3}
}

# Share out the width
set halo $::env(MACRO_HALO)
set macro_width 0.0
set shares 0.0
foreach entry $row {
  switch [lindex $entry 0] {
    macro {
      set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
      set macro_width [expr { $macro_width + [um [[$inst getMaster] getWidth]] }]
    }
    logic { set shares [expr { $shares + [lindex $entry 2] }] }
  }
}
set free_width [expr { $core_width - $macro_width }]
if { $free_width < 10 * $halo } {
  utl::error FLW 111 [format "The macros leave %.1f um of the %.1f um core" $free_width $core_width]
}

# Place the macros
# Each macro starts on the next site at or east of its place, so abutting
# macros never overlap.
set x $margin
set logic_spans {}
set macros {}
foreach entry $row {
  switch [lindex $entry 0] {
    logic {
      set width [expr { $free_width * [lindex $entry 2] / $shares }]
      dict set logic_spans [lindex $entry 1] [list $x [expr { $x + $width }]]
      set x [expr { $x + $width }]
    }
    back {}
    macro {
      set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
      set master [$inst getMaster]
      set x_place [expr { ceil($x / $site_width - 1e-6) * $site_width }]
      set y_place [expr { floor(($core_top - [um [$master getHeight]]) / $m4_pitch + 1e-9) * $m4_pitch }]
      place_macro -macro_name [$inst getName] -location [list $x_place $y_place] \
        -orientation [lindex $entry 3] -exact
      $inst setPlacementStatus FIRM
      lappend macros $inst
      set x [expr { $x_place + [um [$master getWidth]] }]
    }
  }
}

# Give each macro a halo
set pad [expr { round($halo * $dbu) }]
foreach inst $macros {
  odb::dbBox_create $inst $pad $pad $pad $pad
}

# Cut rows and place taps
source $::env(TAPCELL_TCL)

# Keep channel blockages
# A soft blockage along every pin edge keeps global placement off the
# macro's pins. Legalization and later repairs may still use it, which
# leaves room for pin access and for the hold buffers of the SRAM inputs.
set strip [expr { round(2.0 * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x0 [expr { [$box xMax] + $pad }]
  } else {
    set x0 [expr { [$box xMin] - $pad - $strip }]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] [expr { $x0 + $strip }] [$box yMax]]
  $blockage setSoft
}

# Keep a buffer lane along the south edge
# The ECO revision moves the result stream to the west third of the south
# edge, so a soft strip from there to the output stage stays free of logic.
set lane_height [expr { 4 * $row_height }]
set output_span [dict get $logic_spans output_stage]
set lane [odb::dbBlockage_create $block \
  [expr { round(($margin + $core_width / 3.0) * $dbu) }] [expr { round($margin * $dbu) }] \
  [expr { round([lindex $output_span 0] * $dbu) }] [expr { round(($margin + $lane_height) * $dbu) }]]
$lane setSoft

# Pin sides
proc ports_like { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set sample_pins [ports_like $block {sample_*}]
set rxmer_pins [ports_like $block {rxmer_*}]
set result_pins [ports_like $block {result_*}]
set control_pins [ports_like $block {s_axi_* irq}]
set clock_pins [ports_like $block {clk_* *_rst_n}]
set scan_pins [ports_like $block {scan_*}]

# North edge: sample input over the input stage, west of the first macro
set west_span [dict get $logic_spans west]
set_io_pin_constraint -pin_names $sample_pins -group -order \
  -region [format "top:%.3f-%.3f" [expr { [lindex $west_span 1] - 0.6 * ([lindex $west_span 1] - [lindex $west_span 0]) }] \
    [expr { [um [[[lindex $macros 0] getBBox] xMin]] - $halo }]]

# South edge: RxMER under the accumulator, in the east third
set bank_west [um [[[find_macro $block fakeram_256x128 *u_acc*bank0*u_macro] getBBox] xMin]]
set rxmer_west [expr { max($bank_west, $margin + 2.0 * $core_width / 3.0) }]
set bank_east [um [[[find_macro $block fakeram_256x128 *u_acc*bank3*u_macro] getBBox] xMax]]
set_io_pin_constraint -pin_names $rxmer_pins -group -order \
  -region [format "bottom:%.3f-%.3f" $rxmer_west $bank_east]

# East edge: result stream
set_io_pin_constraint -pin_names $result_pins -group -order \
  -region [format "right:%.3f-%.3f" [expr { $margin + 2 }] [expr { $core_top - 2 }]]

# West edge: control port at the top, clocks and resets in the middle, scan below
set middle [expr { $die_height / 2.0 }]
set_io_pin_constraint -pin_names $control_pins -group -order \
  -region [format "left:%.3f-%.3f" [expr { $middle + 6 }] [expr { $core_top - 2 }]]
set_io_pin_constraint -pin_names $clock_pins -group -order \
  -region [format "left:%.3f-%.3f" [expr { $middle - 4 }] [expr { $middle + 4 }]]
set_io_pin_constraint -pin_names $scan_pins -group -order \
  -region [format "left:%.3f-%.3f" [expr { $margin + 2 }] [expr { $middle - 6 }]]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# Split tie cells
# Synthesis gave one tie cell to every constant of the block.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  repair_tie_fanout [get_name [get_property $cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Report the floorplan
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f), aspect %.2f" \
  $die_width $die_height $core_width $core_height $margin $margin [expr { $core_width / $core_height }]]
puts [format "Utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  $cell_area $macro_area [expr { $core_width * $core_height }]]
set west_edge $margin
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Space %8.3f um west of %s" [expr { [um [$box xMin]] - $west_edge }] [$inst getName]]
  set west_edge [um [$box xMax]]
}
puts [format "Space %8.3f um east of the last macro" [expr { $core_x1 - $west_edge }]]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-20s %-3s (%8.3f, %7.3f) to (%8.3f, %7.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

save_stage 2_floorplan.odb
