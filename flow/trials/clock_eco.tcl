# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A25), not part of the flow: a
# routed layout is extracted with the slow corner's rules, and the tree's
# buffers and inverters are resized, larger only where their row has room, until
# the register arrivals fit a window of CLOCK_ECO_WINDOW ns; the resized cells
# are then legalised and their nets routed again. Run by
# flow/trials/clock_eco_run.tcl.
set block [ord::get_db_block]
set window $::env(CLOCK_ECO_WINDOW)
extract_parasitics -ext_model_file $::slow_rules
write_spef $::env(RESULTS_DIR)/clock_eco_slow.spef
read_spef $::env(RESULTS_DIR)/clock_eco_slow.spef

set ::sizes(inv) {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set ::sizes(buf) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# register clock pins and the tree cells above them
# Macros and clock gates are no sinks here, as in the clock report. Each buffer
# or inverter of the tree keeps the registers below it, through clock gates too.
set ::registers {}
set ::below [dict create]
foreach pin [all_registers -clock [get_clocks clk] -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  lappend ::registers $pin
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(inv|buf)_\d+$} $master]} {
      dict lappend ::below [get_full_name $cell] $pin
    } elseif {![string match sg13g2_slgcp* $master]} {
      break
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input && name!=GATE && name!=SCE"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} break
  }
}

# free room beside each tree cell
# A cell is made larger only where its row has room beside it, so that
# legalising moves nothing far.
set ::rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set ::slot [dict create]
dict for {y cells} $::rows {
  set cells [lsort -integer -index 0 $cells]
  dict set ::rows $y $cells
  set index 0
  foreach cell $cells {
    dict set ::slot [lindex $cell 2] [list $y $index]
    incr index
  }
}

proc room {name extra} {
  lassign [dict get $::slot $name] y index
  set cells [dict get $::rows $y]
  lassign [lindex $cells $index] x1 x2
  set left [expr {$index > 0 ? $x1 - [lindex $cells [expr {$index - 1}] 1] : 0}]
  set right [expr {$index < [llength $cells] - 1 ? [lindex $cells [expr {$index + 1}] 0] - $x2 : 0}]
  if {$left + $right < $extra} { return 0 }
  set to_right [expr {min($right, $extra)}]
  set x2 [expr {$x2 + $to_right}]
  set x1 [expr {$x1 - ($extra - $to_right)}]
  dict set ::rows $y [lreplace $cells $index $index [list $x1 $x2 $name]]
  return 1
}

proc width {master} {
  [[ord::get_db] findMaster $master] getWidth
}

proc kind {cell} {
  if {[regexp {^sg13g2_(inv|buf)_\d+$} [get_property $cell ref_name] -> kind]} { return $kind }
  return ""
}

# next size up (1) or down (-1), or "" at the end of the range
proc resized {cell step} {
  set kind [kind $cell]
  if {$kind eq ""} { return "" }
  set index [expr {[lsearch $::sizes($kind) [get_property $cell ref_name]] + $step}]
  if {$index < 0 || $index >= [llength $::sizes($kind)]} { return "" }
  lindex $::sizes($kind) $index
}

# late arrival at the slow corner
proc late {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r [0-9.e+-]+:([0-9.e+-]+)} $text -> time]} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  return $time
}

proc range_of {pins} {
  set times [lmap pin $pins { late $pin }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# the window that leaves the fewest registers outside
proc best_window {times width} {
  set times [lsort -real $times]
  set count [llength $times]
  set best 0
  set start 0
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    while {$last < $count && [lindex $times $last] <= [lindex $times $first] + $width} { incr last }
    if {$last - $first > $best} {
      set best [expr {$last - $first}]
      set start [lindex $times $first]
    }
  }
  list $start [expr {$start + $width}]
}

# the registers below a cell's driver, which a new size of the cell also moves
proc neighbours {cell} {
  set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] 0]
  if {$driver eq ""} { return {} }
  set parent [get_full_name [get_cells -of_objects $driver]]
  if {[dict exists $::below $parent]} { return [dict get $::below $parent] }
  return [dict get $::below [get_full_name $cell]]
}

# One size step on a tree cell, kept only if every register below the cell's
# driver stays inside the window or moves toward it.
proc try_step {name step low high} {
  set cell [get_cells $name]
  set master [resized $cell $step]
  if {$master eq ""} { return 0 }
  set extra [expr {[width $master] - [width [get_property $cell ref_name]]}]
  if {$extra > 0 && ![room $name $extra]} { return 0 }
  set pins [neighbours $cell]
  lassign [range_of $pins] least_before latest_before
  lassign [range_of [dict get $::below $name]] own_least own_latest
  set old [get_property $cell ref_name]
  replace_cell $cell $master
  lassign [range_of $pins] least latest
  lassign [range_of [dict get $::below $name]] new_least new_latest
  set kept [expr {$least >= min($low, $least_before) - 0.0005 && $latest <= max($high, $latest_before) + 0.0005}]
  if {$step > 0} {
    set kept [expr {$kept && $new_latest < $own_latest - 0.001}]
  } else {
    set kept [expr {$kept && $new_least > $own_least + 0.001}]
  }
  if {$kept} {
    dict set ::changed $name $master
    dict incr ::steps $name $step
    return 1
  }
  replace_cell $cell $old
  return 0
}

set ::changed [dict create]
set ::steps [dict create]
set times [lmap pin $::registers { late $pin }]
puts [format "clock eco: %d registers below %d tree cells, late arrivals %.3f to %.3f ns at slow" \
  [llength $::registers] [dict size $::below] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
for {set round 1} {$round <= 6} {incr round} {
  lassign [best_window $times $window] low high
  set arrival [dict create]
  foreach pin $::registers time $times { dict set arrival $pin $time }

  # the highest cells whose registers all lie to one side of the window
  set candidates {}
  dict for {name pins} $::below {
    set least 1e9
    set latest -1e9
    foreach pin $pins {
      set time [dict get $arrival $pin]
      set least [expr {min($least, $time)}]
      set latest [expr {max($latest, $time)}]
    }
    if {$latest > $high && $least > $low + 0.02} {
      lappend candidates [list $name 1 [llength $pins]]
    } elseif {$least < $low && $latest < $high - 0.02} {
      lappend candidates [list $name -1 [llength $pins]]
    }
  }
  set moves 0
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate name step
    if {[try_step $name $step $low $high]} { incr moves }
  }
  set times [lmap pin $::registers { late $pin }]
  puts [format "clock eco: round %d, window %.3f to %.3f ns, %d of %d steps, arrivals %.3f to %.3f ns" \
    $round $low $high $moves [llength $candidates] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {!$moves} break
}
puts "clock eco: [dict size $::changed] cells resized"

# legalise the resized cells alone and route their nets again
# A resized cell that finds no room within 10 um takes its old size and place
# again, because a far move undoes what its new size gained.
if {[dict size $::changed]} {
  set places [dict create]
  dict for {name master} $::changed {
    dict set places $name [[$block findInst $name] getLocation]
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set reverted 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
      set old [lindex $::sizes([kind [get_cells $name]]) [expr {[lsearch $::sizes([kind [get_cells $name]]) [get_property [get_cells $name] ref_name]] - [dict get $::steps $name]}]]
      replace_cell [get_cells $name] $old
      $inst setLocation $x $y
      incr reverted
    }
  }
  if {$reverted} { detailed_placement }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  puts "clock eco: $reverted resized cells had no room near them and were put back"

  global_route -start_incremental
  set nets [dict create]
  dict for {name place} $places {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route
}
