# repair on extracted wires
# Routing detours long nets beyond what the global routes foretold, and sign-off
# reads the slow corner at 1.12 times the nominal capacitance. The repair therefore
# extracts with the slow corner's rules and the LEF's cut resistance.
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl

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
