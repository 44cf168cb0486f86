# SLVT share of the standard cells

proc finish { verdict } {
  puts "CHECK vt_share $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# Fail on any Tcl error, so that a crash never reads as a pass
if { [catch {

# Take the database from -db or VT_SHARE_DB
set block [ord::get_db_block]
if { $block eq "NULL" && [info exists ::env(VT_SHARE_DB)] } {
  if { ![file exists $::env(VT_SHARE_DB)] } {
    finish "FAIL: $::env(VT_SHARE_DB) is missing"
  }
  read_db $::env(VT_SHARE_DB)
  set block [ord::get_db_block]
}
if { $block eq "NULL" } {
  finish "FAIL: no database (give openroad -db FILE or set VT_SHARE_DB)"
}
set limit_pct 25.0
if { [info exists ::env(VT_SHARE_LIMIT_PCT)] } {
  set limit_pct $::env(VT_SHARE_LIMIT_PCT)
}
puts "vt_share: block [$block getName], limit $limit_pct% SLVT"

# Swap every second LVT cell to its SLVT twin in memory
# This is the fault that shows the check failing. The database file is
# never written.
if { [info exists ::env(VT_SHARE_FAULT)] && $::env(VT_SHARE_FAULT) } {
  set db [ord::get_db]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(.*)_L$} $name -> base] && [incr index] % 2 == 0 } {
      set twin [$db findMaster ${base}_SL]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
  }
  puts "vt_share: fault, $swapped LVT cells swapped to SLVT in memory"
}

# Count the standard cells by threshold voltage
# Fill, tap and decap cells carry no logic, so they are left out.
set counts [dict create SL 0 L 0 R 0 other 0]
set skipped 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
       || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr skipped
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor] } {
    dict incr counts $flavor
  } else {
    dict incr counts other
    puts "vt_share: no threshold voltage in the name of $name"
  }
}
set total [expr { [dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other] }]
puts "vt_share: $macros macros and $skipped fill, tap and decap cells left out"
foreach {flavor label} {L LVT SL SLVT R RVT other other} {
  set count [dict get $counts $flavor]
  set share [expr { $total > 0 ? 100.0 * $count / $total : 0.0 }]
  puts [format "vt_share: %-5s %7d cells %6.2f%%" $label $count $share]
}
if { $total == 0 } {
  finish "FAIL: the database holds no standard cell"
}
if { [dict get $counts other] > 0 } {
  finish "FAIL: [dict get $counts other] cells have no threshold voltage in their name"
}

# Judge the share
set share [expr { 100.0 * [dict get $counts SL] / $total }]
if { $share > $limit_pct } {
  finish [format "FAIL: SLVT is %.2f%% of %d cells, over %.1f%%" $share $total $limit_pct]
}
puts [format "vt_share: SLVT is %.2f%% of %d cells, within %.1f%%" $share $total $limit_pct]
finish PASS

} message] } {
  finish "FAIL: $message"
}
