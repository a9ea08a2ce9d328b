# shift clocks
# Both clocks shift at 25 MHz through their own pins.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# test mode
# Scan enable and scan mode are held at 1, so that every flop takes its scan input,
# every clock gate is open and the resets are held released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]

# every port at 40% of the shift period
set core [at_mean_arrival clk]
set regs [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[31]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[31]}]
set core_inputs {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] sns_valid sns_data[*] sns_die[*] rst_n scan_en scan_mode}
set core_outputs {s_axis_tready sns_ready fire_data[*] fire_addr[*] fire_line[*]}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_inputs scan_in[$chain]
  lappend core_outputs scan_out[$chain]
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 16.0 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_input_delay {*}$regs -min 0.0 $reg_inputs
set_input_delay {*}$regs -max 16.0 $reg_inputs
set_output_delay {*}$regs -min 0.0 $reg_outputs
set_output_delay {*}$regs -max 16.0 $reg_outputs

source [file join [file dirname [info script]] crossing.sdc]
