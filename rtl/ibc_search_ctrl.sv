// Sequencer of the slice: template load, search schedule, position checks,
// best select and the prediction return. Each read goes out on the window's
// read port with a tag that follows it through the read register, the SAD
// pipeline and the accumulators. The availability map lives here, and every
// group of positions is checked against it while the group is being read.
module ibc_search_ctrl
  import ibc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // pin registers
  input  logic                             job_valid,
  input  logic [JOB_BITS-1:0]              job_data,
  input  logic                             map_valid,
  input  logic [MAP_BITS-1:0]              map_data,
  input  logic                             pick_valid,
  input  logic [PICK_BITS-1:0]             pick_data,
  input  logic                             row_credit,
  input  logic                             bist_sel,
  input  logic                             wr_valid,

  // window read
  output logic                             rd_valid,
  output logic                             rd_column,
  output logic [5:0]                       rd_row,
  output logic [3:0]                       rd_word,

  // read register stage
  output logic [1:0]                       align_rotate,
  output logic [3:0]                       align_offset,
  output logic                             tpl_load_above,
  output logic                             tpl_load_left,
  output logic [1:0]                       tpl_load_index,
  output logic                             row_load,
  output logic [3:0]                       row_index,
  output logic [1:0]                       row_width_code,
  output logic [3:0]                       row_tag,

  // template read
  output logic                             tpl_read_enable,
  output logic [4:0]                       tpl_read_row,

  // SAD columns
  output logic                             sad_enable,
  output logic [TPL_LANES/4-1:0]           sad_groups,
  output logic                             acc_clear,
  output logic                             acc_long,
  output logic                             acc_short,
  output logic                             acc_final,
  output logic [NUM_COLUMNS-1:0]           usable,
  input  logic [NUM_COLUMNS*COST_BITS-1:0] column_cost,

  // slice result, straight from the best registers
  output logic                             best_valid,
  output logic [COST_BITS-1:0]             best_cost,
  output logic [BEST_VEC_BITS-1:0]         best_vec
);

  typedef enum logic [1:0] {
    IDLE,
    ABOVE,
    LEFT,
    SEARCH
  } phase_t;

  typedef struct packed {
    logic first;
    logic last;
    logic upper;
  } search_flags_t;

  typedef struct packed {
    logic pred;
    logic left;
    logic above;
    logic search;
  } read_kind_t;

  typedef struct packed {
    search_flags_t flags;
    logic [4:0] index;
    logic [3:0] offset;
    logic [1:0] width_code;
    logic [3:0] tag;
  } read_info_t;

  // block size in samples from its code
  function automatic logic [4:0] block_size(input logic [1:0] code);
    return code[1] ? 5'd16 : (code[0] ? 5'd8 : 5'd4);
  endfunction

  // Word and sample offset of a window column (0 to 191). Multiplying by 43
  // and dropping 7 bits divides by 3 exactly for every value below 126.
  function automatic logic [7:0] column_split(input logic [7:0] column);
    logic [4:0] third;
    logic [1:0] rest;
    third = 5'((13'(column[7:2]) * 13'd43) >> 7);
    rest = 2'(column[7:2] - 6'(3 * third));
    return {third[3:0], rest, column[1:0]};
  endfunction

  // units lo to hi of an 8-unit window
  function automatic logic [7:0] unit_mask(input logic [3:0] lo, input logic [3:0] hi);
    logic [7:0] mask;
    for (int unit = 0; unit < 8; unit++) begin
      mask[unit] = 4'(unit) >= lo && 4'(unit) <= hi;
    end
    return mask;
  endfunction

  // Job

  logic                     accept;
  logic                     job_busy_q;
  logic [5:0]               pin_x_unit;
  logic [3:0]               pin_y_unit;
  logic [7:0]               pin_tpl_split;
  logic [3:0]               pin_tpl_word;
  logic [3:0]               pin_tpl_offset;

  logic [1:0]               width_code_q;
  logic [1:0]               height_code_q;
  logic [5:0]               x_unit_q;
  logic [3:0]               y_unit_q;
  logic signed [9:0]        cx_first_q;
  logic signed [7:0]        cy_first_q;
  logic [6:0]               span_q;
  logic [1:0]               rows_q;
  logic [8:0]               base_q;
  logic [3:0]               tpl_word_q;
  logic [3:0]               tpl_offset_q;

  logic [4:0]               width;
  logic [4:0]               height;
  logic [4:0]               last_step;
  logic [1:0]               last_left;

  logic                     unused_kind;
  logic                     best_update;
  logic                     best_valid_next;

  assign unused_kind = job_data[0];
  assign accept = job_valid && !job_busy_q;
  assign pin_x_unit = job_data[10:5];
  assign pin_y_unit = job_data[14:11];
  assign pin_tpl_split = column_split({pin_x_unit - 6'd1, 2'b00});
  assign pin_tpl_word = pin_tpl_split[7:4];
  assign pin_tpl_offset = pin_tpl_split[3:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      width_code_q <= job_data[2:1];
      height_code_q <= job_data[4:3];
      x_unit_q <= pin_x_unit;
      y_unit_q <= pin_y_unit;
      cx_first_q <= job_data[24:15];
      cy_first_q <= job_data[32:25];
      span_q <= job_data[39:33];
      rows_q <= job_data[41:40];
      base_q <= job_data[50:42];
      tpl_word_q <= pin_tpl_word;
      tpl_offset_q <= pin_tpl_offset;
    end
  end

  assign width = block_size(width_code_q);
  assign height = block_size(height_code_q);
  assign last_step = height + 5'd3;
  assign last_left = height_code_q[1] ? 2'd3 : {1'b0, height_code_q[0]};

  // groups of four lanes inside an above row of W + 4 samples
  assign sad_groups = {{2{width_code_q[1]}}, width_code_q != 2'd0, 2'b11};

  // Segment start of the first group, (cx0 - 4) mod 192 split into word and
  // offset. cx0 + 572 is positive, and three conditional subtractions of
  // 768, 384 and 192 bring it below 192. The result is needed by the first
  // search read, four cycles after the job registers at the earliest.

  logic [10:0]              start_sum;
  logic [9:0]               start_q;
  logic [8:0]               start_half;
  logic [7:0]               start_column_q;
  logic [7:0]               start_split;
  logic [3:0]               start_word_q;
  logic [3:0]               start_offset_q;

  assign start_sum = 11'({cx_first_q[9], cx_first_q}) + 11'd572;
  assign start_half = start_q >= 10'd384 ? 9'(start_q - 10'd384) : 9'(start_q);
  assign start_split = column_split(start_column_q);

  always_ff @(posedge clk) begin
    start_q <= start_sum >= 11'd768 ? 10'(start_sum - 11'd768) : 10'(start_sum);
    start_column_q <= start_half >= 9'd192 ? 8'(start_half - 9'd192) : 8'(start_half);
    start_word_q <= start_split[7:4];
    start_offset_q <= start_split[3:0];
  end

  // Schedule: four above rows, H/4 column reads of left rows, then groups of
  // NUM_COLUMNS positions, H + 4 reads each, one job row after the other.

  phase_t                   phase_q;
  logic [4:0]               step_q;
  logic                     group_end;
  logic                     next_group;
  logic                     next_row;
  logic                     search_start;

  logic [6:0]               group_i_q;
  logic signed [10:0]       group_cx_q;
  logic [3:0]               group_word_q;
  logic [3:0]               group_offset_q;
  logic [1:0]               row_j_q;
  logic signed [8:0]        row_cy_q;
  logic [8:0]               row_index_q;
  logic [5:0]               search_row_q;

  logic [4:0]               offset_sum;
  logic                     offset_wrap;

  assign search_start = phase_q == LEFT && step_q[1:0] == last_left;
  assign group_end = phase_q == SEARCH && step_q == last_step;
  assign next_group = 8'(group_i_q) + 8'(NUM_COLUMNS) < 8'(span_q);
  assign next_row = 3'(row_j_q) + 3'd1 < 3'(rows_q);
  assign offset_sum = 5'(group_offset_q) + 5'(NUM_COLUMNS);
  assign offset_wrap = offset_sum >= 5'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      step_q <= '0;
      job_busy_q <= 1'b0;
    end else begin
      if (accept) begin
        job_busy_q <= 1'b1;
      end else if (best_valid_next) begin
        job_busy_q <= 1'b0;
      end

      case (phase_q)
        IDLE: begin
          if (accept) begin
            phase_q <= ABOVE;
            step_q <= 5'd1;
          end
        end
        ABOVE: begin
          if (step_q[1:0] == 2'd3) begin
            phase_q <= LEFT;
            step_q <= '0;
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        LEFT: begin
          if (search_start) begin
            phase_q <= SEARCH;
            step_q <= '0;
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        default: begin
          if (!group_end) begin
            step_q <= step_q + 5'd1;
          end else if (next_group || next_row) begin
            step_q <= '0;
          end else begin
            phase_q <= IDLE;
            step_q <= '0;
          end
        end
      endcase
    end
  end

  // group and row registers
  always_ff @(posedge clk) begin
    if (search_start || (group_end && !next_group && next_row)) begin
      group_i_q <= '0;
      group_cx_q <= 11'(cx_first_q);
      group_word_q <= start_word_q;
      group_offset_q <= start_offset_q;
    end else if (group_end && next_group) begin
      group_i_q <= group_i_q + 7'(NUM_COLUMNS);
      group_cx_q <= group_cx_q + 11'(NUM_COLUMNS);
      group_word_q <= group_word_q + 4'(offset_wrap);
      group_offset_q <= offset_wrap ? 4'(offset_sum - 5'd12) : 4'(offset_sum);
    end

    if (search_start) begin
      row_j_q <= '0;
      row_cy_q <= 9'(cy_first_q);
      row_index_q <= base_q;
      search_row_q <= 6'(cy_first_q) - 6'd4;
    end else if (group_end && !next_group && next_row) begin
      row_j_q <= row_j_q + 2'd1;
      row_cy_q <= row_cy_q + 9'sd1;
      row_index_q <= row_index_q + 9'(span_q);
      search_row_q <= 6'(row_cy_q) - 6'd3;
    end else if (group_end) begin
      search_row_q <= 6'(row_cy_q) - 6'd4;
    end else if (phase_q == SEARCH) begin
      search_row_q <= search_row_q + 6'd1;
    end
  end

  // Prediction return, one row read per free row credit

  logic                     return_active_q;
  logic                     return_start;
  logic                     return_issue;
  logic                     search_side;
  logic [3:0]               credits_q;
  logic [7:0]               pick_split;
  logic [5:0]               pick_cy;
  logic [3:0]               pick_word;
  logic [3:0]               pick_offset;
  logic [1:0]               pick_width;
  logic [3:0]               pick_tag;
  logic [5:0]               return_row_q;
  logic [3:0]               return_index_q;
  logic [3:0]               return_last_q;
  logic [3:0]               return_word_q;
  logic [3:0]               return_offset_q;
  logic [1:0]               return_width_q;
  logic [3:0]               return_tag_q;

  assign search_side = accept || phase_q != IDLE;
  assign return_start = pick_valid && !return_active_q;
  assign return_issue = (return_start || return_active_q) && credits_q != 4'd0 && !search_side;
  assign pick_split = column_split(pick_data[7:0]);
  assign pick_cy = pick_data[13:8];
  assign pick_word = pick_split[7:4];
  assign pick_offset = pick_split[3:0];
  assign pick_width = pick_data[15:14];
  assign pick_tag = pick_data[21:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_active_q <= 1'b0;
      credits_q <= 4'(ROW_CREDITS);
    end else begin
      if (return_start) begin
        return_active_q <= 1'b1;
      end else if (return_issue && return_index_q == return_last_q) begin
        return_active_q <= 1'b0;
      end
      credits_q <= credits_q - 4'(return_issue) + 4'(row_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (return_start) begin
      return_row_q <= pick_cy + 6'(return_issue);
      return_index_q <= 4'(return_issue);
      return_last_q <= 4'(block_size(pick_data[17:16]) - 5'd1);
      return_word_q <= pick_word;
      return_offset_q <= pick_offset;
      return_width_q <= pick_width;
      return_tag_q <= pick_tag;
    end else if (return_issue) begin
      return_row_q <= return_row_q + 6'd1;
      return_index_q <= return_index_q + 4'd1;
    end
  end

  // Read request and its tag

  read_kind_t               req_kind;
  logic [5:0]               req_row;
  logic [3:0]               req_word;
  logic [1:0]               req_rotate;
  logic [1:0]               step_low;
  read_info_t               req_info;

  assign step_low = step_q[1:0];

  always_comb begin
    req_kind = '0;
    rd_column = 1'b0;
    req_row = '0;
    req_word = '0;
    req_info = '0;

    if (accept) begin
      req_kind.above = 1'b1;
      req_row = {pin_y_unit - 4'd1, 2'b00};
      req_word = pin_tpl_word;
      req_info.offset = pin_tpl_offset;
    end else if (phase_q == ABOVE) begin
      req_kind.above = 1'b1;
      req_row = {y_unit_q - 4'd1, step_low};
      req_word = tpl_word_q;
      req_info.offset = tpl_offset_q;
      req_info.index = step_q;
    end else if (phase_q == LEFT) begin
      req_kind.left = 1'b1;
      rd_column = 1'b1;
      req_row = {y_unit_q + 4'(step_low), 2'b00};
      req_word = tpl_word_q;
      req_info.offset = tpl_offset_q;
      req_info.index = step_q;
    end else if (phase_q == SEARCH) begin
      req_kind.search = 1'b1;
      req_row = search_row_q;
      req_word = group_word_q;
      req_info.offset = group_offset_q;
      req_info.index = step_q;
      req_info.flags.first = step_q == 5'd0;
      req_info.flags.last = step_q == last_step;
      req_info.flags.upper = step_q < 5'd4;
    end else if (return_issue) begin
      req_kind.pred = 1'b1;
      req_row = return_start ? pick_cy : return_row_q;
      req_word = return_start ? pick_word : return_word_q;
      req_info.offset = return_start ? pick_offset : return_offset_q;
      req_info.index = return_start ? 5'd0 : 5'(return_index_q);
      req_info.width_code = return_start ? pick_width : return_width_q;
      req_info.tag = return_start ? pick_tag : return_tag_q;
    end
  end

  // bank of the first word, 0 for a column read since its rows start at a multiple of 4
  assign req_rotate = req_word[1:0] + req_row[1:0];

  assign rd_valid = req_kind != '0;
  assign rd_row = req_row;
  assign rd_word = req_word;

  // tag pipeline: s1 SRAM read, s2 read register, s3 segment register,
  // s4 differences, s5 group sums, s6 row total
  read_kind_t               kind_s1_q;
  read_kind_t               kind_s2_q;
  read_info_t               info_s1_q;
  read_info_t               info_s2_q;
  logic [1:0]               rotate_s1_q;
  logic [1:0]               rotate_s2_q;
  logic                     search_s3_q;
  logic                     search_s4_q;
  logic                     search_s5_q;
  logic                     search_s6_q;
  search_flags_t            flags_s3_q;
  search_flags_t            flags_s4_q;
  search_flags_t            flags_s5_q;
  search_flags_t            flags_s6_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_s1_q <= '0;
      kind_s2_q <= '0;
      search_s3_q <= 1'b0;
      search_s4_q <= 1'b0;
      search_s5_q <= 1'b0;
      search_s6_q <= 1'b0;
    end else begin
      kind_s1_q <= req_kind;
      kind_s2_q <= kind_s1_q;
      search_s3_q <= kind_s2_q.search;
      search_s4_q <= search_s3_q;
      search_s5_q <= search_s4_q;
      search_s6_q <= search_s5_q;
    end
  end

  always_ff @(posedge clk) begin
    info_s1_q <= req_info;
    info_s2_q <= info_s1_q;
    rotate_s1_q <= req_rotate;
    rotate_s2_q <= rotate_s1_q;
    flags_s3_q <= info_s2_q.flags;
    flags_s4_q <= flags_s3_q;
    flags_s5_q <= flags_s4_q;
    flags_s6_q <= flags_s5_q;
  end

  assign tpl_read_enable = kind_s2_q.search;
  assign tpl_read_row = info_s2_q.index;

  assign align_rotate = rotate_s2_q;
  assign align_offset = info_s2_q.offset;
  assign tpl_load_above = kind_s2_q.above;
  assign tpl_load_left = kind_s2_q.left;
  assign tpl_load_index = info_s2_q.index[1:0];
  assign row_load = kind_s2_q.pred;
  assign row_index = info_s2_q.index[3:0];
  assign row_width_code = info_s2_q.width_code;
  assign row_tag = info_s2_q.tag;

  assign sad_enable = kind_s2_q.search || search_s3_q || search_s4_q || search_s5_q;
  assign acc_short = search_s5_q && !flags_s5_q.upper;
  assign acc_final = search_s5_q && flags_s5_q.last;
  assign acc_long = search_s6_q && flags_s6_q.upper;
  assign acc_clear = search_s6_q && flags_s6_q.first;

  // Availability map

  logic [UNIT_ROWS-1:0][UNIT_COLS-1:0] map_q;
  logic                     bist_sel_q;
  logic                     map_clear;
  logic                     map_set;
  logic [UNIT_ROWS-1:0]     map_row_hit;
  logic [UNIT_COLS-1:0]     map_col_hit;
  logic [5:0]               map_x;
  logic [3:0]               map_y;
  logic [6:0]               map_col_end;
  logic [4:0]               map_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
    end
  end

  // BIST overwrites the window, so the map is cleared when the collar select rises.
  assign map_clear = !rst_n || (bist_sel && !bist_sel_q);
  assign map_x = map_data[6:1];
  assign map_y = map_data[10:7];
  assign map_col_end = 7'(map_x) + 7'(map_data[16:11]);
  assign map_row_end = 5'(map_y) + 5'(map_data[20:17]);

  always_comb begin
    for (int unit = 0; unit < UNIT_COLS; unit++) begin
      map_col_hit[unit] = 7'(unit) >= 7'(map_x) && 7'(unit) <= map_col_end;
    end
    for (int unit = 0; unit < UNIT_ROWS; unit++) begin
      map_row_hit[unit] = 5'(unit) >= 5'(map_y) && 5'(unit) <= map_row_end;
    end
  end

  // A clear writes zeros into every unit through the same path as a write.
  assign map_set = map_data[0] && !map_clear;

  for (genvar unit = 0; unit < UNIT_ROWS; unit++) begin : g_map
    logic                 row_clk;
    logic [UNIT_COLS-1:0] written;
    logic [UNIT_COLS-1:0] units_q;

    ibc_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (map_clear || (map_valid && map_row_hit[unit])),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    assign written = map_col_hit | {UNIT_COLS{map_clear}};

    always_ff @(posedge row_clk) begin
      units_q <= (units_q & ~written) | (written & {UNIT_COLS{map_set}});
    end

    assign map_q[unit] = units_q;
  end

  // Position checks. A check covers unit rows lo to hi and an 8-unit window of
  // unit columns, with one unit mask per slot. Two checks of the block's own
  // template run during the above rows, then one per group during the search.
  // C1 registers the request, C2 folds the map rows into column flags, C3
  // cuts the window out, and the slot results follow from C3 directly.

  logic                     check_above;
  logic                     check_left;
  logic                     check_group;
  logic [4:0]               check_lo;
  logic [4:0]               check_hi;
  logic                     check_rows_ok;
  logic signed [9:0]        check_shift;
  logic [NUM_COLUMNS-1:0][7:0] check_mask;
  logic [3:0]               check_width_units;
  logic [3:0]               check_height_units;
  logic signed [9:0]        group_unit;
  logic [1:0]               group_phase;
  logic [3:0]               row_unit;
  logic [5:0]               row_last;
  logic signed [9:0]        row_end;

  assign check_above = phase_q == ABOVE && step_q[1:0] == 2'd1;
  assign check_left = phase_q == ABOVE && step_q[1:0] == 2'd2;
  assign check_group = phase_q == SEARCH;
  assign check_width_units = 4'(width[4:2]);
  assign check_height_units = 4'(height[4:2]);
  assign group_unit = 10'(group_cx_q >>> 2) + 10'sd7;
  assign group_phase = group_cx_q[1:0];
  assign row_unit = row_cy_q[5:2];
  assign row_last = 6'(row_cy_q) + 6'(height) - 6'd1;
  assign row_end = 10'(row_cy_q) + $signed({5'd0, height});

  always_comb begin
    check_lo = {1'b0, y_unit_q} - 5'd1;
    check_hi = {1'b0, y_unit_q} - 5'd1;
    check_rows_ok = 1'b1;
    check_shift = 10'(x_unit_q) + 10'sd7;
    check_mask = '0;
    check_mask[0] = unit_mask(4'd0, check_width_units);

    if (check_left) begin
      check_lo = {1'b0, y_unit_q};
      check_hi = {1'b0, y_unit_q} + 5'(check_height_units) - 5'd1;
      check_mask[0] = 8'd1;
    end else if (check_group) begin
      check_lo = 5'(row_unit) - 5'd1;
      check_hi = 5'(row_last >> 2);
      check_rows_ok = row_cy_q >= 9'sd4 && row_end <= 10'sd64;
      check_shift = group_unit;
      for (int slot = 0; slot < NUM_COLUMNS; slot++) begin
        check_mask[slot] = unit_mask(4'((5'(group_phase) + 5'(slot)) >> 2), 4'((5'(group_phase) + 5'(slot) + width + 5'd3) >> 2));
      end
    end
  end

  logic [1:0]               check1_kind_q;
  logic [UNIT_ROWS-1:0]     check1_rows_q;
  logic                     check1_rows_ok_q;
  logic [5:0]               check1_shift_q;
  logic                     check1_shift_ok_q;
  logic [NUM_COLUMNS-1:0][7:0] check1_mask_q;
  logic [1:0]               check2_kind_q;
  logic [UNIT_COLS-1:0]     check2_cols_q;
  logic                     check2_rows_ok_q;
  logic [5:0]               check2_shift_q;
  logic                     check2_shift_ok_q;
  logic [NUM_COLUMNS-1:0][7:0] check2_mask_q;
  logic [1:0]               check3_kind_q;
  logic [7:0]               check3_window_q;
  logic                     check3_rows_ok_q;
  logic [NUM_COLUMNS-1:0][7:0] check3_mask_q;
  logic [UNIT_ROWS-1:0]     check_rows;
  logic [UNIT_COLS-1:0]     check_cols;
  logic [63:0]              check_extended;
  logic [NUM_COLUMNS-1:0]   check_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_kind_q <= '0;
      check2_kind_q <= '0;
      check3_kind_q <= '0;
    end else begin
      check1_kind_q <= {check_left, check_above};
      check2_kind_q <= check1_kind_q;
      check3_kind_q <= check2_kind_q;
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNIT_ROWS; unit++) begin
      check_rows[unit] = 5'(unit) >= check_lo && 5'(unit) <= check_hi;
    end
  end

  always_ff @(posedge clk) begin
    check1_rows_q <= check_rows;
    check1_rows_ok_q <= check_rows_ok;
    check1_shift_q <= 6'(check_shift);
    check1_shift_ok_q <= check_shift >= 10'sd0 && check_shift <= 10'sd55;
    check1_mask_q <= check_mask;
    check2_cols_q <= check_cols;
    check2_rows_ok_q <= check1_rows_ok_q;
    check2_shift_q <= check1_shift_q;
    check2_shift_ok_q <= check1_shift_ok_q;
    check2_mask_q <= check1_mask_q;
    check3_window_q <= check2_shift_ok_q ? 8'(check_extended >> check2_shift_q) : 8'd0;
    check3_rows_ok_q <= check2_rows_ok_q;
    check3_mask_q <= check2_mask_q;
  end

  // column flags: every selected unit row is set
  for (genvar unit = 0; unit < UNIT_COLS; unit++) begin : g_check_col
    logic [UNIT_ROWS-1:0] column;

    for (genvar row = 0; row < UNIT_ROWS; row++) begin : g_row
      assign column[row] = map_q[row][unit] || !check1_rows_q[row];
    end

    assign check_cols[unit] = &column;
  end

  assign check_extended = {8'd0, check2_cols_q, 8'd0};

  for (genvar slot = 0; slot < NUM_COLUMNS; slot++) begin : g_check_slot
    assign check_ok[slot] = check3_rows_ok_q && &(check3_window_q | ~check3_mask_q[slot]);
  end

  // template of the block
  logic                     tpl_above_ok_q;
  logic                     tpl_left_ok_q;
  logic                     tpl_inside;
  logic                     tpl_ok;

  always_ff @(posedge clk) begin
    if (check3_kind_q[0]) begin
      tpl_above_ok_q <= check_ok[0];
    end
    if (check3_kind_q[1]) begin
      tpl_left_ok_q <= check_ok[0];
    end
  end

  assign tpl_inside = x_unit_q != 6'd0 && y_unit_q != 4'd0 && 7'(x_unit_q) + 7'(check_width_units) <= 7'(UNIT_COLS) && 5'(y_unit_q) + 5'(check_height_units) <= 5'(UNIT_ROWS);
  assign tpl_ok = tpl_inside && tpl_above_ok_q && tpl_left_ok_q;

  // group results, captured at the group's last read
  logic [NUM_COLUMNS-1:0]   finish_usable_q;
  logic [8:0]               finish_index_q;
  logic [5:0]               finish_cy_q;
  logic [7:0]               finish_cx_q;
  logic                     finish_job_q;
  logic [NUM_COLUMNS-1:0]   span_ok;

  for (genvar slot = 0; slot < NUM_COLUMNS; slot++) begin : g_span
    assign span_ok[slot] = 8'(group_i_q) + 8'(slot) < 8'(span_q);
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      finish_usable_q <= check_ok & span_ok & {NUM_COLUMNS{tpl_ok}};
      finish_index_q <= row_index_q + 9'(group_i_q);
      finish_cy_q <= 6'(row_cy_q);
      finish_cx_q <= 8'(group_cx_q);
      finish_job_q <= !next_group && !next_row;
    end
  end

  assign usable = finish_usable_q;

  // Best select. Candidate 0 is the running best and candidates 1 up are the
  // columns, already in scan order, so a later candidate wins only with a
  // strictly lower cost. Every pair is compared at once to keep this to one
  // compare and a one-hot select.

  logic [NUM_COLUMNS:0][COST_BITS-1:0] cand_cost;
  logic [NUM_COLUMNS:0][BEST_VEC_BITS-1:0] cand_vec;
  logic [NUM_COLUMNS:0][NUM_COLUMNS:0] beats;
  logic [NUM_COLUMNS:0]     wins;
  logic [COST_BITS-1:0]     pick_cost;
  logic [BEST_VEC_BITS-1:0] pick_vec;

  assign best_update = search_s6_q && flags_s6_q.last;
  assign best_valid_next = best_update && finish_job_q;
  assign cand_cost[0] = best_cost;
  assign cand_vec[0] = best_vec;

  for (genvar slot = 0; slot < NUM_COLUMNS; slot++) begin : g_cand
    assign cand_cost[slot + 1] = column_cost[slot*COST_BITS +: COST_BITS];
    assign cand_vec[slot + 1] = {finish_index_q + 9'(slot), finish_cy_q, finish_cx_q + 8'(slot)};
  end

  // beats[a][b]: candidate a wins against candidate b
  for (genvar cand = 0; cand <= NUM_COLUMNS; cand++) begin : g_beats
    for (genvar other = 0; other <= NUM_COLUMNS; other++) begin : g_pair
      if (cand > other) begin : g_later
        assign beats[cand][other] = cand_cost[cand] < cand_cost[other];
      end else if (cand < other) begin : g_earlier
        assign beats[cand][other] = !beats[other][cand];
      end else begin : g_self
        assign beats[cand][other] = 1'b1;
      end
    end

    assign wins[cand] = &beats[cand];
  end

  always_comb begin
    pick_cost = '0;
    pick_vec = '0;
    for (int cand = 1; cand <= NUM_COLUMNS; cand++) begin
      pick_cost = pick_cost | (wins[cand] ? cand_cost[cand] : '0);
      pick_vec = pick_vec | (wins[cand] ? cand_vec[cand] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      best_cost <= COST_NONE;
      best_vec <= '0;
    end else if (best_update && !wins[0]) begin
      best_cost <= pick_cost;
      best_vec <= pick_vec;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= best_valid_next;
    end
  end

  // Protocol checks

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

  always @(posedge clk) begin
    if (rst_n && checks_armed && !test_mode) begin
      a_write_idle : assert (!(wr_valid && (job_valid || job_busy_q || return_active_q || kind_s1_q.pred || kind_s2_q.pred)))
        else $error("window write while a job or a return is active");
      a_job_idle : assert (!(job_valid && (job_busy_q || return_active_q)))
        else $error("job while the slice is busy");
      a_pick_idle : assert (!(pick_valid && (job_busy_q || return_active_q)))
        else $error("pick while the slice is busy");
      a_map_idle : assert (!(map_valid && job_busy_q))
        else $error("map write during a search");
      a_credit_limit : assert (!(row_credit && credits_q == 4'(ROW_CREDITS)))
        else $error("row credit beyond the limit");
    end
  end

endmodule
