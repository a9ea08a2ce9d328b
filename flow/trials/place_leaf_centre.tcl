# Trial of the run record Clock power, skew and cells of release 1.0 (attempts A3 to A10), not part of the flow:
# flow/place.tcl with each leaf gate moved to the centre of its registers, run
# as POST_GLOBAL_PLACE_TCL and POST_DETAIL_PLACE_TCL.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gates and their enable flops
# Each root clock gate takes its enable straight from a flop, traced here through
# any buffers on the way.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
  set net [[$inst findITerm GATE] getNet]
  set driver ""
  while {$net ne "NULL" && $driver eq ""} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} break
    set master [[$source getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      set driver $source
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 301 "root gate [$inst getName] has no flop on its enable"
    continue
  }
  lappend pairs [list $inst $driver]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A root gate drives one unit's leaf gates, registers and memories. It goes to
# the centre of those sinks, so that the tree below it is short and even, and
# its enable flop goes beside it, so that the late enable has no distance to
# cover. The flop's own input then crosses the strip, with a whole cycle to do it.
proc sink_centre {gate} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
    }
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# A leaf gate goes to the centre of its registers, so that the net to them is
# short enough for the gate to drive it without a tree below (flow/trials/clock_nets.tcl).
set leaf_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
  lassign [sink_centre $inst] x y
  $inst setLocation $x $y
  incr leaf_gates
}

foreach pair $pairs {
  lassign $pair gate flop
  lassign [sink_centre $gate] x y
  $gate setLocation $x $y
  $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
}
detailed_placement

# Where the rows at the centre are full, legalisation can part the two. The
# gate then follows its flop, which stays near the centre.
set followed 0
foreach pair $pairs {
  lassign $pair gate flop
  if {[distance $gate $flop] <= 10.0} continue
  lassign [$flop getLocation] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  incr followed
}
if {$followed} { detailed_placement }

set farthest_flop 0.0
set farthest_centre 0.0
foreach pair $pairs {
  lassign $pair gate flop
  set farthest_flop [expr {max($farthest_flop, [distance $gate $flop])}]
  lassign [sink_centre $gate] x y
  lassign [$gate getLocation] gate_x gate_y
  set farthest_centre [expr {max($farthest_centre, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
}
puts "leaf gates: $leaf_gates at the centre of their registers"
puts [format "root gates: %d at the centre of their sinks (farthest %.1f um off), %d moved to their flops, enable flops beside them (farthest %.1f um)" \
  [llength $pairs] $farthest_centre $followed $farthest_flop]
