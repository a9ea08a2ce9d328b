module die_pair #(
  parameter LANES = 8,
  parameter PAIR = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,

  // timebase
  input  wire [9:0]   slot_cycle,
  input  wire [3:0]   phase,
  input  wire [1:0]   print_step,
  input  wire [1:0]   idle_step,
  input  wire         init_slot,
  input  wire [1:0]   map_die,
  input  wire [1:0]   map_live,
  input  wire [5:0]   read_slot,

  // root clock-gate enables
  input  wire [1:0]   en_map,
  input  wire [LANES/4-1:0] en_lane,
  input  wire [1:0]   en_width,
  input  wire [1:0]   en_fire,
  input  wire         en_table,

  // line-buffer writes
  input  wire         wr_valid,
  input  wire [1:0]   wr_die,
  input  wire [8:0]   wr_addr,
  input  wire [31:0]  wr_data,

  // table register access
  input  wire         tab_req,
  input  wire         tab_we,
  input  wire [8:0]   tab_addr,
  input  wire [31:0]  tab_wdata,
  output wire         tab_done,
  output wire [31:0]  tab_rdata,

  // configuration
  input  wire [23:0]  ambient,
  input  wire [15:0]  c_self0,
  input  wire [15:0]  c_nbr0,
  input  wire [15:0]  c_heat0,
  input  wire [15:0]  c_res0,
  input  wire [31:0]  k0,
  input  wire [15:0]  c_self1,
  input  wire [15:0]  c_nbr1,
  input  wire [15:0]  c_heat1,
  input  wire [15:0]  c_res1,
  input  wire [31:0]  k1,
  input  wire [15:0]  curve_base,
  input  wire [7:0]   droop,
  input  wire [215:0] knots,
  input  wire [5:0]   sensor_zone,
  input  wire [31:0]  residual,
  input  wire [15:0]  trip_limit,
  input  wire [1:0]   trip,
  output wire [1:0]   trip_event,

  // sensor residuals
  output wire [31:0]  sensor_mean,
  output wire [1:0]   step_done,

  // fire outputs
  output wire [255:0] fire_data,
  output wire [7:0]   fire_addr,
  output wire [15:0]  fire_line,

  // memory BIST
  input  wire         bist_en_sp,
  input  wire         bist_en_a,
  input  wire         bist_en_b,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [8:0]   bist_addr,
  input  wire         bist_data,
  input  wire         bist_cmp,
  input  wire         bist_exp,
  input  wire         bist_clear,
  output wire [1:0]   fail_line,
  output wire         fail_table,
  output wire [1:0]   fail_bank_a,
  output wire [1:0]   fail_bank_b
);

  // root clock gates
  wire [1:0] map_clk;
  wire [1:0] width_clk;
  wire [1:0] fire_clk;
  wire       table_clk;
  wire [1:0] bank_clk;

  clock_gate u_cg_map0 (
    .clk(clk),
    .en(en_map[0]),
    .test_en(scan_en),
    .gclk(map_clk[0])
  );

  clock_gate u_cg_map1 (
    .clk(clk),
    .en(en_map[1]),
    .test_en(scan_en),
    .gclk(map_clk[1])
  );

  clock_gate u_cg_width0 (
    .clk(clk),
    .en(en_width[0]),
    .test_en(scan_en),
    .gclk(width_clk[0])
  );

  clock_gate u_cg_width1 (
    .clk(clk),
    .en(en_width[1]),
    .test_en(scan_en),
    .gclk(width_clk[1])
  );

  clock_gate u_cg_fire0 (
    .clk(clk),
    .en(en_fire[0]),
    .test_en(scan_en),
    .gclk(fire_clk[0])
  );

  clock_gate u_cg_fire1 (
    .clk(clk),
    .en(en_fire[1]),
    .test_en(scan_en),
    .gclk(fire_clk[1])
  );

  clock_gate u_cg_table (
    .clk(clk),
    .en(en_table),
    .test_en(scan_en),
    .gclk(table_clk)
  );

  // line buffers
  wire [31:0] line_rdata0;
  wire [31:0] line_rdata1;

  line_buffer u_lb0 (
    .clk(map_clk[0]),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .slot_cycle(slot_cycle),
    .map_die(map_die[0]),
    .read_slot(read_slot[2:0]),
    .rdata(line_rdata0),
    .wr_valid(wr_valid & wr_die[0]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bist_en(bist_en_sp),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail(fail_line[0])
  );

  line_buffer u_lb1 (
    .clk(map_clk[1]),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .slot_cycle(slot_cycle),
    .map_die(map_die[1]),
    .read_slot(read_slot[5:3]),
    .rdata(line_rdata1),
    .wr_valid(wr_valid & wr_die[1]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bist_en(bist_en_sp),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail(fail_line[1])
  );

  // address-primitive table
  wire [31:0] table_rdata;

  prim_table u_table (
    .clk(table_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .slot_cycle(slot_cycle),
    .phase(phase),
    .map_die(map_die),
    .rdata(table_rdata),
    .tab_req(tab_req),
    .tab_we(tab_we),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done),
    .tab_rdata(tab_rdata),
    .bist_en(bist_en_sp),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail(fail_table)
  );

  // fire words
  wire [127:0] fire_word0;
  wire [127:0] fire_word1;
  wire [127:0] half0;
  wire [127:0] half1;
  wire [7:0]   count_next0;
  wire [7:0]   count_next1;

  fire_build #(
    .LANES(LANES),
    .LATE(0)
  ) u_build0 (
    .map_clk(map_clk[0]),
    .fire_clk(fire_clk[0]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .phase(phase),
    .map_die(map_die[0]),
    .map_live(map_live[0]),
    .line_rdata(line_rdata0),
    .table_rdata(table_rdata),
    .count_next(count_next0),
    .fire_word(fire_word0),
    .half(half0),
    .fire_addr(fire_addr[3:0])
  );

  fire_build #(
    .LANES(LANES),
    .LATE(1)
  ) u_build1 (
    .map_clk(map_clk[1]),
    .fire_clk(fire_clk[1]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .phase(phase),
    .map_die(map_die[1]),
    .map_live(map_live[1]),
    .line_rdata(line_rdata1),
    .table_rdata(table_rdata),
    .count_next(count_next1),
    .fire_word(fire_word1),
    .half(half1),
    .fire_addr(fire_addr[7:4])
  );

  assign fire_data = {fire_word1, fire_word0};

  // fire lines
  wire [215:0] widths0;
  wire [215:0] widths1;
  wire [215:0] w_next0;
  wire [215:0] w_next1;
  wire [1:0]   silent;

  fire_pulse #(
    .LANES(LANES)
  ) u_pulse0 (
    .clk(fire_clk[0]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .map_live(map_live[0]),
    .w_next(w_next0),
    .fire_word(fire_word0),
    .trip(trip[0]),
    .widths(widths0),
    .fire_line(fire_line[7:0]),
    .silent(silent[0])
  );

  fire_pulse #(
    .LANES(LANES)
  ) u_pulse1 (
    .clk(fire_clk[1]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .map_live(map_live[1]),
    .w_next(w_next1),
    .fire_word(fire_word1),
    .trip(trip[1]),
    .widths(widths1),
    .fire_line(fire_line[15:8]),
    .silent(silent[1])
  );

  // node drops and zone heat
  wire [255:0] drop0;
  wire [255:0] drop1;
  wire [63:0]  heat_width0;
  wire [63:0]  heat_width1;

  fire_count u_count0 (
    .fire_word(fire_word0),
    .half(half0),
    .widths(widths0),
    .drop(drop0),
    .heat_width(heat_width0)
  );

  fire_count u_count1 (
    .fire_word(fire_word1),
    .half(half1),
    .widths(widths1),
    .drop(drop1),
    .heat_width(heat_width1)
  );

  // thermal banks and lanes
  wire [1:0]  a_me;
  wire [15:0] a_addr;
  wire [63:0] a_rdata;
  wire [1:0]  b_me;
  wire [15:0] b_addr;
  wire [63:0] b_wdata;
  wire [1:0]  node_valid;
  wire [15:0] node_index;
  wire [31:0] node_t16;

  generate
    if (LANES == 8) begin : g_two_lanes
      clock_gate u_cg_lane0 (
        .clk(clk),
        .en(en_lane[0]),
        .test_en(scan_en),
        .gclk(bank_clk[0])
      );

      clock_gate u_cg_lane1 (
        .clk(clk),
        .en(en_lane[1]),
        .test_en(scan_en),
        .gclk(bank_clk[1])
      );

      thermal_lane #(
        .LANES(LANES),
        .DIES(1)
      ) u_lane0 (
        .clk(bank_clk[0]),
        .rst_n(rst_n),
        .slot_cycle(slot_cycle),
        .print_step(print_step[0]),
        .idle_step(idle_step[0]),
        .init_slot(init_slot),
        .ambient(ambient),
        .c_self0(c_self0),
        .c_nbr0(c_nbr0),
        .c_heat0(c_heat0),
        .c_res0(c_res0),
        .k0(k0),
        .c_self1(c_self1),
        .c_nbr1(c_nbr1),
        .c_heat1(c_heat1),
        .c_res1(c_res1),
        .k1(k1),
        .residual(residual[15:0]),
        .drop(drop0),
        .heat_width(heat_width0),
        .silent(silent[0]),
        .a_me(a_me[0]),
        .a_addr(a_addr[7:0]),
        .a_rdata(a_rdata[31:0]),
        .b_me(b_me[0]),
        .b_addr(b_addr[7:0]),
        .b_wdata(b_wdata[31:0]),
        .node_valid(node_valid[0]),
        .node_index(node_index[7:0]),
        .node_t16(node_t16[15:0])
      );

      thermal_lane #(
        .LANES(LANES),
        .DIES(1)
      ) u_lane1 (
        .clk(bank_clk[1]),
        .rst_n(rst_n),
        .slot_cycle(slot_cycle),
        .print_step(print_step[1]),
        .idle_step(idle_step[1]),
        .init_slot(init_slot),
        .ambient(ambient),
        .c_self0(c_self0),
        .c_nbr0(c_nbr0),
        .c_heat0(c_heat0),
        .c_res0(c_res0),
        .k0(k0),
        .c_self1(c_self1),
        .c_nbr1(c_nbr1),
        .c_heat1(c_heat1),
        .c_res1(c_res1),
        .k1(k1),
        .residual(residual[31:16]),
        .drop(drop1),
        .heat_width(heat_width1),
        .silent(silent[1]),
        .a_me(a_me[1]),
        .a_addr(a_addr[15:8]),
        .a_rdata(a_rdata[63:32]),
        .b_me(b_me[1]),
        .b_addr(b_addr[15:8]),
        .b_wdata(b_wdata[63:32]),
        .node_valid(node_valid[1]),
        .node_index(node_index[15:8]),
        .node_t16(node_t16[31:16])
      );
    end else begin : g_one_lane
      clock_gate u_cg_lane0 (
        .clk(clk),
        .en(en_lane[0]),
        .test_en(scan_en),
        .gclk(bank_clk[0])
      );

      assign bank_clk[1] = bank_clk[0];

      thermal_lane #(
        .LANES(LANES),
        .DIES(2)
      ) u_lane0 (
        .clk(bank_clk[0]),
        .rst_n(rst_n),
        .slot_cycle(slot_cycle),
        .print_step(print_step),
        .idle_step(idle_step),
        .init_slot(init_slot),
        .ambient(ambient),
        .c_self0(c_self0),
        .c_nbr0(c_nbr0),
        .c_heat0(c_heat0),
        .c_res0(c_res0),
        .k0(k0),
        .c_self1(c_self1),
        .c_nbr1(c_nbr1),
        .c_heat1(c_heat1),
        .c_res1(c_res1),
        .k1(k1),
        .residual(residual),
        .drop({drop1, drop0}),
        .heat_width({heat_width1, heat_width0}),
        .silent(silent),
        .a_me(a_me),
        .a_addr(a_addr),
        .a_rdata(a_rdata),
        .b_me(b_me),
        .b_addr(b_addr),
        .b_wdata(b_wdata),
        .node_valid(node_valid),
        .node_index(node_index),
        .node_t16(node_t16)
      );
    end
  endgenerate

  sram_tp_256x32 u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .a_me(a_me[0]),
    .a_addr(a_addr[7:0]),
    .a_rdata(a_rdata[31:0]),
    .b_me(b_me[0]),
    .b_addr(b_addr[7:0]),
    .b_wdata(b_wdata[31:0]),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail_a(fail_bank_a[0]),
    .bist_fail_b(fail_bank_b[0])
  );

  sram_tp_256x32 u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .a_me(a_me[1]),
    .a_addr(a_addr[15:8]),
    .a_rdata(a_rdata[63:32]),
    .b_me(b_me[1]),
    .b_addr(b_addr[15:8]),
    .b_wdata(b_wdata[63:32]),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail_a(fail_bank_a[1]),
    .bist_fail_b(fail_bank_b[1])
  );

  // pulse widths
  pulse_width #(
    .LANES(LANES)
  ) u_width0 (
    .clk(width_clk[0]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .print_step(print_step[0]),
    .idle_step(idle_step[0]),
    .node_valid(node_valid[0]),
    .node_index(node_index[7:0]),
    .node_t16(node_t16[15:0]),
    .count_next(count_next0),
    .curve_base(curve_base),
    .droop(droop),
    .knots(knots),
    .sensor_zone(sensor_zone[2:0]),
    .trip_limit(trip_limit),
    .w_next(w_next0),
    .sensor_mean(sensor_mean[15:0]),
    .step_done(step_done[0]),
    .trip_event(trip_event[0])
  );

  pulse_width #(
    .LANES(LANES)
  ) u_width1 (
    .clk(width_clk[1]),
    .rst_n(rst_n),
    .slot_cycle(slot_cycle),
    .print_step(print_step[1]),
    .idle_step(idle_step[1]),
    .node_valid(node_valid[1]),
    .node_index(node_index[15:8]),
    .node_t16(node_t16[31:16]),
    .count_next(count_next1),
    .curve_base(curve_base),
    .droop(droop),
    .knots(knots),
    .sensor_zone(sensor_zone[5:3]),
    .trip_limit(trip_limit),
    .w_next(w_next1),
    .sensor_mean(sensor_mean[31:16]),
    .step_done(step_done[1]),
    .trip_event(trip_event[1])
  );

endmodule
