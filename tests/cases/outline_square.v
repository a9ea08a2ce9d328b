// the synthesized netlist of the outline case
module fseq (clk);
 input clk;
 sg13g2_dfrbpq_1 flop_0 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_1 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_2 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_3 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_4 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_5 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_6 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_7 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_8 (.CLK(clk));
 sg13g2_dfrbpq_1 flop_9 (.CLK(clk));
endmodule
