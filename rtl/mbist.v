module mbist (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  output reg         busy,
  output reg         done,
  output reg  [27:0] result,
  input  wire [27:0] fail,

  output reg         bist_en_sp,
  output reg         bist_en_a,
  output reg         bist_en_b,
  output reg         bist_men,
  output reg         bist_wen,
  output reg         bist_ren,
  output reg  [8:0]  bist_addr,
  output reg         bist_data,
  output reg         bist_cmp,
  output reg         bist_exp,
  output reg         bist_clear
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LEAD = 3'd1;
  localparam [2:0] ENABLE = 3'd2;
  localparam [2:0] SETTLE = 3'd3;
  localparam [2:0] RUN = 3'd4;
  localparam [2:0] DRAIN = 3'd5;
  localparam [2:0] DISABLE = 3'd6;
  localparam [2:0] PAUSE = 3'd7;

  localparam [1:0] PASS_SP = 2'd0;
  localparam [1:0] PASS_A = 2'd1;
  localparam [1:0] PASS_B = 2'd2;

  // The lead gives the functional users of the macros time to finish their
  // last accesses after the command is accepted.
  localparam [4:0] LEAD_CYCLES = 5'd16;
  localparam [4:0] QUIET_CYCLES = 5'd2;
  localparam [4:0] DRAIN_CYCLES = 5'd4;

  reg [2:0] state;
  reg [1:0] pass;
  reg [4:0] count;
  reg [2:0] element;
  reg       second;
  reg [8:0] address;
  reg       read_issued;
  reg       expect_issued;

  // march c- element decode
  // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0.
  wire       single;
  wire       down;
  wire       is_write;
  wire       value;
  wire       address_done;
  wire [8:0] top;
  wire [8:0] next_start;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign is_write = (element == 3'd0) | second;
  assign value = is_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign top = (pass == PASS_SP) ? 9'd511 : 9'd255;
  assign address_done = down ? (address == 9'd0) : (address == top);
  // the down elements 3 and 4 start at the top address
  assign next_start = (element == 3'd2 || element == 3'd3) ? top : 9'd0;

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= PASS_SP;
      count <= 5'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
      bist_en_sp <= 1'b0;
      bist_en_a <= 1'b0;
      bist_en_b <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            bist_clear <= 1'b1;
            pass <= PASS_SP;
            count <= LEAD_CYCLES;
            state <= LEAD;
          end
        end
        LEAD: begin
          count <= count - 5'd1;
          if (count == 5'd1) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          bist_en_sp <= (pass == PASS_SP);
          bist_en_a <= (pass == PASS_A);
          bist_en_b <= (pass == PASS_B);
          count <= QUIET_CYCLES;
          state <= SETTLE;
        end
        SETTLE: begin
          count <= count - 5'd1;
          element <= 3'd0;
          second <= 1'b0;
          address <= 9'd0;
          if (count == 5'd1) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_done) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_start;
            end else begin
              count <= DRAIN_CYCLES;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          count <= count - 5'd1;
          if (count == 5'd1) begin
            state <= DISABLE;
          end
        end
        DISABLE: begin
          bist_en_sp <= 1'b0;
          bist_en_a <= 1'b0;
          bist_en_b <= 1'b0;
          count <= QUIET_CYCLES;
          state <= PAUSE;
        end
        PAUSE: begin
          count <= count - 5'd1;
          if (count == 5'd1) begin
            if (pass == PASS_B) begin
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              pass <= pass + 2'd1;
              state <= ENABLE;
            end
          end
          if (count == 5'd2 && pass == PASS_B) begin
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // broadcast bus
  // For a read the data bit carries the expected value, which follows the read
  // down a two-stage pipe to meet the capture register of every wrapper.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      read_issued <= 1'b0;
      expect_issued <= 1'b0;
      bist_cmp <= 1'b0;
      bist_exp <= 1'b0;
    end else begin
      bist_men <= (state == RUN);
      bist_wen <= (state == RUN) & is_write;
      bist_ren <= (state == RUN) & ~is_write;
      bist_addr <= address;
      bist_data <= value;
      read_issued <= bist_men & bist_ren;
      expect_issued <= bist_data;
      bist_cmp <= read_issued;
      bist_exp <= expect_issued;
    end
  end

  // result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 28'd0;
    end else if (done) begin
      result <= fail;
    end
  end

endmodule
