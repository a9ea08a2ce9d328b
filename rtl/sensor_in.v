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

    reg ready;

    wire accept = sns_valid & ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;
    end

    // samples and residuals
    genvar d;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_die
            reg  [15:0] sample_q;
            reg         sample_valid_q;
            reg  [15:0] residual_q;

            wire [15:0] mean = sensor_mean[16*d +: 16];
            wire [16:0] difference = {1'b0, sample_q} - {1'b0, mean};
            wire        low = difference[16] & ~difference[15];
            wire        high = ~difference[16] & difference[15];
            wire [15:0] clamped = low ? 16'h8000 : (high ? 16'h7FFF : difference[15:0]);
            wire        take = accept & (sns_die == d);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample_q <= 16'd0;
                    sample_valid_q <= 1'b0;
                    residual_q <= 16'd0;
                end else begin
                    if (take) begin
                        sample_q <= sns_data;
                        sample_valid_q <= 1'b1;
                    end
                    if (step_done[d])
                        residual_q <= sample_valid_q ? clamped : 16'd0;
                end
            end

            assign sample[16*d +: 16] = sample_q;
            assign sample_valid[d] = sample_valid_q;
            assign residual[16*d +: 16] = residual_q;
        end
    endgenerate

    assign sns_ready = ready;

endmodule
