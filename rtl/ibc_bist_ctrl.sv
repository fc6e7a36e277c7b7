// March C- controller shared by the sixteen window SRAMs. Once the broadcast
// pipeline and the output registers are empty it raises the collar select,
// runs the ten passes of 256 operations through registered bist_* ports to all
// four slices, waits for the last compare to reach the sticky fail bits and
// collects them. The select moves only with every SRAM idle on both sides.
module ibc_bist_ctrl
  import ibc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // start and idle conditions
  input  logic                        start,
  input  logic                        broadcast_empty,
  input  logic                        pred_empty,
  input  logic                        bv_empty,
  input  logic                        rsp_empty,

  // collar control to every slice
  output logic                        bist_sel,
  output logic                        bist_ce,
  output logic                        bist_we,
  output logic [7:0]                  bist_addr,
  output logic                        bist_wdata,
  output logic                        bist_cmp,
  output logic                        bist_exp,
  output logic                        bist_clear,

  // sticky fail bits, bit 4k+m for SRAM m of slice k
  input  logic [15:0]                 bist_fail,

  // result
  output logic                        result_valid,
  output logic [BIST_RESULT_BITS-1:0] result,
  output logic                        bist_running
);

  // Quiet and guard lengths keep every SRAM idle for two cycles on both
  // sides of a select change, counting the slice pin register and the write
  // that may still sit in it.
  localparam int QUIET_CYCLES = 4;
  localparam int GUARD_CYCLES = 2;

  // Covers the slice pin register, the SRAM read, the read register, the
  // compare and the fail output register, with margin.
  localparam int SETTLE_CYCLES = 12;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    SELECT,
    MARCH,
    SETTLE,
    DESELECT
  } state_t;

  state_t     state;
  logic [3:0] timer;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       outputs_empty;
  logic       march_last;

  assign outputs_empty = broadcast_empty & pred_empty & bv_empty & rsp_empty;

  // March C- elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0)
  logic double_op;
  logic descending;
  logic read_op;
  logic read_value;
  logic write_value;

  assign double_op = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_op = double_op ? ~phase : (element == LAST_ELEMENT);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign march_last = (element == LAST_ELEMENT) && (address == 8'hFF);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          timer <= '0;
          if (start)
            state <= QUIET;
        end
        QUIET: begin
          if (!outputs_empty)
            timer <= '0;
          else if (timer == 4'(QUIET_CYCLES - 1)) begin
            timer <= '0;
            state <= SELECT;
          end else
            timer <= timer + 1'b1;
        end
        SELECT: begin
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          if (timer == 4'(GUARD_CYCLES - 1)) begin
            timer <= '0;
            state <= MARCH;
          end else
            timer <= timer + 1'b1;
        end
        MARCH: begin
          if (double_op && !phase)
            phase <= 1'b1;
          else begin
            phase <= 1'b0;
            address <= address + 1'b1;
            if (address == 8'hFF)
              element <= element + 1'b1;
          end
          if (march_last)
            state <= SETTLE;
        end
        SETTLE: begin
          if (timer == 4'(SETTLE_CYCLES - 1)) begin
            timer <= '0;
            state <= DESELECT;
          end else
            timer <= timer + 1'b1;
        end
        DESELECT: begin
          if (timer == 4'(GUARD_CYCLES - 1)) begin
            timer <= '0;
            state <= IDLE;
          end else
            timer <= timer + 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // collar control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state == SELECT) || (state == MARCH) || (state == SETTLE);
      bist_ce <= state == MARCH;
      bist_cmp <= (state == MARCH) && read_op;
      bist_clear <= (state == SELECT) && (timer == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bist_we <= ~read_op;
      bist_addr <= descending ? ~address : address;
      bist_wdata <= write_value;
      bist_exp <= read_value;
    end
  end

  // result
  logic finish;

  assign finish = (state == DESELECT) && (timer == 4'(GUARD_CYCLES - 1));

  always_ff @(posedge clk) begin
    if ((state == SETTLE) && (timer == 4'(SETTLE_CYCLES - 1)))
      result <= {1'b1, |bist_fail, bist_fail};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= finish;
  end

  assign bist_running = (state != IDLE) || result_valid;

  // checks, armed by the first reset: from a random start they would judge
  // state that no reset has cleared yet. A random start can also leave the
  // reset register low for one edge, so a reset counts from its second edge.
  // The flags feed only the checks, so synthesis removes them with them.
  logic reset_before = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_before <= ~rst_n;
    if (reset_before && !rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start && state != IDLE)) else $error("BIST_START while BIST runs");
    end
  end

endmodule
