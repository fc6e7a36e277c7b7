// Search window: four collared SRAMs with the word interleave.
// Word w of row r sits in SRAM (w + r) mod 4 at address 4r + w/4. A row read
// fetches words w..w+3 of one row, a column read fetches word w of rows
// r..r+3 (r a multiple of 4). Read data leaves in SRAM order.
module ibc_window
  import ibc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // window write
  input  logic                     wr_valid,
  input  logic [9:0]               wr_addr,
  input  logic [WORD_BITS-1:0]     wr_data,

  // window read
  input  logic                     rd_valid,
  input  logic                     rd_column,
  input  logic [5:0]               rd_row,
  input  logic [3:0]               rd_word,
  output logic [4*WORD_BITS-1:0]   rd_data,

  // BIST
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [MEM_ADDR_BITS-1:0] bist_addr,
  input  logic                     bist_wdata,
  input  logic                     bist_cmp,
  input  logic                     bist_exp,
  input  logic                     bist_clear,
  output logic [3:0]               bist_fail
);

  logic [3:0]                      func_ce;
  logic [3:0]                      func_we;
  logic [3:0][MEM_ADDR_BITS-1:0]   func_addr;
  logic [MEM_BITS-1:0]             func_wdata;
  logic [3:0][MEM_BITS-1:0]        read_data;
  logic [3:0]                      mem_ce;
  logic [3:0]                      mem_we;
  logic [3:0][MEM_ADDR_BITS-1:0]   mem_addr;
  logic [3:0][MEM_BITS-1:0]        mem_wdata;
  logic [3:0][MEM_BITS-1:0]        mem_rdata;
  logic [1:0]                      wr_bank;
  logic [MEM_ADDR_BITS-1:0]        wr_mem_addr;

  // write decode
  assign wr_bank = wr_addr[1:0] + wr_addr[5:4];
  assign wr_mem_addr = {wr_addr[9:4], wr_addr[3:2]};
  assign func_wdata = {{(MEM_BITS-WORD_BITS){1'b0}}, wr_data};

  // checks, armed by the first reset: from a random start they would judge
  // state that no reset has cleared yet. The slice's reset comes through
  // the spine's reset registers, and a random start can leave them low for up
  // to two edges before the first real reset arrives, so a reset counts from
  // its fourth consecutive low edge (the reset lasts at least eight).
  // Scan shift in test mode leaves state that only the next reset clears, so
  // test mode outside a reset disarms them.
  // The flags feed only the checks, so synthesis removes them with them.
  logic [2:0] reset_edges = 3'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 3'd0;
    else if (reset_edges != 3'd7)
      reset_edges <= reset_edges + 3'd1;
    if (!rst_n && reset_edges >= 3'd3)
      checks_armed <= 1'b1;
    else if (test_mode)
      checks_armed <= 1'b0;
  end

  // read decode and functional macro inputs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] step;
    logic [1:0] quad;
    logic [5:0] row;
    logic [MEM_ADDR_BITS-1:0] rd_mem_addr;
    logic wr_hit;

    assign step = rd_column ? 2'(bank) - rd_word[1:0] : 2'(bank) - rd_word[1:0] - rd_row[1:0];
    assign quad = rd_column ? rd_word[3:2] : 2'((rd_word + 4'(step)) >> 2);
    assign row = rd_column ? {rd_row[5:2], step} : rd_row;
    assign rd_mem_addr = {row, quad};
    assign wr_hit = wr_valid && wr_bank == 2'(bank);

    assign func_ce[bank] = wr_hit || rd_valid;
    assign func_we[bank] = wr_hit;
    assign func_addr[bank] = wr_hit ? wr_mem_addr : rd_mem_addr;
    assign rd_data[bank*WORD_BITS +: WORD_BITS] = read_data[bank][WORD_BITS-1:0];

    always @(posedge clk) begin
      if (rst_n && checks_armed && !test_mode) begin
        a_write_read : assert (!(wr_hit && rd_valid))
          else $error("window write and read on SRAM %0d in one cycle", bank);
      end
    end
  end

  // collars and macros
  ibc_bist_collar u_collar0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .func_ce    (func_ce[0]),
    .func_we    (func_we[0]),
    .func_addr  (func_addr[0]),
    .func_wdata (func_wdata),
    .read_data  (read_data[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0]),
    .mem_ce     (mem_ce[0]),
    .mem_we     (mem_we[0]),
    .mem_addr   (mem_addr[0]),
    .mem_wdata  (mem_wdata[0]),
    .mem_rdata  (mem_rdata[0])
  );

  ibc_sram u_sram0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  ibc_bist_collar u_collar1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .func_ce    (func_ce[1]),
    .func_we    (func_we[1]),
    .func_addr  (func_addr[1]),
    .func_wdata (func_wdata),
    .read_data  (read_data[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1]),
    .mem_ce     (mem_ce[1]),
    .mem_we     (mem_we[1]),
    .mem_addr   (mem_addr[1]),
    .mem_wdata  (mem_wdata[1]),
    .mem_rdata  (mem_rdata[1])
  );

  ibc_sram u_sram1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  ibc_bist_collar u_collar2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .func_ce    (func_ce[2]),
    .func_we    (func_we[2]),
    .func_addr  (func_addr[2]),
    .func_wdata (func_wdata),
    .read_data  (read_data[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2]),
    .mem_ce     (mem_ce[2]),
    .mem_we     (mem_we[2]),
    .mem_addr   (mem_addr[2]),
    .mem_wdata  (mem_wdata[2]),
    .mem_rdata  (mem_rdata[2])
  );

  ibc_sram u_sram2 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  ibc_bist_collar u_collar3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .func_ce    (func_ce[3]),
    .func_we    (func_we[3]),
    .func_addr  (func_addr[3]),
    .func_wdata (func_wdata),
    .read_data  (read_data[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3]),
    .mem_ce     (mem_ce[3]),
    .mem_we     (mem_we[3]),
    .mem_addr   (mem_addr[3]),
    .mem_wdata  (mem_wdata[3]),
    .mem_rdata  (mem_rdata[3])
  );

  ibc_sram u_sram3 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

endmodule
