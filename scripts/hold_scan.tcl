# Hold endpoints under the repair's margin at the fast corner, on a saved stage
# (analysis of the run record Release 1.2, round 29; not part of the flow).
# Run under the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pnr \
#     OPENROAD_EXE=/usr/local/bin/laypnr FLOW_VARIANT=holdscan run \
#     RUN_SCRIPT=$PWD/scripts/hold_scan.tcl HOLD_DB=STAGE.odb HOLD_OUT=ENDS.txt
# ENDS.txt lists one line for each endpoint with hold slack under 0.07 ns at
# the fast corner, on the fast corner's extraction as the ECO's repair reads it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl
extract_parasitics -for_timing -ext_model_file $::fast_rules
report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.07 -corner fast -format end > $::env(HOLD_OUT)
