`timescale 1ns / 1ps

package fseq_model_pkg;

  localparam int DIES = 8;
  localparam int NODES = 256;
  localparam int ZONES = 8;
  localparam int PRIMITIVES = 128;
  localparam int PHASES = 16;
  localparam int LEAD = 8;
  localparam int TAIL = 8;

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed32(input logic [31:0] value);
    return longint'($signed(value));
  endfunction

  // one node of a step, with exact products and sum
  function automatic logic [23:0] node_step(
      input logic [23:0] temperature,
      input logic [15:0] left,
      input logic [15:0] right,
      input logic [7:0] heat,
      input logic [15:0] residual,
      input logic [15:0] c_self,
      input logic [15:0] c_nbr,
      input logic [15:0] c_heat,
      input logic [15:0] c_res,
      input logic [31:0] k_const);
    longint average;
    longint acc;
    longint delta;
    longint result;
    average = (longint'(left) + longint'(right)) >>> 1;
    acc = signed16(c_self) * longint'(temperature[23:8])
        + signed16(c_nbr) * average
        + signed16(c_heat) * longint'(heat)
        + signed16(c_res) * signed16(residual)
        + signed32(k_const);
    delta = (acc + 64) >>> 7;
    result = longint'(temperature) + delta;
    if (result < 0)
      result = 0;
    if (result > 64'h00FF_FFFF)
      result = 64'h00FF_FFFF;
    return result[23:0];
  endfunction

  // piecewise-linear curve over nine knots
  function automatic int curve(input logic [8:0][7:0] knots, input logic [15:0] mean, input logic [15:0] base);
    int u;
    int index;
    int fraction;
    int low;
    int high;
    u = int'(mean) - int'(base);
    if (u < 0)
      u = 0;
    if (u > 16383)
      u = 16383;
    index = u >> 11;
    fraction = (u >> 3) % 256;
    low = int'(knots[index]);
    high = int'(knots[index + 1]);
    return low + (((high - low) * fraction) >>> 8);
  endfunction

  // widths {pre, gap, fire}, nine bits each
  function automatic logic [26:0] widths(input int pre_curve, input int gap_curve, input int fire_curve,
                                         input logic [7:0] droop, input int count, input int budget);
    int droop_term;
    int pre;
    int gap;
    int fire;
    droop_term = (int'(droop) * count) >> 7;
    pre = pre_curve < budget ? pre_curve : budget;
    gap = gap_curve < budget - pre ? gap_curve : budget - pre;
    fire = fire_curve + droop_term;
    if (fire > budget - pre - gap)
      fire = budget - pre - gap;
    return {pre[8:0], gap[8:0], fire[8:0]};
  endfunction

  function automatic logic [7:0] drop_heat(input logic [26:0] zone_widths);
    int sum;
    sum = int'(zone_widths[26:18]) + int'(zone_widths[8:0]);
    return sum > 255 ? 8'd255 : sum[7:0];
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // fire line level in cycle c of a slot
  function automatic logic line_level(input logic any_fire, input logic [26:0] zone_widths, input int c);
    int pre;
    int gap;
    int fire;
    pre = int'(zone_widths[26:18]);
    gap = int'(zone_widths[17:9]);
    fire = int'(zone_widths[8:0]);
    if (!any_fire)
      return 1'b0;
    if (c >= LEAD && c < LEAD + pre)
      return 1'b1;
    if (c >= LEAD + pre + gap && c < LEAD + pre + gap + fire)
      return 1'b1;
    return 1'b0;
  endfunction

endpackage
