# Trial hook before the clock tree, not part of the flow (run record Clock power, skew and cells of release 1.0,
# section 2). Each part runs only if its variable is set:
#   TRIAL_TREE_NETS=root  the tree is built on the clock pins' and the root
#                         gates' nets alone (attempt A1)
#   LEAF_GATE_LOAD_FF     leaf gates within this load end the tree (A2, A3), by
#                         tools/trials/leaf_gates.tcl
#   CLONE_MIN_SINKS       copies of the root gates by slice (A6)
#   CLOCK_WIRE_RC         "R C": the tree's clock wire estimate (A8)

# copies of the root gates by slice, before the tree is built
if {[info exists ::env(CLONE_MIN_SINKS)]} { source $::env(FLOW_SCRIPTS)/trials/clone_root_gates.tcl }

if {[info exists ::env(LEAF_GATE_LOAD_FF)]} { source $::env(PROJECT_DIR)/tools/trials/leaf_gates.tcl }

if {[info exists ::env(TRIAL_TREE_NETS)] && $::env(TRIAL_TREE_NETS) eq "root"} {
  set block [ord::get_db_block]
  set names {}
  foreach port {clk reg_clk} { lappend names [[[$block findBTerm $port] getNet] getName] }
  foreach inst [$block getInsts] {
    if {![regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} continue
    lappend names [[[$inst findITerm GCLK] getNet] getName]
  }
  set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -clk_nets $names]
  puts "clock tree: built on [llength $names] nets, the clock pins' and the root gates'"
}

# clock wire estimate for the tree
if {[info exists ::env(CLOCK_WIRE_RC)]} {
  lassign $::env(CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  puts "clock tree: clock wires estimated at $resistance kohm/um and $capacitance pF/um"
}
