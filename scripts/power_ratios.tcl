# design at the typical corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_liberty $platform/../lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)

set failures 0
proc verdict {ok item text} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]  $item: $text"
  if {!$ok} { incr failures }
}

# power of each workload
# Standard-cell power is the sequential, combinational and clock groups, so
# the macros and pads are left out.
set reports $::env(POWER_REPORTS)
set channel [open $::env(POWER_ROLES)]
set roles [split [string trim [read $channel]] \n]
close $channel
foreach line $roles {
  if {[llength $line] != 2} {
    puts "FAIL  power: unparsed role line '$line'"
    exit 1
  }
  lassign $line role run
  set saif $::env(POWER_ACTIVITY)/$run.saif
  if {![file readable $saif]} {
    puts "FAIL  power/$role: no activity of the $run run in $saif"
    exit 1
  }
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $reports/annotation_$role.rpt
  report_power -digits 6 > $reports/power_$role.rpt

  set channel [open $reports/power_$role.rpt]
  set groups [dict create]
  foreach row [split [read $channel] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $row -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $channel
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      puts "FAIL  power/$role: no $group row in $reports/power_$role.rpt"
      exit 1
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  set power($role) $cells
  puts [format "      %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, total %.3f mW" \
    $role [expr {$cells * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] [expr {[dict get $groups Combinational] * 1e3}] \
    [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]

  # activity coverage
  set channel [open $reports/annotation_$role.rpt]
  set pins 0
  set with 0
  foreach row [split [read $channel] \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $row -> source count]} {
      incr pins $count
      if {$source eq "saif"} { set with $count }
    }
  }
  close $channel
  if {$pins == 0} {
    puts "FAIL  power/$role: no pin counts in $reports/annotation_$role.rpt"
    exit 1
  }
  verdict [expr {$with >= 0.95 * $pins}] power/$role/activity [format "%d of %d pins take their activity from the run (%.1f%%)" \
    $with $pins [expr {100.0 * $with / $pins}]]
}

# ratios to full load
foreach role {idle half full} {
  if {![info exists power($role)]} {
    puts "FAIL  power: no $role workload"
    exit 1
  }
}
foreach role {idle half} limit [list $::env(POWER_IDLE_PCT) $::env(POWER_HALF_PCT)] {
  set ratio [expr {100.0 * $power($role) / $power(full)}]
  verdict [expr {$ratio <= $limit}] power/$role [format "%.1f%% of full load (at most %s%%)" $ratio $limit]
}
exit [expr {$failures > 0}]
