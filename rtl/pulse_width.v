module pulse_width #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [9:0]   slot_cycle,
    input  wire         print_step,
    input  wire         idle_step,
    input  wire         node_valid,
    input  wire [7:0]   node_index,
    input  wire [15:0]  node_t16,
    input  wire [7:0]   count_next,
    input  wire [15:0]  curve_base,
    input  wire [7:0]   droop,
    input  wire [215:0] knots,
    input  wire [2:0]   sensor_zone,
    input  wire [15:0]  trip_limit,
    output wire [215:0] w_next,
    output wire [15:0]  sensor_mean,
    output wire         step_done,
    output reg          trip_event
);

    localparam SLOT = 2048 / LANES + 16;
    localparam [9:0] BUDGET = SLOT - 16;

    // The next drop count is valid from cycle 80 and the droop term two
    // cycles later, so zones that finish before cycle 80 wait in the mean
    // store and enter the curves from cycle 80 on.
    localparam [9:0] DROOP_READY = 10'd80;

    // zone sums
    reg [20:0]  zone_sum;
    wire [127:0] zone_mean;
    reg [7:0]   zone_waiting;
    reg [2:0]   next_zone;
    reg [15:0]  sensor_mean_q;

    wire [2:0]  node_zone = node_index[7:5];
    wire        zone_first = node_index[4:0] == 5'd0;
    wire        zone_last = node_index[4:0] == 5'd31;
    wire [20:0] zone_total = (zone_first ? 21'd0 : zone_sum) + node_t16;
    wire        zone_done = node_valid & zone_last;

    wire       curve_start = zone_waiting[next_zone] & (slot_cycle >= DROOP_READY);
    wire [7:0] done_mask = zone_done ? (8'd1 << node_zone) : 8'd0;
    wire [7:0] start_mask = curve_start ? (8'd1 << next_zone) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_sum <= 21'd0;
            zone_waiting <= 8'd0;
            next_zone <= 3'd0;
            sensor_mean_q <= 16'd0;
        end else begin
            if (node_valid)
                zone_sum <= zone_total;
            if (zone_done & (node_zone == sensor_zone))
                sensor_mean_q <= zone_total[20:5];
            zone_waiting <= (zone_waiting | done_mask) & ~start_mask;
            if (curve_start)
                next_zone <= next_zone + 3'd1;
        end
    end

    // thermal trip
    // The zone sum holds a finished zone's total for the one cycle after its
    // last node, so the comparison runs there, off the adder's path.
    reg trip_check;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trip_check <= 1'b0;
            trip_event <= 1'b0;
        end else begin
            trip_check <= zone_done;
            trip_event <= trip_check & (zone_sum[20:5] > trip_limit);
        end
    end

    // zone means
    // Each zone has its own register with a decoded enable. A write through a
    // variable part-select comes out of Yosys as a shift with a negative
    // offset, which Verilator reads wrongly.
    genvar z;

    generate
        for (z = 0; z < 8; z = z + 1) begin : g_mean
            reg [15:0] mean_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    mean_q <= 16'd0;
                else if (zone_done & (node_zone == z))
                    mean_q <= zone_total[20:5];
            end

            assign zone_mean[16*z +: 16] = mean_q;
        end
    endgenerate

    // droop from the next drop count, multiply split over two stages
    reg [11:0] droop_low;
    reg [11:0] droop_high;
    reg [8:0]  droop_width;

    wire [15:0] droop_product = droop_low + {droop_high, 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            droop_low <= 12'd0;
            droop_high <= 12'd0;
            droop_width <= 9'd0;
        end else begin
            droop_low <= droop * count_next[3:0];
            droop_high <= droop * count_next[7:4];
            droop_width <= droop_product[15:7];
        end
    end

    // segment and fraction
    wire [15:0] mean = zone_mean[16*next_zone +: 16];
    wire [16:0] offset = {1'b0, mean} - {1'b0, curve_base};
    wire [13:0] position = offset[16] ? 14'd0 : ((|offset[15:14]) ? 14'h3FFF : offset[13:0]);
    wire [2:0]  segment = position[13:11];
    wire [7:0]  fraction = position[10:3];

    genvar c;

    wire [23:0] knot_low;
    wire [23:0] knot_high;
    wire [3:0]  upper = {1'b0, segment} + 4'd1;

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_knot
            wire [71:0] curve = knots[72*c +: 72];

            assign knot_low[8*c +: 8] = curve[8*segment +: 8];
            assign knot_high[8*c +: 8] = curve[8*upper +: 8];
        end
    endgenerate

    reg        index_valid;
    reg [2:0]  index_zone;
    reg [7:0]  index_fraction;
    reg [23:0] index_low;
    reg [23:0] index_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
            index_zone <= 3'd0;
            index_fraction <= 8'd0;
            index_low <= 24'd0;
            index_high <= 24'd0;
        end else begin
            index_valid <= curve_start;
            if (curve_start) begin
                index_zone <= next_zone;
                index_fraction <= fraction;
                index_low <= knot_low;
                index_high <= knot_high;
            end
        end
    end

    // interpolation, multiply split over two stages
    reg        part_valid;
    reg [2:0]  part_zone;
    reg [23:0] part_base;
    reg [38:0] part_low;
    reg [38:0] part_high;

    reg        curve_valid;
    reg [2:0]  curve_zone;
    reg [23:0] curve_value;

    wire [38:0] low_products;
    wire [38:0] high_products;
    wire [23:0] values;

    generate
        for (c = 0; c < 3; c = c + 1) begin : g_interpolate
            wire signed [8:0]  step_size = {1'b0, index_high[8*c +: 8]} - {1'b0, index_low[8*c +: 8]};
            wire signed [12:0] low_product = step_size * $signed({1'b0, index_fraction[3:0]});
            wire signed [12:0] high_product = step_size * $signed({1'b0, index_fraction[7:4]});
            wire signed [16:0] slope = $signed(part_low[13*c +: 13]) + ($signed(part_high[13*c +: 13]) <<< 4);
            wire signed [9:0]  value = $signed({2'b00, part_base[8*c +: 8]}) + (slope >>> 8);

            assign low_products[13*c +: 13] = low_product;
            assign high_products[13*c +: 13] = high_product;
            assign values[8*c +: 8] = value[7:0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            part_zone <= 3'd0;
            part_base <= 24'd0;
            part_low <= 39'd0;
            part_high <= 39'd0;
            curve_valid <= 1'b0;
            curve_zone <= 3'd0;
            curve_value <= 24'd0;
        end else begin
            part_valid <= index_valid;
            curve_valid <= part_valid;
            if (index_valid) begin
                part_zone <= index_zone;
                part_base <= index_low;
                part_low <= low_products;
                part_high <= high_products;
            end
            if (part_valid) begin
                curve_zone <= part_zone;
                curve_value <= values;
            end
        end
    end

    // saturation to the pulse budget
    wire [9:0] pre_raw = {2'b00, curve_value[7:0]};
    wire [9:0] gap_raw = {2'b00, curve_value[15:8]};
    wire [9:0] fire_raw = {2'b00, curve_value[23:16]} + {1'b0, droop_width};
    wire [9:0] pre = (pre_raw < BUDGET) ? pre_raw : BUDGET;
    wire [9:0] room = BUDGET - pre;
    wire [9:0] gap = (gap_raw < room) ? gap_raw : room;
    wire [9:0] rest = room - gap;

    reg        limit_valid;
    reg [2:0]  limit_zone;
    reg [8:0]  limit_pre;
    reg [8:0]  limit_gap;
    reg [9:0]  limit_rest;
    reg [9:0]  limit_fire;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_valid <= 1'b0;
            limit_zone <= 3'd0;
            limit_pre <= 9'd0;
            limit_gap <= 9'd0;
            limit_rest <= 10'd0;
            limit_fire <= 10'd0;
        end else begin
            limit_valid <= curve_valid;
            if (curve_valid) begin
                limit_zone <= curve_zone;
                limit_pre <= pre[8:0];
                limit_gap <= gap[8:0];
                limit_rest <= rest;
                limit_fire <= fire_raw;
            end
        end
    end

    wire [9:0] fire = (limit_fire < limit_rest) ? limit_fire : limit_rest;

    // widths of the next slot
    wire [215:0] widths;

    generate
        for (z = 0; z < 8; z = z + 1) begin : g_width
            reg [26:0] width_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    width_q <= 27'd0;
                else if (limit_valid & (limit_zone == z))
                    width_q <= {limit_pre, limit_gap, fire[8:0]};
            end

            assign widths[27*z +: 27] = width_q;
        end
    endgenerate

    assign w_next = widths;
    assign sensor_mean = sensor_mean_q;

    // Decoded from the timebase rather than registered, so that the strobe
    // falls even when the root gate stops this clock after the slot.
    assign step_done = (print_step | idle_step) & (slot_cycle == SLOT - 1);

endmodule
