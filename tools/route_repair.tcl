# repair on extracted wires
# Routing detours long nets beyond what the global routes foretold, and sign-off
# reads the slow corner at 1.12 times the nominal capacitance. The repair therefore
# extracts with the slow corner's rules and the LEF's cut resistance, and keeps a
# little setup and hold in hand for the fast corner's lighter load.
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/slow_rules.tcl

repair_routed_timing -rounds 3 -setup_margin 0.05 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::slow_rules] \
  -route_args [list -droute_time_limit 1200]
