`timescale 1ns / 1ps

module fseq_tb;

  import fseq_model_pkg::*;

  // The four-lane build defines BENCH_LANES. The sign-off bench leaves the
  // design at its own LANES.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int SLOT = 2048 / LANES + 16;
  localparam int COLUMN_CYCLES = 16 * SLOT;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] UNDERRUN_COUNT = 12'h003;
  localparam logic [11:0] DIE_MASK = 12'h004;
  localparam logic [11:0] STAGGER = 12'h005;
  localparam logic [11:0] SENSOR_ZONE = 12'h006;
  localparam logic [11:0] AMBIENT = 12'h007;
  localparam logic [11:0] CURVE_BASE = 12'h008;
  localparam logic [11:0] DROOP = 12'h009;
  localparam logic [11:0] BIST_RESULT = 12'h030;
  localparam logic [11:0] SAMPLE = 12'h040;
  localparam logic [11:0] RESIDUAL = 12'h048;
  localparam logic [11:0] TABLE = 12'h800;

  localparam int FILL_SOLID = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_CUSTOM = 2;

  localparam int TABLE_SPREAD = 0;
  localparam int TABLE_PHASE = 1;
  localparam int TABLE_RANDOM = 2;

  // run options
  string test_name;
  int seed;
  bit trace;
  real clk_period;
  real watchdog_ns;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // stimulus
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;
  logic request = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic sns_valid = 1'b0;
  logic [15:0] sns_data = '0;
  logic [2:0] sns_die = '0;

  // the requester shares the register port reset
  wire reg_req = request && reg_rst_n;

  // design outputs
  wire s_axis_tready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;
  wire [1023:0] fire_data;
  wire [31:0] fire_addr;
  wire [63:0] fire_line;
  wire sns_ready;

  fseq
`ifdef BENCH_LANES
    #(.LANES(LANES))
`endif
    dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .fire_data(fire_data),
    .fire_addr(fire_addr),
    .fire_line(fire_line),
    .sns_valid(sns_valid),
    .sns_ready(sns_ready),
    .sns_data(sns_data),
    .sns_die(sns_die),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  fseq_model #(
    .LANES(LANES)
  ) model (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .sns_valid(sns_valid),
    .sns_data(sns_data),
    .sns_die(sns_die)
  );

  // clocks
  always #(clk_period / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  longint clk_count = 0;
  always @(posedge clk)
    clk_count++;

  // pseudo-random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling loops
  // whose bodies are large.
  int die_count = 8;
  int word_count = 64;
  int bit_count = 32;
  int line_count = 64;
  int idle_columns = 10;
  int port_offsets = 12;
  int core_offsets = 14;
  int init_positions = 10;
  int random_resets = 3;
  int gap_columns = 3;
  int slots_measured = 3;
  int last_register = 12'h028;

  // results
  int errors = 0;

  task automatic finish_run();
    if (model.model_errors != 0)
      $display("ERROR model: %s (%0d faults)", model.model_message, model.model_errors);
    if (errors == 0 && model.model_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string position();
    return $sformatf("column %0d phase %0d cycle %0d%s", model.column, model.phase, model.cycle,
                     model.in_print_column ? $sformatf(" (print column %0d)", model.print_column) : "");
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns, %s: ERROR %s", $realtime, position(), text);
  endtask

  always @(errors)
    if (errors == 40)
      finish_run();

  initial begin
    watchdog_ns = 3.0e6;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // cycle-by-cycle output check
  bit check_outputs = 0;
  bit relax_ready = 0;

  // The check runs 1 ns after the falling edge, so that a model update made
  // at a coinciding reg_clk edge is already in place.
  always @(negedge clk)
    if (check_outputs) begin
      #1;
      if (fire_data !== model.fire_data)
        for (int d = 0; d < die_count; d++)
          if (fire_data[128 * d +: 128] !== model.fire_data[128 * d +: 128])
            fail($sformatf("fire_data of die %0d is %h, expected %h", d, fire_data[128 * d +: 128],
                           model.fire_data[128 * d +: 128]));
      if (fire_addr !== model.fire_addr)
        fail($sformatf("fire_addr is %h, expected %h", fire_addr, model.fire_addr));
      if (fire_line !== model.fire_line)
        for (int line = 0; line < line_count; line++)
          if (fire_line[line] !== model.fire_line[line])
            fail($sformatf("fire_line of die %0d zone %0d is %b, expected %b (widths %0d %0d %0d)",
                           line / 8, line % 8, fire_line[line], model.fire_line[line],
                           model.width_now[line / 8][line % 8][26:18], model.width_now[line / 8][line % 8][17:9],
                           model.width_now[line / 8][line % 8][8:0]));
      if (trace && s_axis_tready !== model.s_axis_tready)
        $display("%0.1f ns, %s: s_axis_tready %b, model %b%s", $realtime, position(), s_axis_tready,
                 model.s_axis_tready, relax_ready ? " (relaxed)" : "");
      if (!relax_ready && s_axis_tready !== model.s_axis_tready)
        fail($sformatf("s_axis_tready is %b, expected %b", s_axis_tready, model.s_axis_tready));
      if (sns_ready !== model.sns_ready)
        fail($sformatf("sns_ready is %b, expected %b", sns_ready, model.sns_ready));
    end

  // register port protocol
  bit check_port = 0;
  realtime last_reg_edge = -1.0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic req_at_edge;

  always @(posedge reg_clk)
    last_reg_edge = $realtime;

  // Acknowledge and read data come from reg_clk registers, so they may change
  // only at a reg_clk edge or when the port's own reset clears them.
  always @(reg_ack or reg_rdata)
    if (check_port && reg_rst_n && $realtime != last_reg_edge)
      fail($sformatf("reg_ack or reg_rdata changed between reg_clk edges (ack %b, rdata %h)", reg_ack, reg_rdata));

  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
    #1;
    if (check_port && reg_rst_n) begin
      if (reg_ack === 1'bx || (reg_ack && !reg_we && ^reg_rdata === 1'bx))
        fail($sformatf("reg_ack %b or the read data %h unknown", reg_ack, reg_rdata));
      if (reg_ack && !ack_before && !req_at_edge)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && req_at_edge)
        fail("reg_ack fell while the request was held");
      if (reg_ack && ack_before && !req_at_edge)
        fail("reg_ack stayed high at an edge that saw reg_req low");
      if (reg_ack && ack_before && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // transfer window, seen from the core
  bit window_open = 0;
  logic [11:0] window_address;
  logic [31:0] window_values [$];
  bit [15:0] window_phases;
  longint window_first_column;
  longint window_last_column;
  bit window_page_active;
  bit window_receiving;
  bit window_open_offer;
  bit window_stepping;

  task automatic note_window();
    logic [31:0] value;
    bit seen;
    value = model.read_register(window_address);
    seen = 0;
    foreach (window_values[i])
      if (window_values[i] == value)
        seen = 1;
    if (!seen)
      window_values.push_back(value);
    window_phases[model.phase] = 1'b1;
    window_last_column = model.column;
    if (model.page_active)
      window_page_active = 1;
    if (model.rx_open)
      window_receiving = 1;
    if (!model.rx_open && s_axis_tvalid)
      window_open_offer = 1;
    if (model.init_done || model.init_pending)
      window_stepping = 1;
  endtask

  always @(negedge clk)
    if (window_open)
      note_window();

  realtime ack_time;
  longint request_cycle;
  longint ack_cycle;
  longint request_slot_end;
  longint ack_slot_end;

  // Every transfer runs in the one register server below, so that each call
  // site stays small.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_RAW_WRITE = 2;
  localparam int ACCESS_RAW_READ = 3;

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    real timeout_ns;
  } access_t;

  access_t access_queue [$];
  realtime transfer_ns;
  event access_posted;
  event access_finished;
  int accesses_issued = 0;
  int accesses_done = 0;
  logic [31:0] access_rdata;
  bit access_acked;

  task automatic access(input int kind, input logic [11:0] address, input logic [31:0] data,
                        input real timeout_ns, output logic [31:0] rdata, output bit acked);
    access_t item;
    int ticket;
    item.kind = kind;
    item.address = address;
    item.data = data;
    item.timeout_ns = timeout_ns;
    access_queue.push_back(item);
    -> access_posted;
    accesses_issued++;
    ticket = accesses_issued;
    while (accesses_done < ticket)
      @(access_finished);
    rdata = access_rdata;
    acked = access_acked;
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit acked, input real timeout_ns = 20000.0);
    access(write ? ACCESS_RAW_WRITE : ACCESS_RAW_READ, address, data, timeout_ns, rdata, acked);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input real timeout_ns = 20000.0);
    logic [31:0] rdata;
    bit acked;
    access(ACCESS_WRITE, address, data, timeout_ns, rdata, acked);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    access(ACCESS_READ, address, '0, 20000.0, data, acked);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    bit acked;
    access(ACCESS_READ, address, '0, 20000.0, data, acked);
  endtask

  function automatic bit coefficient_address(input logic [11:0] address);
    return (address >= SENSOR_ZONE && address <= DROOP) || (address >= 12'h010 && address <= 12'h028);
  endfunction

  // A write takes effect in the model when its acknowledge is seen, so the
  // bench places each one where the core's own edge cannot matter.
  task automatic check_write_window(input logic [11:0] address);
    bit quiet;
    int read_phase;
    quiet = window_first_column == window_last_column && (window_phases & 16'h8001) == 0;
    if ((address == CTRL || address == STATUS || address == UNDERRUN_COUNT) && !quiet)
      fail($sformatf("bench schedule: write of %h outside phases 1 to 14 of one column", address));
    if (coefficient_address(address) && window_stepping && !(quiet && !window_page_active))
      fail($sformatf("bench schedule: write of %h during a step", address));
    if ((address == DIE_MASK || address == STAGGER) && window_open_offer)
      fail("bench schedule: page configuration written while a first word was offered");
    if (address >= TABLE) begin
      read_phase = (int'(address % 256) / 16 + 15) % 16;
      if ((window_page_active || window_receiving) && window_phases[read_phase])
        fail($sformatf("bench schedule: table write of %h across its read slot", address));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] data);
    bit matched;
    string expected;
    if (!model.register_known(address))
      return;
    matched = 0;
    expected = "";
    foreach (window_values[i]) begin
      if (window_values[i] == data)
        matched = 1;
      expected = {expected, $sformatf(" %h", window_values[i])};
    end
    if (!matched)
      fail($sformatf("read of %h gave %h, expected one of%s", address, data, expected));
  endtask

  initial begin : register_server
    access_t item;
    realtime start;
    bit write;
    forever begin
      while (access_queue.size() == 0)
        @(access_posted);
      item = access_queue.pop_front();
      write = item.kind == ACCESS_WRITE || item.kind == ACCESS_RAW_WRITE;
      if (item.kind == ACCESS_WRITE && (item.address == DIE_MASK || item.address == CTRL))
        relax_ready = 1;

      // four-phase handshake
      @(negedge reg_clk);
      window_address = item.address;
      window_values.delete();
      window_phases = '0;
      window_first_column = model.column;
      window_page_active = 0;
      window_receiving = 0;
      window_open_offer = 0;
      window_stepping = 0;
      note_window();
      window_open = 1;
      reg_we = write;
      reg_addr = item.address;
      reg_wdata = item.data;
      request = 1'b1;
      start = $realtime;
      request_cycle = clk_count;
      request_slot_end = clk_count + SLOT - model.cycle;
      access_acked = 0;
      access_rdata = '0;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n)
          break;
        if (reg_ack) begin
          access_acked = 1;
          access_rdata = reg_rdata;
          ack_time = $realtime;
          ack_cycle = clk_count;
          ack_slot_end = clk_count + SLOT - model.cycle;
          break;
        end
        if ($realtime - start > item.timeout_ns) begin
          fail($sformatf("no acknowledge for address %h", item.address));
          break;
        end
      end
      window_open = 0;

      if (trace)
        $display("%0.1f ns, %s: %s %h %h, %0s after %0.0f ns", $realtime, position(), write ? "write" : "read",
                 item.address, write ? item.data : access_rdata, access_acked ? "acknowledged" : "cut",
                 $realtime - start);
      transfer_ns = $realtime - start;

      // outcome against the model
      if (item.kind == ACCESS_WRITE) begin
        if (!access_acked)
          fail($sformatf("write of %h not acknowledged", item.address));
        else begin
          check_write_window(item.address);
          model.write_register(item.address, item.data);
        end
      end else if (item.kind == ACCESS_READ) begin
        if (!access_acked)
          fail($sformatf("read of %h not acknowledged", item.address));
        else
          check_read(item.address, access_rdata);
      end
      relax_ready = 0;

      // A requester may hold reg_req past the acknowledge, so the bench holds
      // it for 0 to 2 further reg_clk cycles in turn.
      for (int i = 0; i < accesses_done % 3 && access_acked && reg_rst_n; i++)
        @(negedge reg_clk);
      request = 1'b0;

      // the port monitor flags an acknowledge that outlives the request
      start = $realtime;
      while (reg_ack && reg_rst_n && $realtime - start < item.timeout_ns)
        @(negedge reg_clk);
      accesses_done++;
      -> access_finished;
    end
  end

  task automatic check_residuals();
    for (int d = 0; d < die_count; d++) begin
      reg_check(SAMPLE + 12'(d));
      reg_check(RESIDUAL + 12'(d));
    end
  endtask

  // image stream
  typedef struct {
    logic [31:0] data;
    logic last;
    logic [1:0] user;
    int gate;
  } stream_word_t;

  stream_word_t stream_queue [$];
  int gates_open = 0;
  int gap_permille = 0;
  bit offer_pending = 0;
  longint words_accepted = 0;

  always @(negedge clk) begin
    if (offer_pending) begin
      void'(stream_queue.pop_front());
      words_accepted++;
      offer_pending = 0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && stream_queue.size() > 0 && stream_queue[0].gate <= gates_open)
      if (gap_permille == 0 || random_range(0, 999) >= gap_permille) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_queue[0].data;
        s_axis_tlast = stream_queue[0].last;
        s_axis_tuser = stream_queue[0].user;
      end
    offer_pending = s_axis_tvalid && s_axis_tready;
  end

  task automatic stream_flush();
    stream_queue.delete();
    offer_pending = 0;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_stream_empty();
    while (stream_queue.size() != 0)
      @(negedge clk);
  endtask

  // page images
  logic [31:0] custom_image [8][8][64];
  int column_gate [64];

  function automatic logic [31:0] image_word(input int fill, input int density, input int d, input int c, input int w);
    logic [31:0] word;
    if (fill == FILL_SOLID)
      return 32'hFFFF_FFFF;
    if (fill == FILL_CUSTOM)
      return custom_image[d][c][w];
    word = '0;
    for (int b = 0; b < bit_count; b++)
      word[b] = random_range(0, 999) < density;
    return word;
  endfunction

  task automatic queue_page(input logic [7:0] mask, input int columns, input int fill, input int density = 500);
    stream_word_t word;
    int total;
    int index;
    total = 64 * $countones(mask);
    for (int c = 0; c < columns; c++) begin
      index = 0;
      for (int d = 0; d < die_count; d++)
        if (mask[d])
          for (int w = 0; w < word_count; w++) begin
            word.data = image_word(fill, density, d, c, w);
            word.last = index == total - 1;
            word.user = {c == columns - 1, c == 0 && index == 0};
            word.gate = index == 0 ? column_gate[c] : 0;
            stream_queue.push_back(word);
            index++;
          end
    end
    for (int c = 0; c < 64; c++)
      column_gate[c] = 0;
  endtask

  // sensor samples
  task automatic send_sample(input int die, input logic [15:0] value);
    @(negedge clk);
    sns_valid = 1'b1;
    sns_die = 3'(die);
    sns_data = value;
    while (!model.sns_ready)
      @(negedge clk);
    @(negedge clk);
    sns_valid = 1'b0;
  endtask

  // model positions
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_slot_start(input int phase);
    do
      @(negedge clk);
    while (!(model.phase == phase && model.cycle == 0));
  endtask

  task automatic wait_print(input int print_column, input int phase);
    while (!(model.in_print_column && model.print_column == print_column && model.phase == phase))
      @(negedge clk);
  endtask

  task automatic wait_column_start();
    while (!(model.phase == 1 && model.cycle < 8))
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (!(model.phase >= 1 && model.phase <= 12))
      @(negedge clk);
  endtask

  task automatic wait_idle_column();
    while (model.page_active || model.in_print_column || model.phase != 1)
      @(negedge clk);
  endtask

  task automatic wait_columns(input int count);
    longint target;
    target = model.column + count;
    while (model.column < target)
      @(negedge clk);
  endtask

  task automatic wait_pages_ended(input longint count);
    while (model.pages_ended < count)
      @(negedge clk);
    wait_idle_column();
  endtask

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    check_outputs = 1;
    check_port = 1;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  realtime reset_assert;
  realtime reset_release;

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    stream_flush();
    #(RESET_NS);
    rst_n = 1'b1;
    reset_release = $realtime;
  endtask

  task automatic both_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    stream_flush();
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_release = $realtime;
  endtask

  // configuration
  function automatic logic [3:0] table_entry(input int kind, input int d, input int k, input int p);
    case (kind)
      TABLE_PHASE: return 4'(k);
      TABLE_SPREAD: return 4'((5 * k + 3 * p + d) % 16);
      default: return 4'(next_random() % 16);
    endcase
  endfunction

  task automatic write_tables(input logic [3:0] pairs, input int kind);
    logic [31:0] word;
    int d;
    int k;
    for (int j = 0; j < die_count / 2; j++)
      if (pairs[j])
        for (int w = 0; w < 8 * word_count; w++) begin
          d = 2 * j + w / 256;
          k = (w % 256) / 16;
          for (int b = 0; b < bit_count / 4; b++)
            word[4 * b +: 4] = table_entry(kind, d, k, 8 * (w % 16) + b);
          reg_write(TABLE + 12'(512 * j + w), word);
        end
  endtask

  task automatic write_knots(input int curve, input logic [8:0][7:0] values);
    reg_write(12'h020 + 12'(3 * curve), {values[3], values[2], values[1], values[0]});
    reg_write(12'h021 + 12'(3 * curve), {values[7], values[6], values[5], values[4]});
    reg_write(12'h022 + 12'(3 * curve), {24'd0, values[8]});
  endtask

  task automatic write_set(input int set, input int self_term, input int neighbour, input int heat_term,
                           input int residual_term, input int constant);
    reg_write(12'h010 + 12'(8 * set), 32'(self_term) & 32'hFFFF);
    reg_write(12'h011 + 12'(8 * set), 32'(neighbour) & 32'hFFFF);
    reg_write(12'h012 + 12'(8 * set), 32'(heat_term) & 32'hFFFF);
    reg_write(12'h013 + 12'(8 * set), 32'(residual_term) & 32'hFFFF);
    reg_write(12'h014 + 12'(8 * set), 32'(constant));
  endtask

  // A node relaxes to 25 degree C with a time constant of about 300 phase
  // steps and spreads heat to its neighbours. The idle set is sixteen times
  // stronger, for its column-long step.
  task automatic configure_typical();
    write_set(0, -609, 500, 4000, 655, 109 * 6400);
    write_set(1, -9744, 8000, 0, 10480, 16 * 109 * 6400);
    write_knots(0, {8'd20, 8'd25, 8'd30, 8'd35, 8'd40, 8'd45, 8'd50, 8'd55, 8'd60});
    write_knots(1, {8'd16, 8'd18, 8'd18, 8'd20, 8'd20, 8'd22, 8'd22, 8'd24, 8'd24});
    write_knots(2, {8'd85, 8'd90, 8'd95, 8'd100, 8'd110, 8'd120, 8'd130, 8'd140, 8'd150});
    reg_write(CURVE_BASE, 32'd5120);
    reg_write(DROOP, 32'd40);
    reg_write(SENSOR_ZONE, 32'o76543210);
    reg_write(AMBIENT, 32'h19_0000);
  endtask

  task automatic init_banks();
    realtime start;
    wait_quiet();
    reg_write(CTRL, 32'h1);
    start = $realtime;
    while (!model.init_done) begin
      @(negedge clk);
      if ($realtime - start > 3.0 * COLUMN_CYCLES * clk_period) begin
        fail("INIT did not complete");
        return;
      end
    end
    wait_cycles(2);
    reg_check(STATUS);
  endtask

  task automatic bring_up(input logic [3:0] pairs, input int kind);
    power_on_reset();
    reg_check(ID);
    write_tables(pairs, kind);
    configure_typical();
    init_banks();
  endtask

  task automatic set_page(input logic [7:0] mask, input logic [23:0] staggers);
    reg_write(DIE_MASK, {24'd0, mask});
    reg_write(STAGGER, {8'd0, staggers});
  endtask

  // measured at the fire outputs
  longint column_start_cycles [$];
  realtime column_start_times [$];
  bit measure_columns = 0;
  logic [3:0] previous_address = '0;
  bit previous_firing = 0;

  always @(negedge clk) begin
    if (measure_columns && fire_addr[3:0] == 4'd0 && fire_data[127:0] != '0
        && (previous_address == 4'd15 || !previous_firing)) begin
      column_start_cycles.push_back(clk_count);
      column_start_times.push_back($realtime);
    end
    previous_address = fire_addr[3:0];
    previous_firing = fire_data[127:0] != '0;
  end

  // print columns in which each die fired, read off the outputs
  int columns_fired [8];
  bit fired_this_column [8];

  always @(negedge clk) begin
    if (model.phase == 0 && model.cycle == 0)
      for (int d = 0; d < die_count; d++) begin
        if (fired_this_column[d])
          columns_fired[d]++;
        fired_this_column[d] = 0;
      end
    for (int d = 0; d < die_count; d++)
      if (fire_data[128 * d +: 128] != '0)
        fired_this_column[d] = 1;
  end

  task automatic clear_columns_fired();
    for (int d = 0; d < die_count; d++)
      columns_fired[d] = 0;
  endtask

  task automatic expect_columns_fired(input logic [7:0] mask, input int columns);
    for (int d = 0; d < die_count; d++)
      if (columns_fired[d] != (mask[d] ? columns : 0))
        fail($sformatf("die %0d fired in %0d print columns, expected %0d", d, columns_fired[d], mask[d] ? columns : 0));
  endtask

  // pulse widths of one fire line, read off the output over one slot
  task automatic measure_widths(input int line, output int pre, output int gap, output int fire);
    logic level [SLOT];
    int c;
    for (int i = 0; i < SLOT; i++) begin
      level[i] = fire_line[line];
      @(negedge clk);
    end
    c = 0;
    while (c < SLOT && !level[c])
      c++;
    if (c != LEAD)
      fail($sformatf("fire line %0d rose in cycle %0d of the slot", line, c));
    pre = 0;
    while (c < SLOT && level[c]) begin
      pre++;
      c++;
    end
    gap = 0;
    while (c < SLOT && !level[c]) begin
      gap++;
      c++;
    end
    fire = 0;
    while (c < SLOT && level[c]) begin
      fire++;
      c++;
    end
  endtask

  // runs

  task automatic sustained_run(input logic [7:0] mask, input int columns);
    longint first;
    longint last;
    int sustained;
    watchdog_ns = 1.0e6 + 2.0 * columns * COLUMN_CYCLES * clk_period;
    bring_up({|mask[7:6], |mask[5:4], |mask[3:2], |mask[1:0]}, TABLE_SPREAD);
    for (int d = 0; d < die_count; d++)
      send_sample(d, 16'(6400 + random_range(-256, 256)));
    set_page(mask, 24'd0);
    measure_columns = 1;
    queue_page(mask, columns, FILL_SOLID);
    wait_pages_ended(1);
    measure_columns = 0;
    if (column_start_cycles.size() != columns) begin
      fail($sformatf("%0d print columns seen at the fire outputs, expected %0d", column_start_cycles.size(), columns));
      return;
    end
    for (int i = 1; i < columns; i++)
      if (column_start_cycles[i] - column_start_cycles[i - 1] != COLUMN_CYCLES)
        fail($sformatf("print column %0d started %0d cycles after the one before it", i,
                       column_start_cycles[i] - column_start_cycles[i - 1]));
    first = column_start_cycles[2];
    last = column_start_cycles[columns - 2];
    sustained = columns - 4;
    $display("FIGURE column_cycles %0d", (last - first) / sustained);
    $display("FIGURE sustained_start_ns %0d", longint'(column_start_times[2]));
    $display("FIGURE sustained_end_ns %0d", longint'(column_start_times[columns - 2]));
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    check_residuals();
  endtask

  task automatic test_workload();
    sustained_run(8'hFF, 14);
  endtask

  task automatic test_half_bar();
    sustained_run(8'h0F, 14);
  endtask

  task automatic test_idle();
    realtime start;
    watchdog_ns = 1.0e6;
    power_on_reset();
    reg_check(ID);
    configure_typical();
    reg_write(AMBIENT, 32'h1E_0000);
    init_banks();
    for (int d = 0; d < die_count; d++)
      send_sample(d, 16'(7000 + 64 * d));
    wait_columns(2);
    start = $realtime;
    $display("FIGURE sustained_start_ns %0d", longint'(start));
    for (int i = 0; i < idle_columns; i++) begin
      wait_columns(1);
      wait_quiet();
      check_residuals();
    end
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    reg_check(STATUS);
  endtask

  task automatic random_configuration();
    int relax;
    int spread;
    logic [8:0][7:0] values;
    int low;
    relax = random_range(40, 400);
    spread = random_range(0, 1500);
    write_set(0, -(relax + spread), spread, random_range(500, 20000), random_range(-3000, 3000),
              relax * 6400 + random_range(-20000, 20000));
    write_set(1, -16 * (relax + spread), 16 * spread, random_range(-3000, 3000), random_range(-3000, 3000),
              16 * relax * 6400 + random_range(-20000, 20000));
    for (int c = 0; c < 3; c++) begin
      low = c == 0 ? random_range(10, 200) : random_range(0, 160);
      for (int i = 0; i < 9; i++)
        values[i] = 8'(low + random_range(0, 255 - low));
      write_knots(c, values);
    end
    reg_write(CURVE_BASE, 32'(random_range(4000, 7000)));
    reg_write(DROOP, 32'(random_range(0, 255)));
    reg_write(SENSOR_ZONE, {8'd0, 24'(next_random())});
    reg_write(AMBIENT, 32'(random_range(20 * 65536, 35 * 65536)));
  endtask

  task automatic test_random();
    logic [7:0] mask;
    int pages;
    watchdog_ns = 2.0e6;
    power_on_reset();
    write_tables(4'hF, TABLE_RANDOM);
    random_configuration();
    init_banks();
    for (int d = 0; d < die_count; d++)
      if (random_range(0, 3) != 0)
        send_sample(d, 16'(random_range(5000, 9000)));
    pages = 3;
    for (int page = 0; page < pages; page++) begin
      mask = 8'(random_range(1, 255));
      gap_permille = random_range(0, 3) == 0 ? random_range(100, 900) : 0;
      if (random_range(0, 1) == 1) begin
        wait_pages_ended(page);
        wait_columns(random_range(0, 2));
      end
      set_page(mask, 24'(next_random()));
      queue_page(mask, random_range(1, 4), FILL_RANDOM, random_range(50, 950));
      while (stream_queue.size() != 0)
        case (random_range(0, 3))
          0: send_sample(random_range(0, 7), 16'(random_range(5000, 9000)));
          1: reg_check(STATUS);
          2: reg_check(RESIDUAL + 12'(random_range(0, 7)));
          default: wait_cycles(random_range(1, 600));
        endcase
    end
    wait_pages_ended(pages);
    gap_permille = 0;
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    check_residuals();
    $display("random: %0d zone widths saturated in print steps", model.saturated_widths);
    if (model.saturated_widths == 0)
      fail("no width was driven into saturation");
  endtask

  task automatic test_register_port();
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] unused [9] = '{12'h00A, 12'h00F, 12'h015, 12'h01D, 12'h029, 12'h031, 12'h03F, 12'h050, 12'h7FF};
    watchdog_ns = 1.5e6;
    power_on_reset();

    // reset values
    for (int a = 0; a <= 12'h04F; a++)
      reg_check(12'(a));

    // every writable field, then all ones
    for (int a = 12'h004; a <= last_register; a++) begin
      reg_write(12'(a), next_random());
      reg_check(12'(a));
      reg_write(12'(a), 32'hFFFF_FFFF);
      reg_check(12'(a));
    end

    // read-only and unused addresses keep their values
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_check(unused[i]);
    end
    reg_write(ID, 32'h0);
    reg_check(ID);
    reg_write(BIST_RESULT, 32'hFFFF_FFFF);
    reg_check(BIST_RESULT);
    reg_write(SAMPLE + 12'd3, 32'hFFFF_FFFF);
    reg_check(SAMPLE + 12'd3);
    reg_write(RESIDUAL + 12'd5, 32'hFFFF_FFFF);
    reg_check(RESIDUAL + 12'd5);

    // tables of every pair
    for (int j = 0; j < die_count / 2; j++)
      for (int i = 0; i < word_count / 4; i++) begin
        address = TABLE + 12'(512 * j + random_range(0, 511));
        reg_write(address, next_random());
        reg_check(address);
      end
    write_tables(4'b0001, TABLE_SPREAD);
    configure_typical();
    init_banks();

    // INIT and BIST refused while a page prints, a framing error, and a
    // table write between the slots that read it
    set_page(8'h01, 24'd0);
    column_gate[1] = 1;
    queue_page(8'h01, 3, FILL_RANDOM, 500);
    stream_queue[10].last = 1'b1;
    stream_queue[64 + 63].last = 1'b0;
    stream_queue[64 + 20].user[0] = 1'b1;
    wait_print(0, 2);
    reg_check(STATUS);
    wait_quiet();
    reg_write(CTRL, 32'h1);
    wait_quiet();
    reg_write(CTRL, 32'h2);
    reg_check(STATUS);
    wait_print(0, 5);
    reg_write(TABLE + 12'd16 * 12'd10 + 12'd3, 32'h0123_4567);
    reg_write(DIE_MASK, 32'h03);
    reg_write(STAGGER, 32'o12);
    reg_check(DIE_MASK);
    gates_open = 1;
    wait_print(1, 3);
    wait_quiet();
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS);
    wait_pages_ended(1);
    reg_check(STATUS);
    reg_write(STATUS, 32'h0000_FF60);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    write_tables(4'b0001, TABLE_RANDOM);
    queue_page(8'h03, 2, FILL_RANDOM, 300);
    wait_pages_ended(2);
    wait_quiet();
    reg_write(UNDERRUN_COUNT, 32'h0);
    reg_check(UNDERRUN_COUNT);
    reg_check(STATUS);
    reg_read(CTRL, data);
  endtask

  // outcome of a transfer cut by a core reset
  task automatic cut_by_core_reset(input bit write, input int offset, input real fraction);
    logic [31:0] previous_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] readback;
    bit acked;
    realtime acknowledged;
    previous_value = model.read_register(AMBIENT);
    value = {8'd0, 24'(next_random())};
    ack_time = 0;
    fork
      reg_transfer(write, AMBIENT, value, rdata, acked, 20000.0);
      begin
        @(posedge request);
        repeat (offset) @(posedge reg_clk);
        #(fraction);
        rst_n = 1'b0;
        stream_flush();
        reset_assert = $realtime;
        #(RESET_NS);
        rst_n = 1'b1;
        reset_release = $realtime;
      end
    join
    acknowledged = ack_time;
    if (!acked) begin
      fail($sformatf("transfer cut by core reset %0d cycles into it was never acknowledged", offset));
      return;
    end
    if (!write) begin
      if (acknowledged >= reset_assert && acknowledged < reset_release && rdata != previous_value)
        fail($sformatf("read acknowledged during core reset with %h, not its own data %h", rdata, previous_value));
      if (rdata != previous_value && rdata != 32'd0 && rdata != 32'h19_0000)
        fail($sformatf("read cut by core reset returned %h", rdata));
      if ((rdata == 32'd0 || rdata == 32'h19_0000) && rdata != previous_value && acknowledged < reset_release)
        fail("a cut read was acknowledged before the core left reset");
    end
    wait_cycles(4);
    reg_transfer(0, AMBIENT, '0, readback, acked);
    if (write && readback != 32'h19_0000 && readback != value)
      fail($sformatf("write cut by core reset left %h", readback));
    if (!write && readback != 32'h19_0000)
      fail($sformatf("read cut by core reset left AMBIENT at %h", readback));
    $display("core reset %0d cycles into a %s: %s %h", offset, write ? "write" : "read",
             acknowledged < reset_assert ? "acknowledged before reset," : acknowledged < reset_release ? "acknowledged in reset," :
             "acknowledged after reset,", write ? readback : rdata);
    model.write_register(AMBIENT, readback);
  endtask

  // An INIT that is cut by a core reset shows a second performance as
  // INIT_PENDING once the core is back, because the reset clears the first.
  int init_cuts_in_reset = 0;

  task automatic init_cut_by_core_reset(input real delay_ns);
    logic [31:0] rdata;
    logic [31:0] status;
    bit acked;
    realtime acknowledged;
    ack_time = 0;
    fork
      reg_transfer(1, CTRL, 32'h1, rdata, acked);
      begin
        @(posedge request);
        #(delay_ns);
        rst_n = 1'b0;
        stream_flush();
        reset_assert = $realtime;
        #(RESET_NS);
        rst_n = 1'b1;
        reset_release = $realtime;
      end
    join
    acknowledged = ack_time;
    if (!acked) begin
      fail($sformatf("INIT cut by core reset %0.1f ns into it was never acknowledged", delay_ns));
      return;
    end
    if (acknowledged < reset_assert)
      fail($sformatf("bench schedule: INIT acknowledged before the core reset %0.1f ns into it", delay_ns));
    if (acknowledged >= reset_assert && acknowledged < reset_release)
      init_cuts_in_reset++;
    if (rdata != 32'd0)
      fail($sformatf("INIT cut by core reset acknowledged with %h, not the 0 that CTRL reads", rdata));

    reg_read(STATUS, status);
    if (status[16] || status[0])
      fail($sformatf("INIT cut by core reset %0.1f ns into it was performed after the core came back (STATUS %h)",
                     delay_ns, status));
    $display("INIT cut by core reset %0.1f ns into it: %s STATUS %h", delay_ns,
             acknowledged < reset_release ? "acknowledged in reset," : "acknowledged after reset,", status);
  endtask

  task automatic cut_by_port_reset(input bit write, input int offset, input real fraction);
    logic [31:0] previous_value;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    bit completed;
    previous_value = model.read_register(STAGGER);
    value = {8'd0, 24'(next_random())};
    fork
      reg_transfer(write, write ? STAGGER : ID, value, rdata, acked);
      begin
        @(posedge request);
        repeat (offset) @(posedge reg_clk);
        #(fraction);
        reg_rst_n = 1'b0;
        #(RESET_NS);
        @(posedge reg_clk);
        #2;
        reg_rst_n = 1'b1;
      end
    join
    completed = acked;
    if (completed && write)
      model.write_register(STAGGER, value);
    if (completed && !write && rdata != model.read_register(ID))
      fail($sformatf("read of ID before the port reset gave %h", rdata));

    // the next request goes out in the first cycle after the port reset
    reg_transfer(0, STAGGER, '0, rdata, acked);
    if (!acked)
      fail("read in the first cycle after the port reset not acknowledged");
    else if (rdata != model.read_register(STAGGER) && !(write && !completed && rdata == value))
      fail($sformatf("STAGGER read %h after a port reset, expected %h or %h", rdata, previous_value, value));
    else
      model.write_register(STAGGER, rdata);
  endtask

  task automatic restart_printing(input logic [7:0] mask, input int columns);
    configure_typical();
    init_banks();
    set_page(mask, 24'o21);
    queue_page(mask, columns, FILL_RANDOM, 400);
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit acked;
    watchdog_ns = 2.0e6;
    bring_up(4'b0011, TABLE_SPREAD);
    for (int d = 0; d < die_count / 2; d++)
      send_sample(d, 16'(6500 + 100 * d));
    set_page(8'h0F, 24'o3021);
    queue_page(8'h0F, 8, FILL_RANDOM, 400);
    wait_print(1, 2);

    // port reset alone in each cycle of a transfer, while the core prints
    for (int offset = 0; offset < port_offsets; offset++)
      cut_by_port_reset(offset % 2 == 0, offset, 1.5 + 1.1 * (offset % 7));
    check_residuals();

    // core reset alone in mid-traffic, cutting a read
    wait_print(4, 3);
    cut_by_core_reset(0, 3, 2.7);
    wait_cycles(40);

    // core reset alone in each cycle of a transfer
    for (int offset = 0; offset < core_offsets; offset++) begin
      reg_write(AMBIENT, {8'd0, 24'(next_random())});
      cut_by_core_reset(offset % 2 == 1, offset, 0.9 + 1.3 * (offset % 6));
    end

    // INIT cut at points through its transfer, then a column in which a
    // second performance would complete
    for (int position = 0; position < init_positions; position++)
      init_cut_by_core_reset(22.0 + 7.3 * position);
    if (init_cuts_in_reset == 0)
      fail("bench schedule: no INIT cut by core reset was acknowledged in reset");
    wait_columns(1);
    wait_quiet();
    reg_read(STATUS, rdata);
    if (rdata[0])
      fail($sformatf("INIT completed after the core resets that cut it (STATUS %h)", rdata));

    // a register request, a stream word and a sample held through a core reset
    #1.3;
    fork
      core_reset_pulse();
      begin
        #(RESET_NS / 2);
        reg_transfer(1, DIE_MASK, 32'h0C, rdata, acked);
      end
      begin
        #(RESET_NS / 2);
        queue_page(8'h0C, 2, FILL_RANDOM, 400);
        send_sample(5, 16'h1A2B);
      end
    join
    if (!acked)
      fail("request raised during core reset never acknowledged");
    else begin
      if (ack_time < reset_release)
        fail("request raised during core reset acknowledged before the core left reset");
      model.write_register(DIE_MASK, 32'h0C);
    end
    reg_check(DIE_MASK);
    reg_check(SAMPLE + 12'd5);
    reg_check(STATUS);
    configure_typical();
    init_banks();
    wait_print(1, 6);

    // both resets together in mid-traffic, then a request in the first cycle
    #1.7;
    both_resets();
    reg_check(ID);
    reg_check(DIE_MASK);
    restart_printing(8'h03, 3);
    wait_print(1, 9);

    // resets of random choice at random times
    for (int i = 0; i < random_resets; i++) begin
      wait_cycles(random_range(1, 3000));
      #(0.37 * random_range(1, 19));
      case (random_range(0, 2))
        0: begin
          core_reset_pulse();
          restart_printing(8'h05, 2);
        end
        1: begin
          reg_rst_n = 1'b0;
          #(RESET_NS);
          reg_rst_n = 1'b1;
          reg_check(STAGGER);
        end
        default: begin
          both_resets();
          restart_printing(8'h0A, 2);
        end
      endcase
    end
    wait_stream_empty();
    while (model.page_active || model.rx_open)
      @(negedge clk);
    wait_idle_column();
    reg_check(STATUS);
    check_residuals();
  endtask

  task automatic test_sensor();
    watchdog_ns = 1.5e6;
    bring_up(4'b0011, TABLE_SPREAD);
    reg_write(SENSOR_ZONE, {8'd0, 24'(next_random())});
    for (int d = 0; d < die_count - 1; d++)
      send_sample(d, 16'(6400 + random_range(-600, 600)));
    check_residuals();

    // a sample in the last cycle of a step, and one at the edge that ends it
    wait_slot_start(0);
    while (model.cycle != SLOT - 2)
      @(negedge clk);
    sns_valid = 1'b1;
    sns_die = 3'd2;
    sns_data = 16'd7100;
    @(negedge clk);
    sns_die = 3'd3;
    sns_data = 16'd5900;
    @(negedge clk);
    sns_valid = 1'b0;
    if (model.residual[2] != saturate16(7100 - int'(model.zone_mean[2][model.sensor_zone[8:6]])))
      fail("model: sample of the last cycle not in the residual");
    check_residuals();
    wait_columns(1);
    check_residuals();

    // saturated residuals
    send_sample(4, 16'hFFFF);
    send_sample(5, 16'h0000);
    wait_columns(1);
    wait_quiet();
    check_residuals();
    send_sample(4, 16'd6400);
    send_sample(5, 16'd6400);

    // printing with residuals changing under it
    set_page(8'h0F, 24'o1302);
    queue_page(8'h0F, 3, FILL_RANDOM, 700);
    while (!model.page_active)
      @(negedge clk);
    while (model.page_active) begin
      send_sample(random_range(0, 7), 16'(6400 + random_range(-1500, 1500)));
      if (random_range(0, 2) == 0)
        reg_check(RESIDUAL + 12'(random_range(0, 7)));
      else
        wait_cycles(random_range(1, 400));
    end
    wait_pages_ended(1);
    check_residuals();
  endtask

  task automatic bist_status(output bit done);
    logic [31:0] data;
    bit acked;
    reg_transfer(0, STATUS, '0, data, acked);
    done = 0;
    if (!acked)
      fail("STATUS read during BIST not acknowledged");
    else if (data == model.read_register(STATUS))
      done = 0;
    else if (data[2] == 1'b0 && data[3] == 1'b1) begin
      model.bist_finished();
      done = 1;
      if (data != model.read_register(STATUS))
        fail($sformatf("STATUS after BIST is %h, expected %h", data, model.read_register(STATUS)));
    end else
      fail($sformatf("STATUS during BIST is %h", data));
  endtask

  // BIST starts at the end of the slot in which its command is performed, so
  // the command goes out early in a slot to fix that start.
  longint bist_start;
  int bist_least = 10240;
  int bist_most = 12000;
  int table_samples = 64;

  task automatic start_bist_run();
    while (!(model.phase >= 1 && model.phase <= 12 && model.cycle >= 16 && model.cycle < 32))
      @(negedge clk);
    reg_write(CTRL, 32'h2);
    bist_start = ack_slot_end;
    if (request_slot_end != ack_slot_end || ack_slot_end - ack_cycle < 2)
      fail("bench schedule: BIST command not performed inside one slot");
  endtask

  // Every STATUS read acknowledged before the least length has passed must
  // find BIST running. A margin of four cycles covers the edge that performs
  // the read.
  task automatic expect_bist_running();
    logic [31:0] data;
    bit acked;
    longint limit;
    longint last_busy;
    limit = bist_start + bist_least - 4;
    last_busy = -1;
    wait_cycles(int'(limit - 160 - clk_count));
    while (clk_count + 40 < limit) begin
      reg_transfer(0, STATUS, '0, data, acked);
      if (!acked)
        fail("STATUS read during BIST not acknowledged");
      else if (ack_cycle >= limit)
        fail("bench schedule: STATUS read acknowledged after the least BIST length");
      else if (!data[2])
        fail($sformatf("BIST ended within %0d cycles of its start, fewer than %0d", ack_cycle - bist_start, bist_least));
      else
        last_busy = ack_cycle - bist_start;
    end

    // the end itself, for the record
    data = 32'h4;
    while (data[2] && clk_count + 40 < bist_start + bist_most)
      reg_transfer(0, STATUS, '0, data, acked);
    $display("BIST running %0d cycles after its start, %s", last_busy,
             data[2] ? "not ended before the longest length" :
             $sformatf("ended within %0d", request_cycle - bist_start));
  endtask

  task automatic expect_bist_ended();
    bit done;
    wait_cycles(int'(bist_start + bist_most - clk_count));
    bist_status(done);
    if (request_cycle < bist_start + bist_most)
      fail("bench schedule: STATUS read before the longest BIST length");
    else if (!done)
      fail($sformatf("BIST still running %0d cycles after its start", request_cycle - bist_start));
  endtask

  task automatic check_tables_cleared();
    for (int j = 0; j < die_count / 2; j++)
      for (int i = 0; i < table_samples; i++)
        reg_check(TABLE + 12'(512 * j + 8 * i + (i + 3 * j) % 8));
  endtask

  task automatic test_bist();
    bit done;
    watchdog_ns = 2.0e6;
    bring_up(4'b0011, TABLE_SPREAD);
    for (int d = 0; d < die_count; d++)
      send_sample(d, 16'(6600 + 50 * d));

    // refused with part of a column buffered
    set_page(8'h0F, 24'd0);
    queue_page(8'h0F, 2, FILL_RANDOM, 500);
    stream_queue[99].gate = 1;
    while (words_accepted < 99)
      @(negedge clk);
    wait_quiet();
    reg_write(CTRL, 32'h2);
    reg_check(STATUS);
    wait_quiet();
    reg_write(STATUS, 32'h20);

    // refused while the page prints, which then prints its buffered data
    gates_open = 1;
    wait_print(0, 4);
    reg_write(CTRL, 32'h2);
    reg_check(STATUS);
    wait_pages_ended(1);

    // refused with INIT pending
    wait_column_start();
    reg_write(STATUS, 32'h20);
    reg_write(CTRL, 32'h1);
    reg_write(CTRL, 32'h2);
    reg_check(STATUS);
    while (!model.init_done || model.init_pending)
      @(negedge clk);
    wait_quiet();
    reg_write(STATUS, 32'h20);

    // BIST run, with the stream stalled and a table write waiting
    set_page(8'h03, 24'o10);
    start_bist_run();
    reg_check(STATUS);
    queue_page(8'h03, 2, FILL_RANDOM, 500);
    reg_write(TABLE + 12'd5, 32'h89AB_CDEF, 200000.0);
    bist_status(done);
    if (!done)
      fail("a table write during BIST was acknowledged before BIST ended");
    reg_check(BIST_RESULT);
    reg_check(TABLE + 12'd5);

    // tables read 0 before they are written again
    check_tables_cleared();

    // a second run, timed from its start
    wait_quiet();
    reg_write(STATUS, 32'h8);
    start_bist_run();
    reg_check(STATUS);
    expect_bist_running();
    expect_bist_ended();
    reg_check(BIST_RESULT);
    check_tables_cleared();

    // nothing prints or steps until the tables and banks are loaded again
    wait_columns(3);
    wait_quiet();
    check_residuals();
    reg_check(STATUS);
    write_tables(4'b0011, TABLE_RANDOM);
    init_banks();
    wait_pages_ended(2);
    reg_check(STATUS);
    check_residuals();
  endtask

  task automatic test_underrun();
    watchdog_ns = 2.0e6;
    bring_up(4'b0011, TABLE_SPREAD);

    // a late mid-page column with mixed staggers
    set_page(8'h0F, 24'o4020);
    column_gate[3] = 1;
    queue_page(8'h0F, 5, FILL_RANDOM, 500);
    wait_print(4, 1);
    gates_open = 1;
    wait_print(4, 6);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    wait_pages_ended(1);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    wait_quiet();
    reg_write(STATUS, 32'h0000_FF00);
    reg_write(UNDERRUN_COUNT, 32'h0);

    // a late last column, all staggers zero
    set_page(8'h03, 24'd0);
    column_gate[2] = 2;
    queue_page(8'h03, 3, FILL_RANDOM, 500);
    wait_print(5, 1);
    gates_open = 2;
    wait_pages_ended(2);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);

    // a late last column needed later by a staggered die
    set_page(8'h03, 24'o30);
    column_gate[3] = 3;
    queue_page(8'h03, 4, FILL_RANDOM, 500);
    wait_print(5, 1);
    gates_open = 3;
    wait_pages_ended(3);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);

    // buffers free after the late pages
    set_page(8'h0F, 24'd0);
    queue_page(8'h0F, 9, FILL_RANDOM, 500);
    wait_pages_ended(4);
    wait_quiet();
    reg_write(CTRL, 32'h2);
    reg_check(STATUS);
  endtask

  task automatic test_pages();
    watchdog_ns = 2.0e6;
    bring_up(4'hF, TABLE_SPREAD);
    for (int d = 0; d < die_count; d++)
      send_sample(d, 16'(6450 + 30 * d));

    // every stagger, then the next page right behind it with another mask
    clear_columns_fired();
    set_page(8'hFF, 24'o76543210);
    queue_page(8'hFF, 2, FILL_RANDOM, 600);
    column_gate[0] = 1;
    queue_page(8'h0F, 1, FILL_RANDOM, 600);
    while (!model.rx_done)
      @(negedge clk);
    set_page(8'h0F, 24'o1603);
    gates_open = 1;
    wait_print(0, 0);
    reg_check(STATUS);
    wait_pages_ended(1);
    if (model.rx_mask != 8'h0F)
      fail("model: the second page did not open at the end of the first");
    expect_columns_fired(8'hFF, 2);
    clear_columns_fired();
    wait_pages_ended(2);
    expect_columns_fired(8'h0F, 1);

    // a gap of idle columns
    for (int i = 0; i < gap_columns; i++) begin
      wait_columns(1);
      wait_quiet();
      check_residuals();
    end
    clear_columns_fired();
    set_page(8'hF0, 24'o12000000);
    queue_page(8'hF0, 1, FILL_RANDOM, 600);
    wait_pages_ended(3);
    expect_columns_fired(8'hF0, 1);
    reg_check(STATUS);
    reg_check(UNDERRUN_COUNT);
    check_residuals();
    if (model.underrun != 0)
      fail("model: an underrun in the pages run");
  endtask

  task automatic test_latency();
    int pre [6];
    int gap [6];
    int fire [6];
    logic [8:0][7:0] fire_curve;
    watchdog_ns = 1.0e6;
    power_on_reset();
    write_tables(4'b0001, TABLE_PHASE);

    // coefficients of heat alone
    write_set(0, 0, 0, 20000, 0, 0);
    write_set(1, 0, 0, 0, 0, 0);
    write_knots(0, {9{8'd30}});
    write_knots(1, {9{8'd20}});
    fire_curve = '0;
    fire_curve[0] = 8'd200;
    write_knots(2, fire_curve);
    reg_write(CURVE_BASE, 32'd6400 - 32'd1024);
    init_banks();

    for (int c = 0; c < 2; c++)
      for (int w = 0; w < 64; w++)
        custom_image[0][c][w] = '0;
    for (int p = 0; p < 16; p++) begin
      custom_image[0][0][p / 2][16 * (p % 2) + 5] = 1'b1;
      custom_image[0][0][p / 2][16 * (p % 2) + 15] = 1'b1;
    end
    custom_image[0][0][0][6] = 1'b1;
    custom_image[0][0][0][7] = 1'b1;
    custom_image[0][1][0][0] = 1'b1;
    custom_image[0][1][0][1] = 1'b1;
    set_page(8'h01, 24'd0);
    queue_page(8'h01, 2, FILL_CUSTOM);

    wait_print(0, 5);
    for (int i = 0; i < slots_measured; i++)
      measure_widths(0, pre[i], gap[i], fire[i]);
    wait_print(0, 15);
    measure_widths(0, pre[3], gap[3], fire[3]);
    measure_widths(0, pre[4], gap[4], fire[4]);
    measure_widths(0, pre[5], gap[5], fire[5]);
    $display("latency: widths of phases 5, 6, 7: %0d/%0d/%0d, %0d/%0d/%0d, %0d/%0d/%0d",
             pre[0], gap[0], fire[0], pre[1], gap[1], fire[1], pre[2], gap[2], fire[2]);
    $display("latency: widths of phases 15, 0, 1: %0d/%0d/%0d, %0d/%0d/%0d, %0d/%0d/%0d",
             pre[3], gap[3], fire[3], pre[4], gap[4], fire[4], pre[5], gap[5], fire[5]);
    if (fire[0] != 100 || pre[0] != 30 || gap[0] != 20)
      fail("widths of phase 5 are not those of the curves at ambient");
    if (fire[1] != fire[0])
      fail("heat of phase 5 reached the widths of phase 6");
    if (fire[2] >= fire[1])
      fail("heat of phase 5 did not shorten the widths of phase 7");
    if (fire[4] != fire[3])
      fail("heat of phase 15 reached the widths of phase 0 of the next column");
    if (fire[5] >= fire[4])
      fail("heat of phase 15 did not shorten the widths of phase 1 of the next column");
    wait_pages_ended(1);
  endtask

  initial begin
    clk_period = 8.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(next_random());
    for (int c = 0; c < 64; c++)
      column_gate[c] = 0;
    $display("fseq_tb: test %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "half-bar": test_half_bar();
      "idle": test_idle();
      "random": test_random();
      "register": test_register_port();
      "resets": test_resets();
      "sensor": test_sensor();
      "bist": test_bist();
      "underrun": test_underrun();
      "pages": test_pages();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
