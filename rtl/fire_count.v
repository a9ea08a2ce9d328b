module fire_count (
    input  wire [127:0] fire_word,
    input  wire [127:0] half,
    input  wire [215:0] widths,
    output wire [255:0] drop,
    output wire [63:0]  heat_width
);

    genvar p;
    genvar z;

    // drops by node, two nodes a primitive
    generate
        for (p = 0; p < 128; p = p + 1) begin : g_node
            assign drop[2*p] = fire_word[p] & ~half[p];
            assign drop[2*p+1] = fire_word[p] & half[p];
        end
    endgenerate

    // heat width of each zone
    generate
        for (z = 0; z < 8; z = z + 1) begin : g_zone
            wire [8:0] pre = widths[27*z+18 +: 9];
            wire [8:0] fire = widths[27*z +: 9];
            wire [9:0] sum = pre + fire;

            assign heat_width[8*z +: 8] = (|sum[9:8]) ? 8'hFF : sum[7:0];
        end
    endgenerate

endmodule
