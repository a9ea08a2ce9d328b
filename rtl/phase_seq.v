module phase_seq #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  // commands
  input  wire        cmd_init,
  input  wire        cmd_bist,
  output reg         cmd_refused,
  output reg         bist_start,
  input  wire        bist_finish,

  // page reception
  input  wire        recv_open,
  input  wire        recv_done,
  input  wire        stream_accept,
  input  wire [7:0]  page_mask,
  input  wire [23:0] page_stagger,
  input  wire [7:0]  avail_pos,
  input  wire        tready_next,
  input  wire        tready_now,
  input  wire        write_pending,
  input  wire [7:0]  write_die,
  output wire        dp_end,
  output wire [7:0]  dp_advance,
  output wire        stream_allowed_next,

  // timebase
  output reg  [9:0]  slot_cycle,
  output reg  [3:0]  phase,
  output reg  [7:0]  print_step,
  output reg  [7:0]  idle_step,
  output reg         init_slot,
  output reg  [7:0]  map_live,
  output reg  [7:0]  map_die,
  output reg  [23:0] read_slot,
  output reg  [7:0]  started,
  output reg         page_active,
  output reg         bist_busy,
  output reg         init_done,
  output reg         init_pending,
  output reg  [7:0]  underrun,

  // root clock-gate enables
  input  wire [3:0]  table_request,
  output reg  [7:0]  en_map,
  output reg  [LANES-1:0] en_lane,
  output reg  [7:0]  en_width,
  output reg  [7:0]  en_fire,
  output reg  [3:0]  en_table,
  output reg         en_stream,
  output reg         en_bist
);

  localparam integer SLOT = 2048 / LANES + 16;
  localparam [9:0] LAST = SLOT[9:0] - 10'd1;

  // mapper and table windows, as cycles of the gated clock
  localparam [9:0] MAP_FIRST = 10'd4;
  localparam [9:0] MAP_LAST = 10'd78;
  localparam [9:0] TABLE_FIRST = 10'd4;
  localparam [9:0] TABLE_LAST = 10'd70;

  integer d;

  // timebase
  wire       slot_end = slot_cycle == LAST;
  wire [9:0] cycle_next = slot_end ? 10'd0 : slot_cycle + 10'd1;
  wire [3:0] phase_next = phase + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 10'd0;
      phase <= 4'd0;
    end else begin
      slot_cycle <= cycle_next;
      if (slot_end)
        phase <= phase_next;
    end
  end

  // decision point
  // The decision point is the edge that begins phase 15, so every choice
  // below is taken in the last cycle of phase 14.
  wire at_dp = slot_end & (phase == 4'd14);

  wire [7:0] column_zero = ~page_mask | avail_pos;
  wire [7:0] die_finished = ~page_mask | ~avail_pos;

  wire page_start = ~page_active & recv_open & (&column_zero) & init_done & ~bist_busy;
  wire page_done = page_active & recv_done & (&die_finished);

  wire dp_start = at_dp & page_start;
  wire dp_go = at_dp & (page_start | (page_active & ~page_done));

  assign dp_end = at_dp & page_done;

  reg  [2:0] print_column;
  wire [2:0] column_step = (print_column == 3'd7) ? 3'd7 : print_column + 3'd1;
  wire [2:0] column_new = page_active ? column_step : 3'd0;

  reg  [7:0] reach;
  reg  [7:0] advance;
  reg  [7:0] take;
  reg  [7:0] miss;

  always @(*) begin
    for (d = 0; d < 8; d = d + 1) begin
      reach[d] = column_new >= page_stagger[3*d +: 3];
      advance[d] = dp_go & page_mask[d] & reach[d];
      take[d] = advance[d] & avail_pos[d];
      miss[d] = advance[d] & ~avail_pos[d] & ~recv_done;
    end
  end

  assign dp_advance = advance;

  // column choice
  reg [7:0]  chosen;
  reg [7:0]  printing;
  reg [23:0] next_slot;
  reg [23:0] read_slot_next;
  reg [23:0] next_slot_step;

  always @(*) begin
    read_slot_next = read_slot;
    next_slot_step = next_slot;
    for (d = 0; d < 8; d = d + 1) begin
      if (advance[d]) begin
        read_slot_next[3*d +: 3] = next_slot[3*d +: 3];
        next_slot_step[3*d +: 3] = next_slot[3*d +: 3] + 3'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      print_column <= 3'd0;
      started <= 8'd0;
      chosen <= 8'd0;
      next_slot <= 24'd0;
      read_slot <= 24'd0;
      underrun <= 8'd0;
    end else begin
      underrun <= miss;
      if (dp_start)
        page_active <= 1'b1;
      if (dp_end) begin
        page_active <= 1'b0;
        print_column <= 3'd0;
        started <= 8'd0;
        chosen <= 8'd0;
        next_slot <= 24'd0;
      end else if (dp_go) begin
        print_column <= column_new;
        started <= started | advance;
        chosen <= take;
        read_slot <= read_slot_next;
        next_slot <= next_slot_step;
      end
    end
  end

  // flags of the next slot
  wire       print_next = at_dp ? (page_start | page_active) : page_active;
  wire       map_next = at_dp ? (page_start | (page_active & ~page_done)) : page_active;
  wire [7:0] chosen_next = at_dp ? take : chosen;
  wire       column_start = phase_next == 4'd0;
  wire       init_next = column_start & init_pending & ~page_active;

  wire       step_free = column_start & init_done & ~bist_busy & ~init_next;

  // The dies of a page that has just ended take a print step in phase 0 of
  // the next column, which steps in the heat of their last phase.
  wire [7:0] close_step_next = {8{step_free & ~print_next}} & print_step;
  wire [7:0] print_step_next = ({8{print_next}} & page_mask) | close_step_next;
  wire [7:0] idle_step_next = {8{step_free}} & ~print_step_next;
  wire [7:0] map_live_next = {8{map_next}} & page_mask;
  wire [7:0] map_die_next = {8{map_next}} & chosen_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      print_step <= 8'd0;
      idle_step <= 8'd0;
      init_slot <= 1'b0;
      printing <= 8'd0;
      map_live <= 8'd0;
      map_die <= 8'd0;
    end else if (slot_end) begin
      print_step <= print_step_next;
      idle_step <= idle_step_next;
      init_slot <= init_next;
      printing <= map_live;
      map_live <= map_live_next;
      map_die <= map_die_next;
    end
  end

  // commands
  wire init_ok = ~page_active & ~bist_busy;
  wire init_accept = cmd_init & init_ok;
  wire bist_ok = ~page_active & ~recv_open & ~stream_accept & ~init_pending & ~init_accept & ~bist_busy;
  wire bist_accept = cmd_bist & bist_ok;
  wire refuse = (cmd_init & ~init_ok) | (cmd_bist & ~bist_ok);

  // BIST waits for the end of the slot, so that a step or an init write in
  // progress finishes before the macros change hands.
  reg  bist_launched;
  wire bist_launch = bist_busy & ~bist_launched & slot_end;

  wire init_done_next = bist_finish ? 1'b0 : (init_done | (init_slot & slot_end));
  wire bist_busy_next = bist_finish ? 1'b0 : (bist_busy | bist_accept);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_refused <= 1'b0;
      init_pending <= 1'b0;
      init_done <= 1'b0;
      bist_busy <= 1'b0;
      bist_launched <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      cmd_refused <= refuse;
      bist_start <= bist_launch;
      init_done <= init_done_next;
      bist_busy <= bist_busy_next;
      if (init_accept)
        init_pending <= 1'b1;
      else if (slot_end & init_next)
        init_pending <= 1'b0;
      if (bist_finish)
        bist_launched <= 1'b0;
      else if (bist_launch)
        bist_launched <= 1'b1;
    end
  end

  assign stream_allowed_next = init_done_next & ~bist_busy_next;

  // root clock-gate enables
  // Each enable is the need of the cycle after the one in which it is
  // computed, so that the flop drives its gate directly.
  wire [7:0] step_now = print_step | idle_step | {8{init_slot}};
  wire [7:0] step_next = print_step_next | idle_step_next | {8{init_next}};
  wire [7:0] step_need = slot_end ? step_next : step_now;
  wire [7:0] fire_need = slot_end ? map_live : (printing | ({8{cycle_next == LAST}} & map_live));
  wire       map_window = (cycle_next >= MAP_FIRST) & (cycle_next <= MAP_LAST);
  wire       table_window = (cycle_next >= TABLE_FIRST) & (cycle_next <= TABLE_LAST);
  wire       dp_coming = (cycle_next == LAST) & (phase == 4'd14) & (page_active | recv_open);

  wire [3:0] pair_mapped = {map_die[7] | map_die[6], map_die[5] | map_die[4], map_die[3] | map_die[2], map_die[1] | map_die[0]};

  // At four lanes a lane serves both dies of its pair.
  wire [LANES-1:0] lane_need;

  genvar j;

  generate
    if (LANES == 8) begin : g_lane_die
      assign lane_need = step_need;
    end else begin : g_lane_pair
      for (j = 0; j < LANES; j = j + 1) begin : g_lane
        assign lane_need[j] = step_need[2*j] | step_need[2*j+1];
      end
    end
  endgenerate

  // The tables' gates have no asynchronous clear, which would cut a table's
  // clock inside its window, and stay open in reset for the table port's
  // clock-edge reset.
  reg running;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  always @(posedge clk) begin
    en_table <= {4{~running | bist_busy}} | table_request | (pair_mapped & {4{table_window}});
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_map <= 8'd0;
      en_lane <= {LANES{1'b0}};
      en_width <= 8'd0;
      en_fire <= 8'd0;
      en_stream <= 1'b0;
      en_bist <= 1'b0;
    end else begin
      en_map <= {8{bist_busy}} | (write_die & {8{write_pending}}) | (map_die & {8{map_window}});
      en_lane <= lane_need | {LANES{bist_busy}};
      en_width <= step_need;
      en_fire <= fire_need;
      en_stream <= tready_next | tready_now | write_pending | dp_coming;
      en_bist <= bist_busy;
    end
  end

endmodule
