// Four tables whose pins and clock gate enables come from scan flops with
// their resets tied off, in a hierarchy, with fill and antenna cells.
module sram_sp (clk, me, we, addr, wdata, bist_en);
  input clk;
  input me;
  input we;
  input [8:0] addr;
  input [31:0] wdata;
  input bist_en;

  wire high;
  wire [31:0] rdata;

  sg13g2_tiehi tie_high (.L_HI(high));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk), .A_MEN(me), .A_WEN(we), .A_REN(1'b1), .A_ADDR(addr), .A_DIN(wdata),
    .A_DLY(high), .A_BM({32{high}}), .A_DOUT(rdata),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'h0), .A_BIST_BM(32'hffffffff));
endmodule

module prim_table (clk, scan_en, scan_mode, scan_in, data, bist_en, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  input [3:0] data;
  input bist_en;
  output scan_out;

  wire low;
  wire high;
  wire me;
  wire we;
  wire men;
  wire [1:0] addr;
  wire wdata;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_inv_1 tie_inverter (.A(low), .Y(high));
  sg13g2_sdfrbpq_1 me_reg (.CLK(clk), .D(data[0]), .SCD(scan_in), .SCE(scan_en), .RESET_B(high), .Q(me));
  sg13g2_sdfrbpq_1 we_reg (.CLK(clk), .D(data[1]), .SCD(me), .SCE(scan_en), .RESET_B(high), .Q(we));
  sg13g2_sdfrbpq_1 \addr_reg[0]  (.CLK(clk), .D(data[2]), .SCD(we), .SCE(scan_en), .RESET_B(high), .Q(addr[0]));
  sg13g2_sdfrbp_1 \addr_reg[1]  (.CLK(clk), .D(data[3]), .SCD(addr[0]), .SCE(scan_en), .RESET_B(1'b1), .Q(addr[1]),
    .Q_N());
  sg13g2_sdfrbpq_1 wdata_reg (.CLK(clk), .D(data[0]), .SCD(addr[1]), .SCE(scan_en), .RESET_B(high), .Q(wdata));
  sg13g2_nor2b_1 men_gate (.A(scan_mode), .B_N(me), .Y(men));
  sg13g2_antennanp antenna (.A(men));
  sg13g2_fill_2 filler ();
  sg13g2_decap_4 decap ();
  sram_sp u_ram (.clk(clk), .me(men), .we(we), .addr({addr, addr, addr, addr, addr[0]}), .wdata({32{wdata}}),
    .bist_en(bist_en));
  assign scan_out = wdata;
endmodule

module die_pair (clk, en_table, scan_en, scan_mode, scan_in, data, bist_en, scan_out);
  input clk;
  input en_table;
  input scan_en;
  input scan_mode;
  input scan_in;
  input [3:0] data;
  input bist_en;
  output scan_out;

  wire table_clk;
  wire table_clk_buffered;

  sg13g2_slgcp_1 \u_cg_table.u_cell  (.CLK(clk), .GATE(en_table), .SCE(scan_en), .GCLK(table_clk));
  sg13g2_buf_8 clock_buffer (.A(table_clk), .X(table_clk_buffered));
  prim_table u_table (.clk(table_clk_buffered), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in),
    .data(data), .bist_en(bist_en), .scan_out(scan_out));
endmodule

module fseq (clk, rst_n, scan_en, scan_mode, scan_in, data, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  input [7:0] data;
  output scan_out;

  wire rst_core;
  wire bist_en;
  wire bist_en_buffered;
  wire [3:0] en_table;
  wire [3:0] chain;

  // the core reset clears the BIST enable alone
  sg13g2_sdfrbpq_1 rst_sync_reg (.CLK(clk), .D(1'b1), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n), .Q(rst_core));
  sg13g2_sdfrbpq_1 bist_en_reg (.CLK(clk), .D(data[7]), .SCD(rst_core), .SCE(scan_en), .RESET_B(rst_core), .Q(bist_en));
  sg13g2_buf_2 bist_en_buffer (.A(bist_en), .X(bist_en_buffered));
  sg13g2_sdfrbpq_1 \u_phase_seq.en_table_reg[0]  (.CLK(clk), .D(data[4]), .SCD(bist_en), .SCE(scan_en), .RESET_B(1'b1),
    .Q(en_table[0]));
  sg13g2_sdfrbpq_1 \u_phase_seq.en_table_reg[1]  (.CLK(clk), .D(data[5]), .SCD(en_table[0]), .SCE(scan_en), .RESET_B(1'b1),
    .Q(en_table[1]));
  sg13g2_sdfrbpq_1 \u_phase_seq.en_table_reg[2]  (.CLK(clk), .D(data[6]), .SCD(en_table[1]), .SCE(scan_en), .RESET_B(1'b1),
    .Q(en_table[2]));
  sg13g2_sdfrbpq_1 \u_phase_seq.en_table_reg[3]  (.CLK(clk), .D(data[7]), .SCD(en_table[2]), .SCE(scan_en), .RESET_B(1'b1),
    .Q(en_table[3]));

  die_pair \g_pair[0].u_pair  (.clk(clk), .en_table(en_table[0]), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(en_table[3]), .data(data[3:0]), .bist_en(bist_en_buffered), .scan_out(chain[0]));
  die_pair \g_pair[1].u_pair  (.clk(clk), .en_table(en_table[1]), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(chain[0]), .data(data[4:1]), .bist_en(bist_en_buffered), .scan_out(chain[1]));
  die_pair \g_pair[2].u_pair  (.clk(clk), .en_table(en_table[2]), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(chain[1]), .data(data[5:2]), .bist_en(bist_en_buffered), .scan_out(chain[2]));
  die_pair \g_pair[3].u_pair  (.clk(clk), .en_table(en_table[3]), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(chain[2]), .data(data[6:3]), .bist_en(bist_en_buffered), .scan_out(chain[3]));
  assign scan_out = chain[3];
endmodule
