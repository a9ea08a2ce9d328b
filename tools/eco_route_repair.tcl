# repair of the ECO on extracted wires
# As the release's repair (route_repair.tcl), with every held cell in place and
# more rounds: the ECO's new logic sits on paths that the release left with
# a few tenths of a nanosecond, so the repair goes on for any gain.
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl

repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin 0.05 -hold_margin 0.05 \
  -repair_args $::env(ECO_REPAIR_ARGS) \
  -extract_args [list -ext_model_file $::slow_rules] \
  -route_args [list -droute_time_limit 1800]

# hold at the fast corner's load, as in the release
repair_routed_timing -rounds 2 -setup_margin 0.0 -hold_margin 0.07 -skip_design \
  -extract_args [list -ext_model_file $::fast_rules] \
  -route_args [list -droute_time_limit 900]
