module line_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  // mapper reads
  input  wire [9:0]  slot_cycle,
  input  wire        map_die,
  input  wire [2:0]  read_slot,
  output wire [31:0] rdata,

  // stream writes
  input  wire        wr_valid,
  input  wire [8:0]  wr_addr,
  input  wire [31:0] wr_data,

  // memory BIST
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_cmp,
  input  wire        bist_exp,
  input  wire        bist_clear,
  output wire        bist_fail
);

  // Word w of the column is read in cycle 5 + w of the slot. Stream writes
  // reach the macro only outside cycles 5 to 68, because the stream is
  // stalled in cycles 3 to 66 and its write pipeline is two stages deep.
  localparam [9:0] READ_FIRST = 10'd4;
  localparam [9:0] READ_LAST = 10'd67;

  reg       read_q;
  reg [8:0] read_addr;

  wire       read_next = map_die & (slot_cycle >= READ_FIRST) & (slot_cycle <= READ_LAST);
  wire [5:0] read_word = slot_cycle[5:0] - READ_FIRST[5:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_addr <= 9'd0;
    end else begin
      read_q <= read_next;
      if (read_next)
        read_addr <= {read_slot, read_word};
    end
  end

  // port, mapper first
  wire       me = read_q | wr_valid;
  wire       we = ~read_q & wr_valid;
  wire [8:0] addr = read_q ? read_addr : wr_addr;

  sram_sp_512x32 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .me(me),
    .we(we),
    .addr(addr),
    .wdata(wr_data),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  no_write_in_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_q && wr_valid))
    else $error("%m: stream write met a mapper read");

endmodule
