# Timing reports of a final layout, one corner and one mode a session
# With several corners loaded, a session mixes their clock latencies, so
# each corner is timed alone. Each mode is timed as its SDC states, with
# scan_en and scan_mode held by its case analysis.
#
# The kit's ICG views give the clock arc CLK to GCLK the condition
# (ENA) + (!ENA * SE). OpenSTA then passes no clock edge through a gate whose
# SE is held at 1, as scan_mode holds it in shift mode, and the registers
# behind the gates would go untimed. The sessions read run-time copies of
# the sequential libraries without that condition (written under the
# report's folder, never committed), so that the gated registers are timed
# in both modes, as the sign-off times them.

# Run-time copies of the corner's sequential libraries without the ICG
# clock arc's condition
proc icg_free_libraries { corner dir } {
  set key "[string toupper $corner]_LIB_FILES"
  set files {}
  set edited 0
  file mkdir $dir
  foreach lib $::env($key) {
    if { [string match "*_SEQ_*" [file tail $lib]] } {
      set in [open $lib r]
      set text [read $in]
      close $in
      set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
      set copy [file join $dir [file tail $lib]]
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      puts "ICG clock arc conditions removed: $count in [file tail $lib]"
      incr edited $count
      lappend files $copy
    } else {
      lappend files $lib
    }
  }
  if { $edited == 0 } {
    error "no ICG clock arc condition found in the $corner corner's libraries"
  }
  set ::env($key) $files
}

set corner $::env(TIMING_CORNER)
icg_free_libraries $corner [file join [file dirname $::env(TIMING_REPORT)] liberty $corner]
source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 8_final.odb
set mode $::env(TIMING_MODE)
set report $::env(TIMING_REPORT)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Summaries: worst slack, total negative slack and failing endpoints
proc failing_endpoints { delay } {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
}

sta::redirect_file_begin $report
puts "Timing of $::env(TIMING_DESIGN), $mode mode, $corner corner"
puts "Database: $::env(FLOW_BUILD_DIR)/8_final.odb"
puts "Parasitics: $::env(TIMING_SPEF)"
puts "Constraints: $::env(TIMING_SDC), as stated (case analysis held)"
puts "Libraries: the corner's, with the ICG clock arc's condition removed"
puts ""
puts "Summary (ps)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "setup failing endpoints [failing_endpoints max]"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "hold failing endpoints [failing_endpoints min]"
puts ""
puts "Setup: the 20 worst endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "Setup: the worst path"
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
puts "Hold: the 20 worst endpoints"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "Hold: the worst path"
report_checks -path_delay min -fields {slew cap input_pins} -digits 1

# Clock crossings, worst slack in each direction
# An offset between the clock pins shifts these slacks, so they give the
# window that the integration notes state.
puts ""
puts "Clock crossings (ps)"
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] != 1 } {
      error "no $kind path from $launch to $capture"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "crossing %s to %s %s %.1f" $launch $capture $kind $slack]
  }
}
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
  puts "Hold: the worst path from $launch to $capture"
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -digits 1
}
sta::redirect_file_end
puts "Wrote $report"
