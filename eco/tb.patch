--- a/tb/fseq_tb.sv
+++ b/tb/fseq_tb.sv
@@ -26,6 +26,8 @@
   localparam logic [11:0] AMBIENT = 12'h007;
   localparam logic [11:0] CURVE_BASE = 12'h008;
   localparam logic [11:0] DROOP = 12'h009;
+  localparam logic [11:0] TRIP_LIMIT = 12'h00A;
+  localparam logic [11:0] TRIP = 12'h00B;
   localparam logic [11:0] BIST_RESULT = 12'h030;
   localparam logic [11:0] SAMPLE = 12'h040;
   localparam logic [11:0] RESIDUAL = 12'h048;
@@ -127,11 +129,27 @@
 
   // clocks
   always #(clk_period / 2.0) clk = ~clk;
-  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
+
+  // A timed transfer lengthens one low phase of reg_clk, so that its request
+  // is sampled just after a chosen clk edge. The clocks are asynchronous, so
+  // the port must take any phase.
+  real reg_stretch_ns = 0.0;
+
+  always begin
+    #(REG_PERIOD / 2.0);
+    reg_clk = ~reg_clk;
+    if (!reg_clk && reg_stretch_ns > 0.0) begin
+      #(reg_stretch_ns);
+      reg_stretch_ns = 0.0;
+    end
+  end
 
   longint clk_count = 0;
-  always @(posedge clk)
+  realtime clk_edge_time = 0;
+  always @(posedge clk) begin
     clk_count++;
+    clk_edge_time = $realtime;
+  end
 
   // pseudo-random numbers, the same in every simulator
   int unsigned random_state = 32'h2545_F491;
@@ -277,6 +295,7 @@
   bit window_receiving;
   bit window_open_offer;
   bit window_stepping;
+  longint window_trip_events;
 
   task automatic note_window();
     logic [31:0] value;
@@ -325,6 +344,7 @@
   } access_t;
 
   access_t access_queue [$];
+  realtime port_quiet_from = 0;
   realtime transfer_ns;
   event access_posted;
   event access_finished;
@@ -374,12 +394,12 @@
   endtask
 
   function automatic bit coefficient_address(input logic [11:0] address);
-    return (address >= SENSOR_ZONE && address <= DROOP) || (address >= 12'h010 && address <= 12'h028);
+    return (address >= SENSOR_ZONE && address <= TRIP_LIMIT) || (address >= 12'h010 && address <= 12'h028);
   endfunction
 
   // A write takes effect in the model when its acknowledge is seen, so the
   // bench places each one where the core's own edge cannot matter.
-  task automatic check_write_window(input logic [11:0] address);
+  task automatic check_write_window(input logic [11:0] address, input logic [31:0] data);
     bit quiet;
     int read_phase;
     quiet = window_first_column == window_last_column && (window_phases & 16'h8001) == 0;
@@ -387,6 +407,9 @@
       fail($sformatf("bench schedule: write of %h outside phases 1 to 14 of one column", address));
     if (coefficient_address(address) && window_stepping && !(quiet && !window_page_active))
       fail($sformatf("bench schedule: write of %h during a step", address));
+    if (address == TRIP && (model.trip_events != window_trip_events
+                            || ((model.trip & data[7:0]) != 0 && $countones(window_phases) > 1)))
+      fail("bench schedule: write of TRIP near a trip event or across a slot boundary");
     if ((address == DIE_MASK || address == STAGGER) && window_open_offer)
       fail("bench schedule: page configuration written while a first word was offered");
     if (address >= TABLE) begin
@@ -434,6 +457,7 @@
       window_receiving = 0;
       window_open_offer = 0;
       window_stepping = 0;
+      window_trip_events = model.trip_events;
       note_window();
       window_open = 1;
       reg_we = write;
@@ -475,7 +499,7 @@
         if (!access_acked)
           fail($sformatf("write of %h not acknowledged", item.address));
         else begin
-          check_write_window(item.address);
+          check_write_window(item.address, item.data);
           model.write_register(item.address, item.data);
         end
       end else if (item.kind == ACCESS_READ) begin
@@ -497,6 +521,7 @@
       while (reg_ack && reg_rst_n && $realtime - start < item.timeout_ns)
         @(negedge reg_clk);
       accesses_done++;
+      port_quiet_from = $realtime;
       -> access_finished;
     end
   end
@@ -1644,6 +1669,653 @@
     wait_pages_ended(1);
   endtask
 
+
+  // thermal trip
+
+  // Edges from the clk edge just before the reg_clk edge that samples a
+  // request to the edge at which the core performs it, measured by
+  // calibrate_port for reads and writes.
+  int port_latency [2];
+  bit port_calibrated = 0;
+  int trip_hot_zone [8];
+  logic [7:0] trip_zones_heated [8];
+  logic [31:0] timed_model_value;
+
+  function automatic longint current_slot();
+    return model.column * 16 + longint'(model.phase);
+  endfunction
+
+  // clk_count of the edge that begins cycle c of slot s
+  function automatic longint slot_edge(input longint s, input int c);
+    return clk_count + (s - current_slot()) * SLOT + longint'(c - model.cycle);
+  endfunction
+
+  // the cycle that begins at the edge setting TRIP[d] for zone z
+  function automatic int trip_set_cycle(input int d, input int z);
+    return 32 * z + 38 + 3 + (LANES == 4 && d % 2 == 1 ? 256 : 0);
+  endfunction
+
+  task automatic wait_slot_cycle(input longint s, input int c);
+    while (current_slot() < s || (current_slot() == s && model.cycle < c))
+      @(negedge clk);
+  endtask
+
+  // raise a request so that reg_clk samples it 3 ns after clk edge n
+  task automatic request_after_edge(input longint n, input bit write, input logic [11:0] address,
+                                    input logic [31:0] data, input bit schedule, output logic [31:0] rdata,
+                                    output bit acked);
+    realtime sample_time;
+    realtime stretch;
+    forever begin
+      @(posedge reg_clk);
+      sample_time = clk_edge_time + real'(n - clk_count) * clk_period + 3.0;
+      stretch = sample_time - $realtime - REG_PERIOD;
+      if (stretch < 0.0 || $realtime - port_quiet_from < 100.0) begin
+        if (clk_count + 2 >= n) begin
+          fail($sformatf("bench schedule: timed transfer of %h after edge %0d could not be placed", address, n));
+          acked = 0;
+          return;
+        end
+      end else if (stretch < REG_PERIOD)
+        break;
+    end
+    reg_stretch_ns = stretch;
+    if (schedule && write)
+      model.schedule_write(address, data, int'(n + port_latency[write] - clk_count));
+    reg_transfer(write, address, data, rdata, acked);
+  endtask
+
+  // A write to a read-only register returns its value before the edge that
+  // performs it, as a read does, so a sample taken at a known edge shows
+  // that edge for both.
+  task automatic calibrate_port();
+    logic [31:0] rdata;
+    bit acked;
+    longint n;
+    logic [15:0] old_sample;
+    logic [15:0] new_sample;
+    int first_old;
+    string kind;
+    for (int write = 0; write < 2; write++) begin
+      kind = write ? "write" : "read";
+      first_old = -1;
+      for (int j = 1; j <= 16; j++) begin
+        wait_cycles(20);
+        n = clk_count + 20;
+        old_sample = model.sample[7];
+        new_sample = old_sample ^ 16'h5A5A ^ 16'(j);
+        fork
+          request_after_edge(n, write, SAMPLE + 12'd7, 32'h0, 0, rdata, acked);
+          begin
+            do
+              @(negedge clk);
+            while (clk_count != n + j - 1);
+            sns_valid = 1'b1;
+            sns_die = 3'd7;
+            sns_data = new_sample;
+            @(negedge clk);
+            sns_valid = 1'b0;
+          end
+        join
+        if (!acked)
+          fail("calibration transfer not acknowledged");
+        else if (rdata[15:0] == old_sample && first_old < 0)
+          first_old = j;
+        else if (rdata[15:0] != (first_old < 0 ? new_sample : old_sample))
+          fail($sformatf("calibration: %s of SAMPLE with the sample %0d edges after the request gave %h",
+                         kind, j, rdata));
+      end
+      if (first_old < 3) begin
+        fail($sformatf("calibration: no %s edge found", kind));
+        first_old = 8;
+      end
+      port_latency[write] = first_old;
+      $display("port: %s performed %0d edges after the edge before its sampling", kind, first_old);
+    end
+    port_calibrated = 1;
+  endtask
+
+  // a transfer performed at clk edge e, with the model's value just before it
+  task automatic timed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                input longint e, output logic [31:0] rdata);
+    bit acked;
+    if (!port_calibrated)
+      fail("bench schedule: timed transfer before calibration");
+    fork
+      request_after_edge(e - port_latency[write], write, address, data, 1, rdata, acked);
+      begin
+        while (clk_count < e - 1)
+          @(negedge clk);
+        #1;
+        timed_model_value = model.read_register(address);
+      end
+    join
+    if (!acked)
+      fail($sformatf("timed transfer of %h not acknowledged", address));
+  endtask
+
+  task automatic timed_read(input logic [11:0] address, input longint e, input logic [31:0] expected,
+                            input string what);
+    logic [31:0] rdata;
+    timed_transfer(0, address, '0, e, rdata);
+    if (rdata !== expected)
+      fail($sformatf("read of %h %s gave %h, expected %h", address, what, rdata, expected));
+    if (timed_model_value !== expected)
+      fail($sformatf("model: %h reads %h %s, expected %h", address, timed_model_value, what, expected));
+  endtask
+
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input longint e,
+                             input longint expected_before = -1);
+    logic [31:0] rdata;
+    timed_transfer(1, address, data, e, rdata);
+    if (expected_before >= 0 && rdata !== 32'(expected_before))
+      fail($sformatf("write of %h at edge %0d returned %h, expected %h", address, e, rdata, 32'(expected_before)));
+  endtask
+
+  // fire line activity of each die in each slot, and the widths that the
+  // curves gave for it
+  bit trip_watch = 0;
+  longint trip_pages = 0;
+  int line_high [longint];
+  int zone_high [longint];
+  int data_driven [longint];
+  logic [26:0] curve_widths [longint];
+
+  always @(negedge clk)
+    if (trip_watch) begin
+      longint key;
+      for (int d = 0; d < die_count; d++) begin
+        key = 8 * current_slot() + d;
+        if (!line_high.exists(key)) begin
+          line_high[key] = 0;
+          zone_high[key] = 0;
+          data_driven[key] = 0;
+        end
+        if (fire_line[8 * d +: 8] != 8'd0)
+          line_high[key]++;
+        if (fire_line[8 * d + trip_hot_zone[d]])
+          zone_high[key]++;
+        if (fire_data[128 * d +: 128] != '0)
+          data_driven[key]++;
+        if (model.cycle == SLOT - 1)
+          curve_widths[key + 8] = model.width_next[d][trip_hot_zone[d]];
+      end
+    end
+
+  function automatic int slot_count(ref int table_of [longint], input int d, input longint s);
+    return table_of.exists(8 * s + d) ? table_of[8 * s + d] : -1;
+  endfunction
+
+  task automatic expect_silent(input int d, input longint s, input string what);
+    if (slot_count(line_high, d, s) != 0)
+      fail($sformatf("%s: die %0d pulsed in slot %0d (%0d cycles)", what, d, s, slot_count(line_high, d, s)));
+  endtask
+
+  task automatic expect_pulsing(input int d, input longint s, input string what);
+    if (slot_count(line_high, d, s) <= 0)
+      fail($sformatf("%s: die %0d did not pulse in slot %0d", what, d, s));
+  endtask
+
+  task automatic expect_last_pulse(input int d, input longint s, input string what);
+    expect_pulsing(d, s, what);
+    expect_silent(d, s + 1, what);
+  endtask
+
+  task automatic expect_resume(input int d, input longint s, input string what);
+    logic [26:0] widths;
+    int high;
+    expect_silent(d, s - 1, what);
+    expect_pulsing(d, s, what);
+    widths = curve_widths.exists(8 * s + d) ? curve_widths[8 * s + d] : '0;
+    high = slot_count(zone_high, d, s);
+    if (widths[26:18] + widths[8:0] == 0 || high != int'(widths[26:18]) + int'(widths[8:0]))
+      fail($sformatf("%s: zone %0d of die %0d high for %0d cycles in slot %0d, the curves give %0d/%0d/%0d",
+                     what, trip_hot_zone[d], d, high, s, widths[26:18], widths[17:9], widths[8:0]));
+  endtask
+
+  // the step of slot s compared the zones that the test heats, and no other
+  task automatic expect_trip_zones(input logic [7:0] dies, input longint s, input string what);
+    wait_slot_cycle(s, 1);
+    for (int d = 0; d < die_count; d++)
+      if (model.trip_zones[d] != (dies[d] ? trip_zones_heated[d] : 8'd0))
+        fail($sformatf("bench schedule: %s: zones %b of die %0d over the limit in slot %0d", what,
+                       model.trip_zones[d], d, s));
+  endtask
+
+  // die d prints only zone trip_hot_zone[d]
+  task automatic queue_zone_page(input logic [7:0] mask, input int columns);
+    for (int d = 0; d < die_count; d++)
+      for (int c = 0; c < columns; c++)
+        for (int w = 0; w < word_count; w++)
+          custom_image[d][c][w] = w / 8 == trip_hot_zone[d] ? 32'hFFFF_FFFF : 32'h0;
+    queue_page(mask, columns, FILL_CUSTOM);
+  endtask
+
+  task automatic trip_bring_up(input logic [3:0] pairs);
+    if (clk_period != 8.0)
+      fail("bench schedule: the trip runs place transfers for a clk period of 8 ns");
+    // slots count from each reset, so the records of an earlier run go
+    trip_pages = model.pages_ended;
+    trip_watch = 0;
+    line_high.delete();
+    zone_high.delete();
+    data_driven.delete();
+    curve_widths.delete();
+    power_on_reset();
+    reg_check(ID);
+    calibrate_port();
+    send_sample(7, 16'd6400);
+    write_tables(pairs, TABLE_SPREAD);
+    configure_typical();
+    init_banks();
+    for (int d = 0; d < die_count; d++) begin
+      trip_hot_zone[d] = 0;
+      trip_zones_heated[d] = 8'hFF;
+    end
+    trip_watch = 1;
+  endtask
+
+  // a limit between the heated zones and all the others
+  task automatic limit_between(input logic [7:0] hot_dies, output logic [15:0] limit);
+    int high;
+    int low;
+    high = 65535;
+    low = 0;
+    for (int d = 0; d < die_count; d++)
+      for (int z = 0; z < ZONES; z++)
+        if (hot_dies[d] && z == trip_hot_zone[d]) begin
+          if (int'(model.zone_mean[d][z]) < high)
+            high = int'(model.zone_mean[d][z]);
+        end else if (int'(model.zone_mean[d][z]) > low)
+          low = int'(model.zone_mean[d][z]);
+    $display("trip: heated zones at %0d and above, the others at %0d and below", high, low);
+    if (high - low < 12)
+      fail("bench schedule: the heated zones are too close to the others");
+    limit = 16'(low + (high - low) / 3);
+  endtask
+
+  // Die 0 heats zone 1 and die 1 zone 7, so that one trips early in the slot
+  // and the other late, at either lane count.
+  task automatic test_trip();
+    logic [15:0] limit;
+    longint a;
+    longint b;
+    longint c;
+    longint d;
+    longint e;
+    longint f;
+    longint g;
+    int early;
+    int late;
+    watchdog_ns = $realtime + 1.5e6;
+    trip_bring_up(4'b0001);
+    trip_hot_zone[0] = 1;
+    trip_hot_zone[1] = 7;
+    trip_zones_heated[0] = 8'h02;
+    trip_zones_heated[1] = 8'h80;
+    early = trip_set_cycle(0, 1);
+    late = trip_set_cycle(1, 7);
+    reg_write(SENSOR_ZONE, 32'o76543271);
+    send_sample(0, 16'd6400);
+    send_sample(1, 16'd6400);
+    set_page(8'h03, 24'd0);
+    queue_zone_page(8'h03, 8);
+    wait_print(1, 4);
+    limit_between(8'h03, limit);
+
+    // trip: the edge that sets each bit, the last pulse and the first silent slot
+    a = current_slot() + 1;
+    timed_write(TRIP_LIMIT, {16'd0, limit}, slot_edge(a, SLOT - 4));
+    expect_trip_zones(8'h03, a + 1, "first trip");
+    timed_read(TRIP, slot_edge(a + 1, early - 1), 32'h0, "one edge before die 0 trips");
+    timed_read(TRIP, slot_edge(a + 1, late), 32'h1, "at the edge that sets die 1");
+    timed_write(TRIP_LIMIT, 32'hFFFF, slot_edge(a + 2, SLOT - 4));
+
+    // clear at the edge that ends the last cycle of slot b
+    b = a + 3;
+    expect_trip_zones(8'h00, b, "limit raised");
+    timed_write(TRIP, 32'hFF, slot_edge(b + 1, 0), 32'h3);
+
+    // The step of slot b took in the heat of the first silent slot, and the
+    // residual is the only register that shows it.
+    wait_slot_cycle(b + 1, 100);
+    reg_check(RESIDUAL);
+    reg_check(RESIDUAL + 12'd1);
+
+    // trip again: reads one edge after each setting edge
+    c = b + 3;
+    timed_write(TRIP_LIMIT, {16'd0, limit}, slot_edge(c, SLOT - 4));
+    expect_trip_zones(8'h03, c + 1, "second trip");
+    timed_read(TRIP, slot_edge(c + 1, early + 1), 32'h1, "one edge after die 0 trips");
+    timed_read(TRIP, slot_edge(c + 1, late + 1), 32'h3, "one edge after die 1 trips");
+    timed_write(TRIP_LIMIT, 32'hFFFF, slot_edge(c + 2, SLOT - 4));
+
+    // clear at the edge that begins the last cycle of slot d
+    d = c + 3;
+    expect_trip_zones(8'h00, d, "limit raised");
+    timed_write(TRIP, 32'hFF, slot_edge(d, SLOT - 1), 32'h3);
+
+    // clear well before the end of slot f, between the two dies' events,
+    // with both dies still over the limit
+    e = d + 2;
+    timed_write(TRIP_LIMIT, {16'd0, limit}, slot_edge(e, SLOT - 4));
+    f = e + 2;
+    expect_trip_zones(8'h03, f, "third trip");
+    timed_write(TRIP, 32'hFF, slot_edge(f, 120), 32'h3);
+
+    // clears at the edges of each die's own event, which wins
+    g = f + 2;
+    expect_trip_zones(8'h03, g, "fourth trip");
+    timed_write(TRIP, 32'hFF, slot_edge(g, early), 32'h3);
+    timed_read(TRIP, slot_edge(g, early + 60), 32'h1, "after a clear at die 0's event");
+    expect_trip_zones(8'h03, g + 1, "fifth trip");
+    timed_write(TRIP, 32'hFF, slot_edge(g + 1, late), 32'h3);
+    timed_read(TRIP, slot_edge(g + 2, early - 12), 32'h2, "after a clear at die 1's event");
+
+    // back to printing
+    timed_write(TRIP_LIMIT, 32'hFFFF, slot_edge(g + 2, SLOT - 4));
+    timed_write(TRIP, 32'hFF, slot_edge(g + 4, 100));
+    wait_slot_cycle(g + 6, 0);
+
+    for (int die = 0; die < 2; die++) begin
+      expect_last_pulse(die, a + 1, "first trip");
+      expect_silent(die, b + 1, "clear at the end of the last cycle");
+      expect_resume(die, b + 2, "clear at the end of the last cycle");
+      expect_last_pulse(die, c + 1, "second trip");
+      expect_resume(die, d + 1, "clear at the start of the last cycle");
+      expect_last_pulse(die, e + 1, "third trip");
+      expect_silent(die, g + 1, "clear at an event");
+      expect_resume(die, g + 5, "clear after the limit was raised");
+    end
+    expect_resume(0, f + 1, "clear after the event");
+    expect_last_pulse(0, f + 1, "trip again after a clear");
+    expect_silent(1, f + 1, "clear before the event");
+    expect_resume(0, g + 2, "clear after die 0's event");
+    expect_last_pulse(0, g + 2, "trip again after a clear");
+    expect_silent(1, g + 2, "clear at die 1's event");
+    wait_pages_ended(trip_pages + 1);
+    reg_check(TRIP);
+    reg_check(TRIP_LIMIT);
+  endtask
+
+  // half-bar, then idle steps, then a page of tripped dies
+  task automatic test_trip_idle();
+    longint a;
+    longint s;
+    logic [31:0] data;
+    logic [7:0] expected;
+    watchdog_ns = $realtime + 1.5e6;
+    trip_bring_up(4'b0011);
+    set_page(8'h0F, 24'd0);
+    queue_page(8'h0F, 4, FILL_SOLID);
+    wait_print(1, 2);
+
+    // The idle dies stay at ambient, equal to the limit, so the strict
+    // comparison keeps them clear.
+    a = current_slot() + 1;
+    timed_write(TRIP_LIMIT, 32'd6400, slot_edge(a, SLOT - 4));
+    expect_trip_zones(8'h0F, a + 1, "half-bar trip");
+    timed_read(TRIP, slot_edge(a + 1, trip_set_cycle(0, 0)), 32'h0, "at the edge that sets die 0");
+    timed_read(TRIP, slot_edge(a + 1, SLOT - 2), 32'h0F, "at the end of the trip slot");
+    wait_slot_cycle(a + 3, 0);
+    for (int die = 0; die < 4; die++) begin
+      expect_last_pulse(die, a + 1, "half-bar trip");
+      if (slot_count(data_driven, die, a + 2) != SLOT)
+        fail($sformatf("fire_data of silent die %0d not driven through slot %0d", die, a + 2));
+    end
+    wait_pages_ended(trip_pages + 1);
+    wait_columns(1);
+    wait_quiet();
+    reg_read(TRIP, data);
+    if (data != 32'h0F)
+      fail($sformatf("TRIP is %h after idle steps at the limit, expected 0000000f", data));
+
+    // every die trips in an idle step
+    reg_write(TRIP_LIMIT, 32'd6399);
+    s = current_slot() + 1;
+    timed_write(TRIP, 32'hFF, slot_edge(s, 100), 32'h0F);
+    s = 16 * (model.column + 1);
+    timed_read(TRIP, slot_edge(s, trip_set_cycle(0, 0)), 32'h0, "at the edge that sets the idle dies");
+    expected = '0;
+    for (int die = 0; die < die_count; die++)
+      if (trip_set_cycle(die, 0) < 100)
+        expected[die] = 1'b1;
+    timed_read(TRIP, slot_edge(s, 100), {24'd0, expected}, "during the idle step");
+    wait_slot_cycle(s + 1, 0);
+    reg_read(TRIP, data);
+    if (data != 32'hFF)
+      fail($sformatf("TRIP is %h after an idle step over the limit, expected 000000ff", data));
+
+    // a page of tripped dies drives its data and no pulse until the clear
+    set_page(8'h0F, 24'd0);
+    queue_page(8'h0F, 3, FILL_SOLID);
+    wait_print(1, 4);
+    a = current_slot();
+    timed_write(TRIP_LIMIT, 32'hFFFF, slot_edge(a, SLOT - 4));
+    timed_write(TRIP, 32'h0F, slot_edge(a + 2, 100), 32'hFF);
+    wait_slot_cycle(a + 4, 0);
+    for (int die = 0; die < 4; die++) begin
+      for (longint slot = a - 20; slot <= a + 2; slot++)
+        expect_silent(die, slot, "tripped before the page");
+      if (slot_count(data_driven, die, a - 1) != SLOT)
+        fail($sformatf("fire_data of tripped die %0d not driven in slot %0d", die, a - 1));
+      expect_resume(die, a + 3, "clear during the page");
+    end
+    wait_pages_ended(trip_pages + 2);
+    reg_check(TRIP);
+    reg_check(TRIP_LIMIT);
+
+    // a page that ends silent, a clear between pages, and the next page
+    // pulses from its first slot
+    queue_page(8'h0F, 2, FILL_SOLID);
+    wait_print(1, 10);
+    a = current_slot();
+    timed_write(TRIP_LIMIT, 32'd6400, slot_edge(a, SLOT - 4));
+    wait_pages_ended(trip_pages + 3);
+    wait_quiet();
+    reg_write(TRIP_LIMIT, 32'hFFFF);
+    s = current_slot() + 1;
+    timed_write(TRIP, 32'hFF, slot_edge(s, 100), 32'hFF);
+    queue_page(8'h0F, 1, FILL_SOLID);
+    wait_print(0, 0);
+    s = current_slot();
+    wait_pages_ended(trip_pages + 4);
+    for (int die = 0; die < 4; die++) begin
+      expect_last_pulse(die, a + 1, "trip at the end of a page");
+      expect_resume(die, s, "first slot of the page after a clear between pages");
+    end
+    reg_check(TRIP);
+  endtask
+
+  // core reset during a trip, accesses in the first cycle after each reset,
+  // INIT and BIST
+  task automatic test_trip_reset();
+    longint a;
+    longint s;
+    logic [31:0] data;
+    logic [31:0] rdata;
+    bit acked;
+    bit done;
+    longint ended;
+    watchdog_ns = $realtime + 2.0e6;
+    trip_bring_up(4'b0001);
+    set_page(8'h01, 24'd0);
+    queue_page(8'h01, 6, FILL_SOLID);
+    wait_print(0, 3);
+    a = current_slot() + 1;
+    timed_write(TRIP_LIMIT, 32'h0, slot_edge(a, SLOT - 4));
+    wait_slot_cycle(a + 3, 50);
+    expect_last_pulse(0, a + 1, "trip before the core reset");
+    if (model.trip != 8'h01)
+      fail($sformatf("model: TRIP %b before the core reset", model.trip));
+
+    // core reset in mid-trip, each followed at once by one access
+    #1.3;
+    core_reset_pulse();
+    reg_check(TRIP);
+    core_reset_pulse();
+    reg_check(TRIP_LIMIT);
+    core_reset_pulse();
+    reg_write(TRIP_LIMIT, 32'h1234);
+    reg_check(TRIP_LIMIT);
+    core_reset_pulse();
+    reg_transfer(1, TRIP, 32'hFF, rdata, acked);
+    if (!acked || rdata != 32'h0)
+      fail($sformatf("write of TRIP after a core reset returned %h", rdata));
+    reg_read(TRIP_LIMIT, data);
+    if (data != 32'hFFFF)
+      fail($sformatf("TRIP_LIMIT is %h after a core reset", data));
+
+    // INIT runs no step, so it sets no bit, and it keeps both registers
+    configure_typical();
+    reg_write(TRIP_LIMIT, 32'h0);
+    init_banks();
+    reg_read(TRIP, data);
+    if (data != 32'h0)
+      fail($sformatf("TRIP is %h after INIT, expected 0", data));
+    wait_columns(1);
+    wait_quiet();
+    reg_read(TRIP, data);
+    if (data != 32'hFF)
+      fail($sformatf("TRIP is %h after an idle step with the limit at 0", data));
+    s = current_slot() + 1;
+    timed_write(TRIP, 32'h0F, slot_edge(s, 100), 32'hFF);
+    init_banks();
+    while (model.init_pending)
+      @(negedge clk);
+    wait_quiet();
+    reg_read(TRIP, data);
+    if (data != 32'hF0)
+      fail($sformatf("TRIP is %h after INIT, expected 000000f0", data));
+    reg_read(TRIP_LIMIT, data);
+    if (data != 32'h0)
+      fail($sformatf("TRIP_LIMIT is %h after INIT, expected 0", data));
+
+    // BIST keeps both registers and sets no bit
+    wait_columns(1);
+    wait_quiet();
+    s = current_slot() + 1;
+    timed_write(TRIP, 32'h0F, slot_edge(s, 100), 32'hFF);
+    start_bist_run();
+    wait_cycles(bist_least);
+    done = 0;
+    while (!done) begin
+      bist_status(done);
+      wait_cycles(100);
+    end
+    wait_columns(2);
+    wait_quiet();
+    reg_read(TRIP, data);
+    if (data != 32'hF0)
+      fail($sformatf("TRIP is %h after BIST, expected 000000f0", data));
+    reg_read(TRIP_LIMIT, data);
+    if (data != 32'h0)
+      fail($sformatf("TRIP_LIMIT is %h after BIST, expected 0", data));
+
+    // register port reset, each followed at once by one access
+    write_tables(4'b0001, TABLE_SPREAD);
+    init_banks();
+    for (int access_kind = 0; access_kind < 4; access_kind++) begin
+      wait_quiet();
+      while (model.cycle > 100)
+        @(negedge clk);
+      reg_rst_n = 1'b0;
+      #(RESET_NS);
+      @(posedge reg_clk);
+      #2;
+      reg_rst_n = 1'b1;
+      case (access_kind)
+        0: reg_check(TRIP);
+        1: reg_check(TRIP_LIMIT);
+        2: reg_write(TRIP_LIMIT, 32'hFFFF);
+        default: reg_write(TRIP, 32'hFF);
+      endcase
+    end
+    reg_check(TRIP);
+    reg_check(TRIP_LIMIT);
+
+    // printing after the trip
+    ended = model.pages_ended;
+    set_page(8'h01, 24'd0);
+    queue_page(8'h01, 2, FILL_SOLID);
+    wait_print(1, 2);
+    expect_pulsing(0, current_slot() - 1, "printing after the resets");
+    wait_pages_ended(ended + 1);
+  endtask
+
+  // a limit written during a step, and the strict comparison
+  task automatic test_trip_limit();
+    longint s;
+    logic [31:0] data;
+    bit certain;
+    bit possible;
+    bit acked;
+    watchdog_ns = $realtime + 1.5e6;
+    trip_bring_up(4'b0001);
+    trip_hot_zone[0] = 5;
+    send_sample(1, 16'd6000);
+    set_page(8'h01, 24'd0);
+    queue_zone_page(8'h01, 3);
+    wait_pages_ended(trip_pages + 1);
+
+    // a zone mean equal to the limit does not trip
+    wait_quiet();
+    reg_write(TRIP_LIMIT, 32'd6400);
+    wait_columns(1);
+    wait_quiet();
+    for (int d = 2; d < die_count; d++)
+      for (int z = 0; z < ZONES; z++)
+        if (model.zone_mean[d][z] != 16'd6400)
+          fail($sformatf("bench schedule: zone %0d of die %0d at %0d, not at the limit", z, d,
+                         model.zone_mean[d][z]));
+    reg_read(TRIP, data);
+    if (data != 32'h01)
+      fail($sformatf("TRIP is %h with the idle dies at the limit, expected 00000001", data));
+
+    // 6400 to 6399 between the steps of zones 3 and 4 of an idle step
+    s = current_slot() + 1;
+    timed_write(TRIP, 32'hFF, slot_edge(s, 100), 32'h01);
+    s = 16 * (model.column + 1);
+    timed_write(TRIP_LIMIT, 32'd6399, slot_edge(s, 32 * 4 + 38 - 10));
+    wait_slot_cycle(s + 2, 0);
+    reg_transfer(0, TRIP, '0, data, acked);
+    for (int d = 0; d < die_count; d++) begin
+      certain = 0;
+      possible = 0;
+      for (int z = 0; z < ZONES; z++) begin
+        if (model.zone_mean[d][z] > 16'd6400)
+          certain = 1;
+        if (model.zone_mean[d][z] > 16'd6399)
+          possible = 1;
+      end
+      if ((certain && !data[d]) || (!possible && data[d]))
+        fail($sformatf("TRIP[%0d] is %b after a limit written during the step", d, data[d]));
+      if (d < 2 && certain && possible)
+        $display("trip: die %0d over both limits", d);
+      else if (d < 2 && !certain && !possible)
+        $display("trip: die %0d under both limits", d);
+      else if (d < 2)
+        fail($sformatf("bench schedule: die %0d not clear of both limits", d));
+      model.trip[d] = data[d];
+    end
+    $display("trip: TRIP %h after a limit written during an idle step", data);
+
+    // a zone mean one above the limit trips
+    wait_columns(1);
+    wait_quiet();
+    reg_read(TRIP, data);
+    if (data != 32'hFD)
+      fail($sformatf("TRIP is %h with the idle dies one above the limit, expected 000000fd", data));
+  endtask
+
+  // the four trip runs one after another, each from its own power-on reset
+  task automatic test_trip_all();
+    test_trip();
+    test_trip_idle();
+    test_trip_reset();
+    test_trip_limit();
+  endtask
+
   initial begin
     clk_period = 8.0;
     seed = 1;
@@ -1669,6 +2341,11 @@
       "underrun": test_underrun();
       "pages": test_pages();
       "latency": test_latency();
+      "trip": test_trip();
+      "trip-idle": test_trip_idle();
+      "trip-reset": test_trip_reset();
+      "trip-limit": test_trip_limit();
+      "trip-all": test_trip_all();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
