// Six of ten flops sit behind the clock gate, one of them through two
// inverters, and four take the clock port, one of them through a buffer.
module fseq (clk, enable, d, q);
 input clk;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire gated_clk;
 wire gated_clk_buffered;
 wire gated_clk_inverted;
 wire gated_clk_restored;
 wire clk_buffered;

 sg13g2_slgcp_1 gate (.GATE(enable),
    .SCE(1'b0),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_1 gate_buffer (.A(gated_clk),
    .X(gated_clk_buffered));
 sg13g2_inv_1 gate_inverter (.A(gated_clk),
    .Y(gated_clk_inverted));
 sg13g2_inv_1 gate_restorer (.A(gated_clk_inverted),
    .Y(gated_clk_restored));
 sg13g2_buf_1 port_buffer (.A(clk),
    .X(clk_buffered));

 sg13g2_sdfrbpq_1 flop_0 (.Q(q[0]), .CLK(gated_clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[0]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_1 (.Q(q[1]), .CLK(gated_clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[1]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_2 (.Q(q[2]), .CLK(gated_clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[2]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_3 (.Q(q[3]), .CLK(gated_clk_buffered), .RESET_B(1'b1), .SCD(1'b0), .D(d[3]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_4 (.Q(q[4]), .CLK(gated_clk_buffered), .RESET_B(1'b1), .SCD(1'b0), .D(d[4]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_5 (.Q(q[5]), .CLK(gated_clk_restored), .RESET_B(1'b1), .SCD(1'b0), .D(d[5]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_6 (.Q(q[6]), .CLK(clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[6]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_7 (.Q(q[7]), .CLK(clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[7]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_8 (.Q(q[8]), .CLK(clk), .RESET_B(1'b1), .SCD(1'b0), .D(d[8]), .SCE(1'b0));
 sg13g2_sdfrbpq_1 flop_9 (.Q(q[9]), .CLK(clk_buffered), .RESET_B(1'b1), .SCD(1'b0), .D(d[9]), .SCE(1'b0));
endmodule
