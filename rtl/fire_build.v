module fire_build #(
  parameter LANES = 8,
  parameter LATE = 0
) (
  input  wire         map_clk,
  input  wire         fire_clk,
  input  wire         rst_n,

  input  wire [9:0]   slot_cycle,
  input  wire [3:0]   phase,
  input  wire         map_die,
  input  wire         map_live,

  input  wire [31:0]  line_rdata,
  input  wire [31:0]  table_rdata,

  output wire [7:0]   count_next,
  output reg  [127:0] fire_word,
  output reg  [127:0] half,
  output reg  [3:0]   fire_addr
);

  localparam integer SLOT = 2048 / LANES + 16;
  localparam [9:0] LAST = SLOT[9:0] - 10'd1;

  // The second die of a pair takes its table words one cycle after the
  // first, so its line-buffer words pass one more register.
  localparam [9:0] HOLD_FIRST = 10'd7 + LATE;
  localparam [9:0] HOLD_LAST = 10'd67 + LATE;
  localparam [9:0] BUILD_FIRST = 10'd8 + LATE;
  localparam [9:0] BUILD_LAST = 10'd71 + LATE;
  localparam [9:0] COUNT_CLEAR = 10'd7;

  // line-buffer words
  reg  [31:0] line_word;
  wire [31:0] column_word;

  always @(posedge map_clk) begin
    if (map_die)
      line_word <= line_rdata;
  end

  generate
    if (LATE != 0) begin : g_late
      reg [31:0] line_late;

      always @(posedge map_clk) begin
        if (map_die)
          line_late <= line_word;
      end

      assign column_word = line_late;
    end else begin : g_early
      assign column_word = line_word;
    end
  endgenerate

  // table words
  reg  [31:0] entries;
  wire [1:0]  hold_offset = slot_cycle[1:0] - HOLD_FIRST[1:0];
  wire        hold_load = map_die & (slot_cycle >= HOLD_FIRST) & (slot_cycle <= HOLD_LAST) & (hold_offset == 2'd0);

  always @(posedge map_clk) begin
    if (hold_load)
      entries <= table_rdata;
  end

  // two primitives a cycle
  wire       build = map_die & (slot_cycle >= BUILD_FIRST) & (slot_cycle <= BUILD_LAST);
  wire [1:0] entry_byte = slot_cycle[1:0] - BUILD_FIRST[1:0];
  wire [7:0] entry_pair = entries[8*entry_byte +: 8];
  wire [3:0] entry_low = entry_pair[3:0];
  wire [3:0] entry_high = entry_pair[7:4];
  wire       fire_low = column_word[{1'b0, entry_low}];
  wire       fire_high = column_word[{1'b1, entry_high}];

  // The words shift in from the top, so word 0 lands on primitives 0 and 1
  // after the 64th shift.
  reg [127:0] fire_next;
  reg [127:0] half_next;
  reg [7:0]   count;

  always @(posedge map_clk) begin
    if (build) begin
      fire_next <= {fire_high, fire_low, fire_next[127:2]};
      half_next <= {entry_high[3], entry_low[3], half_next[127:2]};
    end
  end

  always @(posedge map_clk or negedge rst_n) begin
    if (!rst_n)
      count <= 8'd0;
    else if (map_die & (slot_cycle == COUNT_CLEAR))
      count <= 8'd0;
    else if (build)
      count <= count + {7'd0, fire_low} + {7'd0, fire_high};
  end

  assign count_next = map_die ? count : 8'd0;

  // outputs of the slot
  wire slot_end = slot_cycle == LAST;

  always @(posedge fire_clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_word <= 128'd0;
      half <= 128'd0;
      fire_addr <= 4'd0;
    end else if (slot_end) begin
      fire_word <= map_die ? fire_next : 128'd0;
      half <= map_die ? half_next : 128'd0;
      fire_addr <= map_live ? phase + 4'd1 : 4'd0;
    end
  end

endmodule
