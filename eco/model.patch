--- a/model/fseq_model.sv
+++ b/model/fseq_model.sv
@@ -49,6 +49,7 @@
   logic [15:0] c_res [2];
   logic [31:0] k_const [2];
   logic [8:0][7:0] knots [3];
+  logic [15:0] trip_limit;
 
   // address-primitive tables, kept through core reset
   logic [31:0] prim_table [4][512];
@@ -66,6 +67,7 @@
   logic [7:0] underrun;
   logic [15:0] underrun_count;
   logic [27:0] bist_result;
+  logic [7:0] trip;
 
   // sensor
   logic [15:0] sample [DIES];
@@ -80,6 +82,16 @@
   longint steps_taken [DIES];
   longint saturated_widths;
 
+  // zones of each die that passed TRIP_LIMIT in the step of this slot
+  logic [7:0] trip_zones [DIES];
+  longint trip_events;
+
+  // register write performed at a known edge, counted down in edges
+  bit scheduled_write;
+  int scheduled_edges;
+  logic [11:0] scheduled_address;
+  logic [31:0] scheduled_data;
+
   // widths, W(k) in use and W(k+1) being built
   logic [26:0] width_now [DIES][ZONES];
   logic [26:0] width_next [DIES][ZONES];
@@ -202,6 +214,9 @@
     end
     for (int c = 0; c < 3; c++)
       knots[c] = '0;
+    trip_limit = 16'hFFFF;
+    trip = '0;
+    scheduled_write = 0;
     init_done = 1'b0;
     init_pending = 1'b0;
     init_slot = 1'b0;
@@ -223,6 +238,7 @@
       fire_next[d] = '0;
       half_next[d] = '0;
       count_next[d] = 0;
+      trip_zones[d] = '0;
       source[d] = -1;
       next_source[d] = -1;
       first_column[d] = 0;
@@ -397,6 +413,10 @@
       for (int n = 32 * z; n < 32 * z + 32; n++)
         sum += int'(temperature[d][n][23:8]);
       zone_mean[d][z] = sum[20:5];
+      // The limit is taken at the first edge of the step. Either value may
+      // apply to a limit written during a step, so the bench writes it between.
+      if (zone_mean[d][z] > trip_limit)
+        trip_zones[d][z] = 1'b1;
       pre_curve = curve(knots[0], zone_mean[d][z], curve_base);
       gap_curve = curve(knots[1], zone_mean[d][z], curve_base);
       fire_curve = curve(knots[2], zone_mean[d][z], curve_base);
@@ -448,7 +468,8 @@
         half_now[d] = '0;
       end
       for (int z = 0; z < ZONES; z++)
-        width_now[d][z] = width_next[d][z];
+        width_now[d][z] = trip[d] ? 27'd0 : width_next[d][z];
+      trip_zones[d] = '0;
     end
     map_slot();
     step_slot();
@@ -502,6 +523,42 @@
       rx_word++;
   endtask
 
+  // TRIP[d] is set at the edge that ends cycle c_z + 2, the edge that begins
+  // cycle c_z + 3. At four lanes die 2j+1 runs 256 cycles behind die 2j.
+  function automatic int trip_cycle(input int d, input int z);
+    return 32 * z + 38 + 3 + (LANES == 4 && d % 2 == 1 ? 256 : 0);
+  endfunction
+
+  task automatic trip_edge();
+    logic [7:0] events;
+    events = '0;
+    for (int d = 0; d < DIES; d++)
+      for (int z = 0; z < ZONES; z++)
+        if (trip_zones[d][z] && cycle == trip_cycle(d, z))
+          events[d] = 1'b1;
+    trip_events += $countones(events);
+    if (scheduled_write) begin
+      scheduled_edges--;
+      if (scheduled_edges == 0) begin
+        scheduled_write = 0;
+        if (scheduled_address == 12'h00B)
+          trip = trip & ~(scheduled_data[7:0] & ~events);
+        else
+          write_register(scheduled_address, scheduled_data);
+      end
+    end
+    trip = trip | events;
+  endtask
+
+  // The bench places a transfer on a known edge and names it here, so that
+  // a write lands on that edge rather than at its acknowledge.
+  task automatic schedule_write(input logic [11:0] address, input logic [31:0] data, input int edges);
+    scheduled_write = 1;
+    scheduled_edges = edges;
+    scheduled_address = address;
+    scheduled_data = data;
+  endtask
+
   task automatic advance();
     bit word_taken;
     bit sample_taken;
@@ -520,6 +577,7 @@
       end
       begin_slot();
     end
+    trip_edge();
     if (word_taken)
       take_word(s_axis_tdata, s_axis_tlast, s_axis_tuser);
     if (sample_taken) begin
@@ -617,6 +675,8 @@
         12'h007: ambient = data[23:0];
         12'h008: curve_base = data[15:0];
         12'h009: droop = data[7:0];
+        12'h00A: trip_limit = data[15:0];
+        12'h00B: trip = trip & ~data[7:0];
         default: ;
       endcase
     -> refresh;
@@ -659,7 +719,7 @@
     if (address >= 12'h048 && address <= 12'h04F)
       return {{16{residual[address[2:0]][15]}}, residual[address[2:0]]};
     case (address)
-      12'h000: return {16'hF5E0, 8'(LANES), 8'h01};
+      12'h000: return {16'hF5E0, 8'(LANES), 8'h02};
       12'h002: return status_word();
       12'h003: return {16'd0, underrun_count};
       12'h004: return {24'd0, die_mask};
@@ -668,6 +728,8 @@
       12'h007: return {8'd0, ambient};
       12'h008: return {16'd0, curve_base};
       12'h009: return {24'd0, droop};
+      12'h00A: return {16'd0, trip_limit};
+      12'h00B: return {24'd0, trip};
       12'h030: return {4'd0, bist_result};
       default: return 32'd0;
     endcase
@@ -676,6 +738,7 @@
   initial begin
     model_errors = 0;
     saturated_widths = 0;
+    trip_events = 0;
     pages_started = 0;
     pages_ended = 0;
     for (int d = 0; d < DIES; d++)
