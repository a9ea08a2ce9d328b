module thermal_lane #(
    parameter LANES = 8,
    parameter DIES = 8 / LANES
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [9:0]          slot_cycle,
    input  wire [DIES-1:0]     print_step,
    input  wire [DIES-1:0]     idle_step,
    input  wire                init_slot,
    input  wire [23:0]         ambient,
    input  wire [15:0]         c_self0,
    input  wire [15:0]         c_nbr0,
    input  wire [15:0]         c_heat0,
    input  wire [15:0]         c_res0,
    input  wire [31:0]         k0,
    input  wire [15:0]         c_self1,
    input  wire [15:0]         c_nbr1,
    input  wire [15:0]         c_heat1,
    input  wire [15:0]         c_res1,
    input  wire [31:0]         k1,
    input  wire [16*DIES-1:0]  residual,
    input  wire [256*DIES-1:0] drop,
    input  wire [64*DIES-1:0]  heat_width,
    input  wire [DIES-1:0]     silent,
    output wire [DIES-1:0]     a_me,
    output wire [8*DIES-1:0]   a_addr,
    input  wire [32*DIES-1:0]  a_rdata,
    output wire [DIES-1:0]     b_me,
    output wire [8*DIES-1:0]   b_addr,
    output wire [32*DIES-1:0]  b_wdata,
    output wire [DIES-1:0]     node_valid,
    output wire [8*DIES-1:0]   node_index,
    output wire [16*DIES-1:0]  node_t16
);

    // A node index carries the die above its eight node bits when the lane
    // serves a pair, so drops and zone widths are picked by one index.
    localparam IW = (DIES > 1) ? 9 : 8;

    genvar d;

    // bank reads
    wire [DIES-1:0] step = print_step | idle_step;

    generate
        for (d = 0; d < DIES; d = d + 1) begin : g_read
            assign a_me[d] = step[d] & (slot_cycle[9:8] == d);
            assign a_addr[8*d +: 8] = slot_cycle[7:0];
        end
    endgenerate

    wire read_valid = |a_me;
    wire [IW-1:0] read_index = slot_cycle[IW-1:0];

    // macro access and capture
    reg          access_valid;
    reg [IW-1:0] access_index;
    reg          capture_valid;
    reg [IW-1:0] capture_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_index <= {IW{1'b0}};
            capture_valid <= 1'b0;
            capture_index <= {IW{1'b0}};
        end else begin
            access_valid <= read_valid;
            access_index <= read_index;
            capture_valid <= access_valid;
            capture_index <= access_index;
        end
    end

    // read data of the die being captured
    wire [31:0] read_word;

    generate
        if (DIES > 1) begin : g_pair_data
            assign read_word = capture_index[IW-1] ? a_rdata[63:32] : a_rdata[31:0];
        end else begin : g_single_data
            assign read_word = a_rdata[31:0];
        end
    endgenerate

    // neighbour window
    reg          window_valid;
    reg [IW-1:0] window_index;
    reg [31:0]   center_word;
    reg [15:0]   left_t16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_index <= {IW{1'b0}};
            center_word <= 32'd0;
            left_t16 <= 16'd0;
        end else begin
            window_valid <= capture_valid;
            window_index <= capture_index;
            if (capture_valid) begin
                center_word <= read_word;
                left_t16 <= center_word[23:8];
            end
        end
    end

    // Word n+1 is still on the read port while node n is in this stage, so
    // it serves as the right neighbour without a register of its own.
    wire [7:0]  window_node = window_index[7:0];
    wire [15:0] center_t16 = center_word[23:8];
    wire [15:0] left = (window_node == 8'd0) ? center_t16 : left_t16;
    wire [15:0] right = (window_node == 8'd255) ? center_t16 : read_word[23:8];
    wire [16:0] pair_sum = left + right;

    wire        window_print;
    wire [15:0] window_residual;

    generate
        if (DIES > 1) begin : g_pair_step
            assign window_print = print_step[window_index[IW-1]];
            assign window_residual = window_index[IW-1] ? residual[31:16] : residual[15:0];
        end else begin : g_single_step
            assign window_print = print_step[0];
            assign window_residual = residual[15:0];
        end
    endgenerate

    // operands, coefficient set 0 for a print step and 1 for an idle step
    reg          operand_valid;
    reg [IW-1:0] operand_index;
    reg          operand_print;
    reg [23:0]   operand_t;
    reg [15:0]   operand_nbr;
    reg [7:0]    operand_heat;
    reg [15:0]   operand_residual;
    reg [15:0]   operand_c_self;
    reg [15:0]   operand_c_nbr;
    reg [15:0]   operand_c_heat;
    reg [15:0]   operand_c_res;
    reg [31:0]   operand_k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_index <= {IW{1'b0}};
            operand_print <= 1'b0;
            operand_t <= 24'd0;
            operand_nbr <= 16'd0;
            operand_heat <= 8'd0;
            operand_residual <= 16'd0;
            operand_c_self <= 16'd0;
            operand_c_nbr <= 16'd0;
            operand_c_heat <= 16'd0;
            operand_c_res <= 16'd0;
            operand_k <= 32'd0;
        end else begin
            operand_valid <= window_valid;
            if (window_valid) begin
                operand_index <= window_index;
                operand_print <= window_print;
                operand_t <= center_word[23:0];
                operand_nbr <= pair_sum[16:1];
                operand_heat <= window_print ? center_word[31:24] : 8'd0;
                operand_residual <= window_residual;
                operand_c_self <= window_print ? c_self0 : c_self1;
                operand_c_nbr <= window_print ? c_nbr0 : c_nbr1;
                operand_c_heat <= window_print ? c_heat0 : c_heat1;
                operand_c_res <= window_print ? c_res0 : c_res1;
                operand_k <= window_print ? k0 : k1;
            end
        end
    end

    // first multiply stage: 16x8 partial products
    wire signed [15:0] c_self = operand_c_self;
    wire signed [15:0] c_nbr = operand_c_nbr;
    wire signed [15:0] c_heat = operand_c_heat;
    wire signed [15:0] c_res = operand_c_res;

    wire signed [8:0] t_low = {1'b0, operand_t[15:8]};
    wire signed [8:0] t_high = {1'b0, operand_t[23:16]};
    wire signed [8:0] nbr_low = {1'b0, operand_nbr[7:0]};
    wire signed [8:0] nbr_high = {1'b0, operand_nbr[15:8]};
    wire signed [8:0] heat = {1'b0, operand_heat};
    wire signed [8:0] res_low = {1'b0, operand_residual[7:0]};
    wire signed [8:0] res_high = {operand_residual[15], operand_residual[15:8]};

    wire signed [23:0] self_low_product = c_self * t_low;
    wire signed [23:0] self_high_product = c_self * t_high;
    wire signed [23:0] nbr_low_product = c_nbr * nbr_low;
    wire signed [23:0] nbr_high_product = c_nbr * nbr_high;
    wire signed [23:0] heat_product = c_heat * heat;
    wire signed [23:0] res_low_product = c_res * res_low;
    wire signed [23:0] res_high_product = c_res * res_high;

    reg          product_valid;
    reg [IW-1:0] product_index;
    reg          product_print;
    reg [23:0]   product_t;
    reg [31:0]   product_k;
    reg [23:0]   self_low;
    reg [23:0]   self_high;
    reg [23:0]   nbr_low_part;
    reg [23:0]   nbr_high_part;
    reg [23:0]   heat_part;
    reg [23:0]   res_low_part;
    reg [23:0]   res_high_part;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_index <= {IW{1'b0}};
            product_print <= 1'b0;
            product_t <= 24'd0;
            product_k <= 32'd0;
            self_low <= 24'd0;
            self_high <= 24'd0;
            nbr_low_part <= 24'd0;
            nbr_high_part <= 24'd0;
            heat_part <= 24'd0;
            res_low_part <= 24'd0;
            res_high_part <= 24'd0;
        end else begin
            product_valid <= operand_valid;
            if (operand_valid) begin
                product_index <= operand_index;
                product_print <= operand_print;
                product_t <= operand_t;
                product_k <= operand_k;
                self_low <= self_low_product;
                self_high <= self_high_product;
                nbr_low_part <= nbr_low_product;
                nbr_high_part <= nbr_high_product;
                heat_part <= heat_product;
                res_low_part <= res_low_product;
                res_high_part <= res_high_product;
            end
        end
    end

    // second multiply stage: sum of all terms, rounded
    // 34 bits hold every sum of these operand ranges, two fewer than a
    // generic 36-bit accumulator needs.
    wire signed [33:0] low_terms = $signed(self_low) + $signed(nbr_low_part) + $signed(heat_part) + $signed(res_low_part);
    wire signed [33:0] high_terms = $signed(self_high) + $signed(nbr_high_part) + $signed(res_high_part);
    wire signed [33:0] constant_term = $signed(product_k) + 34'sd64;
    wire signed [33:0] total = low_terms + (high_terms <<< 8) + constant_term;

    reg          sum_valid;
    reg [IW-1:0] sum_index;
    reg          sum_print;
    reg [23:0]   sum_t;
    reg [26:0]   sum_delta;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_index <= {IW{1'b0}};
            sum_print <= 1'b0;
            sum_t <= 24'd0;
            sum_delta <= 27'd0;
        end else begin
            sum_valid <= product_valid;
            if (product_valid) begin
                sum_index <= product_index;
                sum_print <= product_print;
                sum_t <= product_t;
                sum_delta <= total[33:7];
            end
        end
    end

    // new temperature, saturated
    wire signed [27:0] updated = $signed({4'd0, sum_t}) + $signed(sum_delta);
    wire        below = updated[27];
    wire        above = ~updated[27] & (|updated[26:24]);
    wire [23:0] t_new = below ? 24'd0 : (above ? 24'hFFFFFF : updated[23:0]);

    // heat of the current phase
    wire [IW-6:0] zone = sum_index[IW-1:5];
    wire [7:0]    zone_heat = heat_width[8*zone +: 8];
    wire          node_drop = drop[sum_index];
    wire [7:0]    heat_new = (sum_print & node_drop) ? zone_heat : 8'd0;

    // write-back and init
    wire init_write = init_slot & (slot_cycle[9:8] == 2'd0);

    wire [DIES-1:0] own;
    reg  [DIES-1:0] write_me;
    reg  [DIES-1:0] stream_valid;
    reg  [7:0]      write_addr;
    reg  [31:0]     write_data;

    generate
        for (d = 0; d < DIES; d = d + 1) begin : g_write
            assign own[d] = sum_valid & ((sum_index >> 8) == d);
            assign b_me[d] = write_me[d];
            assign b_addr[8*d +: 8] = write_addr;
            // A silent die's nodes take no heat, since it applies widths of 0.
            assign b_wdata[32*d +: 32] = {write_data[31:24] & {8{~silent[d]}}, write_data[23:0]};
            assign node_valid[d] = stream_valid[d];
            assign node_index[8*d +: 8] = write_addr;
            assign node_t16[16*d +: 16] = write_data[23:8];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_me <= {DIES{1'b0}};
            stream_valid <= {DIES{1'b0}};
        end else begin
            write_me <= own | {DIES{init_write}};
            stream_valid <= own;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            write_data <= 32'd0;
        end else if (init_write) begin
            write_addr <= slot_cycle[7:0];
            write_data <= {8'd0, ambient};
        end else if (sum_valid) begin
            write_addr <= sum_index[7:0];
            write_data <= {heat_new, t_new};
        end
    end

endmodule
