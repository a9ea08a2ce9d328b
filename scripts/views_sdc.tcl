set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner $::env(VIEWS_CORNER)

# flat netlist at the file's corner alone, as the constraints were written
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

# written constraints alone
# Objects that the file names but the netlist lacks are reported in the
# session's log while the file is read.
read_sdc $::env(VIEWS_SDC)
set report [open $::env(VIEWS_REPORT) w]
puts $report [format "slack %s setup %.4f hold %.4f" $corner [worst_slack -max] [worst_slack -min]]
close $report
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $::env(VIEWS_CHECK_SETUP)
