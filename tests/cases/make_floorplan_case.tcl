# openroad -exit tests/cases/make_floorplan_case.tcl, with LAYOUT_DEF set to a placed layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def -continue_on_errors $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# only the macros and the supply pins stay
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  } else {
    odb::dbNet_destroy $net
  }
}

# The bank of die 3 moves 120 um west, narrowing the row C channel between
# slices 0 and 1 below 150 um, and the bank of die 4 loses its mirror.
foreach inst [$block getInsts] {
  if {[string match {*g_pair\\\[1\\\].u_pair.u_bank1.*u_mem} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 120 * $dbu}] $y
  }
  if {[string match {*g_pair\\\[2\\\].u_pair.u_bank0.*u_mem} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

write_def tests/cases/floorplan_channel.def

set file [open tests/cases/floorplan_channel.def]
set text [read $file]
close $file
set file [open tests/cases/floorplan_channel.def w]
puts $file "# written by tests/cases/make_floorplan_case.tcl from a placed layout"
puts -nonewline $file $text
close $file
