# the last routing violations, and fill
# The repair on extracted wires routes its own changes again and may leave a
# few violations in crowded channels; one more detailed route from the
# repaired database mends them and writes the report that the route check reads.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_db $::env(ECO_RESULTS)/5_route.odb
