# fill on the ECO's routed layout
# The held route (eco/held_route.tcl) closes its own violations and writes the
# report that the route check reads; fillers take the free sites after it, as
# they hold no signal pins.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_db $::env(ECO_RESULTS)/5_route.odb
