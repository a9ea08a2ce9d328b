module control_x_monitor (
  input wire clk,
  input wire reg_clk,
  input wire rst_n,
  input wire reg_rst_n,
  input wire scan_en,
  input wire s_axis_tready,
  input wire reg_ack,
  input wire sns_ready,
  input wire [63:0] fire_line,
  input wire [31:0] fire_addr,
  input wire [1023:0] fire_data,
  input wire [31:0] scan_out
);

  bit core_reset_seen = 0;
  bit port_reset_seen = 0;
  bit checking = 0;
  longint samples = 0;
  longint unknown = 0;
  longint unknown_by_output [string];
  logic [31:0] scan_out_unknown = '0;
  logic [31:0] scan_out_last = '0;

  always @(rst_n or reg_rst_n) begin
    if (rst_n === 1'b0)
      core_reset_seen = 1;
    if (reg_rst_n === 1'b0)
      port_reset_seen = 1;
    if (core_reset_seen && port_reset_seen && rst_n === 1'b1 && reg_rst_n === 1'b1 && !checking) begin
      checking = 1;
      $display("%0.1f ns: control outputs checked for x and z from here on", $realtime);
    end
  end

  task automatic note(inout string names, input string output_name, input bit is_unknown, input string value);
    if (!is_unknown)
      return;
    names = {names, " ", output_name, value == "" ? "" : {"=", value}};
    if (unknown_by_output.exists(output_name))
      unknown_by_output[output_name]++;
    else
      unknown_by_output[output_name] = 1;
  endtask

  task automatic sample(input string clock);
    string names;
    names = "";
    note(names, "s_axis_tready", $isunknown(s_axis_tready), "");
    note(names, "reg_ack", $isunknown(reg_ack), "");
    note(names, "sns_ready", $isunknown(sns_ready), "");
    note(names, "fire_line", $isunknown(fire_line), $sformatf("%h", fire_line));
    note(names, "fire_addr", $isunknown(fire_addr), $sformatf("%h", fire_addr));
    note(names, "fire_data", $isunknown(fire_data), "");
    note(names, "scan_en", $isunknown(scan_en), "");
    // scan_out is a test output: a chain may end on a data register with no
    // reset, so its bits are recorded and printed but do not fail the check
    if (scan_en === 1'b0) begin
      for (int b = 0; b < 32; b++)
        scan_out_last[b] = $isunknown(scan_out[b]);
      scan_out_unknown |= scan_out_last;
    end
    samples++;
    if (names != "") begin
      unknown++;
      if (unknown <= 20)
        $display("%0.1f ns, %s falling edge: unknown%s", $realtime, clock, names);
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge reg_clk)
    if (checking)
      sample("reg_clk");

  final begin
    $display("control outputs: %0d samples after reset, %0d with an unknown bit", samples, unknown);
    foreach (unknown_by_output[name])
      $display("  %s unknown in %0d samples", name, unknown_by_output[name]);
    if (scan_out_unknown != 0)
      $display("  scan_out bits ever unknown %h, still unknown at the end %h", scan_out_unknown, scan_out_last);
    if (checking && samples > 0 && unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
  end

endmodule

bind fseq control_x_monitor u_control_x_monitor (.*);
