module stream_in (
  input  wire        clk,
  input  wire        gclk,
  input  wire        rst_n,

  // image stream
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        s_axis_tlast,
  input  wire [1:0]  s_axis_tuser,

  // configuration
  input  wire [7:0]  die_mask,
  input  wire [23:0] die_stagger,

  // phase sequencer
  input  wire [9:0]  slot_cycle,
  input  wire        page_active,
  input  wire        dp_end,
  input  wire [7:0]  dp_advance,
  input  wire [7:0]  started,
  input  wire        stream_allowed_next,
  output reg         recv_open,
  output reg         recv_done,
  output wire        stream_accept,
  output reg  [7:0]  page_mask,
  output reg  [23:0] page_stagger,
  output wire [7:0]  avail_pos,
  output wire        tready_next,
  output wire        tready_now,
  output wire        write_pending,
  output wire [7:0]  write_die,

  // line-buffer writes
  output reg         wr_valid,
  output reg  [7:0]  wr_die,
  output reg  [8:0]  wr_addr,
  output reg  [31:0] wr_data,

  // status
  output reg         framing
);

  integer d;

  function [2:0] lowest;
    input [7:0] bits;
    integer i;
    begin
      lowest = 3'd0;
      for (i = 7; i >= 0; i = i - 1) begin
        if (bits[i])
          lowest = i[2:0];
      end
    end
  endfunction

  // The mask that opens a page is the one that set s_axis_tready, so a
  // page never opens with an empty mask after a write of DIE_MASK.
  reg [7:0] mask_prev;
  reg       tready;

  // routing of the offered word
  reg  [2:0]  die_cur;
  reg  [5:0]  word_cur;
  reg  [15:0] avail [0:7];
  reg  [2:0]  write_slot [0:7];

  wire [7:0] mask_word = recv_open ? page_mask : mask_prev;
  wire [2:0] die_word = recv_open ? die_cur : lowest(mask_prev);
  wire [7:0] die_onehot = 8'd1 << die_word;
  wire [7:0] above = mask_word & ~((8'd2 << die_word) - 8'd1);
  wire       die_last_word = word_cur == 6'd63;
  wire       column_last = die_last_word & ~(|above);
  wire [2:0] die_after = column_last ? lowest(mask_word) : lowest(above);
  wire [2:0] die_next = die_last_word ? die_after : die_word;

  wire       accept = s_axis_tvalid & tready;
  wire [7:0] complete = (accept & die_last_word) ? die_onehot : 8'd0;
  wire       last_column = accept & column_last & s_axis_tuser[1];

  assign stream_accept = accept;

  // framing
  wire tuser_wrong = s_axis_tuser[0] != ~recv_open;
  wire tlast_wrong = s_axis_tlast != column_last;

  // reception state
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      recv_open <= 1'b0;
      recv_done <= 1'b0;
      page_mask <= 8'd0;
      page_stagger <= 24'd0;
      die_cur <= 3'd0;
      word_cur <= 6'd0;
      framing <= 1'b0;
    end else begin
      framing <= accept & (tuser_wrong | tlast_wrong);
      if (dp_end) begin
        recv_open <= 1'b0;
        recv_done <= 1'b0;
      end else if (accept) begin
        recv_open <= 1'b1;
        word_cur <= word_cur + 6'd1;
        if (last_column)
          recv_done <= 1'b1;
        die_cur <= die_next;
        if (!recv_open) begin
          page_mask <= mask_prev;
          page_stagger <= die_stagger;
        end
      end
    end
  end

  // column bookkeeping
  // avail counts the complete columns of a die ahead of the next one that it
  // prints, and goes negative while the stream runs late. The room to write,
  // avail plus one once the die has started, is at most 8. Both outcomes of
  // the offered word are prepared, so that s_axis_tvalid only selects one.
  reg [7:0]  positive;
  reg [7:0]  full_keep;
  reg [7:0]  full_grow;
  reg [15:0] avail_keep [0:7];
  reg [15:0] avail_grow [0:7];
  reg [15:0] room;

  always @(*) begin
    for (d = 0; d < 8; d = d + 1) begin
      positive[d] = ~avail[d][15] & (|avail[d]);
      avail_keep[d] = dp_advance[d] ? avail[d] - 16'd1 : avail[d];
      avail_grow[d] = dp_advance[d] ? avail[d] : avail[d] + 16'd1;
      room = avail_keep[d] + {15'd0, started[d] | dp_advance[d]};
      full_keep[d] = ~room[15] & (room >= 16'd8);
      full_grow[d] = ~room[15] & (room >= 16'd7);
    end
  end

  assign avail_pos = positive;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (d = 0; d < 8; d = d + 1) begin
        avail[d] <= 16'd0;
        write_slot[d] <= 3'd0;
      end
    end else if (dp_end) begin
      for (d = 0; d < 8; d = d + 1) begin
        avail[d] <= 16'd0;
        write_slot[d] <= 3'd0;
      end
    end else begin
      for (d = 0; d < 8; d = d + 1) begin
        avail[d] <= complete[d] ? avail_grow[d] : avail_keep[d];
        if (complete[d])
          write_slot[d] <= write_slot[d] + 3'd1;
      end
    end
  end

  // ready for the next cycle
  // s_axis_tready is a register, so the mapper's cycles 3 to 66 are matched
  // one cycle early. A page's last word leaves it low until the page ends.
  wire       mapper_window = page_active & (slot_cycle >= 10'd2) & (slot_cycle <= 10'd65);
  wire       open_base = stream_allowed_next & ~mapper_window;
  wire       next_full = (die_last_word & (die_after == die_word)) ? full_grow[die_next] : full_keep[die_next];
  wire       ready_taken = open_base & ~(column_last & s_axis_tuser[1]) & ~next_full;
  wire       open_held = ~dp_end & recv_open;
  wire       done_held = ~dp_end & recv_done;
  wire       ready_held = open_base & (open_held | (|die_mask)) & ~done_held & ~(open_held & full_keep[die_cur]);

  assign tready_next = accept ? ready_taken : ready_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_prev <= 8'd0;
      tready <= 1'b0;
    end else begin
      mask_prev <= die_mask;
      tready <= tready_next;
    end
  end

  assign s_axis_tready = tready;
  assign tready_now = tready;

  // line-buffer write pipeline
  // The second stage drives the macros, so that the stage loaded from the
  // ports can open the die's root gate a cycle ahead of the write.
  reg        accept_valid;
  reg [7:0]  accept_die;
  reg [8:0]  accept_addr;
  reg [31:0] accept_data;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_die <= 8'd0;
      wr_valid <= 1'b0;
      wr_die <= 8'd0;
    end else begin
      accept_valid <= accept;
      accept_die <= accept ? die_onehot : 8'd0;
      wr_valid <= accept_valid;
      wr_die <= accept_die;
    end
  end

  always @(posedge gclk) begin
    if (accept) begin
      accept_addr <= {write_slot[die_word], word_cur};
      accept_data <= s_axis_tdata;
    end
    if (accept_valid) begin
      wr_addr <= accept_addr;
      wr_data <= accept_data;
    end
  end

  assign write_pending = accept_valid;
  assign write_die = accept_die;

endmodule
