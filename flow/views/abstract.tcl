read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# abstract
# Every layer that holds shapes is closed over the whole outline, Metal1 to
# TopMetal1, and TopMetal2 stays free. Pins are the signal pins on the edges
# and the supply feed pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# netlists
# Fill and decap cells have no signal pin, so they are left out of the netlist
# for timing and simulation. The netlist for LVS keeps every cell.
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
  }
}
write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)

set cells 0
set spacer_cells 0
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getName] in $spacers} { incr spacer_cells }
}
set report [open $::env(VIEWS_REPORT) w]
puts $report "instances $cells"
puts $report "spacers $spacer_cells [join $spacers]"
close $report
