module sram_sp_512x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        me,
  input  wire        we,
  input  wire [8:0]  addr,
  input  wire [31:0] wdata,
  output reg  [31:0] rdata,

  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_cmp,
  input  wire        bist_exp,
  input  wire        bist_clear,
  output reg         bist_fail
);

  // macro pins
  wire        mem_men;
  wire        mem_wen;
  wire        mem_ren;
  wire        mem_bist_men;
  wire [31:0] mem_dout;

  assign mem_men = me & ~scan_mode;
  assign mem_wen = me & we;
  assign mem_ren = me & ~we;
  assign mem_bist_men = bist_men & bist_en & ~scan_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(mem_men),
    .A_WEN(mem_wen),
    .A_REN(mem_ren),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(mem_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(mem_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // read capture
  // The capture register takes the macro output with no logic in front of it,
  // because the read access leaves little of the period.
  wire func_read;
  wire bist_read;
  reg  read_done;
  reg  bist_read_done;
  reg  bist_word;

  assign func_read = mem_men & mem_ren & ~bist_en;
  assign bist_read = mem_bist_men & bist_ren & ~bist_wen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      bist_read_done <= 1'b0;
      bist_word <= 1'b0;
    end else begin
      read_done <= func_read | bist_read;
      bist_read_done <= bist_read;
      bist_word <= bist_read_done;
    end
  end

  always @(posedge clk) begin
    if (read_done) begin
      rdata <= mem_dout;
    end
  end

  // fail flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && bist_word && rdata != {32{bist_exp}}) begin
      bist_fail <= 1'b1;
    end
  end

  // macro rules
  // The gated clock does not tick in reset, so each rule's history starts
  // again after a reset rather than reaching back across it.
  wire      any_enable;
  reg [1:0] history;

  assign any_enable = mem_men | mem_bist_men;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= 2'b00;
    else
      history <= {history[0], 1'b1};
  end

  quiet_at_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[0] || bist_en == $past(bist_en) || (!any_enable && !$past(any_enable)))
    else $error("%m: macro enabled next to a change of BIST enable");

  quiet_after_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[1] || $past(bist_en) == $past(bist_en, 2) || !any_enable)
    else $error("%m: macro enabled in the cycle after a change of BIST enable");

endmodule
