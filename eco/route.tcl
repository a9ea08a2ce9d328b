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

# Held cells on the paths that miss setup after the route may change size,
# not place: the route lengthens wires of the start that read new sinks, such
# as the write data bus that TRIP_LIMIT's registers joined, and held cells of
# the smallest sizes then drive them with slews over a nanosecond, which no
# change of the new cells can mend (run record Release 1.2, rounds 29 and 30).
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl
extract_parasitics -for_timing -ext_model_file $::slow_rules
set freed {}
foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match *lgcp* $master]} continue
    $inst setDoNotTouch 0
    dict set freed [$inst getName] $master
  }
}
puts "eco: [dict size $freed] held cells on paths that miss setup may change size"
source $::env(ECO_ROUTE_REPAIR)
set resized 0
dict for {name master} $freed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    puts "eco: $name resized from $master to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "eco: $resized held cells resized"
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
write_db $::env(ECO_RESULTS)/eco_5_repair.odb
