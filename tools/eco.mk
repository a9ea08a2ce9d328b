# ECO of release 1.2: options of laypnr's repair_timing that keep every held
# cell in place, which it may otherwise move along late paths or place again
# on a crowded die
export ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -max_passes 5

# the ECO's repair on extracted wires after detailed routing
export ECO_ROUTE_REPAIR = $(abspath $(TOOLS_DIR)/eco_route_repair.tcl)
