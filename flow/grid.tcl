# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1
# Each rail enters at six points only, so the current gathers in the few
# TopMetal1 straps that hold a feed pin. TopMetal1 carries no signals, so its
# straps are 18 um wide, which cuts the drop near the feeds. The via stacks down
# to the rails stay 5.6 um wide (14 columns), as they block Metal2 to Metal4.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 18.0 -spacing 19.5 -pitch 75.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 14

# memories
# Metal5 crosses each macro and lands on its Metal4 supply pins, which run upright
# over its whole height (VDDARRAY! above the periphery's VDD!).
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer Metal5 -width 6.0 -spacing 12.9 -pitch 37.8 -offset 0.78 -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# metal5 along the strip
# Metal5 carries the current along the strip between the TopMetal1 straps. The
# rails run parallel to it and reach TopMetal1 through via stacks, which the
# grid generator cannot plan past horizontal straps of the same grid. So the
# straps are drawn here, each centred on a rail of its own net (VDD on odd row
# edges, VSS on even ones) to stay clear of the other net's stacks, cut 6 um short
# of every macro, and joined to TopMetal1 as an existing grid. A piece shorter
# than 81 um may miss every TopMetal1 strap of its net, so it is left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set strap_width [expr {6 * [$block getDbUnitsPerMicron]}]
set clearance [expr {6 * [$block getDbUnitsPerMicron]}]
set shortest [expr {81 * [$block getDbUnitsPerMicron]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# A macro strap is stretched past the macro's edge to take the whole of a
# TopMetal1 strap that overhangs that edge, by up to the 6 um width of TopMetal1.
# The straps along the strip therefore also stop the widest Metal5 spacing
# (0.6 um) short of every macro strap. Cut at the macro alone, one ended 0.2 um
# from a macro strap of the other net.
set spacing [expr {int(0.6 * [$block getDbUnitsPerMicron])}]
set macro_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5} { lappend macro_straps $box }
    }
  }
}

foreach net_name {VDD VSS} first_edge {1 6} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set y [expr {[$core yMin] + $first_edge * $row_height}]} {$y + $strap_width / 2 < [$core yMax]} {incr y [expr {10 * $row_height}]} {
    set low [expr {$y - $strap_width / 2}]
    set high [expr {$y + $strap_width / 2}]
    set blocked {}
    foreach box $macros {
      if {[$box yMin] - $clearance < $high && [$box yMax] + $clearance > $low} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
    foreach box $macro_straps {
      if {[$box yMin] - $spacing < $high && [$box yMax] + $spacing > $low} {
        lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span start end
      if {$start - $x >= $shortest} { odb::dbSBox_create $wire $metal5 $x $low $start $high STRIPE }
      set x [expr {max($x, $end)}]
    }
    if {[$core xMax] - $x >= $shortest} { odb::dbSBox_create $wire $metal5 $x $low [$core xMax] $high STRIPE }
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# feed pins
# Each rail enters through six TopMetal1 pins, three on each long edge at about
# W/6, W/2 and 5W/6, on the strap of that rail nearest each point.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set pin_length [expr {10 * $dbu}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach share {1 3 5} {
    set target [expr {[$die xMin] + [$die dx] * $share / 6}]
    set nearest [lsort -integer -index 1 [lmap strap $straps {
      list $strap [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
    }]]
    lassign [lindex $nearest 0 0] left right
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $topmetal1 $left $low $right $high
      $pin setPlacementStatus FIRM
    }
  }
  puts "feed pins: $net_name at [llength [$term getBPins]] places on TopMetal1"
}
