`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam real PERIOD = 40.0;
  localparam int CHECKED_BITS = 256;
  localparam int LEADING_SHIFTS = 8;

  // scan enable timing that the multicycle of the functional constraints takes
  localparam real ENABLE_SETTLE = 40.0;
  localparam real ENABLE_DELAY = 3.2;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int shifts;
  real enable_delay;

  // both clocks on their own pins, pulsed together
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;

  task automatic clock_pulse(input real low_ns);
    #(low_ns);
    clk = 1'b1;
    reg_clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // The clock stays low for the settling time before the edge that samples a
  // new scan_en, which changes enable_delay after the edge before it.
  task automatic pulse_and_change(input real low_ns, input logic value);
    #(low_ns);
    clk = 1'b1;
    reg_clk = 1'b1;
    fork
      #(enable_delay) scan_en = value;
    join_none
    #(PERIOD / 2.0);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // scan enable protocol
  realtime enable_changed = 0.0;
  realtime last_edge = 0.0;
  logic enable_sampled = 1'b1;
  int enable_changes [2] = '{0, 0};
  int setup_violations = 0;
  int hold_violations = 0;

  always @(scan_en)
    enable_changed = $realtime;

  always @(posedge clk) begin
    if (scan_en !== enable_sampled)
      enable_changes[scan_en]++;
    enable_sampled <= scan_en;
    last_edge <= $realtime;
  end

  property scan_enable_setup;
    @(posedge clk) last_edge > 0.0 && $changed(scan_en) |-> $realtime - enable_changed >= ENABLE_SETTLE;
  endproperty

  property scan_enable_hold;
    @(posedge clk) last_edge > 0.0 && $changed(scan_en) |-> enable_changed - last_edge >= ENABLE_DELAY;
  endproperty

  assert property (scan_enable_setup)
  else begin
    setup_violations++;
    $error("scan_enable_setup: scan_en changed %0.1f ns before the edge at %0.1f ns that sampled it",
           $realtime - $sampled(enable_changed), $realtime);
  end

  assert property (scan_enable_hold)
  else begin
    hold_violations++;
    $error("scan_enable_hold: scan_en changed %0.1f ns after the edge at %0.1f ns",
           $sampled(enable_changed) - $sampled(last_edge), $sampled(last_edge));
  end

  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire s_axis_tready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [1023:0] fire_data;
  wire [31:0] fire_addr;
  wire [63:0] fire_line;
  wire sns_ready;

  fseq dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .fire_data(fire_data),
    .fire_addr(fire_addr),
    .fire_line(fire_line),
    .sns_valid(1'b0),
    .sns_ready(sns_ready),
    .sns_data(16'd0),
    .sns_die(3'd0),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one pseudo-random sequence a chain
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];

  function automatic bit next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  int errors = 0;
  int checked [CHAINS];
  logic expected;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]))
        inverted[c] = 0;
      if (length[c] > longest)
        longest = length[c];
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
      checked[c] = 0;
    end
    shifts = longest + CHECKED_BITS;
    if (!$value$plusargs("enable_delay_ns=%f", enable_delay))
      enable_delay = PERIOD / 2.0;

    // shifts, one capture edge with scan_en low, and back to shifting
    for (int k = 1; k < LEADING_SHIFTS; k++)
      clock_pulse(PERIOD / 2.0);
    pulse_and_change(PERIOD / 2.0, 1'b0);
    pulse_and_change(ENABLE_SETTLE, 1'b1);

    // The bit driven before shift k reaches the end of a chain of length L at
    // shift k + L and is seen at scan_out from the falling edge after it.
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c].push_back(next_bit(c));
      scan_in[c] = pattern[c][0];
    end
    for (int k = 1; k <= shifts; k++) begin
      clock_pulse(k == 1 ? ENABLE_SETTLE : PERIOD / 2.0);
      for (int c = 0; c < CHAINS; c++)
        if (k >= length[c]) begin
          expected = pattern[c][k - length[c]] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: shift %0d, scan_out is %b, expected %b", c, k, scan_out[c], expected);
          end
        end
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(next_bit(c));
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %0d bits checked at scan_out", c, length[c], checked[c]);
    $display("%0d shifts of %0d chains, %0d mismatches", shifts, CHAINS, errors);
    $display("scan_en: %0d falls and %0d rises sampled, %0d setup and %0d hold violations", enable_changes[0],
             enable_changes[1], setup_violations, hold_violations);
    if (enable_changes[0] == 0 || enable_changes[1] == 0)
      $display("scan_en did not fall and rise around a capture edge");
    if (errors == 0 && enable_changes[0] > 0 && enable_changes[1] > 0 && setup_violations == 0 && hold_violations == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
