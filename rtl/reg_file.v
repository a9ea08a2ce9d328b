module reg_file #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         acc_valid,
  input  wire         acc_we,
  input  wire [11:0]  acc_addr,
  input  wire [31:0]  acc_wdata,
  output wire         acc_done,
  output reg  [31:0]  acc_rdata,
  output reg  [15:0]  acc_rdata_trip,

  output reg          cmd_init,
  output reg          cmd_bist,
  input  wire         cmd_refused,

  input  wire         init_done,
  input  wire         init_pending,
  input  wire         page_active,
  input  wire         framing_error,
  input  wire [7:0]   underrun,
  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire [27:0]  bist_result,
  input  wire [127:0] sample,
  input  wire [7:0]   sample_exists,
  input  wire [127:0] residual,
  input  wire [7:0]   trip_event,

  output reg  [7:0]   die_mask,
  output wire [23:0]  stagger,
  output reg  [23:0]  sensor_zone,
  output reg  [23:0]  ambient,
  output reg  [15:0]  curve_base,
  output reg  [7:0]   droop,
  output reg  [15:0]  c_self0,
  output reg  [15:0]  c_nbr0,
  output reg  [15:0]  c_heat0,
  output reg  [15:0]  c_res0,
  output reg  [31:0]  k0,
  output reg  [15:0]  c_self1,
  output reg  [15:0]  c_nbr1,
  output reg  [15:0]  c_heat1,
  output reg  [15:0]  c_res1,
  output reg  [31:0]  k1,
  output reg  [215:0] knots,
  output reg  [15:0]  trip_limit,
  output reg  [7:0]   trip,

  output wire [3:0]   tab_req,
  output wire         tab_we,
  output wire [8:0]   tab_addr,
  output wire [31:0]  tab_wdata,
  input  wire [3:0]   tab_done,
  input  wire [127:0] tab_rdata
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h001;
  localparam [11:0] ADDR_STATUS = 12'h002;
  localparam [11:0] ADDR_UNDERRUN_COUNT = 12'h003;
  localparam [11:0] ADDR_DIE_MASK = 12'h004;
  localparam [11:0] ADDR_STAGGER = 12'h005;
  localparam [11:0] ADDR_SENSOR_ZONE = 12'h006;
  localparam [11:0] ADDR_AMBIENT = 12'h007;
  localparam [11:0] ADDR_CURVE_BASE = 12'h008;
  localparam [11:0] ADDR_DROOP = 12'h009;
  localparam [11:0] ADDR_TRIP_LIMIT = 12'h00A;
  localparam [11:0] ADDR_TRIP = 12'h00B;
  localparam [11:0] ADDR_C_SELF0 = 12'h010;
  localparam [11:0] ADDR_C_NBR0 = 12'h011;
  localparam [11:0] ADDR_C_HEAT0 = 12'h012;
  localparam [11:0] ADDR_C_RES0 = 12'h013;
  localparam [11:0] ADDR_K0 = 12'h014;
  localparam [11:0] ADDR_C_SELF1 = 12'h018;
  localparam [11:0] ADDR_C_NBR1 = 12'h019;
  localparam [11:0] ADDR_C_HEAT1 = 12'h01A;
  localparam [11:0] ADDR_C_RES1 = 12'h01B;
  localparam [11:0] ADDR_K1 = 12'h01C;
  localparam [11:0] ADDR_BIST_RESULT = 12'h030;

  localparam [7:0] LANE_COUNT = LANES;
  localparam [31:0] ID_VALUE = {16'hF5E0, LANE_COUNT, 8'h02};
  localparam [31:0] BASE_ID_VALUE = {16'hF5E0, LANE_COUNT, 8'h01};

  // decode
  wire       is_table;
  wire       is_sample;
  wire       is_residual;
  wire       write;
  wire [1:0] pair;
  wire [2:0] die_index;

  assign is_table = acc_addr[11];
  assign is_sample = acc_addr[11:3] == 9'h008;
  assign is_residual = acc_addr[11:3] == 9'h009;
  assign write = acc_valid & acc_we & ~is_table;
  assign pair = acc_addr[10:9];
  assign die_index = acc_addr[2:0];

  // configuration
  reg [23:0] stagger_raw;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      die_mask <= 8'hFF;
      stagger_raw <= 24'd0;
      sensor_zone <= 24'd0;
      ambient <= 24'h19_0000;
      curve_base <= 16'd0;
      droop <= 8'd0;
      c_self0 <= 16'd0;
      c_nbr0 <= 16'd0;
      c_heat0 <= 16'd0;
      c_res0 <= 16'd0;
      k0 <= 32'd0;
      c_self1 <= 16'd0;
      c_nbr1 <= 16'd0;
      c_heat1 <= 16'd0;
      c_res1 <= 16'd0;
      k1 <= 32'd0;
      knots <= 216'd0;
    end else if (write) begin
      case (acc_addr)
        ADDR_DIE_MASK: die_mask <= acc_wdata[7:0];
        ADDR_STAGGER: stagger_raw <= acc_wdata[23:0];
        ADDR_SENSOR_ZONE: sensor_zone <= acc_wdata[23:0];
        ADDR_AMBIENT: ambient <= acc_wdata[23:0];
        ADDR_CURVE_BASE: curve_base <= acc_wdata[15:0];
        ADDR_DROOP: droop <= acc_wdata[7:0];
        ADDR_C_SELF0: c_self0 <= acc_wdata[15:0];
        ADDR_C_NBR0: c_nbr0 <= acc_wdata[15:0];
        ADDR_C_HEAT0: c_heat0 <= acc_wdata[15:0];
        ADDR_C_RES0: c_res0 <= acc_wdata[15:0];
        ADDR_K0: k0 <= acc_wdata;
        ADDR_C_SELF1: c_self1 <= acc_wdata[15:0];
        ADDR_C_NBR1: c_nbr1 <= acc_wdata[15:0];
        ADDR_C_HEAT1: c_heat1 <= acc_wdata[15:0];
        ADDR_C_RES1: c_res1 <= acc_wdata[15:0];
        ADDR_K1: k1 <= acc_wdata;
        12'h020: knots[31:0] <= acc_wdata;
        12'h021: knots[63:32] <= acc_wdata;
        12'h022: knots[71:64] <= acc_wdata[7:0];
        12'h023: knots[103:72] <= acc_wdata;
        12'h024: knots[135:104] <= acc_wdata;
        12'h025: knots[143:136] <= acc_wdata[7:0];
        12'h026: knots[175:144] <= acc_wdata;
        12'h027: knots[207:176] <= acc_wdata;
        12'h028: knots[215:208] <= acc_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // thermal trip limit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trip_limit <= 16'hFFFF;
    else if (write && acc_addr == ADDR_TRIP_LIMIT)
      trip_limit <= acc_wdata[15:0];
  end

  // A stagger of 7 acts as 6, and the register reads back as written.
  genvar die;
  generate
    for (die = 0; die < 8; die = die + 1) begin : g_stagger
      assign stagger[3 * die +: 3] = (stagger_raw[3 * die +: 3] == 3'd7) ? 3'd6 : stagger_raw[3 * die +: 3];
    end
  endgenerate

  // commands
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_init <= 1'b0;
      cmd_bist <= 1'b0;
    end else begin
      cmd_init <= write & (acc_addr == ADDR_CTRL) & acc_wdata[0];
      cmd_bist <= write & (acc_addr == ADDR_CTRL) & acc_wdata[1];
    end
  end

  // sticky status
  // An event in the cycle of a clearing write is kept, so that none is lost.
  wire        status_write;
  reg         bist_done_flag;
  reg         refused_flag;
  reg         framing_flag;
  reg  [7:0]  underrun_flag;

  assign status_write = write & (acc_addr == ADDR_STATUS);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_flag <= 1'b0;
      refused_flag <= 1'b0;
      framing_flag <= 1'b0;
      underrun_flag <= 8'd0;
    end else begin
      bist_done_flag <= (bist_done_flag & ~(status_write & acc_wdata[3])) | bist_done;
      refused_flag <= (refused_flag & ~(status_write & acc_wdata[5])) | cmd_refused;
      framing_flag <= (framing_flag & ~(status_write & acc_wdata[6])) | framing_error;
      underrun_flag <= (underrun_flag & ~({8{status_write}} & acc_wdata[15:8])) | underrun;
    end
  end

  // thermal trip of each die
  // A trip at the edge of a clearing write is kept, as for the other sticky bits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trip <= 8'd0;
    else
      trip <= (trip & ~({8{write && acc_addr == ADDR_TRIP}} & acc_wdata[7:0])) | trip_event;
  end

  // underrun count
  // A write clears the count, and underruns of the same edge start the new count.
  reg  [15:0] underrun_count;
  wire [3:0]  underrun_new;
  wire [16:0] underrun_sum;
  wire [16:0] underrun_base;

  assign underrun_new = {3'd0, underrun[0]} + {3'd0, underrun[1]} + {3'd0, underrun[2]} + {3'd0, underrun[3]}
                      + {3'd0, underrun[4]} + {3'd0, underrun[5]} + {3'd0, underrun[6]} + {3'd0, underrun[7]};
  assign underrun_base = (write && acc_addr == ADDR_UNDERRUN_COUNT) ? 17'd0 : {1'b0, underrun_count};
  assign underrun_sum = underrun_base + {13'd0, underrun_new};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= 16'd0;
    end else begin
      underrun_count <= underrun_sum[16] ? 16'hFFFF : underrun_sum[15:0];
    end
  end

  // table access
  // A table access waits while BIST runs and then holds its request until done.
  reg        table_wait;
  reg        table_busy;
  wire [3:0] pair_select;
  wire       table_done;

  assign pair_select = 4'b0001 << pair;
  assign tab_req = table_busy ? pair_select : 4'd0;
  assign tab_we = acc_we;
  assign tab_addr = acc_addr[8:0];
  assign tab_wdata = acc_wdata;
  assign table_done = table_busy & |(tab_done & pair_select);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      if (acc_valid && is_table) begin
        table_wait <= 1'b1;
      end else if (table_wait && !bist_busy) begin
        table_wait <= 1'b0;
      end

      if (table_wait && !bist_busy) begin
        table_busy <= 1'b1;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  assign acc_done = (acc_valid & ~is_table) | table_done;

  // read data
  wire [31:0] status_word;

  assign status_word = {15'd0, init_pending, underrun_flag, 1'b0, framing_flag, refused_flag,
                        |bist_result, bist_done_flag, bist_busy, page_active, init_done};

  always @(*) begin
    acc_rdata = 32'd0;
    if (is_table) begin
      acc_rdata = tab_rdata[32 * pair +: 32];
    end else begin
      case (acc_addr)
        ADDR_ID: acc_rdata = BASE_ID_VALUE;
        ADDR_STATUS: acc_rdata = status_word;
        ADDR_UNDERRUN_COUNT: acc_rdata = {16'd0, underrun_count};
        ADDR_DIE_MASK: acc_rdata = {24'd0, die_mask};
        ADDR_STAGGER: acc_rdata = {8'd0, stagger_raw};
        ADDR_SENSOR_ZONE: acc_rdata = {8'd0, sensor_zone};
        ADDR_AMBIENT: acc_rdata = {8'd0, ambient};
        ADDR_CURVE_BASE: acc_rdata = {16'd0, curve_base};
        ADDR_DROOP: acc_rdata = {24'd0, droop};
        ADDR_C_SELF0: acc_rdata = {16'd0, c_self0};
        ADDR_C_NBR0: acc_rdata = {16'd0, c_nbr0};
        ADDR_C_HEAT0: acc_rdata = {16'd0, c_heat0};
        ADDR_C_RES0: acc_rdata = {16'd0, c_res0};
        ADDR_K0: acc_rdata = k0;
        ADDR_C_SELF1: acc_rdata = {16'd0, c_self1};
        ADDR_C_NBR1: acc_rdata = {16'd0, c_nbr1};
        ADDR_C_HEAT1: acc_rdata = {16'd0, c_heat1};
        ADDR_C_RES1: acc_rdata = {16'd0, c_res1};
        ADDR_K1: acc_rdata = k1;
        ADDR_BIST_RESULT: acc_rdata = {4'd0, bist_result};
        12'h020: acc_rdata = knots[31:0];
        12'h021: acc_rdata = knots[63:32];
        12'h022: acc_rdata = {24'd0, knots[71:64]};
        12'h023: acc_rdata = knots[103:72];
        12'h024: acc_rdata = knots[135:104];
        12'h025: acc_rdata = {24'd0, knots[143:136]};
        12'h026: acc_rdata = knots[175:144];
        12'h027: acc_rdata = knots[207:176];
        12'h028: acc_rdata = {24'd0, knots[215:208]};
        default: begin
          if (is_sample) begin
            acc_rdata = {15'd0, sample_exists[die_index], sample[16 * die_index +: 16]};
          end else if (is_residual) begin
            acc_rdata = {{16{residual[16 * die_index + 15]}}, residual[16 * die_index +: 16]};
          end
        end
      endcase
    end
  end

  // The trip's registers and the release number are read through a mask that
  // the register port applies to the read data after capture, so that the
  // release's read multiplexer, on a path with little slack, stays as it was.
  always @(*) begin
    case (acc_addr)
      ADDR_ID: acc_rdata_trip = ID_VALUE[15:0] ^ BASE_ID_VALUE[15:0];
      ADDR_TRIP_LIMIT: acc_rdata_trip = trip_limit;
      ADDR_TRIP: acc_rdata_trip = {8'd0, trip};
      default: acc_rdata_trip = 16'd0;
    endcase
  end

endmodule
