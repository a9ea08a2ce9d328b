module fire_pulse #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [9:0]   slot_cycle,
  input  wire         map_live,
  input  wire [215:0] w_next,
  input  wire [127:0] fire_word,
  input  wire         trip,

  output wire [215:0] widths,
  output reg  [7:0]   fire_line,
  output reg          silent
);

  localparam integer SLOT = 2048 / LANES + 16;
  localparam [9:0] LAST = SLOT[9:0] - 10'd1;
  localparam [9:0] LEAD = 10'd8;

  // widths of the slot
  reg [215:0] width_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      width_q <= 216'd0;
    else if ((slot_cycle == LAST) & map_live)
      width_q <= w_next;
  end

  assign widths = width_q;

  // A die tripped in the slot's last cycle applies widths of 0 in the next
  // slot: its lines stay low, and the bank takes no heat for its nodes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      silent <= 1'b0;
    else if ((slot_cycle == LAST) & map_live)
      silent <= trip;
  end

  // Each line is registered from the cycle that follows, so that it changes
  // on the same edge as the slot cycle it belongs to.
  wire [9:0] cycle_next = slot_cycle + 10'd1;
  wire [7:0] line_next;

  genvar z;

  generate
    for (z = 0; z < 8; z = z + 1) begin : g_zone
      wire [9:0] pre = {1'b0, width_q[27*z+18 +: 9]};
      wire [9:0] gap = {1'b0, width_q[27*z+9 +: 9]};
      wire [9:0] fire = {1'b0, width_q[27*z +: 9]};
      wire [9:0] pre_end = LEAD + pre;
      wire [9:0] fire_start = pre_end + gap;
      wire [9:0] fire_end = fire_start + fire;
      wire       in_pre = (cycle_next >= LEAD) & (cycle_next < pre_end);
      wire       in_fire = (cycle_next >= fire_start) & (cycle_next < fire_end);

      wire       zone_fires = |fire_word[16*z +: 16];

      // The release's line logic stays as it was, so that the change reuses
      // it on the release's layout, and the trip gates its result.
      (* keep *) wire line_base = zone_fires & (in_pre | in_fire);

      assign line_next[z] = line_base & ~silent;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fire_line <= 8'd0;
    else
      fire_line <= line_next;
  end

endmodule
