# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A25), not part of the flow: the
# routed layout LAYOUT_DATABASE at the slow and fast corners, the clock ECO of
# flow/trials/clock_eco.tcl, and the arrivals and slack once routed again.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/via_resistance.tcl
source $::env(PROJECT_DIR)/flow/corner_rules.tcl

source $::env(PROJECT_DIR)/flow/trials/clock_eco.tcl

extract_parasitics -ext_model_file $::slow_rules
write_spef $::env(RESULTS_DIR)/clock_eco_routed.spef
read_spef $::env(RESULTS_DIR)/clock_eco_routed.spef
set times [lmap pin $::registers { late $pin }]
puts [format "clock eco: routed again, late arrivals %.3f to %.3f ns at slow; setup %.3f ns, hold %.3f ns" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [worst_slack -max] [worst_slack -min]]
write_db $::env(RESULTS_DIR)/clock_eco.odb
