// Row return from the slices to the pred port. Rows go straight from the
// slice pins into the pred output register when the FIFO is empty, so the
// return costs one stage of the block loop, and queue in an 8-entry FIFO
// otherwise. A row slot is credited back to the slice that sent it when the
// row moves into the output register.
module ibc_pred_return
  import ibc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // slice rows
  input  logic [3:0]            row_valid,
  input  logic [4*ROW_BITS-1:0] row_data,
  output logic [3:0]            row_credit,

  // pred port
  output logic                  pred_valid,
  input  logic                  pred_ready,
  output logic [ROW_BITS-1:0]   pred_data,

  // status
  output logic                  row_taken,
  output logic                  pred_pending,
  output logic                  pred_empty
);

  localparam int ENTRY_BITS = ROW_BITS + 2;
  localparam int DEPTH = ROW_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // row input mux, one slice sends at a time
  logic                  row_in_valid;
  logic [ROW_BITS-1:0]   row_in_data;
  logic [1:0]            row_in_source;

  always_comb begin
    row_in_data = '0;
    row_in_source = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (row_valid[k]) begin
        row_in_data = row_in_data | row_data[ROW_BITS*k +: ROW_BITS];
        row_in_source = row_in_source | 2'(k);
      end
    end
  end

  assign row_in_valid = |row_valid;

  // FIFO
  logic [ENTRY_BITS-1:0]   fifo_entry [DEPTH];
  logic [ENTRY_BITS-1:0]   fifo_head;
  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_empty;

  // output register control
  logic                  pred_valid_reg;
  logic [ENTRY_BITS-1:0] load_entry;

  assign fifo_empty = fifo_count == '0;
  // Held low with the pin register of the reset, so a row of a block that
  // the reset aborts is not handed out at its second low edge.
  assign pred_valid = pred_valid_reg & rst_n & ~test_mode;
  assign row_taken = pred_valid & pred_ready;
  assign load_entry = fifo_empty ? {row_in_source, row_in_data} : fifo_head;

  // The pointers are one-hot, so the head select needs no decode in front of
  // its 170-bit fanout.
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fifo_head = fifo_head | (fifo_entry[i] & {ENTRY_BITS{read_slot[i]}});
    end
  end

  // The credit rule leaves the write slot free whenever a row arrives, so
  // the entry is written without looking at pred_ready and only the pointer
  // waits for the push decision.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    ibc_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_in_valid & write_slot[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {row_in_source, row_in_data};
    end

    assign fifo_entry[i] = entry;
  end

  // pred_ready arrives late from the north pin over a long trunk. We compute
  // the next state of every register it steers for both of its values, so
  // the pin drives only the final select, and never the data select.
  typedef struct packed {
    logic                  load;
    logic [DEPTH-1:0]      write_slot;
    logic [DEPTH-1:0]      read_slot;
    logic [COUNT_BITS-1:0] count;
    logic                  valid;
    logic [3:0]            credit;
  } outcome_t;

  outcome_t [1:0] outcome;
  outcome_t       chosen;

  for (genvar ready = 0; ready < 2; ready++) begin : g_outcome
    logic taken;
    logic out_free;
    logic load_from_fifo;
    logic load_from_row;
    logic load;
    logic push;
    logic pop;
    outcome_t next;

    assign taken = pred_valid & 1'(ready);
    assign out_free = ~pred_valid_reg | taken;
    assign load_from_fifo = out_free & ~fifo_empty;
    assign load_from_row = out_free & fifo_empty & row_in_valid;
    assign load = load_from_fifo | load_from_row;
    assign push = row_in_valid & ~load_from_row;
    assign pop = load_from_fifo;

    always_comb begin
      next.load = load;
      next.write_slot = write_slot;
      next.read_slot = read_slot;
      next.count = fifo_count;
      next.valid = load | (pred_valid_reg & ~taken);
      next.credit = load ? 4'b0001 << load_entry[ENTRY_BITS-1:ROW_BITS] : 4'b0000;

      if (push)
        next.write_slot = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        next.read_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      if (push && !pop)
        next.count = fifo_count + 1'b1;
      else if (pop && !push)
        next.count = fifo_count - 1'b1;

      if (!rst_n) begin
        next.write_slot = DEPTH'(1);
        next.read_slot = DEPTH'(1);
        next.count = '0;
        next.valid = 1'b0;
        next.credit = 4'b0000;
      end
    end

    assign outcome[ready] = next;
  end

  ibc_ready_select #(
    .WIDTH ($bits(outcome_t))
  ) u_ready_select (
    .ready        (pred_ready),
    .when_ready   (outcome[1]),
    .when_stalled (outcome[0]),
    .selected     (chosen)
  );

  always_ff @(posedge clk) begin
    write_slot <= chosen.write_slot;
    read_slot <= chosen.read_slot;
    fifo_count <= chosen.count;
    pred_valid_reg <= chosen.valid;
    row_credit <= chosen.credit;
  end

  // The output register gets its next value for both values of pred_ready
  // too, and the hold path goes through the kept select. A load enable here
  // would become a clock gate in synthesis, and a gate sits above its
  // registers in the clock tree: the placed top clocked it about 180 ps
  // before them, and pred_ready missed its enable by 76 ps.
  logic [ROW_BITS-1:0] data_when_ready;
  logic [ROW_BITS-1:0] data_when_stalled;
  logic [ROW_BITS-1:0] data_next;

  assign data_when_ready = outcome[1].load ? load_entry[ROW_BITS-1:0] : pred_data;
  assign data_when_stalled = outcome[0].load ? load_entry[ROW_BITS-1:0] : pred_data;

  ibc_ready_select #(
    .WIDTH (ROW_BITS)
  ) u_data_select (
    .ready        (pred_ready),
    .when_ready   (data_when_ready),
    .when_stalled (data_when_stalled),
    .selected     (data_next)
  );

  always_ff @(posedge clk) begin
    pred_data <= data_next;
  end

  assign pred_pending = pred_valid_reg;
  assign pred_empty = ~pred_valid_reg & fifo_empty;

  // checks, armed by the first reset: from a random start they would judge
  // state that no reset has cleared yet. A random start can also leave the
  // reset register low for one edge, so a reset counts from its second edge.
  // Scan shift in test mode leaves state that only the next reset clears, so
  // test mode outside a reset disarms them.
  // The flags feed only the checks, so synthesis removes them with them.
  logic reset_before = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_before <= ~rst_n;
    if (reset_before && !rst_n)
      checks_armed <= 1'b1;
    else if (test_mode)
      checks_armed <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((row_valid & (row_valid - 4'd1)) == 4'd0) else $error("rows from two slices at once");
      assert (!(row_in_valid && fifo_count == COUNT_BITS'(DEPTH))) else $error("row FIFO overflow");
    end
  end

endmodule
