set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# netlist with supplies, against the cells' LEF as LVS reads it
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_verilog $::env(VIEWS_POWER_NETLIST)
link_design fseq

set block [ord::get_db_block]
set cells 0
set open 0
foreach inst [$block getInsts] {
  incr cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
set report [open $::env(VIEWS_REPORT) w]
puts $report "instances $cells"
puts $report "supply pins unconnected $open"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  puts $report "net $name [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}] [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]"
}
close $report
