module fseq #(
  parameter LANES = 8
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          reg_clk,
  input  wire          reg_rst_n,

  // image stream
  input  wire [31:0]   s_axis_tdata,
  input  wire          s_axis_tvalid,
  output wire          s_axis_tready,
  input  wire          s_axis_tlast,
  input  wire [1:0]    s_axis_tuser,

  // register port
  input  wire          reg_req,
  input  wire          reg_we,
  input  wire [11:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,

  // fire outputs
  output wire [1023:0] fire_data,
  output wire [31:0]   fire_addr,
  output wire [63:0]   fire_line,

  // sensor stream
  input  wire          sns_valid,
  output wire          sns_ready,
  input  wire [15:0]   sns_data,
  input  wire [2:0]    sns_die,

  // test
  input  wire          scan_en,
  input  wire          scan_mode,
  input  wire [31:0]   scan_in,
  output wire [31:0]   scan_out
);

  // Chains are stitched in the layout, so their outputs are tied off here.
  assign scan_out = 32'd0;

  // resets
  wire core_rst_n;
  wire reg_rst_int_n;

  clk_rst u_clk_rst (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .reg_rst_int_n(reg_rst_int_n)
  );

  // register port and file
  wire        acc_valid;
  wire        acc_we;
  wire [11:0] acc_addr;
  wire [31:0] acc_wdata;
  wire        acc_done;
  wire [31:0] acc_rdata;
  wire [15:0] acc_rdata_trip;

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_int_n(reg_rst_int_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_rdata_trip(acc_rdata_trip)
  );

  wire         cmd_init;
  wire         cmd_bist;
  wire         cmd_refused;
  wire         init_done;
  wire         init_pending;
  wire         page_active;
  wire         framing;
  wire [7:0]   underrun;
  wire         bist_busy;
  wire         bist_done;
  wire [27:0]  bist_result;
  wire [127:0] sample;
  wire [7:0]   sample_valid;
  wire [127:0] residual;
  wire [7:0]   die_mask;
  wire [23:0]  stagger;
  wire [23:0]  sensor_zone;
  wire [23:0]  ambient;
  wire [15:0]  curve_base;
  wire [7:0]   droop;
  wire [15:0]  c_self0;
  wire [15:0]  c_nbr0;
  wire [15:0]  c_heat0;
  wire [15:0]  c_res0;
  wire [31:0]  k0;
  wire [15:0]  c_self1;
  wire [15:0]  c_nbr1;
  wire [15:0]  c_heat1;
  wire [15:0]  c_res1;
  wire [31:0]  k1;
  wire [215:0] knots;
  wire [15:0]  trip_limit;
  wire [7:0]   trip;
  wire [7:0]   trip_event;
  wire [3:0]   tab_req;
  wire         tab_we;
  wire [8:0]   tab_addr;
  wire [31:0]  tab_wdata;
  wire [3:0]   tab_done;
  wire [127:0] tab_rdata;

  reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_rdata_trip(acc_rdata_trip),
    .cmd_init(cmd_init),
    .cmd_bist(cmd_bist),
    .cmd_refused(cmd_refused),
    .init_done(init_done),
    .init_pending(init_pending),
    .page_active(page_active),
    .framing_error(framing),
    .underrun(underrun),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .sample(sample),
    .sample_exists(sample_valid),
    .residual(residual),
    .trip_event(trip_event),
    .die_mask(die_mask),
    .stagger(stagger),
    .sensor_zone(sensor_zone),
    .ambient(ambient),
    .curve_base(curve_base),
    .droop(droop),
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
    .knots(knots),
    .trip_limit(trip_limit),
    .trip(trip),
    .tab_req(tab_req),
    .tab_we(tab_we),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done),
    .tab_rdata(tab_rdata)
  );

  // phase sequencer
  wire         recv_open;
  wire         recv_done;
  wire         stream_accept;
  wire [7:0]   page_mask;
  wire [23:0]  page_stagger;
  wire [7:0]   avail_pos;
  wire         tready_next;
  wire         tready_now;
  wire         write_pending;
  wire [7:0]   write_die;
  wire         dp_end;
  wire [7:0]   dp_advance;
  wire         stream_allowed_next;
  wire         bist_start;
  wire [9:0]   slot_cycle;
  wire [3:0]   phase;
  wire [7:0]   print_step;
  wire [7:0]   idle_step;
  wire         init_slot;
  wire [7:0]   map_live;
  wire [7:0]   map_die;
  wire [23:0]  read_slot;
  wire [7:0]   started;
  wire [7:0]   en_map;
  wire [LANES-1:0] en_lane;
  wire [7:0]   en_width;
  wire [7:0]   en_fire;
  wire [3:0]   en_table;
  wire         en_stream;
  wire         en_bist;

  phase_seq #(
    .LANES(LANES)
  ) u_phase_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_init(cmd_init),
    .cmd_bist(cmd_bist),
    .cmd_refused(cmd_refused),
    .bist_start(bist_start),
    .bist_finish(bist_done),
    .recv_open(recv_open),
    .recv_done(recv_done),
    .stream_accept(stream_accept),
    .page_mask(page_mask),
    .page_stagger(page_stagger),
    .avail_pos(avail_pos),
    .tready_next(tready_next),
    .tready_now(tready_now),
    .write_pending(write_pending),
    .write_die(write_die),
    .dp_end(dp_end),
    .dp_advance(dp_advance),
    .stream_allowed_next(stream_allowed_next),
    .slot_cycle(slot_cycle),
    .phase(phase),
    .print_step(print_step),
    .idle_step(idle_step),
    .init_slot(init_slot),
    .map_live(map_live),
    .map_die(map_die),
    .read_slot(read_slot),
    .started(started),
    .page_active(page_active),
    .bist_busy(bist_busy),
    .init_done(init_done),
    .init_pending(init_pending),
    .underrun(underrun),
    .table_request(tab_req),
    .en_map(en_map),
    .en_lane(en_lane),
    .en_width(en_width),
    .en_fire(en_fire),
    .en_table(en_table),
    .en_stream(en_stream),
    .en_bist(en_bist)
  );

  // image stream
  wire        stream_clk;
  wire        wr_valid;
  wire [7:0]  wr_die;
  wire [8:0]  wr_addr;
  wire [31:0] wr_data;

  clock_gate u_cg_stream (
    .clk(clk),
    .en(en_stream),
    .test_en(scan_en),
    .gclk(stream_clk)
  );

  stream_in u_stream_in (
    .clk(clk),
    .gclk(stream_clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .die_mask(die_mask),
    .die_stagger(stagger),
    .slot_cycle(slot_cycle),
    .page_active(page_active),
    .dp_end(dp_end),
    .dp_advance(dp_advance),
    .started(started),
    .stream_allowed_next(stream_allowed_next),
    .recv_open(recv_open),
    .recv_done(recv_done),
    .stream_accept(stream_accept),
    .page_mask(page_mask),
    .page_stagger(page_stagger),
    .avail_pos(avail_pos),
    .tready_next(tready_next),
    .tready_now(tready_now),
    .write_pending(write_pending),
    .write_die(write_die),
    .wr_valid(wr_valid),
    .wr_die(wr_die),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .framing(framing)
  );

  // memory BIST
  wire        bist_clk;
  wire        bist_en_sp;
  wire        bist_en_a;
  wire        bist_en_b;
  wire        bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [8:0]  bist_addr;
  wire        bist_data;
  wire        bist_cmp;
  wire        bist_exp;
  wire        bist_clear;
  wire [7:0]  fail_line;
  wire [3:0]  fail_table;
  wire [7:0]  fail_bank_a;
  wire [7:0]  fail_bank_b;

  clock_gate u_cg_bist (
    .clk(clk),
    .en(en_bist),
    .test_en(scan_en),
    .gclk(bist_clk)
  );

  mbist u_mbist (
    .clk(bist_clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .busy(),
    .done(bist_done),
    .result(bist_result),
    .fail({fail_bank_b, fail_bank_a, fail_table, fail_line}),
    .bist_en_sp(bist_en_sp),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear)
  );

  // sensor residuals
  wire [127:0] sensor_mean;
  wire [7:0]   step_done;

  sensor_in u_sensor_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .sns_valid(sns_valid),
    .sns_ready(sns_ready),
    .sns_data(sns_data),
    .sns_die(sns_die),
    .sensor_mean(sensor_mean),
    .step_done(step_done),
    .residual(residual),
    .sample(sample),
    .sample_valid(sample_valid)
  );

  // die pairs
  genvar j;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_pair
      die_pair #(
        .LANES(LANES),
        .PAIR(j)
      ) u_pair (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .slot_cycle(slot_cycle),
        .phase(phase),
        .print_step(print_step[2*j +: 2]),
        .idle_step(idle_step[2*j +: 2]),
        .init_slot(init_slot),
        .map_die(map_die[2*j +: 2]),
        .map_live(map_live[2*j +: 2]),
        .read_slot(read_slot[6*j +: 6]),
        .en_map(en_map[2*j +: 2]),
        .en_lane(en_lane[(LANES/4)*j +: LANES/4]),
        .en_width(en_width[2*j +: 2]),
        .en_fire(en_fire[2*j +: 2]),
        .en_table(en_table[j]),
        .wr_valid(wr_valid),
        .wr_die(wr_die[2*j +: 2]),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .tab_req(tab_req[j]),
        .tab_we(tab_we),
        .tab_addr(tab_addr),
        .tab_wdata(tab_wdata),
        .tab_done(tab_done[j]),
        .tab_rdata(tab_rdata[32*j +: 32]),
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
        .curve_base(curve_base),
        .droop(droop),
        .knots(knots),
        .sensor_zone(sensor_zone[6*j +: 6]),
        .residual(residual[32*j +: 32]),
        .trip_limit(trip_limit),
        .trip(trip[2*j +: 2]),
        .trip_event(trip_event[2*j +: 2]),
        .sensor_mean(sensor_mean[32*j +: 32]),
        .step_done(step_done[2*j +: 2]),
        .fire_data(fire_data[256*j +: 256]),
        .fire_addr(fire_addr[8*j +: 8]),
        .fire_line(fire_line[16*j +: 16]),
        .bist_en_sp(bist_en_sp),
        .bist_en_a(bist_en_a),
        .bist_en_b(bist_en_b),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_exp(bist_exp),
        .bist_clear(bist_clear),
        .fail_line(fail_line[2*j +: 2]),
        .fail_table(fail_table[j]),
        .fail_bank_a(fail_bank_a[2*j +: 2]),
        .fail_bank_b(fail_bank_b[2*j +: 2])
      );
    end
  endgenerate

endmodule
