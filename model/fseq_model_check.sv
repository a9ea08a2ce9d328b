`timescale 1ns / 1ps

module fseq_model_check;

  import fseq_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tlast = 1'b0;
  logic [1:0] tuser = '0;
  logic sns_valid = 1'b0;
  logic [15:0] sns_data = '0;
  logic [2:0] sns_die = '0;
  int failures = 0;

  always #4 clk = ~clk;

  fseq_model model (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(tdata),
    .s_axis_tvalid(tvalid),
    .s_axis_tlast(tlast),
    .s_axis_tuser(tuser),
    .sns_valid(sns_valid),
    .sns_data(sns_data),
    .sns_die(sns_die)
  );

  task automatic expect_value(input string what, input longint seen, input longint wanted);
    if (seen !== wanted) begin
      failures++;
      $display("model check: %s is %0d, expected %0d", what, seen, wanted);
    end
  endtask

  task automatic wait_slot(input longint target_column, input int target_phase, input int target_cycle);
    while (!(model.column == target_column && model.phase == target_phase && model.cycle == target_cycle))
      @(negedge clk);
  endtask

  logic [8:0][7:0] falling;
  logic [8:0][7:0] rising;
  logic [26:0] zone_widths;
  int level_errors;

  initial begin
    // node steps, worked by hand
    expect_value("step at equilibrium",
                 node_step(24'h19_0000, 16'd6400, 16'd6400, 8'd0, 16'd0, -16'sd609, 16'sd500, 16'sd0, 16'sd0, 32'sd697600),
                 24'h19_0000);
    expect_value("step with heat",
                 node_step(24'h19_0000, 16'd6400, 16'd6400, 8'd100, 16'd0, -16'sd609, 16'sd500, 16'sd4000, 16'sd0, 32'sd697600),
                 1641525);
    expect_value("step cooling, floor of a negative step",
                 node_step(24'h1E_0000, 16'd7680, 16'd7680, 8'd0, 16'd0, -16'sd609, 16'sd500, 16'sd0, 16'sd0, 32'sd697600),
                 1964990);
    expect_value("step clamped at zero",
                 node_step(24'd100, 16'd0, 16'd0, 8'd0, 16'd0, -16'sd32768, 16'sd0, 16'sd0, 16'sd0, -32'sd100000),
                 0);
    expect_value("step clamped at full scale",
                 node_step(24'hFF_FF00, 16'hFFFF, 16'hFFFF, 8'd0, 16'd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 32'h7FFF_FFFF),
                 24'hFF_FFFF);
    expect_value("step with negative residual",
                 node_step(24'h19_0000, 16'd6400, 16'd6400, 8'd0, 16'hFF00, 16'sd0, 16'sd0, 16'sd0, 16'sd655, 32'sd0),
                 24'h19_0000 - 1310);
    expect_value("half a step rounds up",
                 node_step(24'd1000, 16'd0, 16'd0, 8'd0, 16'd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 32'sd64),
                 1001);
    expect_value("minus half a step rounds up",
                 node_step(24'd1000, 16'd0, 16'd0, 8'd0, 16'd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, -32'sd64),
                 1000);
    expect_value("neighbour average rounds down",
                 node_step(24'd0, 16'd6400, 16'd6401, 8'd0, 16'd0, 16'sd0, 16'sd128, 16'sd0, 16'sd0, 32'sd0),
                 6400);

    // curves
    falling = {8'd20, 8'd25, 8'd30, 8'd35, 8'd40, 8'd45, 8'd50, 8'd55, 8'd60};
    rising = {8'd255, 8'd250, 8'd240, 8'd230, 8'd220, 8'd210, 8'd205, 8'd200, 8'd10};
    expect_value("falling curve inside segment 0", curve(falling, 16'd6400, 16'd5120), 56);
    expect_value("curve below its base", curve(falling, 16'd5000, 16'd5120), 60);
    expect_value("curve above its range", curve(falling, 16'd40000, 16'd5120), 20);
    expect_value("rising curve inside segment 0", curve(rising, 16'd6400, 16'd5120), 128);
    expect_value("rising curve in segment 1", curve(rising, 16'd5120 + 16'd2048 + 16'd1024, 16'd5120), 202);

    // widths and their saturation
    zone_widths = widths(56, 30, 140, 8'd40, 128, 256);
    expect_value("pre", zone_widths[26:18], 56);
    expect_value("gap", zone_widths[17:9], 30);
    expect_value("fire with droop, saturated", zone_widths[8:0], 170);
    expect_value("drop heat", drop_heat(zone_widths), 226);
    zone_widths = widths(200, 100, 10, 8'd40, 128, 256);
    expect_value("gap saturated", zone_widths[17:9], 56);
    expect_value("fire squeezed out", zone_widths[8:0], 0);
    zone_widths = widths(40, 20, 100, 8'd200, 64, 256);
    expect_value("droop term, saturated", zone_widths[8:0], 196);
    expect_value("saturate16 high", saturate16(40000), 16'h7FFF);
    expect_value("saturate16 low", saturate16(-40000), 16'h8000);

    // fire line of pre 3, gap 2, fire 4
    level_errors = 0;
    for (int c = 0; c < 272; c++)
      if (line_level(1'b1, {9'd3, 9'd2, 9'd4}, c) != ((c >= 8 && c < 11) || (c >= 13 && c < 17)))
        level_errors++;
    for (int c = 0; c < 272; c++)
      if (line_level(1'b0, {9'd3, 9'd2, 9'd4}, c))
        level_errors++;
    expect_value("fire line cycles", level_errors, 0);

    // one page of one column on die 0, table entry k in phase k
    #50 rst_n = 1'b1;
    @(negedge clk);
    while (model.column != 0 || model.phase != 1)
      @(negedge clk);
    for (int w = 0; w < 512; w++) begin
      model.write_register(12'h800 + 12'(w), 32'h1111_1111 * 32'(w % 256 / 16));
      model.write_register(12'hA00 + 12'(w), 32'h1111_1111 * 32'(w % 256 / 16));
      model.write_register(12'hC00 + 12'(w), 32'h1111_1111 * 32'(w % 256 / 16));
      model.write_register(12'hE00 + 12'(w), 32'h1111_1111 * 32'(w % 256 / 16));
    end
    model.write_register(12'h020, 32'h0A0A_0A0A);
    model.write_register(12'h021, 32'h0A0A_0A0A);
    model.write_register(12'h022, 32'h0000_000A);
    model.write_register(12'h023, 32'h0505_0505);
    model.write_register(12'h024, 32'h0505_0505);
    model.write_register(12'h025, 32'h0000_0005);
    model.write_register(12'h026, 32'h1414_1414);
    model.write_register(12'h027, 32'h1414_1414);
    model.write_register(12'h028, 32'h0000_0014);
    model.write_register(12'h004, 32'h01);
    model.write_register(12'h001, 32'h1);
    expect_value("INIT pending", model.read_register(12'h002), 32'h1_0000);
    sns_valid = 1'b1;
    sns_data = 16'h1A00;
    sns_die = 3'd0;
    @(negedge clk);
    sns_valid = 1'b0;
    expect_value("sample register", model.read_register(12'h040), 32'h1_1A00);

    wait_slot(1, 0, 5);
    expect_value("no stream before INIT has completed", model.s_axis_tready, 0);
    wait_slot(1, 1, 0);
    expect_value("INIT done", model.read_register(12'h002), 32'h1);
    expect_value("stream opens after INIT", model.s_axis_tready, 1);
    for (int w = 0; w < 64; w++) begin
      tvalid = 1'b1;
      tdata = w == 2 ? 32'd1 << 19 : 32'd0;
      tuser = {1'b1, w == 0};
      tlast = w == 63;
      @(negedge clk);
      expect_value("word taken", model.rx_word, w == 63 ? 0 : w + 1);
    end
    tvalid = 1'b0;
    expect_value("last word closes the stream", model.s_axis_tready, 0);
    expect_value("column count", model.n_columns, 1);

    wait_slot(1, 15, 0);
    expect_value("prestart makes the page active", model.page_active, 1);
    expect_value("prestart fires nothing", model.fire_addr, 0);
    wait_slot(2, 0, 0);
    expect_value("residual of the prestart step", model.read_register(12'h048), 256);
    expect_value("phase 0 address", model.fire_addr, 0);
    expect_value("phase 0 fires nothing", model.fire_data[127:0], 0);
    wait_slot(2, 3, 0);
    expect_value("phase 3 address", model.fire_addr, 3);
    expect_value("phase 3 fires primitive 5", model.fire_data[127:0], 128'd1 << 5);
    expect_value("node heat of the drop", model.heat[0][10], 8'd30);
    expect_value("node beside it gets nothing", model.heat[0][11], 8'd0);
    for (int c = 0; c < 272; c++) begin
      expect_value($sformatf("fire line 0 in cycle %0d", c), model.fire_line[0], (c >= 8 && c < 18) || (c >= 23 && c < 43));
      expect_value("other fire lines", model.fire_line[63:1], 0);
      @(negedge clk);
    end
    wait_slot(2, 4, 0);
    expect_value("phase 4 fires nothing", model.fire_data[127:0], 0);
    wait_slot(2, 14, 100);
    expect_value("stream closed while the page prints", model.s_axis_tready, 0);
    wait_slot(2, 15, 0);
    expect_value("page ended", model.page_active, 0);
    expect_value("phase 15 of the last column still addressed", model.fire_addr, 15);
    expect_value("stream reopens at the page end", model.s_axis_tready, 1);
    wait_slot(3, 0, 0);
    expect_value("idle after the page", model.fire_addr, 0);
    expect_value("pages", model.pages_ended, 1);
    expect_value("model faults", model.model_errors, 0);

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL (%0d)", failures);
    $finish;
  end

endmodule
