// Window-word input and broadcast to the four slices. Words go from the pin
// register through two broadcast stages to every slice's write port. While a
// block or BIST is in flight the words already accepted wait in a two-entry
// skid buffer, and they are released in order once the barrier lifts.
module ibc_rec_bcast
  import ibc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   test_mode,

  // rec port, bits [191:130] are reserved and never read
  input  logic                   rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REC_BITS-1:0]    rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   rec_ready,

  // barrier
  input  logic                   barrier_set,
  input  logic                   barrier_release,
  output logic                   words_held,
  output logic                   broadcast_busy,
  output logic                   broadcast_empty,

  // slice write ports
  output logic                   wr_valid,
  output logic [9:0]             wr_addr,
  output logic [WORD_BITS-1:0]   wr_data
);

  localparam int ENTRY_BITS = 10 + WORD_BITS;
  localparam int SKID_ENTRIES = 2;

  // pin registers
  logic                  rec_valid_pin;
  logic [ENTRY_BITS-1:0] rec_word_pin;

  always_ff @(posedge clk) begin
    rec_valid_pin <= rec_valid;
    rec_word_pin <= rec_data[ENTRY_BITS-1:0];
  end

  logic rec_ready_reg;
  logic rec_ready_seen;
  logic word_accepted;

  // Low from the cycle after the first low reset edge, one edge before
  // rec_ready_reg clears, so no word transfers at the second low edge.
  assign rec_ready = rec_ready_reg & rst_n & ~test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_ready_seen <= 1'b0;
    else
      rec_ready_seen <= rec_ready;
  end

  assign word_accepted = rec_valid_pin & rec_ready_seen;

  // barrier
  logic barrier_active;
  logic barrier_next;
  logic hold;

  assign barrier_next = (barrier_active | barrier_set) & ~barrier_release;

  always_ff @(posedge clk) begin
    if (!rst_n)
      barrier_active <= 1'b0;
    else
      barrier_active <= barrier_next;
  end

  // The word in the pin register at the barrier packet's own decode cycle was
  // accepted at the same edge as the packet, so it is held as well.
  assign hold = barrier_set | barrier_active;

  // skid buffer
  logic [ENTRY_BITS-1:0] skid_entry [SKID_ENTRIES];
  logic                  skid_write_ptr;
  logic                  skid_read_ptr;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  skid_empty;
  logic                  direct;

  assign skid_empty = skid_count == 2'd0;
  assign skid_pop = ~hold & ~skid_empty;
  assign skid_push = word_accepted & (hold | ~skid_empty);
  assign direct = word_accepted & ~skid_push;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar i = 0; i < SKID_ENTRIES; i++) begin : g_skid
    logic skid_clk;
    logic [ENTRY_BITS-1:0] entry;

    ibc_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push && (skid_write_ptr == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= rec_word_pin;
    end

    assign skid_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
      skid_count <= skid_count_next;
    end
  end

  assign words_held = barrier_active | ~skid_empty;

  // Ready stays low while two words could still land after it falls, so the
  // skid buffer never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_ready_reg <= 1'b0;
    else
      rec_ready_reg <= run & ~barrier_next & (skid_count_next == 2'd0);
  end

  // broadcast stages
  logic                  stage1_valid;
  logic [ENTRY_BITS-1:0] stage1_word;
  logic                  stage2_valid;
  logic [ENTRY_BITS-1:0] stage2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= skid_pop | direct;
      stage2_valid <= stage1_valid;
    end
  end

  logic stage1_clk;
  logic stage2_clk;

  ibc_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (skid_pop | direct),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_word <= skid_pop ? skid_entry[skid_read_ptr] : rec_word_pin;
  end

  ibc_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_word <= stage1_word;
  end

  assign broadcast_busy = stage1_valid;
  assign broadcast_empty = ~stage1_valid & ~stage2_valid;

  assign wr_valid = stage2_valid;
  assign wr_addr = stage2_word[ENTRY_BITS-1:WORD_BITS];
  assign wr_data = stage2_word[WORD_BITS-1:0];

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
      assert (!(skid_push && !skid_pop && skid_count == 2'd2)) else $error("rec skid buffer overflow");
      assert (!(barrier_set && barrier_release)) else $error("barrier set and released together");
    end
  end

endmodule
