# repair on extracted wires
# Routing detours long nets beyond what the global routes foretold, and sign-off
# reads the slow corner at 1.12 times the nominal capacitance. The repair therefore
# extracts with the slow corner's rules and the LEF's cut resistance.
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl

# clock tree evened out on extracted wires
# Routing moves whole branches of the tree from the estimates that it was
# balanced on. On the slow corner's extraction, tree buffers are sized down and
# then, up to three times, early register nets get a buffer ahead of them
# (flow/clock_routed.tcl). follow_edits places the new cells and routes the nets
# that changed, and the timer reads each round's extraction through SPEF, as
# extract_parasitics alone does not reach it with two corners loaded.
source $::env(FLOW_SCRIPTS)/clock_routed.tcl
proc clock_routed_extract {} {
  extract_parasitics -ext_model_file $::slow_rules
  write_spef $::env(RESULTS_DIR)/5_2_clock_slow.spef
  read_spef -corner slow $::env(RESULTS_DIR)/5_2_clock_slow.spef
}
clock_routed_extract
follow_edits
clock_routed_size_down $::env(CLOCK_ROUTED_SLEW) $::env(CLOCK_ROUTED_REGISTER_SLEW) $::env(CLOCK_ROUTED_SETUP)
puts "clock routed: sizing routed: [follow_edits -detailed -extract_args [list -ext_model_file $::slow_rules]]"
for {set round 0} {$round < 3} {incr round} {
  clock_routed_extract
  set added [clock_routed_lift_early $::env(CLOCK_ROUTED_SPREAD) 0.25 $::env(CLOCK_ROUTED_SETUP) 0.15]
  if {![llength $added]} break
  puts "clock routed: round $round routed: [follow_edits -detailed -extract_args [list -ext_model_file $::slow_rules]]"
}

repair_routed_timing -rounds 3 -setup_margin 0.05 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::slow_rules] \
  -route_args [list -droute_time_limit 1200]

# hold at the fast corner's load
# Hold binds at the fast corner, which sign-off reads at 0.88 times the nominal
# capacitance. Judged on the slow corner's wires, the worst hold read 0.059 ns
# in the repair and 0.007 ns in the final report, so hold is repaired once more
# on the fast corner's wires. The cells it adds lie on short paths, far from the
# slow corner's setup limit, which the final report checks on its own wires.
repair_routed_timing -rounds 2 -setup_margin 0.0 -hold_margin 0.07 -skip_design \
  -extract_args [list -ext_model_file $::fast_rules] \
  -route_args [list -droute_time_limit 900]
