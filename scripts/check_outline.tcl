# The flow's technology LEF holds the via rules that the grid's vias name.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "FAIL  outline: $::env(LAYOUT_DEF) not found"
  exit 1
}
read_def $::env(LAYOUT_DEF)

set failures 0
proc verdict {ok item text} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]  $item: $text"
  if {!$ok} { incr failures }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]

# placed area
# Fill and tap cells take no part in utilisation.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $width <= 0 || $height <= 0} {
  puts "FAIL  outline: no core or no cells in $::env(LAYOUT_DEF)"
  exit 1
}

# synthesized area
# The outline was sized from the netlist that placement started from.
set synthesized_area 0.0
set synthesized_cells 0
set db [ord::get_db]
set channel [open $::env(SYNTH_NETLIST)]
foreach {- name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} [read $channel]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL  outline: $name of the synthesized netlist has no LEF"
    exit 1
  }
  set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr synthesized_cells
}
close $channel
if {$synthesized_cells == 0} {
  puts "FAIL  outline: no cells in $::env(SYNTH_NETLIST)"
  exit 1
}

set aspect [expr {$width / $height}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "      die %.1f x %.1f um, core %.1f x %.1f um (%.0f um2)" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $width $height [expr {$width * $height}]]
puts [format "      synthesized: %d instances of %.0f um2" $synthesized_cells $synthesized_area]
puts [format "      placed: %d cells of %.0f um2 and %d macros of %.0f um2" $cells $cell_area $macros $macro_area]

verdict [expr {$unplaced == 0}] outline/placed "$unplaced instances not placed"
verdict [expr {abs($aspect - $::env(OUTLINE_ASPECT)) <= $::env(OUTLINE_ASPECT) * 0.0125}] outline/aspect \
  [format "core %.3f to 1 (%s to 1)" $aspect $::env(OUTLINE_ASPECT)]
set sizing [expr {100.0 * $synthesized_area / ($width * $height)}]
verdict [expr {abs($sizing - $::env(OUTLINE_SIZING)) <= 0.5}] outline/sizing \
  [format "synthesized area %.1f%% of the core (%s%%)" $sizing $::env(OUTLINE_SIZING)]
lassign $::env(OUTLINE_UTILISATION) low high
verdict [expr {$utilisation >= $low && $utilisation <= $high}] outline/utilisation \
  [format "%.1f%% of the core placed (%s%% to %s%%)" $utilisation $low $high]
exit [expr {$failures > 0}]
