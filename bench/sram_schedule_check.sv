module sram_line_check #(
  parameter integer DIE = 0
) (
  input wire        clk,
  input wire        macro_clk,
  input wire        running,
  input wire [31:0] cycle_count,
  input wire [9:0]  slot_cycle,
  input wire [3:0]  phase,
  input wire        map_die,
  input wire        write_expected,
  input wire [8:0]  write_addr,

  input wire        men,
  input wire        wen,
  input wire        ren,
  input wire [8:0]  addr,
  input wire        bist_en,
  input wire [31:0] dout,
  input wire [31:0] transfer_word
);

  integer reported = 0;

  task automatic report(input string text);
    reported++;
    if (reported <= 10)
      $error("line buffer of die %0d, phase %0d cycle %0d: %s", DIE, phase, slot_cycle, text);
  endtask

  // mapper reads word w in cycle 5 + w
  wire       read_expected = map_die & (slot_cycle >= 10'd5) & (slot_cycle <= 10'd68);
  wire [5:0] read_word = slot_cycle[5:0] - 6'd5;

  reg [31:0] read_stamp = 32'hFFFF_FFFF;

  always @(posedge macro_clk) begin
    if (running && bist_en === 1'b0) begin
      if (read_expected && write_expected)
        report("a stream write falls on a mapper read");
      if (men !== 1'b0 && men !== 1'b1)
        report("enable is unknown");
      else if (men) begin
        if (wen === ren)
          report($sformatf("enabled with write %b and read %b", wen, ren));
        else if (ren && !read_expected)
          report(map_die ? "read outside the mapper's words 0 to 63" : "read in a slot in which the die maps no column");
        else if (ren && addr[5:0] != read_word)
          report($sformatf("read of word %0d, the mapper reads word %0d", addr[5:0], read_word));
        else if (wen && !write_expected)
          report("write with no stream word accepted for the die two cycles before");
        else if (wen && addr != write_addr)
          report($sformatf("write of address %0d, the stream word goes to %0d", addr, write_addr));
      end
      if (read_expected && !(men === 1'b1 && ren === 1'b1 && wen === 1'b0))
        report($sformatf("mapper read of word %0d missing", read_word));
      if (write_expected && !read_expected && !(men === 1'b1 && wen === 1'b1))
        report("write of the stream word accepted two cycles before missing");
      if (men === 1'b1 && ren === 1'b1 && wen === 1'b0)
        read_stamp <= cycle_count;
    end
  end

  // The word read in cycle c leaves the macro in c + 1 and must stand in the
  // fire logic's transfer register in c + 3.
  reg        out_valid = 1'b0;
  reg        held_valid = 1'b0;
  reg [31:0] out_word;
  reg [31:0] held_word;

  always @(posedge clk) begin
    out_valid <= running && (read_stamp == cycle_count - 32'd1);
    out_word <= dout;
    held_valid <= out_valid && running;
    held_word <= out_word;
    if (running && held_valid && transfer_word !== held_word)
      report($sformatf("word read three cycles before (%h) is not in the fire logic (%h)", held_word, transfer_word));
  end

  final
    if (reported > 10)
      $display("line buffer of die %0d: %0d schedule errors in all", DIE, reported);

endmodule

module sram_table_check #(
  parameter integer PAIR = 0
) (
  input wire        clk,
  input wire        macro_clk,
  input wire        running,
  input wire [31:0] cycle_count,
  input wire [9:0]  slot_cycle,
  input wire [3:0]  phase,
  input wire [1:0]  map_die,
  input wire        transfer_open,
  input wire [31:0] transfer_serial,
  input wire        transfer_write,
  input wire [8:0]  transfer_addr,

  input wire        men,
  input wire        wen,
  input wire        ren,
  input wire [8:0]  addr,
  input wire        bist_en,
  input wire [31:0] dout,
  input wire [31:0] entries_first,
  input wire [31:0] entries_second
);

  integer reported = 0;

  task automatic report(input string text);
    reported++;
    if (reported <= 10)
      $error("table of pair %0d, phase %0d cycle %0d: %s", PAIR, phase, slot_cycle, text);
  endtask

  // mapper reads word t of die 2j in cycle 5 + 4t and of die 2j+1 in 6 + 4t,
  // for the fire word of the next phase
  wire [9:0] first_offset = slot_cycle - 10'd5;
  wire [9:0] second_offset = slot_cycle - 10'd6;
  wire       first_read = map_die[0] & (slot_cycle >= 10'd5) & (slot_cycle <= 10'd65) & (first_offset[1:0] == 2'd0);
  wire       second_read = map_die[1] & (slot_cycle >= 10'd6) & (slot_cycle <= 10'd66) & (second_offset[1:0] == 2'd0);
  wire       map_expected = first_read | second_read;
  wire [3:0] build_phase = phase + 4'd1;
  wire [8:0] map_addr = first_read ? {1'b0, build_phase, first_offset[5:2]} : {1'b1, build_phase, second_offset[5:2]};

  // register accesses, a read of the word and then the write of a write
  reg [31:0] counted_serial = 32'd0;
  reg        transfer_read_done = 1'b0;
  reg        transfer_write_done = 1'b0;
  reg [31:0] map_stamp = 32'hFFFF_FFFF;
  reg        map_stamp_late = 1'b0;

  wire       fresh = counted_serial != transfer_serial;
  wire       read_done_before = transfer_read_done & ~fresh;
  wire       write_done_before = transfer_write_done & ~fresh;

  always @(posedge macro_clk) begin
    if (running && bist_en === 1'b0) begin
      if (men !== 1'b0 && men !== 1'b1)
        report("enable is unknown");
      else if (map_expected) begin
        if (!(men && ren && !wen))
          report($sformatf("mapper read of word %0d missing (enable %b, write %b)", map_addr, men, wen));
        else if (addr != map_addr)
          report($sformatf("read of word %0d, the mapper reads word %0d", addr, map_addr));
        else begin
          map_stamp <= cycle_count;
          map_stamp_late <= second_read;
        end
      end else if (men) begin
        counted_serial <= transfer_serial;
        if (wen === ren)
          report($sformatf("enabled with write %b and read %b", wen, ren));
        else if (!transfer_open)
          report($sformatf("%s of word %0d with no mapper read and no register transfer", wen ? "write" : "read", addr));
        else if (addr != transfer_addr)
          report($sformatf("register access of word %0d, the transfer is for word %0d", addr, transfer_addr));
        else if (wen && !transfer_write)
          report("write during a register read");
        else if (wen && !read_done_before)
          report("write before the read of its word");
        else if (wen && write_done_before)
          report("second write of one register transfer");
        else if (ren && write_done_before)
          report("read after the write of one register transfer");
        else if (ren && read_done_before)
          report("second read of one register transfer");
        transfer_read_done <= read_done_before | (ren === 1'b1);
        transfer_write_done <= write_done_before | (wen === 1'b1);
      end
    end
  end

  // The word read in cycle c leaves the macro in c + 1 and must stand in the
  // die's entry register in c + 3.
  reg        out_valid = 1'b0;
  reg        held_valid = 1'b0;
  reg        out_late = 1'b0;
  reg        held_late = 1'b0;
  reg [31:0] out_word;
  reg [31:0] held_word;

  wire [31:0] entries = held_late ? entries_second : entries_first;

  always @(posedge clk) begin
    out_valid <= running && (map_stamp == cycle_count - 32'd1);
    out_late <= map_stamp_late;
    out_word <= dout;
    held_valid <= out_valid && running;
    held_late <= out_late;
    held_word <= out_word;
    if (running && held_valid && entries !== held_word)
      report($sformatf("word read three cycles before (%h) is not in the entries of die %0d (%h)", held_word,
                       2 * PAIR + held_late, entries));
  end

  final
    if (reported > 10)
      $display("table of pair %0d: %0d schedule errors in all", PAIR, reported);

endmodule

module sram_bank_check #(
  parameter integer DIE = 0,
  parameter integer FIRST = 0,
  parameter integer SLOT = 272
) (
  input wire        clk,
  input wire        macro_clk,
  input wire        running,
  input wire [31:0] cycle_count,
  input wire [9:0]  slot_cycle,
  input wire [3:0]  phase,
  input wire        step,
  input wire        init_slot,
  input wire [31:0] init_serial,
  input wire [23:0] ambient,

  input wire        a_men,
  input wire        a_ren,
  input wire [7:0]  a_addr,
  input wire [31:0] a_dout,
  input wire        bist_en_a,
  input wire        b_men,
  input wire        b_wen,
  input wire [7:0]  b_addr,
  input wire [31:0] b_wdata,
  input wire        bist_en_b,
  input wire [31:0] window_word
);

  integer reported = 0;

  task automatic report(input string text);
    reported++;
    if (reported <= 10)
      $error("bank of die %0d, phase %0d cycle %0d: %s", DIE, phase, slot_cycle, text);
  endtask

  // a step reads node n in cycle FIRST + n and writes it back 7 cycles later
  wire [9:0] read_node = slot_cycle - FIRST[9:0];
  wire [9:0] write_node = slot_cycle - FIRST[9:0] - 10'd7;
  wire       read_expected = step & (slot_cycle >= FIRST) & (slot_cycle <= FIRST + 255);
  wire       write_expected = step & (slot_cycle >= FIRST + 7) & (slot_cycle <= FIRST + 262);

  reg [31:0] read_stamp = 32'hFFFF_FFFF;

  always @(posedge macro_clk) begin
    if (running && bist_en_a === 1'b0) begin
      if (a_men !== 1'b0 && a_men !== 1'b1)
        report("port A enable is unknown");
      else if (a_men && !read_expected)
        report(step ? "port A read outside the step's nodes" : "port A read in a slot in which the die does not step");
      else if (a_men && a_ren !== 1'b1)
        report("port A enabled without a read");
      else if (a_men && a_addr != read_node[7:0])
        report($sformatf("port A read of node %0d, the step reads node %0d", a_addr, read_node));
      else if (!a_men && read_expected)
        report($sformatf("port A read of node %0d missing", read_node));
      if (a_men === 1'b1 && a_ren === 1'b1)
        read_stamp <= cycle_count;
    end
  end

  // INIT writes every word once, with no heat and AMBIENT
  reg [31:0]  written_serial = 32'd0;
  reg [255:0] written = 256'd0;

  wire [255:0] written_before = (written_serial == init_serial) ? written : 256'd0;

  always @(posedge macro_clk) begin
    if (running && bist_en_b === 1'b0) begin
      if (b_men !== 1'b0 && b_men !== 1'b1)
        report("port B enable is unknown");
      else if (b_men && b_wen !== 1'b1)
        report("port B enabled without a write");
      else if (b_men && init_slot) begin
        if (written_before[b_addr])
          report($sformatf("INIT writes word %0d a second time", b_addr));
        if (b_wdata !== {8'd0, ambient})
          report($sformatf("INIT writes %h to word %0d, not AMBIENT", b_wdata, b_addr));
      end else if (b_men && !write_expected)
        report(step ? "port B write outside the step's write-back" : "port B write in a slot with no step and no INIT");
      else if (b_men && b_addr != write_node[7:0])
        report($sformatf("port B write of node %0d, the step writes back node %0d", b_addr, write_node));
      else if (!b_men && write_expected)
        report($sformatf("port B write-back of node %0d missing", write_node));
      if (b_men === 1'b1 && init_slot) begin
        written_serial <= init_serial;
        written <= written_before | (256'd1 << b_addr);
      end
    end
  end

  // Node n's word leaves the macro in FIRST + n + 1 and must stand in the
  // lane's window in FIRST + n + 3. Every word must be written by the end of
  // the INIT slot.
  reg        out_valid = 1'b0;
  reg        held_valid = 1'b0;
  reg [31:0] out_word;
  reg [31:0] held_word;
  reg        init_before = 1'b0;

  always @(posedge clk) begin
    out_valid <= running && (read_stamp == cycle_count - 32'd1);
    out_word <= a_dout;
    held_valid <= out_valid && running;
    held_word <= out_word;
    init_before <= running && (init_slot === 1'b1) && (slot_cycle == SLOT - 1);
    if (running && held_valid && window_word !== held_word)
      report($sformatf("word read three cycles before (%h) is not in the lane's window (%h)", held_word, window_word));
    if (running && init_before && written_before != {256{1'b1}})
      report($sformatf("INIT left %0d words unwritten", 256 - $countones(written_before)));
  end

  final
    if (reported > 10)
      $display("bank of die %0d: %0d schedule errors in all", DIE, reported);

endmodule

module sram_schedule_check #(
  parameter integer LANES = 8
) (
  input wire        clk,
  input wire        rst_n,
  input wire [9:0]  slot_cycle,
  input wire [3:0]  phase,
  input wire [7:0]  print_step,
  input wire [7:0]  idle_step,
  input wire        init_slot,
  input wire [7:0]  map_die,
  input wire        page_active,
  input wire [7:0]  die_mask,
  input wire        s_axis_tvalid,
  input wire        s_axis_tready,
  input wire [3:0]  tab_req,
  input wire        tab_we,
  input wire [8:0]  tab_addr,
  input wire [23:0] ambient
);

  localparam integer SLOT = 2048 / LANES + 16;

  // Nothing is judged before the first core reset, because a two-state
  // simulator starts the design's registers at random values.
  reg  reset_seen = 1'b0;
  wire running = reset_seen & (rst_n === 1'b1);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  reg [31:0] cycle_count = 32'd0;

  always @(posedge clk)
    cycle_count <= cycle_count + 32'd1;

  // stream routing
  // Word i of a column goes to the die of the mask's set bit i / 64, as word
  // i mod 64 of slot c mod 8. The mask is the one of the cycle before the
  // page's first word, and the page is received until PAGE_ACTIVE falls.
  function automatic [7:0] die_of_word(input [7:0] mask, input [8:0] index);
    integer d;
    integer seen;
    begin
      die_of_word = 8'd0;
      seen = 0;
      for (d = 0; d < 8; d = d + 1)
        if (mask[d]) begin
          if (seen == index / 64)
            die_of_word[d] = 1'b1;
          seen = seen + 1;
        end
    end
  endfunction

  reg       receiving;
  reg [7:0] received_mask;
  reg [7:0] mask_before;
  reg       active_before;
  reg [8:0] word_index;
  reg [2:0] column_slot;
  reg [7:0] accepted_die;
  reg [7:0] expected_write;
  reg [8:0] accepted_addr;
  reg [8:0] expected_addr;

  wire       accept = s_axis_tvalid & s_axis_tready;
  wire       page_closed = active_before & ~page_active;
  wire       open = receiving & ~page_closed;
  wire [7:0] mask_now = open ? received_mask : mask_before;
  wire [8:0] index_now = open ? word_index : 9'd0;
  wire [2:0] slot_now = open ? column_slot : 3'd0;
  wire [9:0] column_words = 10'd64 * $countones(mask_now);
  wire       column_end = {1'b0, index_now} == column_words - 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      received_mask <= 8'd0;
      mask_before <= 8'd0;
      active_before <= 1'b0;
      word_index <= 9'd0;
      column_slot <= 3'd0;
      accepted_die <= 8'd0;
      expected_write <= 8'd0;
      accepted_addr <= 9'd0;
      expected_addr <= 9'd0;
    end else begin
      mask_before <= die_mask;
      active_before <= page_active;
      accepted_die <= accept ? die_of_word(mask_now, index_now) : 8'd0;
      accepted_addr <= {slot_now, index_now[5:0]};
      expected_write <= accepted_die;
      expected_addr <= accepted_addr;
      if (accept) begin
        receiving <= 1'b1;
        received_mask <= mask_now;
        word_index <= column_end ? 9'd0 : index_now + 9'd1;
        column_slot <= column_end ? slot_now + 3'd1 : slot_now;
      end else if (page_closed) begin
        receiving <= 1'b0;
        word_index <= 9'd0;
        column_slot <= 3'd0;
      end
    end
  end

  // register transfers and INIT slots, numbered from their first cycle
  // The numbers run on through a core reset, so that no INIT or transfer
  // after the reset takes the number of one before it.
  reg [3:0]  request_before;
  reg        init_slot_before;
  reg [31:0] transfer_serial [0:3];
  reg [31:0] init_serial = 32'd0;

  initial
    for (int pair = 0; pair < 4; pair++)
      transfer_serial[pair] = 32'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_before <= 4'd0;
      init_slot_before <= 1'b0;
    end else begin
      request_before <= tab_req;
      init_slot_before <= init_slot;
    end
  end

  always @(posedge clk) begin
    if (running && init_slot && !init_slot_before)
      init_serial <= init_serial + 32'd1;
    for (int pair = 0; pair < 4; pair++)
      if (running && tab_req[pair] && !request_before[pair])
        transfer_serial[pair] <= transfer_serial[pair] + 32'd1;
  end

  wire [7:0] step = print_step | idle_step;

  // macros of each die pair
  genvar j;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_pair_check
      sram_line_check #(
        .DIE(2 * j)
      ) u_line0 (
        .clk(clk),
        .macro_clk(g_pair[j].u_pair.u_lb0.u_ram.clk),
        .running(running),
        .cycle_count(cycle_count),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .map_die(map_die[2 * j]),
        .write_expected(expected_write[2 * j]),
        .write_addr(expected_addr),
        .men(g_pair[j].u_pair.u_lb0.u_ram.mem_men),
        .wen(g_pair[j].u_pair.u_lb0.u_ram.mem_wen),
        .ren(g_pair[j].u_pair.u_lb0.u_ram.mem_ren),
        .addr(g_pair[j].u_pair.u_lb0.u_ram.addr),
        .bist_en(g_pair[j].u_pair.u_lb0.u_ram.bist_en),
        .dout(g_pair[j].u_pair.u_lb0.u_ram.mem_dout),
        .transfer_word(g_pair[j].u_pair.u_build0.line_word)
      );

      sram_line_check #(
        .DIE(2 * j + 1)
      ) u_line1 (
        .clk(clk),
        .macro_clk(g_pair[j].u_pair.u_lb1.u_ram.clk),
        .running(running),
        .cycle_count(cycle_count),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .map_die(map_die[2 * j + 1]),
        .write_expected(expected_write[2 * j + 1]),
        .write_addr(expected_addr),
        .men(g_pair[j].u_pair.u_lb1.u_ram.mem_men),
        .wen(g_pair[j].u_pair.u_lb1.u_ram.mem_wen),
        .ren(g_pair[j].u_pair.u_lb1.u_ram.mem_ren),
        .addr(g_pair[j].u_pair.u_lb1.u_ram.addr),
        .bist_en(g_pair[j].u_pair.u_lb1.u_ram.bist_en),
        .dout(g_pair[j].u_pair.u_lb1.u_ram.mem_dout),
        .transfer_word(g_pair[j].u_pair.u_build1.line_word)
      );

      sram_table_check #(
        .PAIR(j)
      ) u_table (
        .clk(clk),
        .macro_clk(g_pair[j].u_pair.u_table.u_ram.clk),
        .running(running),
        .cycle_count(cycle_count),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .map_die(map_die[2 * j +: 2]),
        .transfer_open(tab_req[j]),
        .transfer_serial(transfer_serial[j]),
        .transfer_write(tab_we),
        .transfer_addr(tab_addr),
        .men(g_pair[j].u_pair.u_table.u_ram.mem_men),
        .wen(g_pair[j].u_pair.u_table.u_ram.mem_wen),
        .ren(g_pair[j].u_pair.u_table.u_ram.mem_ren),
        .addr(g_pair[j].u_pair.u_table.u_ram.addr),
        .bist_en(g_pair[j].u_pair.u_table.u_ram.bist_en),
        .dout(g_pair[j].u_pair.u_table.u_ram.mem_dout),
        .entries_first(g_pair[j].u_pair.u_build0.entries),
        .entries_second(g_pair[j].u_pair.u_build1.entries)
      );

      // At four lanes one lane serves the pair, die 2j+1 from cycle 256.
      wire [31:0] window0;
      wire [31:0] window1;

      if (LANES == 8) begin : g_two_lanes
        assign window0 = g_pair[j].u_pair.g_two_lanes.u_lane0.center_word;
        assign window1 = g_pair[j].u_pair.g_two_lanes.u_lane1.center_word;
      end else begin : g_one_lane
        assign window0 = g_pair[j].u_pair.g_one_lane.u_lane0.center_word;
        assign window1 = g_pair[j].u_pair.g_one_lane.u_lane0.center_word;
      end

      sram_bank_check #(
        .DIE(2 * j),
        .FIRST(0),
        .SLOT(SLOT)
      ) u_bank0 (
        .clk(clk),
        .macro_clk(g_pair[j].u_pair.u_bank0.clk),
        .running(running),
        .cycle_count(cycle_count),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .step(step[2 * j]),
        .init_slot(init_slot),
        .init_serial(init_serial),
        .ambient(ambient),
        .a_men(g_pair[j].u_pair.u_bank0.a_men),
        .a_ren(g_pair[j].u_pair.u_bank0.a_me),
        .a_addr(g_pair[j].u_pair.u_bank0.a_addr),
        .a_dout(g_pair[j].u_pair.u_bank0.a_dout),
        .bist_en_a(g_pair[j].u_pair.u_bank0.bist_en_a),
        .b_men(g_pair[j].u_pair.u_bank0.b_men),
        .b_wen(g_pair[j].u_pair.u_bank0.b_me),
        .b_addr(g_pair[j].u_pair.u_bank0.b_addr),
        .b_wdata(g_pair[j].u_pair.u_bank0.b_wdata),
        .bist_en_b(g_pair[j].u_pair.u_bank0.bist_en_b),
        .window_word(window0)
      );

      sram_bank_check #(
        .DIE(2 * j + 1),
        .FIRST(LANES == 8 ? 0 : 256),
        .SLOT(SLOT)
      ) u_bank1 (
        .clk(clk),
        .macro_clk(g_pair[j].u_pair.u_bank1.clk),
        .running(running),
        .cycle_count(cycle_count),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .step(step[2 * j + 1]),
        .init_slot(init_slot),
        .init_serial(init_serial),
        .ambient(ambient),
        .a_men(g_pair[j].u_pair.u_bank1.a_men),
        .a_ren(g_pair[j].u_pair.u_bank1.a_me),
        .a_addr(g_pair[j].u_pair.u_bank1.a_addr),
        .a_dout(g_pair[j].u_pair.u_bank1.a_dout),
        .bist_en_a(g_pair[j].u_pair.u_bank1.bist_en_a),
        .b_men(g_pair[j].u_pair.u_bank1.b_men),
        .b_wen(g_pair[j].u_pair.u_bank1.b_me),
        .b_addr(g_pair[j].u_pair.u_bank1.b_addr),
        .b_wdata(g_pair[j].u_pair.u_bank1.b_wdata),
        .bist_en_b(g_pair[j].u_pair.u_bank1.bist_en_b),
        .window_word(window1)
      );
    end
  endgenerate

endmodule

bind fseq sram_schedule_check #(
  .LANES(LANES)
) u_sram_schedule_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .slot_cycle(slot_cycle),
  .phase(phase),
  .print_step(print_step),
  .idle_step(idle_step),
  .init_slot(init_slot),
  .map_die(map_die),
  .page_active(page_active),
  .die_mask(die_mask),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .tab_req(tab_req),
  .tab_we(tab_we),
  .tab_addr(tab_addr),
  .ambient(ambient)
);
