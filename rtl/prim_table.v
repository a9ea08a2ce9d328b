module prim_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  // mapper reads
  input  wire [9:0]  slot_cycle,
  input  wire [3:0]  phase,
  input  wire [1:0]  map_die,
  output wire [31:0] rdata,

  // register access
  input  wire        tab_req,
  input  wire        tab_we,
  input  wire [8:0]  tab_addr,
  input  wire [31:0] tab_wdata,
  output reg         tab_done,
  output wire [31:0] tab_rdata,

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

  // Word t of die 2j is read in cycle 5 + 4t and word t of die 2j+1 in
  // cycle 6 + 4t, so that each reaches its fire build one cycle before the
  // four line-buffer words that it maps. Register accesses take the cycles
  // in between.
  localparam [9:0] READ_FIRST = 10'd4;
  localparam [9:0] READ_LAST = 10'd65;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ISSUED = 3'd1;
  localparam [2:0] CAPTURE = 3'd2;
  localparam [2:0] COPY = 3'd3;
  localparam [2:0] WRITE = 3'd4;
  localparam [2:0] RELEASE = 3'd5;

  // mapper schedule
  wire [5:0] offset = slot_cycle[5:0] - READ_FIRST[5:0];
  wire       in_window = (slot_cycle >= READ_FIRST) & (slot_cycle <= READ_LAST);
  wire       read_first_die = in_window & map_die[0] & (offset[1:0] == 2'd0);
  wire       read_second_die = in_window & map_die[1] & (offset[1:0] == 2'd1);
  wire       map_read = read_first_die | read_second_die;
  wire [3:0] build_phase = phase + 4'd1;
  wire [8:0] map_addr = {read_second_die, build_phase, offset[5:2]};

  // register access
  // A write first reads its word, whose value the access returns, and then
  // writes it in the next free cycle.
  // These registers drive the macro's pins, so they are reset at clock edges:
  // an asynchronous clear would change the pins inside the macro's window.
  // They take the reset from a flop beside them rather than from the reset tree.
  reg         running;
  reg  [2:0]  state;
  reg         writing;
  reg  [8:0]  word_addr;
  reg  [31:0] old_word;
  wire        access = (state == IDLE) & tab_req & ~map_read;
  wire        write_issue = (state == WRITE) & ~map_read;
  wire        finish = ((state == COPY) & ~writing) | write_issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  always @(posedge clk) begin
    if (!running) begin
      state <= IDLE;
      tab_done <= 1'b0;
    end else begin
      tab_done <= finish;
      case (state)
        IDLE: begin
          if (access)
            state <= ISSUED;
        end
        ISSUED: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= COPY;
        end
        COPY: begin
          state <= writing ? WRITE : RELEASE;
        end
        WRITE: begin
          if (write_issue)
            state <= RELEASE;
        end
        default: begin
          if (!tab_req)
            state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (access) begin
      writing <= tab_we;
      word_addr <= tab_addr;
    end
    if (state == COPY)
      old_word <= rdata;
  end

  // macro port
  // A write takes its address from word_addr, selected by the write enable's
  // own register, so a write enable never meets another word's address.
  reg        me;
  reg        we;
  reg [8:0]  read_addr;
  reg [31:0] wdata;
  wire [8:0] addr = we ? word_addr : read_addr;

  always @(posedge clk) begin
    if (!running) begin
      me <= 1'b0;
      we <= 1'b0;
    end else begin
      me <= map_read | access | write_issue;
      we <= write_issue;
    end
  end

  always @(posedge clk) begin
    if (map_read)
      read_addr <= map_addr;
    else if (access)
      read_addr <= tab_addr;
  end

  always @(posedge clk) begin
    if (access & tab_we)
      wdata <= tab_wdata;
  end

  sram_sp_512x32 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .me(me),
    .we(we),
    .addr(addr),
    .wdata(wdata),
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

  assign tab_rdata = old_word;

endmodule
