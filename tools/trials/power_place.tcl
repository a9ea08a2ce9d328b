# Trial hook, not part of the flow (run record Clock power, skew and cells of release 1.0, attempts A16 to A18): the
# scan stitch, then a price on power that has timed placement and repair line
# registers up by their clock. Given as POST_GLOBAL_PLACE_SKIP_IO_TCL.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set_opt_config -area_per_power $::env(TRIAL_AREA_PER_POWER)
