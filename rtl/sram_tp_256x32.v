module sram_tp_256x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        a_me,
  input  wire [7:0]  a_addr,
  output reg  [31:0] a_rdata,

  input  wire        b_me,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_wdata,

  input  wire        bist_en_a,
  input  wire        bist_en_b,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [7:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_cmp,
  input  wire        bist_exp,
  input  wire        bist_clear,
  output reg         bist_fail_a,
  output reg         bist_fail_b
);

  // macro pins
  wire        a_men;
  wire        b_men;
  wire        a_bist_men;
  wire        b_bist_men;
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  assign a_men = a_me & ~scan_mode;
  assign b_men = b_me & ~scan_mode;
  assign a_bist_men = bist_men & bist_en_a & ~scan_mode;
  assign b_bist_men = bist_men & bist_en_b & ~scan_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(1'b0),
    .A_REN(a_me),
    .A_ADDR(a_addr),
    .A_DIN({32{1'b0}}),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_a),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_me),
    .B_REN(1'b0),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_b),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN({32{bist_data}}),
    .B_BIST_BM({32{1'b1}})
  );

  // read capture
  // Port B reads only under BIST, so its capture register is loaded by nothing else.
  wire       a_func_read;
  wire       a_bist_read;
  wire       b_bist_read;
  reg        a_read_done;
  reg        a_bist_read_done;
  reg        b_bist_read_done;
  reg        a_bist_word;
  reg        b_bist_word;
  reg [31:0] b_rdata;

  assign a_func_read = a_men & ~bist_en_a;
  assign a_bist_read = a_bist_men & bist_ren & ~bist_wen;
  assign b_bist_read = b_bist_men & bist_ren & ~bist_wen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_done <= 1'b0;
      a_bist_read_done <= 1'b0;
      b_bist_read_done <= 1'b0;
      a_bist_word <= 1'b0;
      b_bist_word <= 1'b0;
    end else begin
      a_read_done <= a_func_read | a_bist_read;
      a_bist_read_done <= a_bist_read;
      b_bist_read_done <= b_bist_read;
      a_bist_word <= a_bist_read_done;
      b_bist_word <= b_bist_read_done;
    end
  end

  always @(posedge clk) begin
    if (a_read_done) begin
      a_rdata <= a_dout;
    end
  end

  always @(posedge clk) begin
    if (b_bist_read_done) begin
      b_rdata <= b_dout;
    end
  end

  // fail flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_a <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_a <= 1'b0;
    end else if (bist_cmp && a_bist_word && a_rdata != {32{bist_exp}}) begin
      bist_fail_a <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_b <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_b <= 1'b0;
    end else if (bist_cmp && b_bist_word && b_rdata != {32{bist_exp}}) begin
      bist_fail_b <= 1'b1;
    end
  end

  // macro rules
  wire       a_enable;
  wire       b_enable;
  wire       a_enable_any;
  wire       b_enable_any;
  wire [7:0] a_word;
  wire [7:0] b_word;

  assign a_enable = bist_en_a ? a_bist_men : a_men;
  assign b_enable = bist_en_b ? b_bist_men : b_men;
  assign a_enable_any = a_men | a_bist_men;
  assign b_enable_any = b_men | b_bist_men;
  assign a_word = bist_en_a ? bist_addr : a_addr;
  assign b_word = bist_en_b ? bist_addr : b_addr;

  ports_on_one_word: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_enable && b_enable && a_word == b_word))
    else $error("%m: both ports enabled on word %0d", a_word);

  // The gated clock does not tick in reset, so each rule's history starts
  // again after a reset rather than reaching back across it.
  reg [1:0] history;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= 2'b00;
    else
      history <= {history[0], 1'b1};
  end

  a_quiet_at_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[0] || bist_en_a == $past(bist_en_a) || !(a_enable_any || $past(a_enable_any)))
    else $error("%m: port A enabled next to a change of its BIST enable");

  a_quiet_after_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[1] || $past(bist_en_a) == $past(bist_en_a, 2) || !a_enable_any)
    else $error("%m: port A enabled in the cycle after a change of its BIST enable");

  b_quiet_at_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[0] || bist_en_b == $past(bist_en_b) || !(b_enable_any || $past(b_enable_any)))
    else $error("%m: port B enabled next to a change of its BIST enable");

  b_quiet_after_change: assert property (@(posedge clk) disable iff (!rst_n)
    !history[1] || $past(bist_en_b) == $past(bist_en_b, 2) || !b_enable_any)
    else $error("%m: port B enabled in the cycle after a change of its BIST enable");

endmodule
