# port budgets after the tree
# The constraints are read again with the tree built, so that port delays count
# from the registers' mean clock arrival before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement

# the tree as built, before any repair
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl

repair_timing_helper
detailed_placement
