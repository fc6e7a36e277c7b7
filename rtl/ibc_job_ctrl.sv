// Block sequencing. A TM packet becomes four slice jobs two edges after its
// decode, so the jobs sit in the slices' job registers three edges after the
// packet was accepted. A BC packet waits for the decoded vector from the
// predictor first. The block ends when its vector and all H rows have been
// transferred, which lifts the window-word barrier and bumps BLOCK_COUNT.
module ibc_job_ctrl
  import ibc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // accepted packet
  input  logic [59:24]                  packet_fields,
  input  logic                          packet_tm,
  input  logic                          packet_bc,
  input  logic                          packet_map_set,
  input  logic                          packet_map_clear,
  input  logic [VEC_Y_BITS+VEC_X_BITS-1:0] tm_default,

  // decoded vector of a BC block
  input  logic                          decoded_valid,
  input  logic [VEC_X_BITS-1:0]         decoded_x,
  input  logic [VEC_Y_BITS-1:0]         decoded_y,

  // window words still ahead of the job
  input  logic                          broadcast_busy,

  // slice jobs and map writes
  output logic                          job_valid,
  output logic [4*JOB_BITS-1:0]         job_data,
  output logic                          map_valid,
  output logic [MAP_BITS-1:0]           map_data,

  // block context
  output logic                          search_start,
  output logic [3:0]                    block_tag,
  output logic [1:0]                    block_width_code,
  output logic [1:0]                    block_height_code,
  output logic [5:0]                    block_x_unit,
  output logic [3:0]                    block_y_unit,
  output logic [VEC_X_BITS-1:0]         fallback_x,
  output logic [VEC_Y_BITS-1:0]         fallback_y,

  // search result
  input  logic                          result_valid,
  input  logic [VEC_X_BITS-1:0]         result_x,
  input  logic [VEC_Y_BITS-1:0]         result_y,
  input  logic                          result_fallback,
  input  logic [COST_BITS-1:8]          result_cost,

  // rows and vector
  input  logic                          row_taken,
  output logic                          bv_valid,
  input  logic                          bv_ready,
  output logic [BV_BITS-1:0]            bv_data,
  output logic                          bv_empty,

  // block end
  output logic                          block_done,
  output logic [REG_BITS-1:0]           block_count
);

  // per-slice split of the search rows, slice 0 in the low bits
  localparam int TM_SLICE_ROWS = TM_ROWS / 4;
  localparam logic [31:0] BC_FIRST_ROW = {8'd7, 8'd5, 8'd3, 8'd0};
  localparam logic [7:0] BC_ROW_COUNT = {2'd2, 2'd2, 2'd2, 2'd3};
  localparam logic [35:0] BC_SCAN_BASE = {9'd63, 9'd45, 9'd27, 9'd0};
  localparam logic [6:0] TM_POSITIONS = 7'(TM_SPAN);
  localparam logic [6:0] BC_POSITIONS = 7'(BC_SPAN);

  // block context
  logic block_start;
  logic block_kind;

  assign block_start = packet_tm | packet_bc;

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_kind <= packet_bc;
      block_tag <= packet_fields[59:56];
      block_width_code <= packet_fields[55:54];
      block_height_code <= packet_fields[53:52];
      block_x_unit <= packet_fields[51:46];
      block_y_unit <= packet_fields[45:42];
    end
  end

  // first candidate and fallback vector
  logic signed [9:0] first_x;
  logic signed [7:0] first_y;
  logic signed [9:0] block_x;
  logic signed [7:0] block_y;

  assign block_x = {2'b00, block_x_unit, 2'b00};
  assign block_y = {2'b00, block_y_unit, 2'b00};

  // A template region can start far past the window (bx + sx up to 699,
  // by + sy up to 187), which the 10-bit and 8-bit job fields would wrap
  // into false usable positions. Such starts are saturated to a place where
  // every position is still outside the window.
  logic signed [10:0] region_x;
  logic signed [8:0]  region_y;

  assign region_x = signed'({3'b000, packet_fields[51:46], 2'b00}) + 11'(signed'(packet_fields[41:32]));
  assign region_y = signed'({3'b000, packet_fields[45:42], 2'b00}) + 9'(signed'(packet_fields[31:24]));

  always_ff @(posedge clk) begin
    if (packet_tm) begin
      first_x <= (region_x > 11'sd192) ? 10'sd192 : region_x[9:0];
      first_y <= (region_y > 9'sd64) ? 8'sd64 : region_y[7:0];
      fallback_x <= tm_default[VEC_X_BITS-1:0];
      fallback_y <= tm_default[VEC_Y_BITS+VEC_X_BITS-1:VEC_X_BITS];
    end else if (decoded_valid) begin
      first_x <= block_x + 10'(signed'(decoded_x)) - 10'sd4;
      first_y <= block_y + 8'(signed'(decoded_y)) - 8'sd4;
      fallback_x <= decoded_x;
      fallback_y <= decoded_y;
    end
  end

  // dispatch
  logic job_pending;
  logic dispatch;

  // Words accepted before the packet are at most in broadcast stage 2 here,
  // one edge ahead of the job. The wait only fires if that ever breaks.
  assign dispatch = job_pending & ~broadcast_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_pending <= 1'b0;
    else if (packet_tm || decoded_valid)
      job_pending <= 1'b1;
    else if (dispatch)
      job_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else
      job_valid <= dispatch;
  end

  assign search_start = job_valid;

  logic job_clk;

  ibc_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (dispatch),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  // job_data: base, rows, span, cy0, cx0, y_u, x_u, height, width, kind
  always_ff @(posedge job_clk) begin
    for (int k = 0; k < 4; k++) begin
      job_data[JOB_BITS*k +: JOB_BITS] <= {block_kind ? BC_SCAN_BASE[9*k +: 9] : 9'(k * TM_SLICE_ROWS * TM_SPAN),
                                           block_kind ? BC_ROW_COUNT[2*k +: 2] : 2'(TM_SLICE_ROWS),
                                           block_kind ? BC_POSITIONS : TM_POSITIONS,
                                           first_y + (block_kind ? BC_FIRST_ROW[8*k +: 8] : 8'(k * TM_SLICE_ROWS)),
                                           first_x,
                                           block_y_unit,
                                           block_x_unit,
                                           block_height_code,
                                           block_width_code,
                                           block_kind};
    end
  end

  // map writes, same latency as a TM job
  logic                map_stage_valid;
  logic [MAP_BITS-1:0] map_stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_stage_valid <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      map_stage_valid <= packet_map_set | packet_map_clear;
      map_valid <= map_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_map_set || packet_map_clear)
      map_stage_data <= {packet_fields[35:32], packet_fields[41:36], packet_fields[45:42], packet_fields[51:46], packet_map_set};
    if (map_stage_valid)
      map_data <= map_stage_data;
  end

  // vector output register
  logic bv_valid_reg;

  // Held low with the pin register of the reset, so a vector owed when
  // the reset arrives is not handed out at its second low edge.
  assign bv_valid = bv_valid_reg & rst_n & ~test_mode;
  assign bv_empty = ~bv_valid_reg;

  always_ff @(posedge clk) begin
    if (result_valid)
      bv_data <= {result_cost, result_fallback, block_kind, block_tag, result_y, result_x};
  end

  // block end
  logic       block_active;
  logic [4:0] rows_pending;
  logic [4:0] rows_first;
  logic [4:0] rows_held;
  logic [4:0] rows_sent;
  logic       vector_pending;
  logic       vector_held;
  logic       vector_sent;

  assign block_done = block_active & (rows_pending == 5'd0) & ~vector_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_active <= 1'b0;
    else if (block_start)
      block_active <= 1'b1;
    else if (block_done)
      block_active <= 1'b0;
  end

  // bv_ready and row_taken come late from the north edge. Every register
  // they steer gets its next state for both of their values, and they only
  // pick one.
  logic       bv_valid_held;
  logic       bv_valid_sent;
  logic [1:0] vector_next;
  logic [4:0] rows_next;

  assign bv_valid_held = rst_n & (result_valid | bv_valid_reg);
  assign bv_valid_sent = rst_n & (result_valid | (bv_valid_reg & ~bv_valid));
  assign vector_held = rst_n & (block_start | vector_pending);
  assign vector_sent = rst_n & (block_start | (vector_pending & ~bv_valid));
  assign rows_first = packet_fields[53] ? 5'd16 : packet_fields[52] ? 5'd8 : 5'd4;
  assign rows_held = !rst_n ? 5'd0 : block_start ? rows_first : rows_pending;
  assign rows_sent = !rst_n ? 5'd0 : block_start ? rows_first : rows_pending - 5'd1;

  ibc_ready_select #(
    .WIDTH (2)
  ) u_vector_select (
    .ready        (bv_ready),
    .when_ready   ({bv_valid_sent, vector_sent}),
    .when_stalled ({bv_valid_held, vector_held}),
    .selected     (vector_next)
  );

  ibc_ready_select #(
    .WIDTH (5)
  ) u_row_select (
    .ready        (row_taken),
    .when_ready   (rows_sent),
    .when_stalled (rows_held),
    .selected     (rows_next)
  );

  always_ff @(posedge clk) begin
    {bv_valid_reg, vector_pending} <= vector_next;
    rows_pending <= rows_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_count <= '0;
    else if (block_done)
      block_count <= block_count + 1'b1;
  end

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
      assert (!(row_taken && rows_pending == 5'd0)) else $error("row outside a block");
      assert (!(result_valid && bv_valid_reg)) else $error("vector register overwritten");
    end
  end

endmodule
