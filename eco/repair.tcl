# repair of the ECO's cells on extracted wires, before its nets are routed
# again with every other wire held (eco/held_route.tcl)
#
# In:  ECO_DEF (the layout after the held route, spliced)
# Out: ECO_ODB (that layout as a database), ECO_REPAIRED_DEF (the repaired
#      layout, with the nets that the repair changed left without wires)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
set block [ord::get_db_block]

# every cell of the start stays in place and keeps its size
set held {}
set file [open $::env(ECO_RESULTS)/eco_held.txt]
while {[gets $file name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "held cell $name is gone" }
  dict set held $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
close $file

# what the repair changes: the pins of each net, and each new cell's size and place
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [pins_of $net]
}
set cells {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} continue
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Parasitics as the flow's final report reads them: one extraction with the
# kit's nominal rules, its capacitance taken 1.12 times at the slow corner and
# 0.88 times at the fast one (flow/final_timing.tcl).
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
set spef $::env(ECO_RESULTS)/eco_repair.spef
write_spef $spef
foreach corner {slow fast} scale {1.12 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $spef.$corner
  read_spef -corner $corner $spef.$corner
}
puts "repair: before, setup [format %.3f [worst_slack -max -corner slow]] ns, hold [format %.3f [worst_slack -min -corner fast]] ns"
repair_design
repair_timing -setup -setup_margin 0.05 {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin 0.02 {*}$::env(ECO_HOLD_ARGS)
puts "repair: after, setup [format %.3f [worst_slack -max -corner slow]] ns, hold [format %.3f [worst_slack -min -corner fast]] ns"
detailed_placement
check_placement -verbose

# the wires of each net whose pins changed, or whose cells changed size or place
set again {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [pins_of $net]} { dict set again $name $net }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]} continue
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set again [$net getName] $net }
  }
}
dict for {name net} $again {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: [dict size $again] nets to route again"
dict for {name status} $held {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
write_def $::env(ECO_REPAIRED_DEF)
