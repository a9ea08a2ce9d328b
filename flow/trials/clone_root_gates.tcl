# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A6), not part of the flow; sourced
# by flow/trials/clock_nets.tcl when CLONE_MIN_SINKS is set.
# copies of the root gates, one for each slice that a unit's sinks reach
# A root gate gates one unit of one die pair, but the placer spreads a unit's
# registers over up to 2.5 mm of the strip, so each root gate's tree spanned
# that width and the 38 trees overlapped. Each root gate gets a copy in every
# other slice where CLONE_MIN_SINKS or more of its sinks lie, at the centre of
# those sinks, with the same clock, enable and test enable; the sinks there move
# to the copy's output. The trunk then reaches the copies, and each tree below
# stays within its slice.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_width [expr {[$core dx] / 4.0}]
set least $::env(CLONE_MIN_SINKS)
proc slice_of {x} {
  upvar core core slice_width slice_width
  expr {min(3, max(0, int(($x - [$core xMin]) / $slice_width)))}
}
set copies 0
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {^(.*u_cg_[^.]*)\.u_cell$} [$gate getName] -> unit]} continue
  set out [[$gate findITerm GCLK] getNet]
  array unset members
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend members([slice_of $x]) $iterm
  }
  set home ""
  foreach slice [array names members] {
    if {$home eq "" || [llength $members($slice)] > [llength $members($home)]} { set home $slice }
  }
  foreach slice [lsort [array names members]] {
    if {$slice == $home || [llength $members($slice)] < $least} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "${unit}_s$slice.u_cell"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${unit}_s$slice.gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sx 0.0
    set sy 0.0
    foreach iterm $members($slice) {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members($slice)]
    $copy setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
    $copy setPlacementStatus PLACED
    incr copies
    incr moved $count
  }
}
global_connect
detailed_placement
puts "root gates: $copies copies in other slices, driving $moved sinks"
