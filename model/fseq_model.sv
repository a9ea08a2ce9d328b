`timescale 1ns / 1ps

module fseq_model #(
  parameter int LANES = 8
) (
  input logic clk,
  input logic rst_n,
  input logic [31:0] s_axis_tdata,
  input logic s_axis_tvalid,
  input logic s_axis_tlast,
  input logic [1:0] s_axis_tuser,
  input logic sns_valid,
  input logic [15:0] sns_data,
  input logic [2:0] sns_die
);

  import fseq_model_pkg::*;

  localparam int SLOT = 2048 / LANES + 16;
  localparam int BUDGET = SLOT - LEAD - TAIL;

  // expected outputs for the current cycle
  logic [1023:0] fire_data;
  logic [31:0] fire_addr;
  logic [63:0] fire_line;
  logic s_axis_tready;
  logic sns_ready;

  // reset synchroniser
  logic sync_first;
  logic sync_second;
  logic core_running;

  // timebase
  int cycle;
  int phase;
  longint column;

  // configuration
  logic [7:0] die_mask;
  logic [23:0] stagger;
  logic [23:0] sensor_zone;
  logic [23:0] ambient;
  logic [15:0] curve_base;
  logic [7:0] droop;
  logic [15:0] c_self [2];
  logic [15:0] c_nbr [2];
  logic [15:0] c_heat [2];
  logic [15:0] c_res [2];
  logic [31:0] k_const [2];
  logic [8:0][7:0] knots [3];

  // address-primitive tables, kept through core reset
  logic [31:0] prim_table [4][512];
  bit table_known [4][512];

  // status
  logic init_done;
  logic init_pending;
  logic init_slot;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic cmd_refused;
  logic framing;
  logic [7:0] underrun;
  logic [15:0] underrun_count;
  logic [27:0] bist_result;

  // sensor
  logic [15:0] sample [DIES];
  logic sample_valid [DIES];
  logic [15:0] residual [DIES];

  // thermal banks, kept through core reset
  logic [23:0] temperature [DIES][NODES];
  logic [7:0] heat [DIES][NODES];
  logic [15:0] zone_mean [DIES][ZONES];
  bit stepped [DIES];
  longint steps_taken [DIES];
  longint saturated_widths;

  // widths, W(k) in use and W(k+1) being built
  logic [26:0] width_now [DIES][ZONES];
  logic [26:0] width_next [DIES][ZONES];

  // fire words, F(k) and h(k) in use and F(k+1), h(k+1) being built
  logic [127:0] fire_now [DIES];
  logic [127:0] half_now [DIES];
  logic [127:0] fire_next [DIES];
  logic [127:0] half_next [DIES];
  int count_next [DIES];

  // page being received
  logic rx_open;
  logic rx_done;
  logic [7:0] rx_mask;
  int rx_stagger [DIES];
  int rx_dies;
  int rx_column;
  int rx_word;
  logic n_known;
  int n_columns;
  int first_column [DIES];

  // line buffers
  logic [31:0] buffer [DIES][8][64];
  int slot_column [DIES][8];
  int slot_count [DIES][8];

  // page being printed
  logic page_active;
  logic page_ending;
  logic [7:0] page_mask;
  int page_stagger [DIES];
  int largest_stagger;
  logic in_print_column;
  int print_column;
  logic next_print;
  int next_print_column;
  int source [DIES];
  int next_source [DIES];
  logic step_region;
  longint pages_started;
  longint pages_ended;

  // model faults, read by the testbench
  int model_errors;
  string model_message;

  function automatic int nth_die(input logic [7:0] mask, input int index);
    int seen;
    seen = 0;
    for (int d = 0; d < DIES; d++)
      if (mask[d]) begin
        if (seen == index)
          return d;
        seen++;
      end
    return 0;
  endfunction

  function automatic bit column_complete(input int d, input int c);
    return slot_column[d][c % 8] == c && slot_count[d][c % 8] == 64;
  endfunction

  function automatic int effective_stagger(input logic [2:0] value);
    return value == 3'd7 ? 6 : int'(value);
  endfunction

  task automatic model_fault(input string text);
    model_errors++;
    model_message = text;
  endtask

  // expected outputs
  task automatic update_outputs();
    logic ready;
    int d;
    sns_ready = sync_second && core_running;
    ready = sync_second && init_done && !bist_busy;
    ready = ready && (rx_open || die_mask != 8'd0);
    ready = ready && !rx_done;
    ready = ready && !(page_active && cycle >= 3 && cycle <= 66);
    if (ready && rx_open) begin
      d = nth_die(rx_mask, rx_word / 64);
      ready = rx_column <= first_column[d] + 7;
    end
    s_axis_tready = ready;
    for (int die = 0; die < DIES; die++) begin
      fire_data[128 * die +: 128] = fire_now[die];
      fire_addr[4 * die +: 4] = (in_print_column && page_mask[die]) ? phase[3:0] : 4'd0;
      for (int z = 0; z < ZONES; z++)
        fire_line[8 * die + z] = line_level(|fire_now[die][16 * z +: 16], width_now[die][z], cycle);
    end
  endtask

  // core reset
  task automatic core_reset();
    if (bist_busy)
      for (int j = 0; j < 4; j++)
        for (int w = 0; w < 512; w++)
          table_known[j][w] = 0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    core_running = 1'b0;
    cycle = 0;
    phase = 0;
    column = 0;
    die_mask = 8'hFF;
    stagger = '0;
    sensor_zone = '0;
    ambient = 24'h19_0000;
    curve_base = '0;
    droop = '0;
    for (int s = 0; s < 2; s++) begin
      c_self[s] = '0;
      c_nbr[s] = '0;
      c_heat[s] = '0;
      c_res[s] = '0;
      k_const[s] = '0;
    end
    for (int c = 0; c < 3; c++)
      knots[c] = '0;
    init_done = 1'b0;
    init_pending = 1'b0;
    init_slot = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    cmd_refused = 1'b0;
    framing = 1'b0;
    underrun = '0;
    underrun_count = '0;
    bist_result = '0;
    for (int d = 0; d < DIES; d++) begin
      sample[d] = '0;
      sample_valid[d] = 1'b0;
      residual[d] = '0;
      stepped[d] = 0;
      fire_now[d] = '0;
      half_now[d] = '0;
      fire_next[d] = '0;
      half_next[d] = '0;
      count_next[d] = 0;
      source[d] = -1;
      next_source[d] = -1;
      first_column[d] = 0;
      rx_stagger[d] = 0;
      page_stagger[d] = 0;
      for (int z = 0; z < ZONES; z++) begin
        width_now[d][z] = '0;
        width_next[d][z] = '0;
        zone_mean[d][z] = '0;
      end
      for (int s = 0; s < 8; s++) begin
        slot_column[d][s] = -1;
        slot_count[d][s] = 0;
      end
    end
    rx_open = 1'b0;
    rx_done = 1'b0;
    rx_mask = '0;
    rx_dies = 0;
    rx_column = 0;
    rx_word = 0;
    n_known = 1'b0;
    n_columns = 0;
    page_active = 1'b0;
    page_ending = 1'b0;
    page_mask = '0;
    largest_stagger = 0;
    in_print_column = 1'b0;
    print_column = 0;
    next_print = 1'b0;
    next_print_column = 0;
    step_region = 1'b0;
  endtask

  // image column choice for print column P
  task automatic select_columns(input int p);
    int c;
    for (int d = 0; d < DIES; d++) begin
      next_source[d] = -1;
      if (page_mask[d]) begin
        first_column[d] = p - page_stagger[d] > 0 ? p - page_stagger[d] : 0;
        c = p - page_stagger[d];
        if (c < 0 || (n_known && c >= n_columns))
          next_source[d] = -1;
        else if (column_complete(d, c))
          next_source[d] = c;
        else begin
          underrun[d] = 1'b1;
          if (underrun_count != 16'hFFFF)
            underrun_count = underrun_count + 16'd1;
        end
      end
    end
  endtask

  // decision point, at the edge that begins phase 15
  task automatic decide();
    bit ready;
    page_ending = 1'b0;
    if (!page_active) begin
      ready = rx_open && init_done && !bist_busy;
      for (int d = 0; d < DIES; d++)
        if (rx_mask[d] && !column_complete(d, 0))
          ready = 0;
      if (ready) begin
        page_active = 1'b1;
        pages_started++;
        page_mask = rx_mask;
        largest_stagger = 0;
        for (int d = 0; d < DIES; d++) begin
          page_stagger[d] = rx_stagger[d];
          if (rx_mask[d] && rx_stagger[d] > largest_stagger)
            largest_stagger = rx_stagger[d];
        end
        step_region = 1'b1;
        select_columns(0);
        next_print = 1'b1;
        next_print_column = 0;
      end
    end else if (n_known && print_column >= n_columns - 1 + largest_stagger) begin
      page_active = 1'b0;
      page_ending = 1'b1;
      pages_ended++;
      next_print = 1'b0;
      rx_open = 1'b0;
      rx_done = 1'b0;
      n_known = 1'b0;
      for (int d = 0; d < DIES; d++)
        next_source[d] = -1;
    end else begin
      select_columns(print_column + 1);
      next_print = 1'b1;
      next_print_column = print_column + 1;
    end
  endtask

  task automatic begin_column();
    in_print_column = next_print;
    print_column = next_print_column;
    next_print = 1'b0;
    step_region = in_print_column;
    for (int d = 0; d < DIES; d++)
      source[d] = next_source[d];
    if (init_pending && !page_active && !bist_busy) begin
      init_slot = 1'b1;
      init_pending = 1'b0;
      for (int d = 0; d < DIES; d++)
        for (int n = 0; n < NODES; n++) begin
          temperature[d][n] = ambient;
          heat[d][n] = '0;
        end
    end
  endtask

  // fire word and halves of die d, image column c, phase k
  task automatic build_fire(input int d, input int c, input int k);
    int word;
    logic [3:0] entry;
    int nozzle;
    fire_next[d] = '0;
    half_next[d] = '0;
    if (c < 0)
      return;
    for (int p = 0; p < PRIMITIVES; p++) begin
      word = 256 * (d % 2) + 16 * k + p / 8;
      if (!table_known[d / 2][word])
        model_fault($sformatf("table word %0d of pair %0d used before it was written", word, d / 2));
      entry = prim_table[d / 2][word][4 * (p % 8) +: 4];
      nozzle = 16 * p + int'(entry);
      fire_next[d][p] = buffer[d][c % 8][nozzle / 32][nozzle % 32];
      half_next[d][p] = entry[3];
    end
  endtask

  task automatic map_slot();
    for (int d = 0; d < DIES; d++) begin
      fire_next[d] = '0;
      half_next[d] = '0;
      if (step_region && page_mask[d]) begin
        if (phase < 15)
          build_fire(d, source[d], phase + 1);
        else if (!page_ending)
          build_fire(d, next_source[d], 0);
      end
      count_next[d] = $countones(fire_next[d]);
    end
  endtask

  task automatic run_step(input int d, input int set, input bit print);
    logic [23:0] previous [NODES];
    logic [15:0] left;
    logic [15:0] right;
    logic [7:0] heat_in;
    bit drop;
    int sum;
    int pre_curve;
    int gap_curve;
    int fire_curve;
    for (int n = 0; n < NODES; n++)
      previous[n] = temperature[d][n];
    for (int n = 0; n < NODES; n++) begin
      left = n > 0 ? previous[n - 1][23:8] : previous[n][23:8];
      right = n < NODES - 1 ? previous[n + 1][23:8] : previous[n][23:8];
      heat_in = print ? heat[d][n] : 8'd0;
      temperature[d][n] = node_step(previous[n], left, right, heat_in, residual[d],
                                    c_self[set], c_nbr[set], c_heat[set], c_res[set], k_const[set]);
      drop = print && fire_now[d][n / 2] && half_now[d][n / 2] == n[0];
      heat[d][n] = drop ? drop_heat(width_now[d][n / 32]) : 8'd0;
    end
    for (int z = 0; z < ZONES; z++) begin
      sum = 0;
      for (int n = 32 * z; n < 32 * z + 32; n++)
        sum += int'(temperature[d][n][23:8]);
      zone_mean[d][z] = sum[20:5];
      pre_curve = curve(knots[0], zone_mean[d][z], curve_base);
      gap_curve = curve(knots[1], zone_mean[d][z], curve_base);
      fire_curve = curve(knots[2], zone_mean[d][z], curve_base);
      width_next[d][z] = widths(pre_curve, gap_curve, fire_curve, droop, print ? count_next[d] : 0, BUDGET);
      if (print && pre_curve + gap_curve + fire_curve + ((int'(droop) * count_next[d]) >> 7) > BUDGET)
        saturated_widths++;
    end
    stepped[d] = 1;
    steps_taken[d]++;
  endtask

  task automatic step_slot();
    for (int d = 0; d < DIES; d++) begin
      if (!init_done || bist_busy || init_slot)
        continue;
      if (step_region && page_mask[d])
        run_step(d, 0, 1);
      else if (phase == 0)
        run_step(d, 1, 0);
    end
  endtask

  task automatic end_slot();
    int zone;
    for (int d = 0; d < DIES; d++) begin
      if (stepped[d]) begin
        zone = int'(sensor_zone[3 * d +: 3]);
        residual[d] = sample_valid[d] ? saturate16(int'(sample[d]) - int'(zone_mean[d][zone])) : 16'd0;
      end
      stepped[d] = 0;
    end
    if (init_slot) begin
      init_slot = 1'b0;
      init_done = 1'b1;
    end
  endtask

  task automatic begin_slot();
    if (phase == 15)
      decide();
    if (phase == 0)
      begin_column();
    for (int d = 0; d < DIES; d++) begin
      if (in_print_column && page_mask[d]) begin
        fire_now[d] = fire_next[d];
        half_now[d] = half_next[d];
      end else begin
        fire_now[d] = '0;
        half_now[d] = '0;
      end
      for (int z = 0; z < ZONES; z++)
        width_now[d][z] = width_next[d][z];
    end
    map_slot();
    step_slot();
  endtask

  // stream word accepted at this edge
  task automatic take_word(input logic [31:0] data, input logic last, input logic [1:0] user);
    int d;
    int slot;
    bit final_word;
    if (!rx_open) begin
      rx_open = 1'b1;
      rx_mask = die_mask;
      rx_dies = $countones(die_mask);
      rx_column = 0;
      rx_word = 0;
      n_known = 1'b0;
      rx_done = 1'b0;
      for (int die = 0; die < DIES; die++) begin
        rx_stagger[die] = effective_stagger(stagger[3 * die +: 3]);
        first_column[die] = 0;
        for (int s = 0; s < 8; s++) begin
          slot_column[die][s] = -1;
          slot_count[die][s] = 0;
        end
      end
      if (!user[0])
        framing = 1'b1;
    end else if (user[0])
      framing = 1'b1;
    d = nth_die(rx_mask, rx_word / 64);
    slot = rx_column % 8;
    if (slot_column[d][slot] != rx_column) begin
      slot_column[d][slot] = rx_column;
      slot_count[d][slot] = 0;
    end
    buffer[d][slot][rx_word % 64] = data;
    slot_count[d][slot]++;
    final_word = rx_word == 64 * rx_dies - 1;
    if (last != final_word)
      framing = 1'b1;
    if (final_word) begin
      if (user[1]) begin
        n_known = 1'b1;
        n_columns = rx_column + 1;
        rx_done = 1'b1;
      end
      rx_column++;
      rx_word = 0;
    end else
      rx_word++;
  endtask

  task automatic advance();
    bit word_taken;
    bit sample_taken;
    core_running = 1'b1;
    word_taken = s_axis_tvalid && s_axis_tready;
    sample_taken = sns_valid && sns_ready;
    if (cycle == SLOT - 1)
      end_slot();
    cycle++;
    if (cycle == SLOT) begin
      cycle = 0;
      phase++;
      if (phase == 16) begin
        phase = 0;
        column++;
      end
      begin_slot();
    end
    if (word_taken)
      take_word(s_axis_tdata, s_axis_tlast, s_axis_tuser);
    if (sample_taken) begin
      sample[sns_die] = sns_data;
      sample_valid[sns_die] = 1'b1;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_reset();
    else if (!sync_second) begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end else
      advance();
    update_outputs();
  end

  // register transfers and the end of BIST change the outputs between edges
  event refresh;

  always @(refresh)
    update_outputs();

  // register map, as the core performs a transfer
  // March C- leaves every word at 0, and a table access waits for the end of
  // BIST, so the tables are cleared when it starts.
  task automatic start_bist();
    bist_busy = 1'b1;
    for (int j = 0; j < 4; j++)
      for (int w = 0; w < 512; w++) begin
        prim_table[j][w] = '0;
        table_known[j][w] = 1;
      end
  endtask

  task automatic bist_finished();
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 1'b0;
    bist_result = '0;
    init_done = 1'b0;
    -> refresh;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int index;
    if (address >= 12'h800) begin
      prim_table[(address - 12'h800) / 512][address % 512] = data;
      table_known[(address - 12'h800) / 512][address % 512] = 1;
    end else if (address >= 12'h020 && address <= 12'h028) begin
      index = int'(address) - 32;
      for (int b = 0; b < 4; b++)
        if (4 * (index % 3) + b <= 8)
          knots[index / 3][4 * (index % 3) + b] = data[8 * b +: 8];
    end else if (address >= 12'h010 && address <= 12'h01C && address[2:0] <= 3'd4) begin
      index = address[3];
      case (address[2:0])
        3'd0: c_self[index] = data[15:0];
        3'd1: c_nbr[index] = data[15:0];
        3'd2: c_heat[index] = data[15:0];
        3'd3: c_res[index] = data[15:0];
        default: k_const[index] = data;
      endcase
    end else
      case (address)
        12'h001: begin
          if (data[0]) begin
            if (page_active || bist_busy)
              cmd_refused = 1'b1;
            else
              init_pending = 1'b1;
          end
          if (data[1]) begin
            if (page_active || rx_open || init_pending || bist_busy)
              cmd_refused = 1'b1;
            else
              start_bist();
          end
        end
        12'h002: begin
          if (data[3])
            bist_done = 1'b0;
          if (data[5])
            cmd_refused = 1'b0;
          if (data[6])
            framing = 1'b0;
          underrun = underrun & ~data[15:8];
        end
        12'h003: underrun_count = '0;
        12'h004: die_mask = data[7:0];
        12'h005: stagger = data[23:0];
        12'h006: sensor_zone = data[23:0];
        12'h007: ambient = data[23:0];
        12'h008: curve_base = data[15:0];
        12'h009: droop = data[7:0];
        default: ;
      endcase
    -> refresh;
  endtask

  function automatic logic [31:0] status_word();
    return {15'd0, init_pending, underrun, 1'b0, framing, cmd_refused, bist_fail, bist_done, bist_busy,
            page_active, init_done};
  endfunction

  function automatic bit register_known(input logic [11:0] address);
    if (address >= 12'h800)
      return table_known[(address - 12'h800) / 512][address % 512];
    return 1;
  endfunction

  function automatic logic [31:0] read_register(input logic [11:0] address);
    int index;
    if (address >= 12'h800)
      return prim_table[(address - 12'h800) / 512][address % 512];
    if (address >= 12'h020 && address <= 12'h028) begin
      index = int'(address) - 32;
      if (index % 3 == 2)
        return {24'd0, knots[index / 3][8]};
      return {knots[index / 3][4 * (index % 3) + 3], knots[index / 3][4 * (index % 3) + 2],
              knots[index / 3][4 * (index % 3) + 1], knots[index / 3][4 * (index % 3)]};
    end
    if (address >= 12'h010 && address <= 12'h01C && address[2:0] <= 3'd4) begin
      index = address[3];
      case (address[2:0])
        3'd0: return {16'd0, c_self[index]};
        3'd1: return {16'd0, c_nbr[index]};
        3'd2: return {16'd0, c_heat[index]};
        3'd3: return {16'd0, c_res[index]};
        default: return k_const[index];
      endcase
    end
    if (address >= 12'h040 && address <= 12'h047)
      return {15'd0, sample_valid[address[2:0]], sample[address[2:0]]};
    if (address >= 12'h048 && address <= 12'h04F)
      return {{16{residual[address[2:0]][15]}}, residual[address[2:0]]};
    case (address)
      12'h000: return {16'hF5E0, 8'(LANES), 8'h01};
      12'h002: return status_word();
      12'h003: return {16'd0, underrun_count};
      12'h004: return {24'd0, die_mask};
      12'h005: return {8'd0, stagger};
      12'h006: return {8'd0, sensor_zone};
      12'h007: return {8'd0, ambient};
      12'h008: return {16'd0, curve_base};
      12'h009: return {24'd0, droop};
      12'h030: return {4'd0, bist_result};
      default: return 32'd0;
    endcase
  endfunction

  initial begin
    model_errors = 0;
    saturated_widths = 0;
    pages_started = 0;
    pages_ended = 0;
    for (int d = 0; d < DIES; d++)
      steps_taken[d] = 0;
    for (int j = 0; j < 4; j++)
      for (int w = 0; w < 512; w++)
        table_known[j][w] = 0;
    core_reset();
    -> refresh;
  end

endmodule
