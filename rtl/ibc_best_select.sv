// Cross-slice best select. Each slice reports once per job and keeps its
// result on its pins, so the cycle the last report arrives the four results go
// straight into the {cost, scan index} compares and on into the pick
// registers, which is one stage of the block loop. When all four slices report no position,
// slice 0 returns the rows at the clamped fallback position, which is worked
// out during the search.
module ibc_best_select
  import ibc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // block context
  input  logic                       search_start,
  input  logic [3:0]                 block_tag,
  input  logic [1:0]                 block_width_code,
  input  logic [1:0]                 block_height_code,
  input  logic [5:0]                 block_x_unit,
  input  logic [3:0]                 block_y_unit,
  input  logic [VEC_X_BITS-1:0]      fallback_x,
  input  logic [VEC_Y_BITS-1:0]      fallback_y,

  // slice results
  input  logic [3:0]                 best_valid,
  input  logic [4*COST_BITS-1:0]     best_cost,
  input  logic [4*BEST_VEC_BITS-1:0] best_vec,

  // return request
  output logic [3:0]                 pick_valid,
  output logic [PICK_BITS-1:0]       pick_data,

  // final vector
  output logic                       result_valid,
  output logic [VEC_X_BITS-1:0]      result_x,
  output logic [VEC_Y_BITS-1:0]      result_y,
  output logic                       result_fallback,
  output logic [COST_BITS-1:8]       result_cost
);

  localparam int KEY_BITS = COST_BITS + 9;

  // clamped fallback position
  logic               fallback_sum_valid;
  logic signed [10:0] fallback_sum_x;
  logic signed [8:0]  fallback_sum_y;
  logic [7:0]         fallback_limit_x;
  logic [5:0]         fallback_limit_y;
  logic               fallback_ready;
  logic [7:0]         fallback_cx;
  logic [5:0]         fallback_cy;

  always_ff @(posedge clk) begin
    if (search_start) begin
      fallback_sum_x <= signed'({3'b000, block_x_unit, 2'b00}) + 11'(signed'(fallback_x));
      fallback_sum_y <= signed'({3'b000, block_y_unit, 2'b00}) + 9'(signed'(fallback_y));
      fallback_limit_x <= block_width_code[1] ? 8'd176 : block_width_code[0] ? 8'd184 : 8'd188;
      fallback_limit_y <= block_height_code[1] ? 6'd48 : block_height_code[0] ? 6'd56 : 6'd60;
    end
  end

  always_ff @(posedge clk) begin
    if (fallback_sum_valid) begin
      if (fallback_sum_x < 0)
        fallback_cx <= 8'd0;
      else if (fallback_sum_x > signed'({3'b000, fallback_limit_x}))
        fallback_cx <= fallback_limit_x;
      else
        fallback_cx <= fallback_sum_x[7:0];
      if (fallback_sum_y < 0)
        fallback_cy <= 6'd0;
      else if (fallback_sum_y > signed'({3'b000, fallback_limit_y}))
        fallback_cy <= fallback_limit_y;
      else
        fallback_cy <= fallback_sum_y[5:0];
    end
  end

  // search state
  logic       waiting;
  logic [3:0] reported;
  logic       fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_sum_valid <= 1'b0;
      fallback_ready <= 1'b0;
    end else begin
      fallback_sum_valid <= search_start;
      if (search_start)
        fallback_ready <= 1'b0;
      else if (fallback_sum_valid)
        fallback_ready <= 1'b1;
    end
  end

  assign fire = waiting & fallback_ready & (&(reported | best_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      reported <= 4'b0000;
    end else if (search_start) begin
      waiting <= 1'b1;
      reported <= 4'b0000;
    end else if (fire) begin
      waiting <= 1'b0;
      reported <= 4'b0000;
    end else if (waiting) begin
      reported <= reported | best_valid;
    end
  end

  // operands
  logic [COST_BITS-1:0]     cost [4];
  logic [BEST_VEC_BITS-1:0] vec [4];
  logic [KEY_BITS-1:0]      key [4];
  logic [3:0]               none;

  // A slice keeps best_cost and best_vec from its report until its next job,
  // so the compare reads the slice pins directly and early reports need no
  // copy here. The check at the end of the file holds the slices to that.
  for (genvar k = 0; k < 4; k++) begin : g_operand
    assign cost[k] = best_cost[COST_BITS*k +: COST_BITS];
    assign vec[k] = best_vec[BEST_VEC_BITS*k +: BEST_VEC_BITS];
    assign key[k] = {cost[k], vec[k][BEST_VEC_BITS-1:14]};
    assign none[k] = cost[k] == COST_NONE;
  end

  // All six pairwise compares run side by side, which is one compare deep
  // instead of two compares with a wide mux between them. Ties keep the lower
  // slice, and they only occur when no slice found a position because scan
  // indexes differ between slices.
  logic                 lower_10;
  logic                 lower_20;
  logic                 lower_30;
  logic                 lower_21;
  logic                 lower_31;
  logic                 lower_32;
  logic [3:0]           winner;
  logic [13:0]          winner_position;
  logic [COST_BITS-1:8] winner_cost;
  logic                 fallback;

  assign lower_10 = key[1] < key[0];
  assign lower_20 = key[2] < key[0];
  assign lower_30 = key[3] < key[0];
  assign lower_21 = key[2] < key[1];
  assign lower_31 = key[3] < key[1];
  assign lower_32 = key[3] < key[2];

  assign winner[0] = ~lower_10 & ~lower_20 & ~lower_30;
  assign winner[1] = lower_10 & ~lower_21 & ~lower_31;
  assign winner[2] = lower_20 & lower_21 & ~lower_32;
  assign winner[3] = lower_30 & lower_31 & lower_32;

  assign winner_position = (vec[0][13:0] & {14{winner[0]}})
                         | (vec[1][13:0] & {14{winner[1]}})
                         | (vec[2][13:0] & {14{winner[2]}})
                         | (vec[3][13:0] & {14{winner[3]}});
  assign winner_cost = (cost[0][COST_BITS-1:8] & {(COST_BITS-8){winner[0]}})
                     | (cost[1][COST_BITS-1:8] & {(COST_BITS-8){winner[1]}})
                     | (cost[2][COST_BITS-1:8] & {(COST_BITS-8){winner[2]}})
                     | (cost[3][COST_BITS-1:8] & {(COST_BITS-8){winner[3]}});
  assign fallback = &none;

  // pick registers
  logic [7:0] pick_cx;
  logic [5:0] pick_cy;

  assign pick_cx = fallback ? fallback_cx : winner_position[7:0];
  assign pick_cy = fallback ? fallback_cy : winner_position[13:8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 4'b0000;
    else if (fire)
      pick_valid <= fallback ? 4'b0001 : winner;
    else
      pick_valid <= 4'b0000;
  end

  // The pick data and the chosen result load on a gated clock, so no enable
  // mux sits at the end of the compare path.
  logic fire_clk;

  ibc_clock_gate u_fire_gate (
    .clk       (clk),
    .enable    (fire),
    .test_mode (test_mode),
    .gated_clk (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    pick_data <= {block_tag, block_height_code, block_width_code, pick_cy, pick_cx};
  end

  // final vector, one cycle behind the pick
  logic                 chosen_valid;
  logic                 chosen_fallback;
  logic [COST_BITS-1:8] chosen_cost;
  logic [13:0]          chosen_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      chosen_valid <= fire;
      result_valid <= chosen_valid;
    end
  end

  always_ff @(posedge fire_clk) begin
    chosen_fallback <= fallback;
    chosen_cost <= fallback ? COST_NONE[COST_BITS-1:8] : winner_cost;
    chosen_position <= winner_position;
  end

  // The fallback vector goes out as given, only the rows use the clamped
  // position.
  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      result_fallback <= chosen_fallback;
      result_cost <= chosen_cost;
      if (chosen_fallback) begin
        result_x <= fallback_x;
        result_y <= fallback_y;
      end else begin
        result_x <= {1'b0, chosen_position[7:0]} - {1'b0, block_x_unit, 2'b00};
        result_y <= {1'b0, chosen_position[13:8]} - {1'b0, block_y_unit, 2'b00};
      end
    end
  end

  // checks
  logic [4*COST_BITS-1:0]     last_cost;
  logic [4*BEST_VEC_BITS-1:0] last_vec;

  always_ff @(posedge clk) begin
    last_cost <= best_cost;
    last_vec <= best_vec;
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
      assert (!(best_valid != 4'b0000 && !waiting)) else $error("slice result outside a search");
      assert ((best_valid & reported) == 4'b0000) else $error("slice reported twice");
      for (int k = 0; k < 4; k++) begin
        if (waiting && reported[k]) begin
          assert (best_cost[COST_BITS*k +: COST_BITS] == last_cost[COST_BITS*k +: COST_BITS])
            else $error("slice %0d changed its cost after reporting", k);
          assert (best_vec[BEST_VEC_BITS*k +: BEST_VEC_BITS] == last_vec[BEST_VEC_BITS*k +: BEST_VEC_BITS])
            else $error("slice %0d changed its position after reporting", k);
        end
      end
    end
  end

endmodule
