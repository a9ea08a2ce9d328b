# the last timing and routing violations, and fill
# The repair on extracted wires and the clock fix route their own changes
# again and may leave a few violations in crowded channels; one more detailed
# route mends them and writes the report that the route check reads.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_6_clock.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/layers.tcl

# Where a violation stays, the nets that it names are routed again from the
# global routes, four times at most; the last report is the route check's.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
for {set call 0} {$call < 4 && [file size $report] > 0} {incr call} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "close: $name routed again"
  }
  global_route -end_incremental
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_db $::env(ECO_RESULTS)/5_route.odb
