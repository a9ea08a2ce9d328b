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
  if {!$count} { utl::error FLW 302 "clock gate [$gate getName] drives no clock pin" }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# registers far from their gate's others
# Placement may pull one register of a leaf gate far from the gate's other
# registers, towards its data. The tree builder then drives it over up to 1.3 mm
# of wire from a buffer that stands where the crowded rows had room, and its
# clock pin's slew reached 0.28 ns at the slow corner (232 ps at the typical
# one, sign-off's limit 150 ps) and its arrival the tail of the skew. A register
# more than 300 um from the middle of its gate's registers, with none of them
# within 100 um of it, goes to that middle; its data wire is repaired like any
# other.
set far_limit [expr {300 * $dbu}]
set far_near [expr {100 * $dbu}]
set far_moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  if {[regexp {u_cg_[^.]*\.u_cell$} [$gate getName]]} continue
  set far_loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set reg [$iterm getInst]
    if {[[$reg getMaster] isBlock]} continue
    lassign [$reg getLocation] x y
    lappend far_loads [list $x $y $reg]
  }
  if {[llength $far_loads] < 3} continue
  set middle [expr {[llength $far_loads] / 2}]
  set mid_x [lindex [lsort -integer [lmap load $far_loads { lindex $load 0 }]] $middle]
  set mid_y [lindex [lsort -integer [lmap load $far_loads { lindex $load 1 }]] $middle]
  foreach load $far_loads {
    lassign $load x y reg
    if {abs($x - $mid_x) + abs($y - $mid_y) <= $far_limit} continue
    set alone 1
    foreach other $far_loads {
      lassign $other other_x other_y other_reg
      if {$other_reg ne $reg && abs($x - $other_x) + abs($y - $other_y) <= $far_near} { set alone 0 }
    }
    if {$alone} {
      $reg setLocation $mid_x $mid_y
      incr far_moved
    }
  }
}
puts "registers far from their leaf gate's others: $far_moved moved to the middle"

# leaf gates at their registers
# A leaf gate goes to the centre of the registers that it clocks, so that its
# own net is short and the tree below it starts where its registers are.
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
puts [format "root gates: %d at the centre of their sinks (farthest %.1f um off), %d moved to their flops, enable flops beside them (farthest %.1f um)" \
  [llength $pairs] $farthest_centre $followed $farthest_flop]

# how far legalising left the leaf gates from their registers' centre
set offsets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
  lassign [sink_centre $inst] x y
  lassign [$inst getLocation] gate_x gate_y
  lappend offsets [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
}
set offsets [lsort -real $offsets]
puts [format "leaf gates: %d moved to the centre of their registers, legalised within %.1f um (median) and %.1f um (largest)" \
  $leaf_gates [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets end]]
