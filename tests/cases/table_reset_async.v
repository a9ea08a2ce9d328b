// Three tables with faults of their own, and a line buffer whose enable flop
// keeps its asynchronous clear and must go unreported. In pair 0, me and
// en_table are cleared by the core reset. In pair 1, an address flop has its
// preset in use, A_DLY comes from a loop and A_BIST_EN through an AND gate. In
// pair 2, A_MEN is undriven, A_REN has two drivers and A_DLY comes from a cell
// that the Liberty files lack.
module fseq (clk, rst_n, scan_en, scan_mode, scan_in, preset_n, data);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input scan_in;
  input preset_n;
  input [7:0] data;

  wire high;
  wire rst_sync;
  wire rst_core;
  wire bist_en;
  wire bist_en_n;
  wire bist_en_buffered;
  wire me0;
  wire we0;
  wire men0;
  wire wen0;
  wire ren0;
  wire addr0;
  wire wdata0;
  wire en0;
  wire en0_buffered;
  wire gclk0;
  wire table_clk0;
  wire me1;
  wire men1;
  wire addr1;
  wire addr1_preset;
  wire loop_a;
  wire loop_b;
  wire bist_en_gated;
  wire en1;
  wire gclk1;
  wire men2;
  wire ren2;
  wire dly2;

  sg13g2_tiehi tie_high (.L_HI(high));

  // core reset
  sg13g2_dfrbpq_1 rst_sync_reg (.CLK(clk), .D(high), .RESET_B(rst_n), .Q(rst_sync));
  sg13g2_or2_1 rst_release (.A(rst_sync), .B(scan_mode), .X(rst_core));

  // bist enable
  sg13g2_dfrbpq_1 bist_en_reg (.CLK(clk), .D(data[7]), .RESET_B(rst_core), .Q(bist_en));
  sg13g2_inv_1 bist_en_inverter (.A(bist_en), .Y(bist_en_n));
  sg13g2_inv_2 bist_en_restorer (.A(bist_en_n), .Y(bist_en_buffered));

  // table of pair 0
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.u_table.me_reg  (.CLK(table_clk0), .D(data[0]), .RESET_B(rst_core), .Q(me0));
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.u_table.we_reg  (.CLK(table_clk0), .D(data[1]), .RESET_B(high), .Q(we0));
  sg13g2_nor2b_1 men0_gate (.A(scan_mode), .B_N(me0), .Y(men0));
  sg13g2_and2_1 wen0_gate (.A(me0), .B(we0), .X(wen0));
  sg13g2_nor2b_1 ren0_gate (.A(we0), .B_N(me0), .Y(ren0));
  sg13g2_sdfrbpq_1 \g_pair[0].u_pair.u_table.addr_reg  (.CLK(table_clk0), .D(data[2]), .SCD(scan_in), .SCE(scan_en),
    .RESET_B(1'b1), .Q(addr0));
  sg13g2_dfrbpq_1 \g_pair[0].u_pair.u_table.wdata_reg  (.CLK(table_clk0), .D(data[3]), .RESET_B(high), .Q(wdata0));
  sg13g2_dfrbpq_1 \u_phase_seq.en_table_reg[0]  (.CLK(clk), .D(data[4]), .RESET_B(rst_core), .Q(en0));
  sg13g2_buf_1 en0_buffer (.A(en0), .X(en0_buffered));
  sg13g2_slgcp_1 \g_pair[0].u_pair.u_cg_table.u_cell  (.CLK(clk), .GATE(en0_buffered), .SCE(scan_en), .GCLK(gclk0));
  sg13g2_buf_4 table_clock_buffer0 (.A(gclk0), .X(table_clk0));
  RM_IHPSG13_1P_512x32_c2_bm_bist \g_pair[0].u_pair.u_table.u_ram.u_mem  (
    .A_CLK(table_clk0), .A_MEN(men0), .A_WEN(wen0), .A_REN(ren0), .A_ADDR({9{addr0}}), .A_DIN({32{wdata0}}),
    .A_DLY(high), .A_BM({32{high}}), .A_DOUT(),
    .A_BIST_CLK(table_clk0), .A_BIST_EN(bist_en_buffered), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM({32{1'b1}}));

  // table of pair 1
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.u_table.me_reg  (.CLK(gclk1), .D(data[0]), .RESET_B(high), .Q(me1));
  sg13g2_nor2b_1 men1_gate (.A(scan_mode), .B_N(me1), .Y(men1));
  sg13g2_dfrbpq_1 \g_pair[1].u_pair.u_table.addr_reg[8:1]  (.CLK(gclk1), .D(data[2]), .RESET_B(high), .Q(addr1));
  sg13g2_sdfbbp_1 \g_pair[1].u_pair.u_table.addr_reg[0]  (.CLK(gclk1), .D(data[3]), .SCD(scan_in), .SCE(scan_en),
    .RESET_B(high), .SET_B(preset_n), .Q(addr1_preset), .Q_N());
  sg13g2_nand2_1 loop_first (.A(loop_b), .B(data[5]), .Y(loop_a));
  sg13g2_nand2_1 loop_second (.A(loop_a), .B(data[6]), .Y(loop_b));
  sg13g2_and2_1 bist_en_and (.A(bist_en), .B(data[6]), .X(bist_en_gated));
  sg13g2_dfrbpq_1 \u_phase_seq.en_table_reg[1]  (.CLK(clk), .D(data[4]), .RESET_B(high), .Q(en1));
  sg13g2_slgcp_1 \g_pair[1].u_pair.u_cg_table.u_cell  (.CLK(clk), .GATE(en1), .SCE(scan_en), .GCLK(gclk1));
  RM_IHPSG13_1P_512x32_c2_bm_bist \g_pair[1].u_pair.u_table.u_ram.u_mem  (
    .A_CLK(gclk1), .A_MEN(men1), .A_WEN(1'b0), .A_REN(me1), .A_ADDR({{8{addr1}}, addr1_preset}), .A_DIN({32{addr1}}),
    .A_DLY(loop_a), .A_BM({32{high}}), .A_DOUT(),
    .A_BIST_CLK(gclk1), .A_BIST_EN(bist_en_gated), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM({32{1'b1}}));

  // table of pair 2
  sg13g2_buf_1 ren2_first (.A(me1), .X(ren2));
  sg13g2_buf_1 ren2_second (.A(we0), .X(ren2));
  sg13g2_buf_3 dly2_buffer (.A(high), .X(dly2));
  RM_IHPSG13_1P_512x32_c2_bm_bist \g_pair[2].u_pair.u_table.u_ram.u_mem  (
    .A_CLK(clk), .A_MEN(men2), .A_WEN(1'b0), .A_REN(ren2), .A_ADDR({9{addr1}}), .A_DIN({32{addr1}}),
    .A_DLY(dly2), .A_BM({32{high}}), .A_DOUT(),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM({32{1'b1}}));

  // line buffer of die 0
  RM_IHPSG13_1P_512x32_c2_bm_bist \g_pair[0].u_pair.u_lb0.u_ram.u_mem  (
    .A_CLK(clk), .A_MEN(me0), .A_WEN(me0), .A_REN(1'b0), .A_ADDR({9{addr0}}), .A_DIN({32{wdata0}}),
    .A_DLY(high), .A_BM({32{high}}), .A_DOUT(),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM({32{1'b1}}));
endmodule
