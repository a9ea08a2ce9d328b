lassign $argv top output sdc threads
set sources [lrange $argv 4 end]
file mkdir $output

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells
# Flops with a complement output have no single-output scan twin, and the plain
# latch-based gate has no test enable.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_design_rules -same_polarity
set_keep_registers
set_register_policy keep

read_rtl -top $top {*}$sources

# clock gates
# The registers on a table macro's pins run on the table's own root gate,
# whose enable no reset clears. A gate of their own would take its enable from
# flops that a core reset clears at any time, and could cut their clock inside
# the macro's window.
set_clock_gating -cells sg13g2_slgcp_1 -except {*.u_table.me *.u_table.we *.u_table.read_addr* *.u_table.word_addr* *.u_table.wdata*}

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $output/stages

report_results
report_cell_usage > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 20 > $output/timing.rpt
write_netlist $output/synth.v
write_hints $output/hints
