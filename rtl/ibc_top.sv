// Doonerak-IBC top level: the spine units around four ibc_slice instances.
// Inputs are registered next to their pins in the units that own them, and
// the reset reaches the slices through the north pin register and two more
// stages. cmd_ready and rec_ready stay low until that pipeline has cleared.
module ibc_top
  import ibc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // commands and configuration packets
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [CMD_BITS-1:0]        cmd_data,

  // reconstructed window words
  input  logic                       rec_valid,
  output logic                       rec_ready,
  input  logic [REC_BITS-1:0]        rec_data,

  // predicted rows
  output logic                       pred_valid,
  input  logic                       pred_ready,
  output logic [ROW_BITS-1:0]        pred_data,

  // final vectors
  output logic                       bv_valid,
  input  logic                       bv_ready,
  output logic [BV_BITS-1:0]         bv_data,

  // register and BIST responses
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [RSP_BITS-1:0]        rsp_data,

  // reference-return pass-through
  input  logic [REF_BITS-1:0]        ref_in,
  output logic [REF_BITS-1:0]        ref_out,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS_ALL = 4 * SLICE_SCAN_CHAINS;

  // reset pipeline
  logic rst_pin;
  logic rst_stage1;
  logic rst_stage2;
  logic run;

  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
    rst_stage1 <= rst_pin;
    rst_stage2 <= rst_stage1;
  end

  // The slices leave reset one edge after rst_stage2 rises, so the spine
  // opens its inputs one edge later than that.
  always_ff @(posedge clk) begin
    if (!rst_pin)
      run <= 1'b0;
    else
      run <= rst_stage2;
  end

  // spine to slice
  logic                       wr_valid;
  logic [9:0]                 wr_addr;
  logic [WORD_BITS-1:0]       wr_data;
  logic                       map_valid;
  logic [MAP_BITS-1:0]        map_data;
  logic                       job_valid;
  logic [4*JOB_BITS-1:0]      job_data;
  logic [3:0]                 pick_valid;
  logic [PICK_BITS-1:0]       pick_data;
  logic [3:0]                 row_credit;
  logic                       bist_sel;
  logic                       bist_ce;
  logic                       bist_we;
  logic [7:0]                 bist_addr;
  logic                       bist_wdata;
  logic                       bist_cmp;
  logic                       bist_exp;
  logic                       bist_clear;

  // slice to spine
  logic [3:0]                 best_valid;
  logic [4*COST_BITS-1:0]     best_cost;
  logic [4*BEST_VEC_BITS-1:0] best_vec;
  logic [3:0]                 row_valid;
  logic [4*ROW_BITS-1:0]      row_data;
  logic [15:0]                bist_fail;

  // decoded packets
  logic [59:24]               packet_fields;
  logic                       row_start;
  logic                       packet_tm;
  logic                       packet_bc;
  logic                       packet_non_ibc;
  logic                       packet_ctu;
  logic                       packet_map_set;
  logic                       packet_map_clear;
  logic                       packet_bist;

  // unit handshakes
  logic                                 block_done;
  logic [REG_BITS-1:0]                  block_count;
  logic                                 bist_result_valid;
  logic [BIST_RESULT_BITS-1:0]          bist_result;
  logic                                 bist_running;
  logic                                 words_held;
  logic                                 broadcast_busy;
  logic                                 broadcast_empty;
  logic [VEC_Y_BITS+VEC_X_BITS-1:0]     tm_default;
  logic                                 rsp_empty;
  logic                                 bv_empty;
  logic                                 pred_empty;
  logic                                 pred_pending;
  logic                                 row_taken;
  logic                                 decoded_valid;
  logic [VEC_X_BITS-1:0]                decoded_x;
  logic [VEC_Y_BITS-1:0]                decoded_y;
  logic                                 search_start;
  logic [3:0]                           block_tag;
  logic [1:0]                           block_width_code;
  logic [1:0]                           block_height_code;
  logic [5:0]                           block_x_unit;
  logic [3:0]                           block_y_unit;
  logic [VEC_X_BITS-1:0]                fallback_x;
  logic [VEC_Y_BITS-1:0]                fallback_y;
  logic                                 result_valid;
  logic [VEC_X_BITS-1:0]                result_x;
  logic [VEC_Y_BITS-1:0]                result_y;
  logic                                 result_fallback;
  logic [COST_BITS-1:8]                 result_cost;

  // pass-through
  ibc_passthru u_passthru (
    .clk       (clk),
    .test_mode (test_mode),
    .ref_in    (ref_in),
    .ref_out   (ref_out)
  );

  // commands, registers, responses
  ibc_cmd_decode u_cmd_decode (
    .clk               (clk),
    .rst_n             (rst_pin),
    .run               (run),
    .test_mode         (test_mode),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data),
    .packet_fields     (packet_fields),
    .row_start         (row_start),
    .packet_tm         (packet_tm),
    .packet_bc         (packet_bc),
    .packet_non_ibc    (packet_non_ibc),
    .packet_ctu        (packet_ctu),
    .packet_map_set    (packet_map_set),
    .packet_map_clear  (packet_map_clear),
    .packet_bist       (packet_bist),
    .block_done        (block_done),
    .block_count       (block_count),
    .bist_result_valid (bist_result_valid),
    .bist_result       (bist_result),
    .words_held        (words_held),
    .tm_default        (tm_default),
    .rsp_empty         (rsp_empty)
  );

  // window words
  ibc_rec_bcast u_rec_bcast (
    .clk             (clk),
    .rst_n           (rst_pin),
    .run             (run),
    .test_mode       (test_mode),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .barrier_set     (packet_tm | packet_bc | packet_bist),
    .barrier_release (block_done | bist_result_valid),
    .words_held      (words_held),
    .broadcast_busy  (broadcast_busy),
    .broadcast_empty (broadcast_empty),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data)
  );

  // block-vector predictor
  ibc_bv_pred u_bv_pred (
    .clk                (clk),
    .rst_n              (rst_pin),
    .test_mode          (test_mode),
    .packet_fields      (packet_fields[55:25]),
    .row_start          (row_start),
    .packet_bc          (packet_bc),
    .packet_non_ibc     (packet_non_ibc),
    .packet_ctu         (packet_ctu),
    .update_valid       (result_valid),
    .update_column      (block_x_unit[3:0]),
    .update_y_unit      (block_y_unit),
    .update_width_code  (block_width_code),
    .update_height_code (block_height_code),
    .update_x           (result_x),
    .update_y           (result_y),
    .decoded_valid      (decoded_valid),
    .decoded_x          (decoded_x),
    .decoded_y          (decoded_y)
  );

  // block sequencing
  ibc_job_ctrl u_job_ctrl (
    .clk               (clk),
    .rst_n             (rst_pin),
    .test_mode         (test_mode),
    .packet_fields     (packet_fields),
    .packet_tm         (packet_tm),
    .packet_bc         (packet_bc),
    .packet_map_set    (packet_map_set),
    .packet_map_clear  (packet_map_clear),
    .tm_default        (tm_default),
    .decoded_valid     (decoded_valid),
    .decoded_x         (decoded_x),
    .decoded_y         (decoded_y),
    .broadcast_busy    (broadcast_busy),
    .job_valid         (job_valid),
    .job_data          (job_data),
    .map_valid         (map_valid),
    .map_data          (map_data),
    .search_start      (search_start),
    .block_tag         (block_tag),
    .block_width_code  (block_width_code),
    .block_height_code (block_height_code),
    .block_x_unit      (block_x_unit),
    .block_y_unit      (block_y_unit),
    .fallback_x        (fallback_x),
    .fallback_y        (fallback_y),
    .result_valid      (result_valid),
    .result_x          (result_x),
    .result_y          (result_y),
    .result_fallback   (result_fallback),
    .result_cost       (result_cost),
    .row_taken         (row_taken),
    .bv_valid          (bv_valid),
    .bv_ready          (bv_ready),
    .bv_data           (bv_data),
    .bv_empty          (bv_empty),
    .block_done        (block_done),
    .block_count       (block_count)
  );

  // cross-slice best
  ibc_best_select u_best_select (
    .clk               (clk),
    .rst_n             (rst_pin),
    .test_mode         (test_mode),
    .search_start      (search_start),
    .block_tag         (block_tag),
    .block_width_code  (block_width_code),
    .block_height_code (block_height_code),
    .block_x_unit      (block_x_unit),
    .block_y_unit      (block_y_unit),
    .fallback_x        (fallback_x),
    .fallback_y        (fallback_y),
    .best_valid        (best_valid),
    .best_cost         (best_cost),
    .best_vec          (best_vec),
    .pick_valid        (pick_valid),
    .pick_data         (pick_data),
    .result_valid      (result_valid),
    .result_x          (result_x),
    .result_y          (result_y),
    .result_fallback   (result_fallback),
    .result_cost       (result_cost)
  );

  // row return
  ibc_pred_return u_pred_return (
    .clk          (clk),
    .rst_n        (rst_pin),
    .test_mode    (test_mode),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_credit   (row_credit),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .row_taken    (row_taken),
    .pred_pending (pred_pending),
    .pred_empty   (pred_empty)
  );

  // memory BIST
  ibc_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .rst_n           (rst_pin),
    .start           (packet_bist),
    .broadcast_empty (broadcast_empty),
    .pred_empty      (pred_empty),
    .bv_empty        (bv_empty),
    .rsp_empty       (rsp_empty),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .result_valid    (bist_result_valid),
    .result          (bist_result),
    .bist_running    (bist_running)
  );

  // slices
  ibc_slice u_slice_nw (
    .clk        (clk),
    .rst_n      (rst_stage2),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .job_valid  (job_valid),
    .job_data   (job_data[0*JOB_BITS +: JOB_BITS]),
    .best_valid (best_valid[0]),
    .best_cost  (best_cost[0*COST_BITS +: COST_BITS]),
    .best_vec   (best_vec[0*BEST_VEC_BITS +: BEST_VEC_BITS]),
    .pick_valid (pick_valid[0]),
    .pick_data  (pick_data),
    .row_valid  (row_valid[0]),
    .row_data   (row_data[0*ROW_BITS +: ROW_BITS]),
    .row_credit (row_credit[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0*4 +: 4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ibc_slice u_slice_ne (
    .clk        (clk),
    .rst_n      (rst_stage2),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .job_valid  (job_valid),
    .job_data   (job_data[1*JOB_BITS +: JOB_BITS]),
    .best_valid (best_valid[1]),
    .best_cost  (best_cost[1*COST_BITS +: COST_BITS]),
    .best_vec   (best_vec[1*BEST_VEC_BITS +: BEST_VEC_BITS]),
    .pick_valid (pick_valid[1]),
    .pick_data  (pick_data),
    .row_valid  (row_valid[1]),
    .row_data   (row_data[1*ROW_BITS +: ROW_BITS]),
    .row_credit (row_credit[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1*4 +: 4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ibc_slice u_slice_sw (
    .clk        (clk),
    .rst_n      (rst_stage2),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .job_valid  (job_valid),
    .job_data   (job_data[2*JOB_BITS +: JOB_BITS]),
    .best_valid (best_valid[2]),
    .best_cost  (best_cost[2*COST_BITS +: COST_BITS]),
    .best_vec   (best_vec[2*BEST_VEC_BITS +: BEST_VEC_BITS]),
    .pick_valid (pick_valid[2]),
    .pick_data  (pick_data),
    .row_valid  (row_valid[2]),
    .row_data   (row_data[2*ROW_BITS +: ROW_BITS]),
    .row_credit (row_credit[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2*4 +: 4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ibc_slice u_slice_se (
    .clk        (clk),
    .rst_n      (rst_stage2),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .job_valid  (job_valid),
    .job_data   (job_data[3*JOB_BITS +: JOB_BITS]),
    .best_valid (best_valid[3]),
    .best_cost  (best_cost[3*COST_BITS +: COST_BITS]),
    .best_vec   (best_vec[3*BEST_VEC_BITS +: BEST_VEC_BITS]),
    .pick_valid (pick_valid[3]),
    .pick_data  (pick_data),
    .row_valid  (row_valid[3]),
    .row_data   (row_data[3*ROW_BITS +: ROW_BITS]),
    .row_credit (row_credit[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3*4 +: 4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // The spine chains are stitched by the flow after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_CHAINS_ALL] = '0;

  // Loop bound: the first row must reach the pred register within seven
  // cycles of the last slice report, the slice's own best stage being the
  // eighth. loop_age counts cycles from that report.
  localparam int LOOP_LIMIT = 7;

  logic       loop_open;
  logic [3:0] loop_age;

  always_ff @(posedge clk) begin
    if (!rst_pin || test_mode) begin
      loop_open <= 1'b0;
      loop_age <= 4'd0;
    end else if (pick_valid != 4'b0000) begin
      loop_open <= 1'b1;
      loop_age <= 4'd2;
    end else if (loop_open && pred_pending) begin
      loop_open <= 1'b0;
    end else if (loop_open) begin
      loop_age <= loop_age + 4'd1;
    end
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
    reset_before <= ~rst_pin;
    if (reset_before && !rst_pin)
      checks_armed <= 1'b1;
    else if (test_mode)
      checks_armed <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst_pin && checks_armed && !test_mode) begin
      assert (!(loop_open && !pred_pending && loop_age >= 4'(LOOP_LIMIT))) else $error("block loop longer than %0d cycles", LOOP_LIMIT);
      assert (!(bist_running && (pred_pending || !bv_empty || !rsp_empty))) else $error("output valid while BIST runs");
    end
    if (test_mode) begin
      assert (!(pred_valid || bv_valid || rsp_valid || cmd_ready || rec_ready)) else $error("live handshake in test mode");
    end
    if (!rst_pin) begin
      assert (!(pred_valid || bv_valid || rsp_valid || cmd_ready || rec_ready)) else $error("live handshake in reset");
    end
  end

endmodule
