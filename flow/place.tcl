set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gates and their enable flops
# Each root clock gate of a die pair takes its enable straight from a flop in
# phase_seq, traced here through any buffers on the way.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {g_pair\\?\[\d\\?\]\.u_pair\.u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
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

# The flop is moved onto its gate and legalised beside it, so that the late
# enable has no distance to cover. Where the rows there are full, the gate
# follows its flop instead.
foreach pair $pairs {
  lassign $pair gate flop
  lassign [$gate getLocation] x y
  $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
}
detailed_placement

set followed 0
foreach pair $pairs {
  lassign $pair gate flop
  if {[distance $gate $flop] <= 10.0} continue
  lassign [$flop getLocation] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  incr followed
}
if {$followed} { detailed_placement }

set farthest [tcl::mathfunc::max 0.0 {*}[lmap pair $pairs { distance {*}$pair }]]
puts [format "root gates: %d enable flops beside their gates, %d gates moved to their flops, farthest %.1f um" \
  [llength $pairs] $followed $farthest]
