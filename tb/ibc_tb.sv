// Self-checking top-level testbench of Doonerak-IBC
module ibc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ibc_pkg::*;
  import ibc_model::*;
  import ibc_traffic_pkg::*;

  localparam int RESET_CYCLES = 8;
  // rst_n is registered at its pin, and the registers behind it clear only at
  // the second low edge, but a beat may transfer only at the first. Readies
  // and valids are judged from the cycle after the first low edge.
  localparam int RESET_GRACE = 1;
  localparam int BIST_LIMIT = 3000;
  localparam int MARCH_CYCLES = 2560;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int CYCLE_LIMIT = 120000;
  localparam int ERROR_LIMIT = 10;
  // Cycles after the last transfer by which every pipeline behind a port
  // has written its last word, twice the minimum reset length
  localparam int DRAIN_CYCLES = 16;
  localparam int MACROS = 16;

  localparam int PRED = 0;
  localparam int BV = 1;
  localparam int RSP = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;
  logic rec_valid = 1'b0;
  logic [191:0] rec_data = '0;
  logic rec_ready;
  logic pred_valid;
  logic [167:0] pred_data;
  logic pred_ready = 1'b0;
  logic bv_valid;
  logic [31:0] bv_data;
  logic bv_ready = 1'b0;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_ready = 1'b0;
  logic [527:0] ref_in = '0;
  logic [527:0] ref_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ibc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .bv_valid   (bv_valid),
    .bv_data    (bv_data),
    .bv_ready   (bv_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .ref_in     (ref_in),
    .ref_out    (ref_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clock
  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run state
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  bit finished = 0;
  ibc_reference model;
  ibc_traffic traffic;
  event cycle_done;

  logic rst_n_plan = 1'b1;
  logic test_mode_plan = 1'b0;
  logic scan_en_plan = 1'b0;
  int reset_cycles = 0;
  bit reset_seen = 0;
  bit judged = 0;
  int ref_depth = 0;
  logic [527:0] ref_history[2];

  // stimulus
  bit cmd_offered = 0;
  bit rec_offered = 0;
  int cmd_gap_percent = 0;
  int rec_gap_percent = 0;
  int stall_percent[3] = '{0, 0, 0};
  int stall_longest[3] = '{1, 1, 1};
  int stall_left[3] = '{0, 0, 0};
  bit full_rate_tm16 = 0;

  // expected beats
  logic [167:0] expected_rows[$];
  logic [159:0] expected_known[$];
  logic [31:0] expected_bv[$];
  logic [31:0] expected_rsp[$];
  bit block_open = 0;
  bit block_tm16 = 0;
  bit block_stalled = 0;
  int block_accept_cycle = 0;
  int block_last_row_cycle = 0;
  bit bist_open = 0;
  bit bist_result_seen = 0;
  int bist_accept_cycle = 0;
  bit barrier_open = 0;
  int barrier_closing = 0;
  int barrier_words = 0;
  bit cmd_taken_before = 0;
  bit cmd_ready_before = 0;
  bit idle = 0;

  // output hold checks
  bit out_pending[3] = '{0, 0, 0};
  logic [167:0] out_pending_data[3];
  bit out_have_last[3] = '{0, 0, 0};
  logic [167:0] out_last[3];
  string out_name[3] = '{"pred", "bv", "rsp"};

  // statistics and figures
  int block16_cycles = -1;
  int block16_blocks = 0;
  int bist_cycles = -1;
  int blocks_done = 0;
  int fallbacks_done = 0;
  int rows_taken = 0;
  int words_taken = 0;
  int commands_taken = 0;
  int responses_taken = 0;
  int resets_applied = 0;
  int resets_row_due = 0;
  int resets_vector_due = 0;
  int resets_response_due = 0;
  int last_progress = 0;

  // SRAM faults planted through the memory model, and its access counts
  logic [MACROS-1:0] failing_macros = '0;
  logic [REG_BITS-1:0] bist_expected = '0;
  logic [REG_BITS-1:0] bist_expect_flip = '0;
  int bists_reported = 0;
  int bist_latest_cycles = 0;
  int idle_cycles = 0;
  int last_transfer = 0;
  int accesses_before = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    traffic = new(model);
    traffic.set_seed(seed);
    ibc_sram_sim::clear_faults();
    ibc_sram_sim::clear_counts();
    plant_plusarg_fault();
    void'($value$plusargs("bist_expect_flip=%h", bist_expect_flip));
  end

  // Verdict

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("run %s seed %0d: %0d cycles, %0d commands, %0d words, %0d blocks (%0d fallback), %0d rows, %0d responses, %0d resets",
             test_name, seed, cycle, commands_taken, words_taken, blocks_done, fallbacks_done, rows_taken, responses_taken, resets_applied);
    if (test_name == "workload" && block16_cycles >= 0)
      $display("FIGURE block16_cycles %0d", block16_cycles);
    if ((test_name == "bist" || test_name == "bist_fail") && bist_cycles >= 0)
      $display("FIGURE bist_cycles %0d", bist_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic bit busy();
    return traffic.cmd_queue.size() != 0 || cmd_offered || traffic.rec_queue.size() != 0 || rec_offered ||
           expected_rows.size() != 0 || expected_bv.size() != 0 || expected_rsp.size() != 0 || bist_open;
  endfunction

  function automatic void flush();
    traffic.cmd_queue.delete();
    traffic.rec_queue.delete();
    cmd_offered = 0;
    rec_offered = 0;
    expected_rows.delete();
    expected_known.delete();
    expected_bv.delete();
    expected_rsp.delete();
    block_open = 0;
    bist_open = 0;
    barrier_open = 0;
    cmd_taken_before = 0;
    for (int which = 0; which < 3; which++) begin
      out_pending[which] = 0;
      out_have_last[which] = 0;
      stall_left[which] = 0;
    end
  endfunction

  // Output checks, on what the inputs of the cycle before left

  function automatic void check_hold(int which, logic valid, logic [167:0] data);
    if (out_pending[which]) begin
      if (!valid)
        fail($sformatf("%s_valid fell before its beat was taken", out_name[which]));
      else if (data !== out_pending_data[which])
        fail($sformatf("%s_data changed while its beat waited: %h, was %h", out_name[which], data, out_pending_data[which]));
    end
    if (!valid && out_have_last[which] && data !== out_last[which])
      fail($sformatf("%s_data did not keep its last beat while valid was low: %h, last %h", out_name[which], data, out_last[which]));
  endfunction

  function automatic void check_outputs();
    logic any_high;
    any_high = cmd_ready || rec_ready || pred_valid || bv_valid || rsp_valid;

    // pass-through
    if (test_mode) begin
      if (ref_out !== '0)
        fail("ref_out is not 0 while test_mode is high");
    end else if (cycle >= 3 && ref_depth >= 2 && ref_out !== ref_history[1]) begin
      fail("ref_out is not ref_in of two cycles before");
    end

    if (test_mode) begin
      if (any_high)
        fail($sformatf("ready or valid high in test mode: cmd_ready %b rec_ready %b pred %b bv %b rsp %b",
                       cmd_ready, rec_ready, pred_valid, bv_valid, rsp_valid));
      return;
    end
    if (!judged)
      return;
    if (!rst_n) begin
      if (reset_cycles >= RESET_GRACE && any_high)
        fail($sformatf("ready or valid high in reset cycle %0d: cmd_ready %b rec_ready %b pred %b bv %b rsp %b",
                       reset_cycles, cmd_ready, rec_ready, pred_valid, bv_valid, rsp_valid));
      return;
    end

    // command flow
    if (cmd_ready && cmd_taken_before)
      fail("cmd_ready did not fall after an accepted packet");
    if (cmd_ready && cmd_ready_before)
      fail("cmd_ready high for two cycles in a row");
    if (cmd_ready && (expected_rows.size() != 0 || expected_bv.size() != 0 || expected_rsp.size() != 0 || bist_open))
      fail($sformatf("cmd_ready high while a packet is still answered (%0d rows, %0d vectors, %0d responses due)",
                     expected_rows.size(), expected_bv.size(), expected_rsp.size()));

    // beats
    check_hold(PRED, pred_valid, pred_data);
    check_hold(BV, bv_valid, {136'b0, bv_data});
    check_hold(RSP, rsp_valid, {136'b0, rsp_data});
    if (pred_valid && expected_rows.size() == 0 && !out_pending[PRED])
      fail($sformatf("pred_valid with no row due: %h", pred_data));
    if (bv_valid && expected_bv.size() == 0 && !out_pending[BV])
      fail($sformatf("bv_valid with no vector due: %h", bv_data));
    if (rsp_valid && expected_rsp.size() == 0 && !out_pending[RSP])
      fail($sformatf("rsp_valid with no response due: %h", rsp_data));
    if (bist_open && rsp_valid && !bist_result_seen) begin
      bist_result_seen = 1;
      bist_latest_cycles = cycle - bist_accept_cycle;
      if (cycle - bist_accept_cycle > BIST_LIMIT)
        fail($sformatf("BIST result after %0d cycles", cycle - bist_accept_cycle));
      if (bist_cycles < 0)
        bist_cycles = cycle - bist_accept_cycle;
    end
  endfunction

  // Mode inputs for the next edge

  function automatic void apply_modes();
    logic [543:0] wide;
    if (test_mode_plan && !test_mode)
      flush();
    rst_n = rst_n_plan;
    test_mode = test_mode_plan;
    scan_en = scan_en_plan;
    ref_depth = scan_en ? 0 : ref_depth + 1;
    wide = traffic.random_wide();
    scan_in = test_mode ? wide[TOP_SCAN_CHAINS-1:0] : '0;
    wide = traffic.random_wide();
    ref_in = wide[527:0];
    ref_history[1] = ref_history[0];
    ref_history[0] = ref_in;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1) begin
        reset_seen = 1;
        resets_applied++;
        model.reset();
        flush();
      end
      if (reset_cycles >= RESET_GRACE)
        judged = 1;
    end else begin
      reset_cycles = 0;
    end
  endfunction

  // Transfers

  function automatic void open_barrier(int closing_cycle);
    barrier_open = 1;
    barrier_closing = closing_cycle;
    barrier_words = 0;
  endfunction

  function automatic void accept_command(logic [63:0] packet);
    ibc_response response;
    commands_taken++;
    cmd_offered = 0;
    response = model.command(packet);
    case (response.kind)
      RESPONSE_RSP:
        expected_rsp.push_back(response.rsp_data);
      RESPONSE_BIST: begin
        // BIST_RESULT: fail bit of macro 4k + m, any fail, done
        bist_expected = {6'b0, 1'b1, |failing_macros, failing_macros} ^ bist_expect_flip;
        model.bist_result = bist_expected;
        expected_rsp.push_back({4'hA, 4'h0, bist_expected});
        bist_open = 1;
        bist_result_seen = 0;
        bist_accept_cycle = cycle;
        open_barrier(cycle + MARCH_CYCLES);
      end
      RESPONSE_BLOCK: begin
        if (response.unknown_samples != 0)
          fail($sformatf("bench fault: block %h searches %0d samples not written since reset", packet, response.unknown_samples));
        expected_bv.push_back(response.bv_data);
        foreach (response.rows[row]) begin
          expected_rows.push_back(response.rows[row]);
          expected_known.push_back(response.row_known[row]);
        end
        block_open = 1;
        block_tm16 = !response.is_bc && response.width == 16 && response.height == 16;
        block_stalled = 0;
        block_accept_cycle = cycle;
        if (response.fallback)
          fallbacks_done++;
        open_barrier(CYCLE_LIMIT);
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_word(logic [191:0] word);
    words_taken++;
    rec_offered = 0;
    model.write_word(word);
    if (barrier_open) begin
      barrier_words++;
      if (barrier_words > 2)
        fail("more than two window words accepted behind a block or BIST packet");
    end
  endfunction

  function automatic void close_block();
    block_open = 0;
    barrier_open = 0;
    blocks_done++;
    if (block_tm16 && !block_stalled) begin
      block16_blocks++;
      if (block_last_row_cycle - block_accept_cycle > block16_cycles)
        block16_cycles = block_last_row_cycle - block_accept_cycle;
    end
  endfunction

  function automatic void take_row();
    logic [167:0] mask;
    rows_taken++;
    if (expected_rows.size() == 0)
      return;
    mask = {8'hFF, expected_known[0]};
    if (((pred_data ^ expected_rows[0]) & mask) != '0)
      fail($sformatf("pred row %0d of tag %0d: got %h, expected %h (mask %h)",
                     expected_rows[0][163:160], expected_rows[0][167:164], pred_data, expected_rows[0], mask));
    void'(expected_rows.pop_front());
    void'(expected_known.pop_front());
    if (expected_rows.size() == 0) begin
      block_last_row_cycle = cycle;
      if (expected_bv.size() == 0 && block_open)
        close_block();
    end
  endfunction

  function automatic void take_vector();
    if (expected_bv.size() == 0)
      return;
    if (bv_data !== expected_bv[0])
      fail($sformatf("bv of tag %0d: got %h, expected %h", expected_bv[0][19:16], bv_data, expected_bv[0]));
    void'(expected_bv.pop_front());
    if (expected_rows.size() == 0 && block_open)
      close_block();
  endfunction

  function automatic void take_response();
    responses_taken++;
    if (expected_rsp.size() == 0)
      return;
    if (bist_open && rsp_data[31:28] == 4'hA) begin
      bists_reported++;
      $display("bist %0d: result %06h, expected %06h, %0d cycles", bists_reported, rsp_data[23:0], expected_rsp[0][23:0],
               bist_latest_cycles);
    end
    if (rsp_data !== expected_rsp[0])
      fail($sformatf("rsp: got %h, expected %h", rsp_data, expected_rsp[0]));
    void'(expected_rsp.pop_front());
    bist_open = 0;
  endfunction

  // SRAM faults

  function automatic void plant_fault(int macro, ibc_sram_sim::fault_kind_t kind, int bit_index, int address);
    ibc_sram_sim::plant(macro, kind, bit_index, address);
    failing_macros[macro] = 1'b1;
  endfunction

  function automatic void remove_faults();
    ibc_sram_sim::clear_faults();
    failing_macros = '0;
  endfunction

  // +fail_slice=nw, ne, sw, se (or 0 to 3), +fail_sram=0 to 3, +fail_bit=0
  // to 127, +fail_kind=stuck0, stuck1 or coupling, +fail_address=0 to 255.
  // A stuck bit without an address is stuck at every address.
  function automatic void plant_plusarg_fault();
    string slice_name;
    string kind_name;
    string names[4];
    int slice;
    int sram;
    int bit_index;
    int address;
    ibc_sram_sim::fault_kind_t kind;
    names = '{"nw", "ne", "sw", "se"};
    if (!$value$plusargs("fail_slice=%s", slice_name))
      return;
    slice = -1;
    for (int k = 0; k < 4; k++)
      if (slice_name == names[k] || slice_name == $sformatf("%0d", k))
        slice = k;
    sram = 0;
    bit_index = 0;
    address = -1;
    kind_name = "stuck1";
    void'($value$plusargs("fail_sram=%d", sram));
    void'($value$plusargs("fail_bit=%d", bit_index));
    void'($value$plusargs("fail_address=%d", address));
    void'($value$plusargs("fail_kind=%s", kind_name));
    kind = ibc_sram_sim::FAULT_NONE;
    if (kind_name == "stuck0")
      kind = ibc_sram_sim::FAULT_STUCK_0;
    else if (kind_name == "stuck1")
      kind = ibc_sram_sim::FAULT_STUCK_1;
    else if (kind_name == "coupling")
      kind = ibc_sram_sim::FAULT_COUPLING;
    if (kind == ibc_sram_sim::FAULT_COUPLING && address < 0)
      address = 0;
    if (slice < 0 || sram < 0 || sram > 3 || bit_index < 0 || bit_index > 127 || address > 255
        || kind == ibc_sram_sim::FAULT_NONE) begin
      fail($sformatf("bad fault plusargs: slice %s, SRAM %0d, bit %0d, kind %s, address %0d",
                     slice_name, sram, bit_index, kind_name, address));
      return;
    end
    plant_fault(4 * slice + sram, kind, bit_index, address);
    $display("fault: %s in SRAM %0d of u_slice_%s (macro %0d), bit %0d, address %0d",
             kind_name, sram, names[slice], 4 * slice + sram, bit_index, address);
  endfunction

  // No SRAM access once the design has drained
  function automatic void check_idle_accesses();
    int total;
    total = 0;
    for (int macro = 0; macro < MACROS; macro++)
      total += ibc_sram_sim::accesses[macro];
    if (idle && rst_n && !test_mode && reset_seen && judged && cycle != last_transfer)
      idle_cycles++;
    else
      idle_cycles = 0;
    if (idle_cycles > DRAIN_CYCLES && total != accesses_before)
      fail($sformatf("%0d SRAM accesses in an idle cycle", total - accesses_before));
    accesses_before = total;
  endfunction

  function automatic bit ready_now(int which);
    if (stall_left[which] > 0) begin
      stall_left[which]--;
      return 0;
    end
    if (stall_percent[which] > 0 && traffic.chance(stall_percent[which])) begin
      stall_left[which] = traffic.random_below(stall_longest[which]);
      return 0;
    end
    return 1;
  endfunction

  // The two edges that enter a reset. Both senders offer, the beat they held
  // or a new one, and the receivers take nothing at the first low edge and
  // everything at the second. Only a beat at the first low edge may transfer,
  // so a ready or valid that a design drops one edge late moves a beat at the
  // second, which fails here.
  function automatic void drive_reset_entry();
    cmd_valid = 1'b1;
    rec_valid = 1'b1;
    pred_ready = reset_cycles == 2;
    bv_ready = reset_cycles == 2;
    rsp_ready = reset_cycles == 2;
    if (test_mode)
      return;

    // what waits at the first low edge, once a reset has set a known state
    if (reset_cycles == 1) begin
      if (resets_applied == 1)
        return;
      resets_row_due += pred_valid;
      resets_vector_due += bv_valid;
      resets_response_due += rsp_valid;
      return;
    end

    // transfers at the second low edge
    if (cmd_ready)
      fail($sformatf("packet %h transferred at the second low edge of a reset", cmd_data));
    if (rec_ready)
      fail($sformatf("window word %h transferred at the second low edge of a reset", rec_data[129:0]));
    if (pred_valid)
      fail($sformatf("row %h handed out at the second low edge of a reset", pred_data));
    if (bv_valid)
      fail($sformatf("vector %h handed out at the second low edge of a reset", bv_data));
    if (rsp_valid)
      fail($sformatf("response %h handed out at the second low edge of a reset", rsp_data));
  endfunction

  function automatic void drive_and_account();
    logic [543:0] wide;
    bit cmd_take;
    bit rec_take;
    bit pred_take;
    bit bv_take;
    bit rsp_take;
    logic [167:0] data[3];
    logic valid[3];
    logic ready[3];

    // Before the first reset, in reset and in test mode every input is random,
    // but for the two edges that enter a reset
    wide = traffic.random_wide();
    if (!rst_n && reset_cycles <= 2) begin
      drive_reset_entry();
      return;
    end
    if (!reset_seen || !rst_n || test_mode) begin
      cmd_valid = test_mode || wide[300];
      cmd_data = wide[63:0];
      rec_valid = test_mode || wide[301];
      rec_data = wide[255:64];
      pred_ready = wide[302];
      bv_ready = wide[303];
      rsp_ready = wide[304];
      cmd_taken_before = 0;
      cmd_ready_before = 0;
      for (int which = 0; which < 3; which++)
        out_pending[which] = 0;
      return;
    end

    pred_ready = ready_now(PRED);
    bv_ready = ready_now(BV);
    rsp_ready = ready_now(RSP);
    if (full_rate_tm16 && block_open && block_tm16) begin
      pred_ready = 1;
      bv_ready = 1;
      rsp_ready = 1;
    end

    if (!cmd_offered && traffic.cmd_queue.size() != 0 && !traffic.chance(cmd_gap_percent)) begin
      cmd_data = traffic.cmd_queue.pop_front();
      cmd_offered = 1;
    end
    if (!rec_offered && traffic.rec_queue.size() != 0 && !traffic.chance(rec_gap_percent)) begin
      rec_data = traffic.rec_queue.pop_front();
      rec_offered = 1;
    end
    if (!cmd_offered)
      cmd_data = wide[63:0];
    if (!rec_offered)
      rec_data = wide[255:64];
    cmd_valid = cmd_offered;
    rec_valid = rec_offered;

    cmd_take = cmd_valid && cmd_ready;
    rec_take = rec_valid && rec_ready;
    pred_take = pred_valid && pred_ready;
    bv_take = bv_valid && bv_ready;
    rsp_take = rsp_valid && rsp_ready;

    if (block_open && !pred_ready)
      block_stalled = 1;
    if (barrier_open && !block_open && cycle >= barrier_closing)
      barrier_open = 0;

    // A word taken at the edge of a barrier packet belongs behind it
    if (cmd_take)
      accept_command(cmd_data);
    if (rec_take)
      accept_word(rec_data);
    if (pred_take)
      take_row();
    if (bv_take)
      take_vector();
    if (rsp_take)
      take_response();

    data[PRED] = pred_data;
    data[BV] = {136'b0, bv_data};
    data[RSP] = {136'b0, rsp_data};
    valid[PRED] = pred_valid;
    valid[BV] = bv_valid;
    valid[RSP] = rsp_valid;
    ready[PRED] = pred_ready;
    ready[BV] = bv_ready;
    ready[RSP] = rsp_ready;
    for (int which = 0; which < 3; which++) begin
      if (valid[which] && ready[which]) begin
        out_last[which] = data[which];
        out_have_last[which] = 1;
        out_pending[which] = 0;
      end else begin
        out_pending[which] = valid[which];
        out_pending_data[which] = data[which];
      end
    end
    cmd_taken_before = cmd_take;
    cmd_ready_before = cmd_ready;
    if (cmd_take || rec_take || pred_take || bv_take || rsp_take) begin
      last_progress = cycle;
      last_transfer = cycle;
    end
  endfunction

  // Every input changes at the falling edge. The outputs seen there follow
  // from the inputs of the falling edge before, and the transfers of the
  // next rising edge are known once this cycle's inputs are chosen. Only the
  // test-mode gating is combinational, and test mode is never entered or
  // left with rst_n high and a ready expected.
  always @(negedge clk) begin
    cycle++;
    check_outputs();
    apply_modes();
    drive_and_account();
    if (cycle >= CYCLE_LIMIT) begin
      fail("watchdog: the run is over its cycle limit");
      finish_run();
    end
    if (busy() && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d commands and %0d words queued, %0d rows, %0d vectors, %0d responses due)",
                     PROGRESS_LIMIT, traffic.cmd_queue.size(), traffic.rec_queue.size(), expected_rows.size(), expected_bv.size(), expected_rsp.size()));
      finish_run();
    end
    idle = !busy();
    if (idle)
      last_progress = cycle;
    check_idle_accesses();
    ->cycle_done;
  end

  // Scenario primitives. Verilator inlines module functions called inside
  // expressions as C++ lambdas, which GCC 12 cannot compile in a long
  // coroutine, so the scenario code below calls only class methods there.

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_commands_taken();
    while (traffic.cmd_queue.size() != 0 || cmd_offered)
      tick();
  endtask

  task automatic wait_words_taken();
    while (traffic.rec_queue.size() != 0 || rec_offered)
      tick();
  endtask

  // idle is brought up to date by the monitor at every cycle
  task automatic wait_until_idle();
    tick();
    while (!idle)
      tick();
  endtask

  task automatic apply_reset(int length);
    rst_n_plan = 1'b0;
    tick(length);
    rst_n_plan = 1'b1;
  endtask

  task automatic send_bc(int width, int height, int unit_x, int unit_y, int vector_x, int vector_y);
    wait_commands_taken();
    traffic.send_bc(width, height, unit_x, unit_y, vector_x, vector_y);
  endtask

  task automatic set_stalls(int percent, int longest);
    for (int which = 0; which < 3; which++) begin
      stall_percent[which] = percent;
      stall_longest[which] = longest;
    end
  endtask

  // An area's words, then MAP_SET once they are taken
  task automatic publish(int unit_x, int unit_y, int units_wide, int units_high);
    traffic.send_area(4 * unit_x, 4 * unit_y, 4 * (unit_x + units_wide) - 1, 4 * (unit_y + units_high) - 1);
    wait_words_taken();
    traffic.send(traffic.map_packet(1, unit_x, unit_y, units_wide, units_high));
  endtask

  task automatic fill_window();
    traffic.paint(0, 0, 95, 63, 0, 0);
    traffic.paint(96, 0, 143, 63, 12, 8);
    traffic.paint(144, 0, 191, 63, 0, 0);
    traffic.send_area(0, 0, WIN_COLS - 1, WIN_ROWS - 1);
    wait_words_taken();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
  endtask

  // A block with its own units cleared around it, once every queued word is in
  task automatic edge_block(bit is_bc, int width, int height, int unit_x, int unit_y, int start_x, int start_y);
    wait_words_taken();
    wait_commands_taken();
    traffic.send(traffic.map_packet(0, unit_x, unit_y, width / 4, height / 4));
    if (is_bc)
      traffic.send_bc(width, height, unit_x, unit_y, start_x, start_y);
    else
      traffic.send(traffic.tm_packet(width, height, unit_x, unit_y, start_x, start_y));
    traffic.send(traffic.map_packet(1, unit_x, unit_y, width / 4, height / 4));
  endtask

  // One block at a random place in units x_low..x_high, y_low..y_high. Its
  // own units and a few after it are cleared first. With reconstruct set its
  // area is rewritten before the units are set again.
  task automatic random_block(bit is_bc, int width, int height, int x_low, int x_high, int y_low, int y_high, bit reconstruct);
    int unit_x;
    int unit_y;
    int units_wide;
    int units_high;
    int bx;
    int by;
    unit_x = traffic.random_range(x_low, x_high - width / 4 + 1);
    unit_y = traffic.random_range(y_low, y_high - height / 4 + 1);
    bx = 4 * unit_x;
    by = 4 * unit_y;
    units_wide = width / 4 + traffic.random_range(0, 3);
    units_high = height / 4 + traffic.random_range(0, 1);
    if (unit_x + units_wide > x_high + 1)
      units_wide = x_high + 1 - unit_x;
    if (unit_y + units_high > y_high + 1)
      units_high = y_high + 1 - unit_y;
    wait_commands_taken();
    traffic.send(traffic.map_packet(0, unit_x, unit_y, units_wide, units_high));
    if (!is_bc)
      traffic.send(traffic.tm_packet(width, height, unit_x, unit_y, traffic.random_range(-(64 + width), 4), traffic.random_range(-(height + 10), 2)));
    else
      traffic.send_bc(width, height, unit_x, unit_y, traffic.random_range(-51, 19), traffic.random_range(-(height + 15), 2));
    if (reconstruct) begin
      wait_commands_taken();
      if (traffic.chance(70))
        traffic.paint(bx, by, bx + width - 1, by + height - 1, 0, 0);
      else
        traffic.paint(bx, by, bx + width - 1, by + height - 1, traffic.random_range(1, 8), traffic.random_range(1, 4));
      traffic.send_area(bx, by, bx + width - 1, by + height - 1);
      wait_words_taken();
    end
    traffic.send(traffic.map_packet(1, unit_x, unit_y, units_wide, units_high));
  endtask

  // Runs

  // Sustained traffic: every block kind and size, with window and map
  // updates between blocks. Readies stay high during 16x16 TM blocks.
  task automatic test_workload();
    int kinds[$];
    int widths[$];
    int heights[$];
    full_rate_tm16 = 1;
    set_stalls(3, 3);
    fill_window();
    for (int kind = 0; kind < 2; kind++)
      for (int width = 4; width <= 16; width *= 2)
        for (int height = 4; height <= 16; height *= 2) begin
          kinds.push_back(kind);
          widths.push_back(width);
          heights.push_back(height);
        end
    for (int extra = 0; extra < 12; extra++) begin
      kinds.push_back(extra < 6 ? 0 : traffic.random_below(2));
      widths.push_back(extra < 6 ? 16 : traffic.random_size());
      heights.push_back(extra < 6 ? 16 : traffic.random_size());
    end
    for (int index = kinds.size() - 1; index > 0; index--) begin
      int other;
      int swap;
      other = traffic.random_below(index + 1);
      swap = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = swap;
      swap = widths[index];
      widths[index] = widths[other];
      widths[other] = swap;
      swap = heights[index];
      heights[index] = heights[other];
      heights[other] = swap;
    end
    foreach (kinds[index]) begin
      random_block(kinds[index] == 1, widths[index], heights[index], 1, UNIT_COLS - 1, 1, UNIT_ROWS - 1, 1);
      if (index % 8 == 7)
        traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
    end
    wait_until_idle();
    if (block16_blocks == 0)
      fail("no 16x16 TM block ran at full rate");
  endtask

  // BIST from idle, then its effect on the window and the map
  task automatic test_bist();
    traffic.paint(0, 0, 95, 31, 0, 0);
    publish(0, 0, 24, 8);
    traffic.send(traffic.tm_packet(8, 8, 12, 5, -40, -16));
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    wait_until_idle();
    tick(5);

    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_until_idle();
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    traffic.send(traffic.tm_packet(8, 8, 12, 5, -40, -16));
    send_bc(8, 8, 12, 5, -20, -12);
    wait_until_idle();

    // the window works again once published
    traffic.paint(0, 0, 95, 31, 6, 3);
    publish(0, 0, 24, 8);
    traffic.send(traffic.tm_packet(8, 8, 12, 5, -40, -16));
    send_bc(8, 8, 12, 5, -20, -12);
    wait_until_idle();

    // again with a slow response receiver and words waiting behind BIST
    stall_percent[RSP] = 60;
    stall_longest[RSP] = 20;
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_commands_taken();
    traffic.paint(0, 0, 47, 15, 0, 0);
    traffic.send_area(0, 0, 47, 15);
    wait_until_idle();
    stall_percent[RSP] = 0;
    traffic.send(traffic.map_packet(1, 0, 0, 12, 8));
    traffic.send(traffic.tm_packet(4, 8, 8, 4, -30, -12));
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    wait_until_idle();

    // the map after BIST, behind a last map write that covered every unit
    stale_map_row(traffic.random_range(1, 7), 1);
    stale_map_row(traffic.random_range(8, 14), 1);
  endtask

  // Random back-pressure on every output, gaps on every input
  task automatic test_stalls();
    set_stalls(30, 12);
    rec_gap_percent = 25;
    cmd_gap_percent = 20;
    traffic.paint(0, 0, WIN_COLS - 1, 31, 0, 0);
    traffic.send_area_shuffled(0, 0, WIN_COLS - 1, 31);
    wait_words_taken();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, 8));
    for (int block = 0; block < 24; block++) begin
      random_block(traffic.chance(50), traffic.random_size(), traffic.random_size(), 1, UNIT_COLS - 1, 1, 7, traffic.chance(50));
      if (traffic.chance(40))
        traffic.send(traffic.read_packet(8'(traffic.random_below(6))));
      if (traffic.chance(20))
        traffic.send(traffic.write_packet(REG_SCRATCH, 24'(traffic.random_word())));
      if (block == 11) begin
        wait_commands_taken();
        traffic.send(traffic.random_packet(OP_BIST_START));
        traffic.paint(0, 0, WIN_COLS - 1, 31, 0, 0);
        publish(0, 0, UNIT_COLS, 8);
      end
      if (block == 16)
        set_stalls(70, 30);
    end
    wait_until_idle();
  endtask

  // The state that every reset must leave, seen through commands
  task automatic check_reset_state();
    for (int address = 0; address < 5; address++)
      traffic.send(traffic.read_packet(8'(address)));
    send_bc(4, 4, 10, 5, traffic.random_range(-30, 30), traffic.random_range(-20, 20));
    send_bc(8, 4, 20, 6, traffic.random_range(-30, 30), traffic.random_range(-20, 20));
    traffic.send(traffic.tm_packet(4, 4, 12, 5, -20, -8));
    wait_until_idle();
  endtask

  // Traffic that moves every kind of state away from its reset value
  task automatic busy_state();
    traffic.paint(0, 0, 95, 23, 0, 0);
    publish(0, 0, 24, 6);
    traffic.send(traffic.write_packet(REG_SCRATCH, 24'(traffic.random_word()) | 24'h1));
    traffic.send(traffic.write_packet(REG_TM_DEFAULT, 24'(traffic.random_word()) | 24'h1));
    traffic.send(traffic.non_ibc_packet(3, 2, 2, 2));
    send_bc(4, 4, 10, 5, -8, -12);
    send_bc(8, 4, 16, 5, -20, -9);
    traffic.send(traffic.tm_packet(4, 8, 6, 4, -24, -12));
    wait_until_idle();
  endtask

  // Reset for the minimum time, then a command and a word at once
  task automatic reset_with_access();
    apply_reset(RESET_CYCLES);
    traffic.send(traffic.read_packet(REG_SCRATCH));
    traffic.send_any_word();
  endtask

  task automatic test_reset();
    int rows_before;
    check_reset_state();

    // during a block's search
    busy_state();
    traffic.send(traffic.tm_packet(16, 16, 12, 3, -48, -12));
    wait_commands_taken();
    tick(traffic.random_range(20, 300));
    reset_with_access();
    check_reset_state();

    // during the row return
    busy_state();
    stall_percent[PRED] = 80;
    stall_longest[PRED] = 10;
    traffic.send(traffic.tm_packet(8, 16, 14, 2, -40, -8));
    wait_commands_taken();
    rows_before = rows_taken;
    while (rows_taken < rows_before + 3 && expected_rows.size() != 0)
      tick();
    reset_with_access();
    stall_percent[PRED] = 0;
    check_reset_state();

    // during BIST
    busy_state();
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_commands_taken();
    tick(traffic.random_range(100, 2400));
    reset_with_access();
    check_reset_state();

    // during a window-word burst, with BIST holding words back
    busy_state();
    traffic.paint(0, 0, 191, 15, 0, 0);
    traffic.send_area(0, 0, 191, 15);
    tick(traffic.random_range(10, 60));
    traffic.send(traffic.random_packet(OP_BIST_START));
    tick(traffic.random_range(5, 40));
    reset_with_access();
    check_reset_state();

    // during a burst alone
    traffic.send_area(0, 0, 191, 15);
    tick(traffic.random_range(10, 60));
    reset_with_access();
    check_reset_state();

    // from idle, in each of four cycles after a cmd_ready pulse, so that the
    // first low edge of one of the resets meets the next pulse
    for (int phase = 0; phase < 4; phase++) begin
      wait_until_idle();
      while (!cmd_ready)
        tick();
      tick(phase);
      reset_with_access();
    end
    check_reset_state();

    // in a stream of register writes and words, in four phases of it
    for (int phase = 0; phase < 4; phase++) begin
      wait_until_idle();
      for (int index = 0; index < 8; index++)
        traffic.send(traffic.write_packet(REG_SCRATCH, 24'(traffic.random_word())));
      traffic.send_area(0, 16, 191, 17);
      tick(6 + phase);
      reset_with_access();
    end
    check_reset_state();

    // with rows and the vector waiting for stalled receivers
    busy_state();
    stall_percent[PRED] = 100;
    stall_percent[BV] = 100;
    traffic.send(traffic.tm_packet(8, 8, 14, 2, -40, -8));
    wait_commands_taken();
    while (!(pred_valid && bv_valid))
      tick();
    reset_with_access();
    stall_percent[PRED] = 0;
    stall_percent[BV] = 0;
    check_reset_state();

    // with a response waiting for a stalled receiver
    busy_state();
    stall_percent[RSP] = 100;
    traffic.send(traffic.read_packet(REG_TM_DEFAULT));
    tick(20);
    reset_with_access();
    stall_percent[RSP] = 0;
    check_reset_state();

    // the map after a reset, behind a last map write that covered every unit
    for (int unit_row = 1; unit_row < UNIT_ROWS - 1; unit_row++)
      stale_map_row(unit_row, 0);

    $display("reset entry: %0d resets, a row waiting at %0d, a vector at %0d, a response at %0d",
             resets_applied, resets_row_due, resets_vector_due, resets_response_due);
    if (resets_row_due == 0 || resets_vector_due == 0 || resets_response_due == 0)
      fail("bench fault: no reset met a waiting row, vector or response");
  endtask

  // Configuration registers and undefined opcodes
  task automatic test_regs();
    logic [7:0] address;
    logic [3:0] undefined[7];
    undefined = '{4'h0, 4'h7, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    set_stalls(40, 16);
    for (int index = 0; index < 6; index++)
      traffic.send(traffic.read_packet(8'(index)));
    traffic.send(traffic.read_packet(8'h10));
    traffic.send(traffic.read_packet(8'h11));
    traffic.send(traffic.read_packet(8'h84));
    traffic.send(traffic.read_packet(8'hFF));

    // read after write, read-only and unmapped addresses
    traffic.send(traffic.write_packet(REG_SCRATCH, 24'hA5C33C));
    traffic.send(traffic.read_packet(REG_SCRATCH));
    traffic.send(traffic.write_packet(REG_TM_DEFAULT, 24'hFFFFFF));
    traffic.send(traffic.read_packet(REG_TM_DEFAULT));
    traffic.send(traffic.write_packet(REG_ID, 24'h123456));
    traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h000777));
    traffic.send(traffic.write_packet(REG_BIST_RESULT, 24'h03FFFF));
    traffic.send(traffic.write_packet(8'h14, 24'h5A5A5A));
    traffic.send(traffic.write_packet(8'h05, 24'h111111));
    for (int index = 0; index < 6; index++)
      traffic.send(traffic.read_packet(8'(index)));
    for (int index = 0; index < 7; index++)
      traffic.send(traffic.random_packet(undefined[index]));
    wait_until_idle();

    // TM_DEFAULT is the vector of a template search that falls back
    traffic.send(traffic.write_packet(REG_TM_DEFAULT, {8'hC3, 7'h7D, 9'd37}));
    traffic.send(traffic.tm_packet(4, 4, 5, 3, -20, -8));
    traffic.send(traffic.write_packet(REG_TM_DEFAULT, {8'h00, 7'd5, 9'h138}));
    traffic.send(traffic.tm_packet(8, 4, 20, 6, -20, -8));
    traffic.send(traffic.read_packet(REG_BLOCK_COUNT));

    // random mix, back to back
    for (int index = 0; index < 80; index++) begin
      int choice;
      choice = traffic.random_below(4);
      address = traffic.chance(70) ? 8'(traffic.random_below(6)) : 8'(traffic.random_word());
      if (choice == 0)
        traffic.send(traffic.write_packet(address, 24'(traffic.random_word())));
      else if (choice == 3)
        traffic.send(traffic.random_packet(undefined[traffic.random_below(7)]));
      else
        traffic.send(traffic.read_packet(address));
    end
    wait_until_idle();
    set_stalls(0, 1);
    traffic.send(traffic.read_packet(REG_SCRATCH));
    traffic.send(traffic.read_packet(REG_TM_DEFAULT));
    wait_until_idle();
  endtask

  task automatic tie_blocks();
    for (int kind = 0; kind < 2; kind++) begin
      edge_block(kind == 1, 8, 8, 10, 5, -40, -16);
      edge_block(kind == 1, 16, 16, 14, 4, -36, -14);
      edge_block(kind == 1, 4, 8, 6, 3, -20, -6);
      edge_block(kind == 1, 16, 4, 18, 6, -50, -9);
    end
    wait_until_idle();
  endtask

  // Every lane of every SAD column in every slice. The template and the rest
  // of the window are flat, so every position of a 16x4 block has the same
  // difference in every sample, costs the same, and the first one in scan
  // order wins. A column that sums a lane too low wins from anywhere in the TM
  // search, and the four pairs of values set every difference bit and the
  // carry both ways. A column that sums too high must hold the winner to show,
  // so with differences of 0 and 1 BC searches against the window's top left
  // corner make the first usable position fall on each column of each slice.
  task automatic sweep_sad_lanes();
    int block_x;
    int block_y;
    int template_value[4];
    int window_value[4];
    int slice_first_row[4];
    int fallbacks_before;
    block_x = 128;
    block_y = 48;
    template_value = '{511, 513, 0, 1023};
    window_value = '{512, 512, 1023, 0};
    slice_first_row = '{0, 3, 5, 7};
    wait_until_idle();
    fallbacks_before = fallbacks_done;
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
    for (int pair = 0; pair < 4; pair++) begin
      traffic.paint_flat(0, 0, 95, 15, window_value[pair]);
      traffic.paint_flat(block_x - 4, block_y - 4, block_x + 15, block_y - 1, template_value[pair]);
      traffic.paint_flat(block_x - 4, block_y, block_x - 1, block_y + 3, template_value[pair]);
      traffic.send_area(0, 0, 95, 15);
      traffic.send_area(block_x - 4, block_y - 4, block_x + 15, block_y + 3);
      wait_words_taken();
      traffic.send(traffic.tm_packet(16, 4, block_x / 4, block_y / 4, 4 - block_x, 4 - block_y));
      if (pair < 2)
        for (int slice = 0; slice < 4; slice++)
          for (int column = 0; column < NUM_COLUMNS; column++)
            send_bc(16, 4, block_x / 4, block_y / 4, 8 - column - block_x, 8 - slice_first_row[slice] - block_y);
      wait_commands_taken();
    end
    wait_until_idle();
    if (fallbacks_done != fallbacks_before)
      fail($sformatf("bench fault: %0d of the SAD lane searches fell back", fallbacks_done - fallbacks_before));
  endtask

  // Window edges, skipped positions, both fallbacks and ties
  task automatic test_edges();
    int first_i[4];
    int first_j[4];
    int second_i[4];
    int second_j[4];

    // A BC block at (0, 16) whose decoded vector (0, -16) puts its template
    // above a fresh window falls back to the decoded block at (0, 0).
    traffic.paint(0, 0, 47, 31, 0, 0);
    traffic.send_area(0, 0, 47, 31);
    wait_words_taken();
    traffic.send(traffic.bc_packet(8, 8, 0, 4, 0, 0, -16));
    traffic.send(traffic.bc_packet(16, 16, 0, 4, 1, 0, -16));
    traffic.send(traffic.tm_packet(8, 8, 2, 4, -8, -8));
    send_bc(4, 4, 6, 2, -200, -60);
    send_bc(8, 8, 8, 6, 120, 40);
    wait_until_idle();

    // whole window, then blocks against every edge
    fill_window();
    for (int kind = 0; kind < 2; kind++)
      for (int width = 4; width <= 16; width *= 2)
        for (int height = 4; height <= 16; height *= 2) begin
          int last_x;
          int last_y;
          int place;
          last_x = UNIT_COLS - width / 4;
          last_y = UNIT_ROWS - height / 4;
          place = traffic.random_below(5);
          if (place == 0)
            edge_block(kind == 1, width, height, 1, 1, -8, -6);
          else if (place == 1)
            edge_block(kind == 1, width, height, last_x, traffic.random_range(4, last_y), -24, -6);
          else if (place == 2)
            edge_block(kind == 1, width, height, traffic.random_range(4, last_x), last_y, -30, -5);
          else if (place == 3)
            edge_block(kind == 1, width, height, last_x, last_y, -20, -(height + 2));
          else
            edge_block(kind == 1, width, height, 1, traffic.random_range(2, last_y), -10, -(height + 4));
        end

    // blocks whose template leaves the window or the map
    edge_block(0, 8, 8, 0, 6, -20, -10);
    edge_block(1, 8, 8, 10, 0, -20, -10);
    edge_block(0, 16, 16, UNIT_COLS - 2, 5, -40, -20);
    edge_block(1, 16, 8, 20, UNIT_ROWS - 1, -40, -20);
    wait_commands_taken();
    traffic.send(traffic.map_packet(0, 19, 4, 1, 1));
    traffic.send(traffic.write_packet(REG_TM_DEFAULT, {8'h00, 7'h79, 9'h1F7}));
    edge_block(0, 8, 8, 20, 5, -30, -16);
    edge_block(1, 8, 8, 20, 5, -12, -10);
    wait_commands_taken();
    traffic.send(traffic.map_packet(1, 19, 4, 1, 1));

    // Search starts at the ends of their fields, whose positions all lie
    // outside the window, and a map rectangle that runs past column 47
    edge_block(0, 16, 16, 40, 8, -512, -128);
    edge_block(0, 16, 16, 40, 8, 511, 127);
    edge_block(0, 4, 4, 47, 15, 511, -128);
    edge_block(0, 4, 4, 2, 2, -512, 127);
    wait_commands_taken();
    traffic.send(traffic.map_packet(0, 0, 0, UNIT_COLS, UNIT_ROWS));
    traffic.send(traffic.map_packet(1, 40, 0, 64, 16));
    edge_block(0, 8, 8, 6, 8, -20, -30);
    edge_block(1, 8, 8, 44, 8, -20, -24);
    wait_commands_taken();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));

    // positions skipped where single units are clear, all over the map
    for (int hole = 0; hole < 48; hole++)
      traffic.send(traffic.map_packet(0, traffic.random_range(0, UNIT_COLS - 1), traffic.random_range(0, 11), 1, 1));
    for (int place = 0; place < 5; place++) begin
      edge_block(0, 8, 8, 10 + 9 * place, 12, -70, -44);
      edge_block(0, 16, 8, 11 + 9 * place, 10, -60, -36);
      edge_block(1, 8, 8, 12 + 9 * place, 13, -8, -14);
    end
    wait_commands_taken();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
    wait_until_idle();

    // ties: flat, row stripes, column stripes, small tiles
    traffic.paint_flat(0, 0, 119, 31, 300);
    traffic.send_area(0, 0, 119, 31);
    tie_blocks();
    traffic.paint(0, 0, 119, 31, 1, 3);
    traffic.send_area(0, 0, 119, 31);
    tie_blocks();
    traffic.paint(0, 0, 119, 31, 5, 1);
    traffic.send_area(0, 0, 119, 31);
    tie_blocks();
    traffic.paint(0, 0, 119, 31, 7, 2);
    traffic.send_area(0, 0, 119, 31);
    tie_blocks();

    // Planted copies: TM 8x8 at (64, 24) searches cx = 24 + i, cy = 4 + j.
    // Rows j = 1 and 6 lie in slices 0 and 3.
    traffic.paint(0, 0, 119, 47, 0, 0);
    traffic.plant(64, 24, 8, 8, 24 + 50, 4 + 1, 0);
    traffic.plant(64, 24, 8, 8, 24 + 3, 4 + 6, 0);
    traffic.plant(64, 24, 8, 8, 24 + 30, 4 + 7, 0);
    traffic.send_area(0, 0, 119, 47);
    edge_block(0, 8, 8, 16, 6, -40, -20);
    wait_until_idle();
    // one column in two groups of a row, and costlier copies after them
    traffic.paint(0, 0, 119, 47, 0, 0);
    traffic.plant(64, 24, 8, 8, 24 + 13, 4 + 2, 0);
    traffic.plant(64, 24, 8, 8, 24 + 1, 4 + 2, 0);
    traffic.plant(64, 24, 8, 8, 24 + 40, 4 + 0, 3);
    traffic.plant(64, 24, 8, 8, 24 + 55, 4 + 0, 3);
    traffic.send_area(0, 0, 119, 47);
    edge_block(0, 8, 8, 16, 6, -40, -20);
    wait_until_idle();
    // equal non-zero costs in two slices
    traffic.paint(0, 0, 119, 47, 0, 0);
    traffic.plant(64, 24, 8, 8, 24 + 20, 4 + 5, 2);
    traffic.plant(64, 24, 8, 8, 24 + 33, 4 + 2, 2);
    traffic.send_area(0, 0, 119, 47);
    edge_block(0, 8, 8, 16, 6, -40, -20);
    wait_until_idle();

    // BC 4x4 at (80, 32) with decoded vector (-40, -20) searches
    // cx = 36 + i, cy = 8 + j, rows 0-2 in slice 0, 3-4, 5-6 and 7-8
    first_i = '{8, 8, 8, 8};
    first_j = '{0, 2, 4, 2};
    second_i = '{0, 0, 0, 0};
    second_j = '{3, 3, 5, 7};
    for (int pair = 0; pair < 4; pair++) begin
      traffic.paint(0, 0, 119, 47, 0, 0);
      traffic.plant(80, 32, 4, 4, 36 + first_i[pair], 8 + first_j[pair], 0);
      traffic.plant(80, 32, 4, 4, 36 + second_i[pair], 8 + second_j[pair], 0);
      traffic.send_area(0, 0, 119, 47);
      wait_words_taken();
      edge_block(1, 4, 4, 20, 8, -40, -20);
      wait_until_idle();
    end

    sweep_sad_lanes();
  endtask

  // Clear units that a slice misses. The window is flat, so every position
  // costs 0 and the first usable one in scan order wins. Every other unit of
  // unit row R is clear, and TM 4x4 searches are placed so that each of their
  // positions touches R. A position at cx = 4m then touches exactly one clear
  // unit, so a slice that misses any of them reports a position where the
  // search must fall back. Only four position rows touch unit row 0 or 15, so
  // these rows take a second search per span, in which two slices find
  // positions that the other two must beat. For row 0 they are slices 2 and 3,
  // which lose on scan index. For row 15 they are slices 0 and 1, which lose on
  // cost because window rows 49 to 52 are painted apart from the template.
  task automatic sweep_clear_units();
    int block_unit_x;
    int block_unit_y;
    int first_rows[$];
    int fallbacks_before;
    int fallbacks_expected;
    block_unit_x = 24;
    wait_until_idle();
    fallbacks_before = fallbacks_done;
    fallbacks_expected = 0;
    traffic.paint_flat(0, 0, WIN_COLS - 1, WIN_ROWS - 1, 512);
    traffic.send_area(0, 0, WIN_COLS - 1, WIN_ROWS - 1);
    wait_words_taken();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));

    for (int unit_row = 0; unit_row < UNIT_ROWS; unit_row++) begin
      block_unit_y = (unit_row < 8) ? 12 : 3;
      first_rows.delete();
      if (unit_row == 0) begin
        first_rows.push_back(0);
        first_rows.push_back(4);
      end else if (unit_row < UNIT_ROWS - 2) begin
        first_rows.push_back(4 * unit_row);
      end else if (unit_row == UNIT_ROWS - 2) begin
        first_rows.push_back(53);
      end else begin
        first_rows.push_back(57);
        first_rows.push_back(53);
        wait_commands_taken();
        traffic.paint_flat(0, 49, WIN_COLS - 1, 52, 513);
        traffic.send_area(0, 49, WIN_COLS - 1, 52);
        wait_words_taken();
      end

      for (int parity = 0; parity < 2; parity++) begin
        for (int column = parity; column < UNIT_COLS; column += 2)
          traffic.send(traffic.map_packet(0, column, unit_row, 1, 1));

        // three spans of 64 positions cover every unit column
        foreach (first_rows[index])
          for (int span = 0; span < 3; span++) begin
            traffic.send(traffic.tm_packet(4, 4, block_unit_x, block_unit_y,
                                           4 + 64 * span - 4 * block_unit_x, first_rows[index] - 4 * block_unit_y));
            if (index == 0)
              fallbacks_expected++;
          end
        traffic.send(traffic.map_packet(1, 0, unit_row, UNIT_COLS, 1));
      end
    end
    wait_until_idle();
    if (fallbacks_done - fallbacks_before != fallbacks_expected)
      fail($sformatf("bench fault: %0d of the clear-unit searches fell back, planned %0d",
                     fallbacks_done - fallbacks_before, fallbacks_expected));
  endtask

  // The same for the other block sizes on one unit row. Clear units every
  // W/4 + 1 columns leave exactly one under each position at cx = 4m, and the
  // pattern moves through every offset of the position's unit mask. Two search
  // starts one sample apart give every slot of a group every sample phase.
  task automatic sweep_clear_sizes();
    int widths[4];
    int heights[4];
    int unit_row;
    int block_unit_x;
    int block_unit_y;
    int fallbacks_before;
    int fallbacks_expected;
    widths = '{8, 16, 16, 4};
    heights = '{8, 16, 4, 16};
    unit_row = 9;
    block_unit_x = 30;
    block_unit_y = 2;
    wait_until_idle();
    fallbacks_before = fallbacks_done;
    fallbacks_expected = 0;
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
    for (int size = 0; size < 4; size++) begin
      int spacing;
      int first_y;
      spacing = widths[size] / 4 + 1;
      first_y = 4 * unit_row - heights[size] / 2 + 1;
      for (int phase = 0; phase < spacing; phase++) begin
        for (int column = phase; column < 24; column += spacing)
          traffic.send(traffic.map_packet(0, column, unit_row, 1, 1));
        for (int start = 4; start < 6; start++) begin
          traffic.send(traffic.tm_packet(widths[size], heights[size], block_unit_x, block_unit_y,
                                         start - 4 * block_unit_x, first_y - 4 * block_unit_y));
          fallbacks_expected++;
        end
        traffic.send(traffic.map_packet(1, 0, unit_row, UNIT_COLS, 1));
      end
    end
    wait_until_idle();
    if (fallbacks_done - fallbacks_before != fallbacks_expected)
      fail($sformatf("bench fault: %0d of the clear-unit searches by size fell back, planned %0d",
                     fallbacks_done - fallbacks_before, fallbacks_expected));
  endtask

  // Set units that a slice loses, or clear units that it checks outside the
  // unit rows it selects. Only the template and one 16x4 position are set, so
  // the BC search must return that position. Each of ten groups of five unit
  // columns serves once under the position and once under the template, in
  // every pair of unit rows, with the position in each slice in turn. The
  // template and a clear unit between the two are written after the position
  // on the same unit rows and must leave its units alone.
  task automatic sweep_set_units();
    int group_first[10];
    int slice_first_row[4];
    int slice_rows[4];
    int fallbacks_before;
    group_first = '{0, 5, 10, 15, 20, 25, 30, 35, 40, 43};
    slice_first_row = '{0, 3, 5, 7};
    slice_rows = '{3, 2, 2, 2};
    wait_until_idle();
    fallbacks_before = fallbacks_done;
    for (int slice = 0; slice < 4; slice++)
      for (int unit_y = 1; unit_y < UNIT_ROWS; unit_y += 2)
        for (int group = 0; group < 10; group++) begin
          int template_group;
          int between;
          int position_x;
          int block_x;
          int offset_i;
          int offset_j;
          template_group = group_first[(group + 5) % 10];
          between = (group_first[group] + template_group) / 2 + 2;
          position_x = 4 * group_first[group] + 4;
          block_x = 4 * template_group + 4;
          offset_i = traffic.random_below(BC_SPAN);
          offset_j = slice_first_row[slice] + traffic.random_below(slice_rows[slice]);
          wait_commands_taken();
          traffic.send(traffic.map_packet(0, 0, 0, UNIT_COLS, UNIT_ROWS));
          traffic.send(traffic.map_packet(1, group_first[group], unit_y - 1, 5, 2));
          traffic.send(traffic.map_packet(1, template_group, unit_y - 1, 5, 2));
          traffic.send(traffic.map_packet(0, between, unit_y - 1, 1, 2));
          send_bc(16, 4, block_x / 4, unit_y, position_x - block_x + 4 - offset_i, 4 - offset_j);
        end
    wait_until_idle();
    if (fallbacks_done != fallbacks_before)
      fail($sformatf("bench fault: %0d of the set-unit searches fell back", fallbacks_done - fallbacks_before));
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
  endtask

  // Map checks across the window. A TM 4x4 block searches cx = first_x + i,
  // cy = first_y + j. Eight copies of its template at i = 0, 8, .. 56 cover
  // the sixteen unit columns of the span, one copy in each row j, so every
  // slice gets two. Seven copies touch a clear unit and must lose to the
  // eighth, which costs a little more and has clear units above and below.
  task automatic test_map();
    int slot_row[8];
    int clear_x[$];
    int clear_y[$];
    fill_window();
    for (int round = 0; round < 16; round++) begin
      int first_x;
      int first_y;
      int bx;
      int by;
      int winner;
      first_x = 4 * traffic.random_range(1, 31);
      first_y = 4 * traffic.random_range(1, 11);
      bx = 4 * traffic.random_range(2, 46);
      by = (first_y <= 32) ? 56 : 8;
      winner = traffic.random_below(8);
      for (int slot = 0; slot < 8; slot++)
        slot_row[slot] = slot;
      for (int slot = 7; slot > 0; slot--) begin
        int other;
        int swap;
        other = traffic.random_below(slot + 1);
        swap = slot_row[slot];
        slot_row[slot] = slot_row[other];
        slot_row[other] = swap;
      end
      wait_until_idle();
      clear_x.delete();
      clear_y.delete();
      traffic.paint(first_x - 4, first_y - 4, first_x + 67, first_y + 14, 0, 0);
      for (int slot = 0; slot < 8; slot++) begin
        int cx;
        int cy;
        cx = first_x + 8 * slot;
        cy = first_y + slot_row[slot];
        traffic.plant(bx, by, 4, 4, cx, cy, (slot == winner) ? 1 : 0);
        if (slot == winner) begin
          clear_x.push_back(cx / 4);
          clear_y.push_back(cy / 4 - 2);
          clear_x.push_back(cx / 4 - 1);
          clear_y.push_back((cy + 7) / 4 + 1);
        end else begin
          clear_x.push_back((cx + traffic.random_range(-4, 3)) / 4);
          clear_y.push_back((cy + traffic.random_range(-4, 3)) / 4);
        end
      end
      traffic.send_area(first_x - 4, first_y - 4, first_x + 67, first_y + 14);
      foreach (clear_x[index])
        traffic.send(traffic.map_packet(0, clear_x[index], clear_y[index], 1, 1));
      edge_block(0, 4, 4, bx / 4, by / 4, first_x - bx, first_y - by);
      wait_commands_taken();
      foreach (clear_x[index])
        traffic.send(traffic.map_packet(1, clear_x[index], clear_y[index], 1, 1));
    end
    sweep_clear_units();
    sweep_clear_sizes();
    sweep_set_units();
  endtask

  // Window words held high across block and BIST packets
  task automatic burst_block(int variant);
    int width;
    int height;
    int unit_x;
    int unit_y;
    int bx;
    int by;
    width = traffic.random_size();
    height = traffic.random_size();
    unit_x = traffic.random_range(8, UNIT_COLS - 1 - width / 4);
    unit_y = traffic.random_range(5, UNIT_ROWS - height / 4);
    bx = 4 * unit_x;
    by = 4 * unit_y;
    wait_until_idle();
    traffic.send(traffic.map_packet(0, unit_x, unit_y, width / 4, height / 4));
    wait_commands_taken();

    // two passes over the template's words and a candidate area, each with new samples
    for (int pass = 0; pass < 2; pass++) begin
      traffic.paint(bx - 4, by - 4, bx + width - 1, by + height - 1, 0, 0);
      traffic.paint(bx - 40, by - 24, bx - 20, by - 12, 0, 0);
      traffic.send_area(bx - 4, by - 4, bx + width - 1, by + height - 1);
      traffic.send_area(bx - 40, by - 24, bx - 20, by - 12);
    end
    tick(traffic.random_range(0, 40));
    if (traffic.chance(50))
      traffic.send(traffic.tm_packet(width, height, unit_x, unit_y, -(32 + width), -(height + 8)));
    else
      traffic.send_bc(width, height, unit_x, unit_y, traffic.random_range(-30, -10), -(height + traffic.random_range(2, 8)));
    if (variant == 1)
      traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
    else if (variant == 2)
      traffic.send(traffic.random_packet(OP_BIST_START));
    else if (variant == 3)
      traffic.send(traffic.map_packet(1, unit_x, unit_y, width / 4, height / 4));
    wait_until_idle();
    if (variant == 2) begin
      traffic.paint(0, 0, WIN_COLS - 1, WIN_ROWS - 1, 0, 0);
      traffic.send_area(0, 0, WIN_COLS - 1, WIN_ROWS - 1);
      wait_words_taken();
      traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
    end else begin
      traffic.send(traffic.map_packet(1, unit_x, unit_y, width / 4, height / 4));
    end
  endtask

  task automatic test_barrier();
    fill_window();
    for (int round = 0; round < 8; round++)
      burst_block(round % 4);

    // BIST right behind a block whose return is stalled, words streaming
    wait_until_idle();
    stall_percent[PRED] = 85;
    stall_longest[PRED] = 24;
    traffic.paint(0, 0, WIN_COLS - 1, 15, 0, 0);
    traffic.send_area(0, 0, WIN_COLS - 1, 15);
    tick(traffic.random_range(5, 30));
    traffic.send(traffic.tm_packet(16, 16, 20, 6, -40, -20));
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_until_idle();
    stall_percent[PRED] = 0;

    // the words behind BIST land after it and are searched
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, 8));
    traffic.send(traffic.tm_packet(8, 8, 24, 4, -40, -12));
    traffic.send(traffic.tm_packet(16, 8, 30, 4, -44, -12));
    wait_until_idle();

    // BIST offered in the middle of a word stream, with words still on their way to the SRAMs
    traffic.paint(0, 0, WIN_COLS - 1, 15, 0, 0);
    traffic.send_area(0, 0, WIN_COLS - 1, 15);
    tick(traffic.random_range(20, 60));
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_until_idle();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, 8));
    traffic.send(traffic.tm_packet(8, 8, 24, 4, -40, -12));
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    wait_until_idle();
  endtask

  // Neighbor stores and history across CTUs, with non-IBC blocks between
  task automatic test_bvpred();
    fill_window();

    // Eighteen distinct vectors that point out of the window wrap the
    // history, then three of them come back.
    traffic.send(traffic.ctu_packet(1));
    for (int step = 0; step < 21; step++) begin
      int index;
      index = (step < 18) ? step : 17 - 2 * (step - 18);
      edge_block(1, 4, 4, traffic.random_range(1, 46), traffic.random_range(1, 15), 200 + 3 * index, 7 * index - 60);
    end
    wait_commands_taken();
    if (model.history_drops < 2 || model.history_repeats < 3)
      fail("the opening sequence did not wrap the history and repeat vectors in it");

    for (int ctu_row = 0; ctu_row < 2; ctu_row++)
      for (int ctu = 0; ctu < 3; ctu++) begin
        wait_commands_taken();
        if (ctu == 0)
          traffic.send(traffic.ctu_packet(ctu_row == 1 || traffic.chance(50)));
        else
          traffic.send(traffic.ctu_packet(0));
        for (int step = 0; step < 10; step++) begin
          int width;
          int height;
          int unit_x;
          int unit_y;
          int choice;
          int vector_x;
          int vector_y;
          width = traffic.chance(70) ? 4 : 8;
          height = traffic.chance(70) ? 4 : 8;
          unit_x = 16 * ctu + traffic.random_range(0, 16 - width / 4);
          unit_y = traffic.random_range(8, UNIT_ROWS - height / 4);
          choice = traffic.random_below(10);
          wait_commands_taken();
          if (choice < 2) begin
            traffic.send(traffic.non_ibc_packet(16 * ctu + traffic.random_range(0, 15), traffic.random_range(4, 15),
                                                traffic.random_range(1, 16), traffic.random_range(1, 6)));
          end else if (choice < 4) begin
            if (traffic.chance(30))
              traffic.send(traffic.write_packet(REG_TM_DEFAULT, 24'(traffic.random_word())));
            edge_block(0, width, height, unit_x, unit_y, traffic.random_range(-70, 0), traffic.random_range(-(height + 12), 0));
          end else begin
            if (model.history_x.size() != 0 && traffic.chance(40)) begin
              int pick;
              pick = traffic.random_below(model.history_x.size());
              vector_x = model.history_x[pick];
              vector_y = model.history_y[pick];
            end else if (traffic.chance(50)) begin
              vector_x = traffic.random_range(-256, 255);
              vector_y = traffic.random_range(-64, 63);
            end else begin
              vector_x = traffic.random_range(-60, 20);
              vector_y = traffic.random_range(-(4 * unit_y - 8), -(height + 4));
            end
            edge_block(1, width, height, unit_x, unit_y, vector_x, vector_y);
          end
          if (step == 5 && traffic.chance(50))
            traffic.send(traffic.ctu_packet(0));
        end
      end
    wait_until_idle();
    $display("history: %0d oldest entries dropped, %0d repeated vectors moved", model.history_drops, model.history_repeats);
    if (model.history_drops == 0 || model.history_repeats == 0)
      fail("the sequence did not wrap the history and repeat a vector in it");
  endtask

  // test_mode in mid-traffic, then the documented exit with a reset
  task automatic test_mode_cycle(int cycles);
    test_mode_plan = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      scan_en_plan = traffic.chance(50);
      tick();
    end
    scan_en_plan = 1'b0;
    tick(2);
    rst_n_plan = 1'b0;
    tick(RESET_CYCLES);
    test_mode_plan = 1'b0;
    tick(2);
    rst_n_plan = 1'b1;
  endtask

  task automatic test_testmode();
    int rows_before;
    traffic.paint(0, 0, 95, 31, 0, 0);
    publish(0, 0, 24, 8);
    traffic.send(traffic.write_packet(REG_SCRATCH, 24'h00C0DE));
    traffic.send(traffic.tm_packet(16, 16, 12, 4, -40, -14));
    traffic.send(traffic.read_packet(REG_SCRATCH));
    wait_commands_taken();
    tick(traffic.random_range(30, 200));
    test_mode_cycle(120);
    check_reset_state();

    // during the return, with words streaming
    traffic.paint(0, 0, 95, 31, 0, 0);
    publish(0, 0, 24, 8);
    stall_percent[PRED] = 50;
    stall_longest[PRED] = 8;
    traffic.send(traffic.tm_packet(8, 8, 14, 4, -40, -14));
    traffic.paint(0, 32, 95, 47, 0, 0);
    traffic.send_area(0, 32, 95, 47);
    wait_commands_taken();
    rows_before = rows_taken;
    while (rows_taken == rows_before && expected_rows.size() != 0)
      tick();
    test_mode_cycle(60);
    stall_percent[PRED] = 0;

    // during BIST
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_commands_taken();
    tick(300);
    test_mode_cycle(40);
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    wait_until_idle();

    // normal operation again
    traffic.paint(0, 0, 95, 31, 0, 0);
    publish(0, 0, 24, 8);
    traffic.send(traffic.tm_packet(8, 8, 12, 5, -40, -16));
    send_bc(4, 8, 16, 4, -20, -12);
    traffic.send(traffic.random_packet(OP_BIST_START));
    traffic.send(traffic.read_packet(REG_ID));
    wait_until_idle();
  endtask

  // BIST with faults

  // One BIST and a read of BIST_RESULT. From idle, March C- makes exactly
  // 2,560 accesses in every SRAM.
  task automatic bist_and_read();
    int start[MACROS];
    wait_until_idle();
    tick(DRAIN_CYCLES);
    for (int macro = 0; macro < MACROS; macro++)
      start[macro] = ibc_sram_sim::accesses[macro];
    traffic.send(traffic.random_packet(OP_BIST_START));
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    wait_until_idle();
    tick(DRAIN_CYCLES);
    for (int macro = 0; macro < MACROS; macro++)
      if (ibc_sram_sim::accesses[macro] - start[macro] != MARCH_CYCLES)
        fail($sformatf("BIST made %0d accesses in macro %0d, expected %0d",
                       ibc_sram_sim::accesses[macro] - start[macro], macro, MARCH_CYCLES));
  endtask

  // A fault at a random bit, at one random address or at all of them
  task automatic plant_random_fault(int macro, ibc_sram_sim::fault_kind_t kind);
    int bit_index;
    int address;
    bit_index = traffic.random_below(128);
    address = traffic.random_range(-1, 255);
    if (kind == ibc_sram_sim::FAULT_COUPLING && address < 0)
      address = 255;
    plant_fault(macro, kind, bit_index, address);
  endtask

  task automatic plant_any_fault(int macro);
    int kind;
    kind = traffic.random_range(1, 3);
    plant_random_fault(macro, ibc_sram_sim::fault_kind_t'(kind));
  endtask

  // The model's macro numbers are BIST_RESULT's. A word of row r and word
  // column w lands in SRAM (w + r) mod 4 of every slice at 4r + w/4.
  task automatic check_sram_numbering();
    int start[MACROS];
    int row;
    int word_column;
    int sram;
    for (int index = 0; index < 8; index++) begin
      row = traffic.random_below(WIN_ROWS);
      word_column = (index < 4) ? (index - row % 4 + 4) % 4 + 4 * traffic.random_below(4) : traffic.random_below(16);
      wait_until_idle();
      tick(DRAIN_CYCLES);
      for (int macro = 0; macro < MACROS; macro++)
        start[macro] = ibc_sram_sim::writes[macro];
      traffic.rec_queue.push_back(traffic.window_word(row, word_column));
      wait_until_idle();
      tick(DRAIN_CYCLES);
      for (int macro = 0; macro < MACROS; macro++) begin
        sram = (word_column + row) % 4;
        if (ibc_sram_sim::writes[macro] - start[macro] != ((macro % 4 == sram) ? 1 : 0))
          fail($sformatf("word %0d of row %0d: %0d writes in macro %0d, expected SRAM %0d of each slice",
                         word_column, row, ibc_sram_sim::writes[macro] - start[macro], macro, sram));
        else if (macro % 4 == sram && ibc_sram_sim::last_write_address[macro] != 4 * row + word_column / 4)
          fail($sformatf("word %0d of row %0d: macro %0d written at %0d, expected %0d",
                         word_column, row, macro, ibc_sram_sim::last_write_address[macro], 4 * row + word_column / 4));
      end
    end
  endtask

  // Reads of one block in each SRAM of a slice, from the search schedule.
  // Every read cycle reads one word in each of the four SRAMs: 4 above rows
  // and H/4 left-column cycles, H + 4 cycles for each group of NUM_COLUMNS
  // positions of each of the slice's rows, and in the returning slice one
  // read for each predicted row.
  task automatic check_block_reads(bit is_bc, int width, int height, int unit_x, int unit_y, int start_x, int start_y);
    int start[MACROS];
    int slice_rows[4];
    int span;
    int search_reads;
    int returning;
    int reads;
    wait_until_idle();
    tick(DRAIN_CYCLES);
    for (int macro = 0; macro < MACROS; macro++)
      start[macro] = ibc_sram_sim::accesses[macro];
    if (is_bc) begin
      slice_rows = '{3, 2, 2, 2};
      span = BC_SPAN;
      traffic.send_bc(width, height, unit_x, unit_y, start_x, start_y);
    end else begin
      slice_rows = '{2, 2, 2, 2};
      span = TM_SPAN;
      traffic.send(traffic.tm_packet(width, height, unit_x, unit_y, start_x, start_y));
    end
    wait_until_idle();
    tick(DRAIN_CYCLES);
    returning = 0;
    for (int slice = 0; slice < 4; slice++) begin
      bit all_return;
      search_reads = 4 + height / 4 + slice_rows[slice] * ((span + NUM_COLUMNS - 1) / NUM_COLUMNS) * (height + 4);
      all_return = 1;
      for (int sram = 0; sram < 4; sram++) begin
        reads = ibc_sram_sim::accesses[4 * slice + sram] - start[4 * slice + sram];
        if (reads != search_reads + height)
          all_return = 0;
        if (reads != search_reads && reads != search_reads + height)
          fail($sformatf("%s %0dx%0d block: %0d reads in SRAM %0d of slice %0d, expected %0d, or %0d in the returning slice",
                         is_bc ? "BC" : "TM", width, height, reads, sram, slice, search_reads, search_reads + height));
      end
      returning += all_return;
    end
    if (returning != 1)
      fail($sformatf("%s %0dx%0d block: %0d slices read the prediction rows", is_bc ? "BC" : "TM", width, height, returning));
  endtask

  // every macro failing alone, each fault kind in turn
  task automatic bist_fail_each();
    int kind;
    for (int macro = 0; macro < MACROS; macro++) begin
      kind = macro % 3 + 1;
      plant_random_fault(macro, ibc_sram_sim::fault_kind_t'(kind));
      bist_and_read();
      remove_faults();
    end
  endtask

  // Two macros at once, in one slice and in two, then all sixteen. A clean
  // BIST afterwards shows that BIST_START clears the fail bits.
  task automatic bist_fail_pairs();
    int first;
    int second;
    for (int pair = 0; pair < 6; pair++) begin
      first = traffic.random_below(MACROS);
      if (pair < 3)
        second = 4 * (first / 4) + (first + traffic.random_range(1, 3)) % 4;
      else
        second = (first + 4 * traffic.random_range(1, 3)) % MACROS;
      plant_any_fault(first);
      plant_any_fault(second);
      bist_and_read();
      remove_faults();
    end
    for (int macro = 0; macro < MACROS; macro++)
      plant_any_fault(macro);
    bist_and_read();
    remove_faults();
    bist_and_read();
  endtask

  // A reset after a failing BIST, and one in the middle of it, leave
  // BIST_RESULT at 0, and the next BIST is clean.
  task automatic bist_fail_reset();
    plant_any_fault(traffic.random_below(MACROS));
    bist_and_read();
    apply_reset(RESET_CYCLES);
    remove_faults();
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    bist_and_read();

    plant_any_fault(traffic.random_below(MACROS));
    plant_any_fault(traffic.random_below(MACROS));
    traffic.send(traffic.random_packet(OP_BIST_START));
    wait_commands_taken();
    tick(traffic.random_range(1800, 2500));
    apply_reset(RESET_CYCLES);
    remove_faults();
    traffic.send(traffic.read_packet(REG_BIST_RESULT));
    bist_and_read();
  endtask

  // The clean BIST run first, then macro numbers and read counts on a
  // written window, then the faults
  task automatic test_bist_fail();
    test_bist();
    check_sram_numbering();
    fill_window();
    check_block_reads(0, 16, 16, 20, 8, -40, -14);
    check_block_reads(0, 4, 8, 30, 6, -60, -10);
    check_block_reads(1, 8, 8, 24, 10, -20, -16);
    check_block_reads(1, 16, 4, 12, 12, -36, -20);

    bist_fail_each();
    bist_fail_pairs();
    bist_fail_reset();

    // the window works again once published
    traffic.paint(0, 0, 95, 31, 0, 0);
    publish(0, 0, 24, 8);
    traffic.send(traffic.tm_packet(8, 8, 12, 5, -40, -16));
    send_bc(8, 8, 12, 5, -20, -12);
    wait_until_idle();
  endtask

  // Map after a reset or BIST

  // The map stays clear after a reset or BIST until the next MAP_SET, also
  // where the last map write before it covered a unit. All unit rows but one
  // are set again by writes that leave that row out, and a TM 4x4 block whose
  // positions all touch that row must fall back. Rows 0 and 15 are touched
  // by fewer than eight position rows, so they are left out.
  task automatic stale_map_row(int unit_row, bit by_bist);
    int first_y;
    int block_unit_y;
    int fallbacks_before;
    wait_until_idle();
    traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, UNIT_ROWS));
    if (by_bist) begin
      bist_and_read();
    end else begin
      wait_until_idle();
      tick(DRAIN_CYCLES);
      apply_reset(RESET_CYCLES);
    end
    fallbacks_before = fallbacks_done;
    if (unit_row > 0)
      traffic.send(traffic.map_packet(1, 0, 0, UNIT_COLS, unit_row));
    if (unit_row < UNIT_ROWS - 1)
      traffic.send(traffic.map_packet(1, 0, unit_row + 1, UNIT_COLS, UNIT_ROWS - 1 - unit_row));
    first_y = (4 * unit_row - 3 < 4) ? 4 : 4 * unit_row - 3;
    block_unit_y = (unit_row < 8) ? 13 : 2;
    traffic.send(traffic.tm_packet(4, 4, 40, block_unit_y, 4 - 160, first_y - 4 * block_unit_y));
    wait_until_idle();
    if (fallbacks_done != fallbacks_before + 1)
      fail($sformatf("bench fault: the search over unit row %0d was planned to fall back", unit_row));
  endtask

  initial begin : scenario
    // random inputs from a random state, then the first reset
    tick(3 + seed % 5);
    apply_reset(RESET_CYCLES + seed % 3);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "edges")
      test_edges();
    else if (test_name == "barrier")
      test_barrier();
    else if (test_name == "bvpred")
      test_bvpred();
    else if (test_name == "testmode")
      test_testmode();
    else if (test_name == "map")
      test_map();
    else if (test_name == "bist_fail")
      test_bist_fail();
    else if (test_name == "bist_fail_each")
      bist_fail_each();
    else if (test_name == "bist_fail_pairs")
      bist_fail_pairs();
    else if (test_name == "bist_fail_reset")
      bist_fail_reset();
    else if (test_name == "bist_once")
      bist_and_read();
    else
      fail($sformatf("unknown test %s", test_name));
    wait_until_idle();
    tick(20);
    finish_run();
  end

endmodule
