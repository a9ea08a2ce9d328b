set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def -continue_on_errors $::env(LAYOUT_DEF)

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

# flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
dict set settings PROJECT_DIR [file normalize [file dirname [file dirname $::env(FLOW_CONFIG)]]]
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { return "" }
  set value [dict get $settings $name]
  while {[regexp {\$\((\w+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]

# outline and utilisation
# The core is set at 63% of the synthesized area. Scan, port buffers and
# repair add to it by placement, so the placed figure may lie above that, up to
# 75%. The die adds a margin of 10 um, rounded up to the site and row grid.
set margins [list [expr {([$core xMin] - [$die xMin]) / $dbu}] [expr {([$core yMin] - [$die yMin]) / $dbu}] \
  [expr {([$die xMax] - [$core xMax]) / $dbu}] [expr {([$die yMax] - [$core yMax]) / $dbu}]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= 10.0 && [tcl::mathfunc::max {*}$margins] <= 10.0 + 3.78}] outline/margin \
  [format "die margins %.2f, %.2f, %.2f and %.2f um (10 to 13.78)" {*}$margins]
verdict [expr {abs($width / $height - 4.0) <= 0.05}] outline/aspect [format "core %.1f x %.1f um, %.3f to 1" $width $height [expr {$width / $height}]]
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilisation [expr {100.0 * $area / ($width * $height)}]
verdict [expr {$utilisation >= 62.5 && $utilisation <= 75.0}] outline/utilisation [format "%.1f%% placed (63%% to 75%%)" $utilisation]

# macros by role
set slice [expr {$width / 4.0}]
foreach inst $macros {
  if {![regexp {g_pair\\?\[(\d)\\?\]\.u_pair\.(u_lb0|u_lb1|u_table|u_bank0|u_bank1)\.(.*\.)?u_mem$} [$inst getName] -> pair role]} {
    verdict 0 macros/[$inst getName] "belongs to no die pair"
    continue
  }
  set memory($pair,$role) $inst
}
verdict [expr {[array size memory] == 20}] macros/count "[array size memory] of 20 memories found"

# rows and orientation
# Row A (line buffers) lies above row B (bank of die 2j, tables of pairs 0 and 2),
# which lies above row C (mirrored bank of die 2j+1, tables of pairs 1 and 3).
# Pins face south (R0) but for the row C banks, which face north (MX).
proc centre_y {inst} { set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0} }
foreach key [lsort [array names memory]] {
  lassign [split $key ,] pair role
  set inst $memory($key)
  set orient [$inst getOrient]
  set row [expr {$role in {u_lb0 u_lb1} ? "A" : ($role eq "u_bank0" || ($role eq "u_table" && $pair % 2 == 0)) ? "B" : "C"}]
  set wanted [expr {$row eq "C" && $role eq "u_bank1" ? "MX" : "R0"}]
  verdict [expr {$orient eq $wanted}] macros/orient/$key "$orient, wanted $wanted"
  set centre_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu - [$core xMin] / $dbu}]
  verdict [expr {int($centre_x / $slice) == $pair}] macros/slice/$key [format "centre at %.0f um, slice %d" $centre_x $pair]
  lappend row_members($row) $inst
  set row_of($inst) $row
  set pair_of($inst) $pair
}
foreach {upper lower} {A B B C} {
  set lowest_upper [tcl::mathfunc::min {*}[lmap inst $row_members($upper) {[$inst getBBox] yMin}]]
  set highest_lower [tcl::mathfunc::max {*}[lmap inst $row_members($lower) {[$inst getBBox] yMax}]]
  verdict [expr {$lowest_upper > $highest_lower}] macros/rows/$upper$lower [format "row %s above row %s by %.1f um" $upper $lower [expr {($lowest_upper - $highest_lower) / $dbu}]]
}

# channels between slices
set least_channel 150.0
verdict [expr {[setting MACRO_CHANNEL] >= $least_channel}] channels/setting "MACRO_CHANNEL [setting MACRO_CHANNEL]"
foreach row {A B C} {
  for {set pair 1} {$pair < 4} {incr pair} {
    set west [lsearch -all -inline [lmap inst $row_members($row) {expr {$pair_of($inst) == $pair - 1 ? $inst : ""}}] _*]
    set east [lsearch -all -inline [lmap inst $row_members($row) {expr {$pair_of($inst) == $pair ? $inst : ""}}] _*]
    set gap [expr {([tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]] - [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]) / $dbu}]
    verdict [expr {$gap >= $least_channel}] channels/$row$pair [format "%.1f um between slices %d and %d" $gap [expr {$pair - 1}] $pair]
  }
}

# halos
# No cell may sit within the halo of a macro, nor a macro face another's pin edge
# closer than two halos.
set halo 40.0
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
verdict [expr {$halo_x >= $halo && $halo_y >= $halo}] halos/setting "MACRO_PLACE_HALO $halo_x $halo_y"
set intruders 0
set halo_dbu [expr {int($halo * $dbu)}]
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
        [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      if {$intruders < 3} { puts "      [$inst getName] lies within the halo of [$macro getName]" }
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] halos/cells "$intruders cells within $halo um of a macro"
foreach macro $macros {
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  foreach other $macros {
    if {$other eq $macro} continue
    set facing [$other getBBox]
    if {[$facing xMax] <= [$box xMin] || [$facing xMin] >= [$box xMax]} continue
    set distance [expr {$pins_north ? [$facing yMin] - [$box yMax] : [$box yMin] - [$facing yMax]}]
    if {$distance >= 0 && $distance < 2 * $halo_dbu} {
      verdict 0 halos/facing/[$macro getName] "pin edge faces [$other getName] at [expr {$distance / $dbu}] um"
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# root clock gates
# The flop that drives a root gate's enable sits beside the gate.
set far 0
set roots 0
foreach inst $cells {
  if {![regexp {g_pair\\?\[\d\\?\]\.u_pair\.u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
  incr roots
  set net [[$inst findITerm GATE] getNet]
  set flop ""
  while {$net ne "NULL" && $flop eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      set flop $source
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$flop eq ""} {
    verdict 0 gates/[$inst getName] "no flop drives the enable"
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$flop getLocation] flop_x flop_y
  set distance [expr {(abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / $dbu}]
  if {$distance > 20.0} {
    verdict 0 gates/[$inst getName] [format "enable flop %.1f um away" $distance]
    incr far
  }
}
verdict [expr {$roots > 0 && $far == 0}] gates/roots "$roots root gates, $far with their enable flop over 20 um away"

# pins by interface
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set misplaced 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins]} { verdict 0 pins/$name "not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[regexp {^fire_(data|addr|line)\[(\d+)\]$} $name -> kind bit]} {
    set die_index [expr {$bit / ($kind eq "data" ? 128 : ($kind eq "addr" ? 4 : 8))}]
    set low [expr {[$core xMin] / $dbu + $die_index / 2 * $slice}]
    set ok [expr {$side eq "south" && $x >= $low && $x <= $low + $slice}]
  } elseif {[string match sns_* $name]} {
    set ok [expr {$side eq "south" && abs($x - $centre) <= 0.05 * $die_width}]
  } else {
    set ok [expr {$side eq "north" && abs($x - $centre) <= 0.1 * $die_width}]
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { set ok 0 }
  if {!$ok} {
    if {$misplaced < 5} { puts [format "      %s on the %s edge at %.1f um, %s" $name $side $x $layer] }
    incr misplaced
  }
}
verdict [expr {$misplaced == 0}] pins/interfaces "$misplaced signal pins off their interface's window"

# supply pins
# Three TopMetal1 pins a rail on each long edge, near W/6, W/2 and 5W/6.
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  set places {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
        lappend places [list $side [expr {round(6.0 * $x / $die_width)}] [[$box getTechLayer] getName]]
      }
    }
  }
  set wanted [lsort [list {north 1 TopMetal1} {north 3 TopMetal1} {north 5 TopMetal1} {south 1 TopMetal1} {south 3 TopMetal1} {south 5 TopMetal1}]]
  verdict [expr {[lsort $places] eq $wanted}] pins/supply/$net_name "[llength $places] pins: [lsort $places]"
}

# routing layers
verdict [expr {[setting MAX_ROUTING_LAYER] eq "Metal5"}] layers/setting "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
set layers_file [open [setting FASTROUTE_TCL]]
set layers_text [read $layers_file]
close $layers_file
verdict [regexp {set_routing_layers -signal Metal\d-Metal5\M} $layers_text] layers/signal "signal layers as the route settings give them"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [$net getSigType] ni {POWER GROUND})} { incr high }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} { incr high }
    }
  }
}
verdict [expr {$high == 0}] layers/top "$high shapes on TopMetal2, or signal shapes on TopMetal1"

# scan chains
# Each chain runs from scan_in[i] through SCD pins to scan_out[i]. Chain 31 holds
# the reg_clk flops alone, and no chain ends on a synchroniser's first stage.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  set driver [driver_of $net]
  if {$port eq "" && $driver ne ""} {
    foreach input {A CLK} {
      set pin [[$driver getInst] findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set port [clock_port [$pin getNet]] }
    }
  }
  set clock_of_net($net) $port
  return $port
}
set scan_flops 0
foreach inst $cells { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops } }
set plain_flops [llength [lsearch -all [lmap inst $cells {string match sg13g2_df* [[$inst getMaster] getName]}] 1]]
verdict [expr {$plain_flops == 0 && $scan_flops > 0}] scan/replaced "$scan_flops scan flops, $plain_flops flops without scan"

# Buffers, delay cells and inverters that repair puts on a chain are looked
# through. A link must pass an even number of inverters.
proc scan_reach {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found {*}[scan_reach [$output getNet] $flip] }
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $inverted] }
  return $found
}
set chains 0
set stitched 0
set chain_limit [setting SCAN_CHAINS]
verdict [expr {$chain_limit ne "" && $chain_limit <= 32}] scan/setting "SCAN_CHAINS $chain_limit"
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  set clocks {}
  set length 0
  set last ""
  set ends ""
  set inversions 0
  while {$net ne "NULL" && $length <= 100000} {
    set reached [scan_reach $net]
    set next [lsearch -all -inline -index 0 $reached flop]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $next] != 1} {
      set ends [lmap port $ports {expr {[lindex $port 2] ? "~[lindex $port 1]" : [lindex $port 1]}}]
      break
    }
    set last [lindex $next 0 1]
    incr inversions [lindex $next 0 2]
    incr length
    lappend clocks [clock_port [[$last findITerm CLK] getNet]]
    set net [[$last findITerm Q] getNet]
  }
  if {!$length} continue
  incr chains
  incr stitched $length
  set domains [lsort -unique $clocks]
  set wanted [expr {$index == 31 ? "reg_clk" : "clk"}]
  verdict [expr {$domains eq $wanted && "scan_out\[$index\]" in $ends && !$inversions && ![regexp {\.q1(\$|$)} [$last getName]]}] scan/chain/$index \
    "$length flops on $domains, $inversions inverted links, reaches '$ends' after [$last getName]"
}
verdict [expr {$chains >= 1 && $chains <= 32}] scan/chains "$chains chains"
verdict [expr {$stitched == $scan_flops}] scan/coverage "$stitched of $scan_flops scan flops on a chain"

puts "$failures failed"
if {$failures} { exit 1 }
