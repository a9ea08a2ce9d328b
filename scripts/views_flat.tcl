set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEWS_CORNER)
array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
source [file join [file dirname [info script]] views_paths.tcl]

# flat netlist and its parasitics
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design fseq
read_spef -corner $corner $::env(VIEWS_SPEF)
report_parasitic_annotation -report_unannotated > $::env(VIEWS_WORK)/annotation_$corner.rpt

# constraints of the model, read before the tree
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_port_paths $::env(VIEWS_REPORT)
set report [open $::env(VIEWS_REPORT) a]
puts $report "instances [llength [get_cells *]]"
close $report
