# slack of the placed layout at the slow corner, wires estimated from placement
read_db $::env(LAYOUT_DATABASE)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts [format "placed setup slow: worst %.3f ns, total %.3f ns" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
