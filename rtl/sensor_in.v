module sensor_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sns_valid,
    output wire         sns_ready,
    input  wire [15:0]  sns_data,
    input  wire [2:0]   sns_die,
    input  wire [127:0] sensor_mean,
    input  wire [7:0]   step_done,
    output wire [127:0] residual,
    output wire [127:0] sample,
    output wire [7:0]   sample_valid
);

    reg         ready;
    reg [127:0] sample_q;
    reg [7:0]   sample_valid_q;
    reg [127:0] residual_q;

    wire accept = sns_valid & ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;
    end

    genvar d;

    wire [7:0]   take;
    wire [127:0] clamped;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_die
            wire [15:0] latest = sample_q[16*d +: 16];
            wire [15:0] mean = sensor_mean[16*d +: 16];
            wire [16:0] difference = {1'b0, latest} - {1'b0, mean};
            wire        low = difference[16] & ~difference[15];
            wire        high = ~difference[16] & difference[15];

            assign take[d] = accept & (sns_die == d);
            assign clamped[16*d +: 16] = low ? 16'h8000 : (high ? 16'h7FFF : difference[15:0]);
        end
    endgenerate

    // samples and residuals
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= 128'd0;
            sample_valid_q <= 8'd0;
            residual_q <= 128'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (take[i]) begin
                    sample_q[16*i +: 16] <= sns_data;
                    sample_valid_q[i] <= 1'b1;
                end
                if (step_done[i])
                    residual_q[16*i +: 16] <= sample_valid_q[i] ? clamped[16*i +: 16] : 16'd0;
            end
        end
    end

    assign sns_ready = ready;
    assign residual = residual_q;
    assign sample = sample_q;
    assign sample_valid = sample_valid_q;

endmodule
