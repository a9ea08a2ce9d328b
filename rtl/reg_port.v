module reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_int_n,
  input  wire        clk,
  input  wire        core_rst_n,

  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         acc_valid,
  output reg         acc_we,
  output reg  [11:0] acc_addr,
  output reg  [31:0] acc_wdata,
  input  wire        acc_done,
  input  wire [31:0] acc_rdata,
  input  wire [15:0] acc_rdata_trip
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] PASSED = 2'd1;
  localparam [1:0] CUT = 2'd2;
  localparam [1:0] ACKED = 2'd3;

  // register clock side
  reg  [1:0]  state;
  reg         pass;
  reg         hold_we;
  reg  [11:0] hold_addr;
  reg  [31:0] hold_wdata;
  wire        core_up;
  wire        core_busy;
  wire        core_ack;
  wire        core_free;

  // core clock side
  wire        core_pass;
  reg         core_taken;
  reg         core_done;
  reg  [31:0] core_rdata;
  reg  [15:0] core_trip;
  wire [31:0] core_read = core_rdata ^ {16'd0, core_trip};

  // The core reset reaches this side only through a synchroniser, so the
  // acknowledge and read data change on register clock edges alone. core_up
  // resets to 0 and is as deep as the busy and acknowledge synchronisers, so
  // after a register reset no request is passed before their levels are current.
  sync_2ff #(
    .W(1),
    .RESET_VALUE(1'b0)
  ) u_core_up_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_int_n),
    .d(core_rst_n),
    .q(core_up)
  );

  sync_2ff #(
    .W(2),
    .RESET_VALUE(2'b00)
  ) u_core_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_int_n),
    .d({core_taken, core_done}),
    .q({core_busy, core_ack})
  );

  assign core_free = core_up & ~core_busy & ~core_ack;

  // handshake
  // A transfer cut by a core reset stays in CUT with pass low, so a request
  // still held high is acknowledged when the core is back and never passed again.
  always @(posedge reg_clk or negedge reg_rst_int_n) begin
    if (!reg_rst_int_n) begin
      state <= IDLE;
      pass <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && core_free) begin
            pass <= 1'b1;
            state <= PASSED;
          end
        end
        PASSED: begin
          if (core_ack) begin
            pass <= 1'b0;
            reg_rdata <= core_read;
            if (core_up) begin
              reg_ack <= 1'b1;
              state <= ACKED;
            end else begin
              state <= CUT;
            end
          end else if (!core_up) begin
            pass <= 1'b0;
            reg_rdata <= 32'd0;
            state <= CUT;
          end
        end
        CUT: begin
          if (core_ack) begin
            reg_rdata <= core_read;
          end else if (core_free) begin
            reg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields
  always @(posedge reg_clk) begin
    if (state == IDLE && reg_req && core_free) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core handshake
  sync_2ff #(
    .W(1),
    .RESET_VALUE(1'b0)
  ) u_pass_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(pass),
    .q(core_pass)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_taken <= 1'b0;
      core_done <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= core_pass & ~core_taken;
      if (!core_taken) begin
        core_taken <= core_pass;
      end else if (!core_done) begin
        core_done <= acc_done;
      end else if (!core_pass) begin
        core_taken <= 1'b0;
        core_done <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (core_pass && !core_taken) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // The read data register has no reset, so that a core reset cannot change
  // the data of a transfer that the core completed before it.
  always @(posedge clk) begin
    if (core_taken && !core_done && acc_done) begin
      core_rdata <= acc_rdata;
      core_trip <= acc_rdata_trip;
    end
  end

endmodule
