module clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(en),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule
