# detailed routing of the ECO's nets and repair on extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_3_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Nets with wires are kept; the router routes the others and mends what they
# break.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(ECO_RESULTS)/maze.log \
  -drc_report_iter_step 5 -verbose 1
write_db $::env(ECO_RESULTS)/eco_4_route.odb

# The flow's repair on extracted wires works on the ECO's cells alone: every
# cell of the start stays in place and keeps its size.
set block [ord::get_db_block]
set held {}
set file [open $::env(ECO_RESULTS)/eco_held.txt]
while {[gets $file name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "held cell $name is gone" }
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  lappend held $inst
}
close $file
source $::env(ECO_ROUTE_REPAIR)
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
write_db $::env(ECO_RESULTS)/eco_5_repair.odb
