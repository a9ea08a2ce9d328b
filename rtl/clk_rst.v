module clk_rst (
  input  wire clk,
  input  wire reg_clk,
  input  wire rst_n,
  input  wire reg_rst_n,
  input  wire scan_mode,
  output wire core_rst_n,
  output wire reg_rst_int_n
);

  // reset release
  // Scan mode holds the synchroniser flops and both outputs released, so that
  // the tester controls every flop through the chains alone.
  wire core_clear_n;
  wire reg_clear_n;
  wire core_released;
  wire reg_released;

  assign core_clear_n = rst_n | scan_mode;
  assign reg_clear_n = reg_rst_n | scan_mode;

  sync_2ff #(
    .W(1),
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk(clk),
    .rst_n(core_clear_n),
    .d(1'b1),
    .q(core_released)
  );

  sync_2ff #(
    .W(1),
    .RESET_VALUE(1'b0)
  ) u_reg_sync (
    .clk(reg_clk),
    .rst_n(reg_clear_n),
    .d(1'b1),
    .q(reg_released)
  );

  assign core_rst_n = core_released | scan_mode;
  assign reg_rst_int_n = reg_released | scan_mode;

endmodule
