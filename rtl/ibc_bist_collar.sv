// BIST collar of one window SRAM: test mux on each macro input, read register, background compare
module ibc_bist_collar
  import ibc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // functional side
  input  logic                     func_ce,
  input  logic                     func_we,
  input  logic [MEM_ADDR_BITS-1:0] func_addr,
  input  logic [MEM_BITS-1:0]      func_wdata,
  output logic [MEM_BITS-1:0]      read_data,

  // BIST side
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [MEM_ADDR_BITS-1:0] bist_addr,
  input  logic                     bist_wdata,
  input  logic                     bist_cmp,
  input  logic                     bist_exp,
  input  logic                     bist_clear,
  output logic                     bist_fail,

  // macro side
  output logic                     mem_ce,
  output logic                     mem_we,
  output logic [MEM_ADDR_BITS-1:0] mem_addr,
  output logic [MEM_BITS-1:0]      mem_wdata,
  input  logic [MEM_BITS-1:0]      mem_rdata
);

  logic                     sel_q;
  logic                     test_ce_q;
  logic                     test_we_q;
  logic [MEM_ADDR_BITS-1:0] test_addr_q;
  logic                     test_wdata_q;
  logic                     clear_q;
  logic                     cmp_q;
  logic                     cmp_mem_q;
  logic                     cmp_read_q;
  logic                     exp_q;
  logic                     exp_mem_q;
  logic                     exp_read_q;
  logic                     access_q;
  logic                     read_clk;
  logic                     mismatch;

  // test operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      test_ce_q <= 1'b0;
      cmp_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      test_ce_q <= bist_ce;
      cmp_q <= bist_cmp;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_we_q <= bist_we;
    test_addr_q <= bist_addr;
    test_wdata_q <= bist_wdata;
    exp_q <= bist_exp;
  end

  // macro input muxes
  assign mem_ce = sel_q ? test_ce_q : func_ce;
  assign mem_we = sel_q ? test_we_q : func_we;
  assign mem_addr = sel_q ? test_addr_q : func_addr;
  assign mem_wdata = sel_q ? {MEM_BITS{test_wdata_q}} : func_wdata;

  // read register
  // The read register is clocked only after a cycle with ce high, because the
  // macro output is not valid after an idle cycle. Nothing sits in its D path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= mem_ce;
    end
  end

  ibc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_q),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mem_rdata;
  end

  // compare, two cycles behind the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_mem_q <= 1'b0;
      cmp_read_q <= 1'b0;
    end else begin
      cmp_mem_q <= cmp_q;
      cmp_read_q <= cmp_mem_q;
    end
  end

  always_ff @(posedge clk) begin
    exp_mem_q <= exp_q;
    exp_read_q <= exp_mem_q;
  end

  assign mismatch = read_data != {MEM_BITS{exp_read_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (cmp_read_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // select change check
  logic sel_seen_q;
  logic sel_before_q;
  logic ce_seen_q;
  logic ce_before_q;
  logic ce_earlier_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_seen_q <= 1'b0;
      sel_before_q <= 1'b0;
      ce_seen_q <= 1'b0;
      ce_before_q <= 1'b0;
      ce_earlier_q <= 1'b0;
    end else begin
      sel_seen_q <= sel_q;
      sel_before_q <= sel_seen_q;
      ce_seen_q <= mem_ce;
      ce_before_q <= ce_seen_q;
      ce_earlier_q <= ce_before_q;
    end
  end

  // The check is armed by the first reset: from a random start it would judge
  // state that no reset has cleared yet. The slice's reset comes through
  // the spine's reset registers, and a random start can leave them low for up
  // to two edges before the first real reset arrives, so a reset counts from
  // its fourth consecutive low edge (the reset lasts at least eight).
  // Scan shift in test mode leaves state that only the next reset clears, so
  // test mode outside a reset disarms it. The flags feed only the check, which
  // synthesis ignores, so synthesis removes them.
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

  // The select changed one cycle ago: ce must be low in the two cycles on
  // either side of the change.
  always @(posedge clk) begin
    if (rst_n && checks_armed && !test_mode && sel_seen_q != sel_before_q) begin
      a_select_idle : assert (!mem_ce && !ce_seen_q && !ce_before_q && !ce_earlier_q)
        else $error("collar select changed while the SRAM was active");
    end
  end

endmodule
