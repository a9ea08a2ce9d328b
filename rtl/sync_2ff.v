module sync_2ff #(
  parameter W = 1,
  parameter [W-1:0] RESET_VALUE = {W{1'b0}}
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [W-1:0] d,
  output wire [W-1:0] q
);

  reg [W-1:0] q1;
  reg [W-1:0] q2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1 <= RESET_VALUE;
      q2 <= RESET_VALUE;
    end else begin
      q1 <= d;
      q2 <= q1;
    end
  end

  assign q = q2;

endmodule
