diff -ru a/rtl/die_pair.v b/rtl/die_pair.v
--- a/rtl/die_pair.v
+++ b/rtl/die_pair.v
@@ -55,6 +55,9 @@
   input  wire [215:0] knots,
   input  wire [5:0]   sensor_zone,
   input  wire [31:0]  residual,
+  input  wire [15:0]  trip_limit,
+  input  wire [1:0]   trip,
+  output wire [1:0]   trip_event,
 
   // sensor residuals
   output wire [31:0]  sensor_mean,
@@ -271,6 +274,7 @@
   wire [215:0] widths1;
   wire [215:0] w_next0;
   wire [215:0] w_next1;
+  wire [1:0]   silent;
 
   fire_pulse #(
     .LANES(LANES)
@@ -281,8 +285,10 @@
     .map_live(map_live[0]),
     .w_next(w_next0),
     .fire_word(fire_word0),
+    .trip(trip[0]),
     .widths(widths0),
-    .fire_line(fire_line[7:0])
+    .fire_line(fire_line[7:0]),
+    .silent(silent[0])
   );
 
   fire_pulse #(
@@ -294,8 +300,10 @@
     .map_live(map_live[1]),
     .w_next(w_next1),
     .fire_word(fire_word1),
+    .trip(trip[1]),
     .widths(widths1),
-    .fire_line(fire_line[15:8])
+    .fire_line(fire_line[15:8]),
+    .silent(silent[1])
   );
 
   // node drops and zone heat
@@ -371,6 +379,7 @@
         .residual(residual[15:0]),
         .drop(drop0),
         .heat_width(heat_width0),
+        .silent(silent[0]),
         .a_me(a_me[0]),
         .a_addr(a_addr[7:0]),
         .a_rdata(a_rdata[31:0]),
@@ -406,6 +415,7 @@
         .residual(residual[31:16]),
         .drop(drop1),
         .heat_width(heat_width1),
+        .silent(silent[1]),
         .a_me(a_me[1]),
         .a_addr(a_addr[15:8]),
         .a_rdata(a_rdata[63:32]),
@@ -450,6 +460,7 @@
         .residual(residual),
         .drop({drop1, drop0}),
         .heat_width({heat_width1, heat_width0}),
+        .silent(silent),
         .a_me(a_me),
         .a_addr(a_addr),
         .a_rdata(a_rdata),
@@ -528,9 +539,11 @@
     .droop(droop),
     .knots(knots),
     .sensor_zone(sensor_zone[2:0]),
+    .trip_limit(trip_limit),
     .w_next(w_next0),
     .sensor_mean(sensor_mean[15:0]),
-    .step_done(step_done[0])
+    .step_done(step_done[0]),
+    .trip_event(trip_event[0])
   );
 
   pulse_width #(
@@ -549,9 +562,11 @@
     .droop(droop),
     .knots(knots),
     .sensor_zone(sensor_zone[5:3]),
+    .trip_limit(trip_limit),
     .w_next(w_next1),
     .sensor_mean(sensor_mean[31:16]),
-    .step_done(step_done[1])
+    .step_done(step_done[1]),
+    .trip_event(trip_event[1])
   );
 
 endmodule
diff -ru a/rtl/fire_pulse.v b/rtl/fire_pulse.v
--- a/rtl/fire_pulse.v
+++ b/rtl/fire_pulse.v
@@ -8,9 +8,11 @@
   input  wire         map_live,
   input  wire [215:0] w_next,
   input  wire [127:0] fire_word,
+  input  wire         trip,
 
   output wire [215:0] widths,
-  output reg  [7:0]   fire_line
+  output reg  [7:0]   fire_line,
+  output reg          silent
 );
 
   localparam integer SLOT = 2048 / LANES + 16;
@@ -29,6 +31,15 @@
 
   assign widths = width_q;
 
+  // A die tripped in the slot's last cycle applies widths of 0 in the next
+  // slot: its lines stay low, and the bank takes no heat for its nodes.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      silent <= 1'b0;
+    else if ((slot_cycle == LAST) & map_live)
+      silent <= trip;
+  end
+
   // Each line is registered from the cycle that follows, so that it changes
   // on the same edge as the slot cycle it belongs to.
   wire [9:0] cycle_next = slot_cycle + 10'd1;
@@ -44,11 +55,16 @@
       wire [9:0] pre_end = LEAD + pre;
       wire [9:0] fire_start = pre_end + gap;
       wire [9:0] fire_end = fire_start + fire;
-      wire       zone_fires = |fire_word[16*z +: 16];
       wire       in_pre = (cycle_next >= LEAD) & (cycle_next < pre_end);
       wire       in_fire = (cycle_next >= fire_start) & (cycle_next < fire_end);
 
-      assign line_next[z] = zone_fires & (in_pre | in_fire);
+      wire       zone_fires = |fire_word[16*z +: 16];
+
+      // The release's line logic stays as it was, so that the change reuses
+      // it on the release's layout, and the trip gates its result.
+      (* keep *) wire line_base = zone_fires & (in_pre | in_fire);
+
+      assign line_next[z] = line_base & ~silent;
     end
   endgenerate
 
diff -ru a/rtl/fseq.v b/rtl/fseq.v
--- a/rtl/fseq.v
+++ b/rtl/fseq.v
@@ -63,6 +63,7 @@
   wire [31:0] acc_wdata;
   wire        acc_done;
   wire [31:0] acc_rdata;
+  wire [15:0] acc_rdata_trip;
 
   reg_port u_reg_port (
     .reg_clk(reg_clk),
@@ -80,7 +81,8 @@
     .acc_addr(acc_addr),
     .acc_wdata(acc_wdata),
     .acc_done(acc_done),
-    .acc_rdata(acc_rdata)
+    .acc_rdata(acc_rdata),
+    .acc_rdata_trip(acc_rdata_trip)
   );
 
   wire         cmd_init;
@@ -114,6 +116,9 @@
   wire [15:0]  c_res1;
   wire [31:0]  k1;
   wire [215:0] knots;
+  wire [15:0]  trip_limit;
+  wire [7:0]   trip;
+  wire [7:0]   trip_event;
   wire [3:0]   tab_req;
   wire         tab_we;
   wire [8:0]   tab_addr;
@@ -132,6 +137,7 @@
     .acc_wdata(acc_wdata),
     .acc_done(acc_done),
     .acc_rdata(acc_rdata),
+    .acc_rdata_trip(acc_rdata_trip),
     .cmd_init(cmd_init),
     .cmd_bist(cmd_bist),
     .cmd_refused(cmd_refused),
@@ -146,6 +152,7 @@
     .sample(sample),
     .sample_exists(sample_valid),
     .residual(residual),
+    .trip_event(trip_event),
     .die_mask(die_mask),
     .stagger(stagger),
     .sensor_zone(sensor_zone),
@@ -163,6 +170,8 @@
     .c_res1(c_res1),
     .k1(k1),
     .knots(knots),
+    .trip_limit(trip_limit),
+    .trip(trip),
     .tab_req(tab_req),
     .tab_we(tab_we),
     .tab_addr(tab_addr),
@@ -414,6 +423,9 @@
         .knots(knots),
         .sensor_zone(sensor_zone[6*j +: 6]),
         .residual(residual[32*j +: 32]),
+        .trip_limit(trip_limit),
+        .trip(trip[2*j +: 2]),
+        .trip_event(trip_event[2*j +: 2]),
         .sensor_mean(sensor_mean[32*j +: 32]),
         .step_done(step_done[2*j +: 2]),
         .fire_data(fire_data[256*j +: 256]),
diff -ru a/rtl/pulse_width.v b/rtl/pulse_width.v
--- a/rtl/pulse_width.v
+++ b/rtl/pulse_width.v
@@ -14,9 +14,11 @@
     input  wire [7:0]   droop,
     input  wire [215:0] knots,
     input  wire [2:0]   sensor_zone,
+    input  wire [15:0]  trip_limit,
     output wire [215:0] w_next,
     output wire [15:0]  sensor_mean,
-    output wire         step_done
+    output wire         step_done,
+    output reg          trip_event
 );
 
     localparam SLOT = 2048 / LANES + 16;
@@ -61,6 +63,21 @@
         end
     end
 
+    // thermal trip
+    // The zone sum holds a finished zone's total for the one cycle after its
+    // last node, so the comparison runs there, off the adder's path.
+    reg trip_check;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            trip_check <= 1'b0;
+            trip_event <= 1'b0;
+        end else begin
+            trip_check <= zone_done;
+            trip_event <= trip_check & (zone_sum[20:5] > trip_limit);
+        end
+    end
+
     // zone means
     // Each zone has its own register with a decoded enable. A write through a
     // variable part-select comes out of Yosys as a shift with a negative
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -10,6 +10,7 @@
   input  wire [31:0]  acc_wdata,
   output wire         acc_done,
   output reg  [31:0]  acc_rdata,
+  output reg  [15:0]  acc_rdata_trip,
 
   output reg          cmd_init,
   output reg          cmd_bist,
@@ -26,6 +27,7 @@
   input  wire [127:0] sample,
   input  wire [7:0]   sample_exists,
   input  wire [127:0] residual,
+  input  wire [7:0]   trip_event,
 
   output reg  [7:0]   die_mask,
   output wire [23:0]  stagger,
@@ -44,6 +46,8 @@
   output reg  [15:0]  c_res1,
   output reg  [31:0]  k1,
   output reg  [215:0] knots,
+  output reg  [15:0]  trip_limit,
+  output reg  [7:0]   trip,
 
   output wire [3:0]   tab_req,
   output wire         tab_we,
@@ -63,6 +67,8 @@
   localparam [11:0] ADDR_AMBIENT = 12'h007;
   localparam [11:0] ADDR_CURVE_BASE = 12'h008;
   localparam [11:0] ADDR_DROOP = 12'h009;
+  localparam [11:0] ADDR_TRIP_LIMIT = 12'h00A;
+  localparam [11:0] ADDR_TRIP = 12'h00B;
   localparam [11:0] ADDR_C_SELF0 = 12'h010;
   localparam [11:0] ADDR_C_NBR0 = 12'h011;
   localparam [11:0] ADDR_C_HEAT0 = 12'h012;
@@ -76,7 +82,8 @@
   localparam [11:0] ADDR_BIST_RESULT = 12'h030;
 
   localparam [7:0] LANE_COUNT = LANES;
-  localparam [31:0] ID_VALUE = {16'hF5E0, LANE_COUNT, 8'h01};
+  localparam [31:0] ID_VALUE = {16'hF5E0, LANE_COUNT, 8'h02};
+  localparam [31:0] BASE_ID_VALUE = {16'hF5E0, LANE_COUNT, 8'h01};
 
   // decode
   wire       is_table;
@@ -148,6 +155,14 @@
     end
   end
 
+  // thermal trip limit
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      trip_limit <= 16'hFFFF;
+    else if (write && acc_addr == ADDR_TRIP_LIMIT)
+      trip_limit <= acc_wdata[15:0];
+  end
+
   // A stagger of 7 acts as 6, and the register reads back as written.
   genvar die;
   generate
@@ -191,6 +206,15 @@
     end
   end
 
+  // thermal trip of each die
+  // A trip at the edge of a clearing write is kept, as for the other sticky bits.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      trip <= 8'd0;
+    else
+      trip <= (trip & ~({8{write && acc_addr == ADDR_TRIP}} & acc_wdata[7:0])) | trip_event;
+  end
+
   // underrun count
   // A write clears the count, and underruns of the same edge start the new count.
   reg  [15:0] underrun_count;
@@ -258,7 +282,7 @@
       acc_rdata = tab_rdata[32 * pair +: 32];
     end else begin
       case (acc_addr)
-        ADDR_ID: acc_rdata = ID_VALUE;
+        ADDR_ID: acc_rdata = BASE_ID_VALUE;
         ADDR_STATUS: acc_rdata = status_word;
         ADDR_UNDERRUN_COUNT: acc_rdata = {16'd0, underrun_count};
         ADDR_DIE_MASK: acc_rdata = {24'd0, die_mask};
@@ -298,4 +322,16 @@
     end
   end
 
+  // The trip's registers and the release number are read through a mask that
+  // the register port applies to the read data after capture, so that the
+  // release's read multiplexer, on a path with little slack, stays as it was.
+  always @(*) begin
+    case (acc_addr)
+      ADDR_ID: acc_rdata_trip = ID_VALUE[15:0] ^ BASE_ID_VALUE[15:0];
+      ADDR_TRIP_LIMIT: acc_rdata_trip = trip_limit;
+      ADDR_TRIP: acc_rdata_trip = {8'd0, trip};
+      default: acc_rdata_trip = 16'd0;
+    endcase
+  end
+
 endmodule
diff -ru a/rtl/reg_port.v b/rtl/reg_port.v
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -16,7 +16,8 @@
   output reg  [11:0] acc_addr,
   output reg  [31:0] acc_wdata,
   input  wire        acc_done,
-  input  wire [31:0] acc_rdata
+  input  wire [31:0] acc_rdata,
+  input  wire [15:0] acc_rdata_trip
 );
 
   localparam [1:0] IDLE = 2'd0;
@@ -40,6 +41,8 @@
   reg         core_taken;
   reg         core_done;
   reg  [31:0] core_rdata;
+  reg  [15:0] core_trip;
+  wire [31:0] core_read = core_rdata ^ {16'd0, core_trip};
 
   // The core reset reaches this side only through a synchroniser, so the
   // acknowledge and read data change on register clock edges alone. core_up
@@ -87,7 +90,7 @@
         PASSED: begin
           if (core_ack) begin
             pass <= 1'b0;
-            reg_rdata <= core_rdata;
+            reg_rdata <= core_read;
             if (core_up) begin
               reg_ack <= 1'b1;
               state <= ACKED;
@@ -102,7 +105,7 @@
         end
         CUT: begin
           if (core_ack) begin
-            reg_rdata <= core_rdata;
+            reg_rdata <= core_read;
           end else if (core_free) begin
             reg_ack <= 1'b1;
             state <= ACKED;
@@ -169,6 +172,7 @@
   always @(posedge clk) begin
     if (core_taken && !core_done && acc_done) begin
       core_rdata <= acc_rdata;
+      core_trip <= acc_rdata_trip;
     end
   end
 
diff -ru a/rtl/thermal_lane.v b/rtl/thermal_lane.v
--- a/rtl/thermal_lane.v
+++ b/rtl/thermal_lane.v
@@ -22,6 +22,7 @@
     input  wire [16*DIES-1:0]  residual,
     input  wire [256*DIES-1:0] drop,
     input  wire [64*DIES-1:0]  heat_width,
+    input  wire [DIES-1:0]     silent,
     output wire [DIES-1:0]     a_me,
     output wire [8*DIES-1:0]   a_addr,
     input  wire [32*DIES-1:0]  a_rdata,
@@ -297,7 +298,8 @@
             assign own[d] = sum_valid & ((sum_index >> 8) == d);
             assign b_me[d] = write_me[d];
             assign b_addr[8*d +: 8] = write_addr;
-            assign b_wdata[32*d +: 32] = write_data;
+            // A silent die's nodes take no heat, since it applies widths of 0.
+            assign b_wdata[32*d +: 32] = {write_data[31:24] & {8{~silent[d]}}, write_data[23:0]};
             assign node_valid[d] = stream_valid[d];
             assign node_index[8*d +: 8] = write_addr;
             assign node_t16[16*d +: 16] = write_data[23:8];
