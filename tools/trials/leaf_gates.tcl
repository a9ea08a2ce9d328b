# Trial of the run record Clock power, skew and cells of release 1.0 (attempts A2, A3), sourced by
# flow/trials/clock_nets.tcl: leaf gates that end the tree.
# leaf gates that drive their registers themselves
# A leaf gate whose registers lie close around it drives them without a tree
# below it: the tree ends at the gate's clock pin. The gate is sg13g2_slgcp_1,
# whose output edge at the typical corner is 105 ps at 23 fF and 167 ps at
# 39 fF; sign-off allows 150 ps at register clock pins. A gate is left as a leaf
# if its registers' pins (3 fF each) and the wire to them, estimated at 0.25 fF
# for each micron of the bounding box of gate and registers, come to at most
# LEAF_GATE_LOAD_FF. The others get a tree below them as before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set budget $::env(LEAF_GATE_LOAD_FF)
set leaves {}
set gates 0
set registers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
  incr gates
  lassign [$inst getLocation] x y
  set xs [list $x]
  set ys [list $y]
  set count 0
  set only_registers 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![string match sg13g2_sdf* [[$sink getMaster] getName]]} { set only_registers 0 }
    lassign [$sink getLocation] sx sy
    lappend xs $sx
    lappend ys $sy
    incr count
  }
  if {!$only_registers || $count > 8} continue
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {3.0 * $count + 0.25 * $box <= $budget} {
    lappend leaves [$inst getName]
    incr registers $count
  }
}
if {[llength $leaves]} { set_cts_config -leaf_gates $leaves }
puts "clock tree: [llength $leaves] of $gates leaf gates drive their $registers registers without a tree"

