set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
source [file join [file dirname [info script]] views_paths.tcl]

# abstract and timing model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(VIEWS_LEF)
define_corners $corner
read_liberty -corner $corner $::env(VIEWS_LIBERTY)

# block as the one instance of a top
# The top's ports are those of the block's netlist.
set netlist [open $::env(VIEWS_NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
}
close $netlist
set top_netlist $work/fseq_top_$corner.v
set top [open $top_netlist w]
puts $top "module fseq_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $top "  $direction $range$name;"
}
puts $top "  fseq u_fseq ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_netlist
link_design fseq_top

# constraints of the model, read before the tree
# Without the tree flag the port budgets count from the clock edge at the port,
# as the top sees them, and not from a register inside the block.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_port_paths $::env(VIEWS_REPORT)
if {$corner ne "slow"} {
  exit
}

# abstract, as the top reads it
set block [ord::get_db_block]
set master [[lindex [$block getInsts] 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }
}
set report [open $work/abstract_lef.rpt w]
puts $report "macro [$master getName] [$master getType] [format %.3f [expr {[$master getWidth] / double($dbu)}]] [format %.3f [expr {[$master getHeight] / double($dbu)}]]"
puts $report "ports [llength [get_ports *]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $report "pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $report "obstruction [[$box getTechLayer] getName] [microns $box]"
}
close $report
