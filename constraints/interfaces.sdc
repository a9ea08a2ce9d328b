set core [at_mean_arrival clk]
set regs [at_mean_arrival reg_clk]

# image stream, north
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 3.2 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]
set_output_delay {*}$core -max 3.2 [get_ports s_axis_tready]

# register port and its reset, north
set_input_delay {*}$regs -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$regs -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_output_delay {*}$regs -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$regs -max 9.0 [get_ports {reg_ack reg_rdata[*]}]

# fire outputs, south
set_output_delay {*}$core -min 0.0 [get_ports {fire_data[*] fire_addr[*] fire_line[*]}]
set_output_delay {*}$core -max 4.4 [get_ports {fire_data[*] fire_addr[*] fire_line[*]}]

# sensor stream, south
set_input_delay {*}$core -min 0.0 [get_ports {sns_valid sns_data[*] sns_die[*]}]
set_input_delay {*}$core -max 4.0 [get_ports {sns_valid sns_data[*] sns_die[*]}]
set_output_delay {*}$core -min 0.0 [get_ports sns_ready]
set_output_delay {*}$core -max 4.0 [get_ports sns_ready]

# core reset and test, 40% of their clock
# Chain 31 holds the register clock's flops, so its scan ports count on reg_clk.
set core_test_inputs {rst_n scan_en scan_mode}
set core_test_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_test_inputs scan_in[$chain]
  lappend core_test_outputs scan_out[$chain]
}
set_input_delay {*}$core -min 0.0 [get_ports $core_test_inputs]
set_input_delay {*}$core -max 3.2 [get_ports $core_test_inputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_test_outputs]
set_output_delay {*}$core -max 3.2 [get_ports $core_test_outputs]
set_input_delay {*}$regs -min 0.0 [get_ports scan_in[31]]
set_input_delay {*}$regs -max 8.0 [get_ports scan_in[31]]
set_output_delay {*}$regs -min 0.0 [get_ports scan_out[31]]
set_output_delay {*}$regs -max 8.0 [get_ports scan_out[31]]
