# Trial of the run record Clock power, skew and cells of release 1.0 (attempts A26 to A28), not part of the flow,
# run as PRE_GLOBAL_ROUTE_TCL: the tree's own nets (those that reach no register
# or macro clock pin) get a bound on their routed length near their bounding
# box, and with CLOCK_ROUTE_LAYERS a layer range, through laypnr's
# set_net_routing. Long tree nets detoured by routing decided the routed skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bounded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_only 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_dl* [$master getName]])} {
      set tree_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {!$tree_only || [llength $xs] < 2} continue
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set limit [expr {max(1.25 * $box, $box + 40.0)}]
  set found_net [get_nets -quiet [$net getName]]
  if {$found_net eq ""} continue
  if {[info exists ::env(CLOCK_ROUTE_LAYERS)]} {
    set_net_routing -layers $::env(CLOCK_ROUTE_LAYERS) -max_length $limit $found_net
  } else {
    set_net_routing -max_length $limit $found_net
  }
  incr bounded
}
puts "clock routes: $bounded tree nets bounded in length"
