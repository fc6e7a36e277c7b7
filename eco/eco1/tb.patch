--- a/tb/ibc_tb.sv
+++ b/tb/ibc_tb.sv
@@ -21,6 +21,8 @@
   // has written its last word, twice the minimum reset length
   localparam int DRAIN_CYCLES = 16;
   localparam int MACROS = 16;
+  // ECO 1 ID, 0x1BC1 in [23:8]
+  localparam logic [23:0] ID_EXPECTED = 24'h1BC106;
 
   localparam int PRED = 0;
   localparam int BV = 1;
@@ -137,6 +139,21 @@
   bit cmd_ready_before = 0;
   bit idle = 0;
 
+  // BLOCK_COUNT as the interface document defines it, kept apart from the
+  // model so that the two cannot share a misreading of ECO 1
+  logic [23:0] count_expected = '0;
+  int count_pinned[$];
+  int count_reads = 0;
+  int id_reads = 0;
+  int commands_since_reset = 0;
+  int cmd_ready_unused = 0;
+  logic [3:0] opcode_before = '0;
+
+  // where the last write to BLOCK_COUNT was accepted
+  int clear_unused = -1;
+  int clear_commands_before = -1;
+  logic [3:0] clear_opcode_before = '0;
+
   // output hold checks
   bit out_pending[3] = '{0, 0, 0};
   logic [167:0] out_pending_data[3];
@@ -322,6 +339,8 @@
         resets_applied++;
         model.reset();
         flush();
+        count_expected = '0;
+        commands_since_reset = 0;
       end
       if (reset_cycles >= RESET_GRACE)
         judged = 1;
@@ -338,11 +357,49 @@
     barrier_words = 0;
   endfunction
 
+  // ECO 1 registers against the interface document. A write to BLOCK_COUNT
+  // clears it whatever its data, a block counts once accepted, since commands
+  // run one at a time, and ID reads 0x1BC106.
+  function automatic void check_eco_registers(logic [63:0] packet, ibc_response response);
+    logic [3:0] opcode;
+    logic [7:0] address;
+    int pinned;
+    opcode = packet[63:60];
+    address = packet[55:48];
+    if (opcode == OP_REG_READ && address == REG_ID) begin
+      id_reads++;
+      if (response.rsp_data[23:0] !== ID_EXPECTED)
+        fail($sformatf("ID read: the model gives %h, the interface document %h", response.rsp_data[23:0], ID_EXPECTED));
+    end
+    if (opcode == OP_REG_READ && address == REG_BLOCK_COUNT) begin
+      count_reads++;
+      if (response.rsp_data[23:0] !== count_expected)
+        fail($sformatf("BLOCK_COUNT read: the model gives %h, blocks since reset or the last write %h",
+                       response.rsp_data[23:0], count_expected));
+      if (count_pinned.size() != 0) begin
+        pinned = count_pinned.pop_front();
+        if (count_expected != 24'(pinned))
+          fail($sformatf("bench fault: BLOCK_COUNT read planned as %0d, counted %0d", pinned, count_expected));
+      end
+    end
+    if (opcode == OP_TM_BLOCK || opcode == OP_BC_BLOCK)
+      count_expected = count_expected + 24'd1;
+    if (opcode == OP_REG_WRITE && address == REG_BLOCK_COUNT) begin
+      count_expected = '0;
+      clear_unused = cmd_ready_unused;
+      clear_commands_before = commands_since_reset;
+      clear_opcode_before = opcode_before;
+    end
+    commands_since_reset++;
+    opcode_before = opcode;
+  endfunction
+
   function automatic void accept_command(logic [63:0] packet);
     ibc_response response;
     commands_taken++;
     cmd_offered = 0;
     response = model.command(packet);
+    check_eco_registers(packet, response);
     case (response.kind)
       RESPONSE_RSP:
         expected_rsp.push_back(response.rsp_data);
@@ -550,6 +607,7 @@
       rsp_ready = wide[304];
       cmd_taken_before = 0;
       cmd_ready_before = 0;
+      cmd_ready_unused = 0;
       for (int which = 0; which < 3; which++)
         out_pending[which] = 0;
       return;
@@ -623,6 +681,10 @@
     end
     cmd_taken_before = cmd_take;
     cmd_ready_before = cmd_ready;
+    if (cmd_take)
+      cmd_ready_unused = 0;
+    else if (cmd_ready)
+      cmd_ready_unused++;
     if (cmd_take || rec_take || pred_take || bv_take || rsp_take) begin
       last_progress = cycle;
       last_transfer = cycle;
@@ -698,6 +760,42 @@
     end
   endtask
 
+  // A TM 4x4 block whose positions all lie outside the window, so that it
+  // needs no window content
+  task automatic send_outside_block();
+    traffic.send(traffic.tm_packet(4, 4, traffic.random_range(2, 45), traffic.random_range(2, 13), 511, -128));
+  endtask
+
+  // A read of BLOCK_COUNT whose value the scenario states
+  task automatic read_count(int value);
+    wait_commands_taken();
+    count_pinned.push_back(value);
+    traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+  endtask
+
+  // A write to BLOCK_COUNT, then a read of 0, one block and a read of 1
+  task automatic clear_then_count(logic [23:0] data);
+    wait_commands_taken();
+    count_pinned.push_back(0);
+    count_pinned.push_back(1);
+    traffic.send(traffic.write_packet(REG_BLOCK_COUNT, data));
+    traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+    send_outside_block();
+    traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+  endtask
+
+  // The scenario meant the last write to BLOCK_COUNT for the first cmd_ready
+  // cycle after a reset, or after a packet of the given opcode
+  task automatic check_clear_place(bit after_reset, logic [3:0] opcode);
+    wait_commands_taken();
+    if (clear_unused != 0)
+      fail($sformatf("bench fault: the write to BLOCK_COUNT came %0d cmd_ready cycles late", clear_unused));
+    else if (after_reset && clear_commands_before != 0)
+      fail($sformatf("bench fault: the write to BLOCK_COUNT followed %0d packets after the reset", clear_commands_before));
+    else if (!after_reset && (clear_commands_before == 0 || clear_opcode_before != opcode))
+      fail($sformatf("bench fault: the write to BLOCK_COUNT followed opcode %h, planned %h", clear_opcode_before, opcode));
+  endtask
+
   // An area's words, then MAP_SET once they are taken
   task automatic publish(int unit_x, int unit_y, int units_wide, int units_high);
     traffic.send_area(4 * unit_x, 4 * unit_y, 4 * (unit_x + units_wide) - 1, 4 * (unit_y + units_high) - 1);
@@ -805,6 +903,16 @@
       random_block(kinds[index] == 1, widths[index], heights[index], 1, UNIT_COLS - 1, 1, UNIT_ROWS - 1, 1);
       if (index % 8 == 7)
         traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+
+      // a write to BLOCK_COUNT between blocks, read before and after
+      if (index == 11) begin
+        wait_commands_taken();
+        count_pinned.push_back(12);
+        count_pinned.push_back(0);
+        traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+        traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h5A5A5A));
+        traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+      end
     end
     wait_until_idle();
     if (block16_blocks == 0)
@@ -876,6 +984,12 @@
       end
       if (block == 16)
         set_stalls(70, 30);
+
+      // writes to BLOCK_COUNT under back-pressure
+      if (block == 5 || block == 19) begin
+        traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h00A5A5 << block));
+        traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+      end
     end
     wait_until_idle();
   endtask
@@ -968,6 +1082,19 @@
     stall_percent[RSP] = 0;
     check_reset_state();
 
+    // a write to BLOCK_COUNT in the first cycle after a reset in a search,
+    // with a word at once, and the count from there
+    busy_state();
+    traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
+    traffic.send(traffic.tm_packet(16, 16, 12, 3, -48, -12));
+    wait_commands_taken();
+    tick(traffic.random_range(20, 300));
+    apply_reset(RESET_CYCLES);
+    clear_then_count(24'(traffic.random_word()) | 24'h000100);
+    traffic.send_any_word();
+    check_clear_place(1, 4'h0);
+    check_reset_state();
+
     // the map after a reset, behind a last map write that covered every unit
     for (int unit_row = 1; unit_row < UNIT_ROWS - 1; unit_row++)
       stale_map_row(unit_row, 0);
@@ -976,7 +1103,9 @@
   // Configuration registers and undefined opcodes
   task automatic test_regs();
     logic [7:0] address;
+    logic [63:0] packet;
     logic [3:0] undefined[7];
+    logic [3:0] others[11];
     undefined = '{4'h0, 4'h7, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
     set_stalls(40, 16);
     for (int index = 0; index < 6; index++)
@@ -992,6 +1121,12 @@
     traffic.send(traffic.write_packet(REG_TM_DEFAULT, 24'hFFFFFF));
     traffic.send(traffic.read_packet(REG_TM_DEFAULT));
     traffic.send(traffic.write_packet(REG_ID, 24'h123456));
+
+    // BLOCK_COUNT is no longer read-only: since ECO 1 a write clears it,
+    // whatever its data. A block runs first, so that the reads below show
+    // the clear.
+    send_outside_block();
+    read_count(1);
     traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h000777));
     traffic.send(traffic.write_packet(REG_BIST_RESULT, 24'h03FFFF));
     traffic.send(traffic.write_packet(8'h14, 24'h5A5A5A));
@@ -1009,6 +1144,22 @@
     traffic.send(traffic.tm_packet(8, 4, 20, 6, -20, -8));
     traffic.send(traffic.read_packet(REG_BLOCK_COUNT));
 
+    // Packets that must leave BLOCK_COUNT alone: writes to every address one
+    // bit away from it, and every other opcode but blocks and map writes
+    // with its address in [55:48]
+    others = '{4'h0, 4'h3, 4'h4, 4'h7, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
+    for (int k = 0; k < 8; k++)
+      traffic.send(traffic.write_packet(REG_BLOCK_COUNT ^ (8'h01 << k), 24'(traffic.random_word())));
+    for (int index = 0; index < 11; index++) begin
+      packet = traffic.random_packet(others[index]);
+      packet[55:48] = REG_BLOCK_COUNT;
+      traffic.send(packet);
+    end
+    read_count(2);
+    traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'hFFFFFF));
+    read_count(0);
+    wait_until_idle();
+
     // random mix, back to back
     for (int index = 0; index < 80; index++) begin
       int choice;
@@ -1026,6 +1177,8 @@
     traffic.send(traffic.read_packet(REG_SCRATCH));
     traffic.send(traffic.read_packet(REG_TM_DEFAULT));
     wait_until_idle();
+    if (id_reads == 0 || count_reads == 0)
+      fail("bench fault: ID or BLOCK_COUNT was never read");
   endtask
 
   task automatic tie_blocks();
@@ -1484,6 +1637,68 @@
     end
   endtask
 
+  // BLOCK_COUNT written in the first cmd_ready cycle after a block, with its
+  // last row or its vector taken last and words waiting behind it
+  task automatic clear_behind_blocks();
+    int width;
+    int height;
+    int unit_x;
+    for (int round = 0; round < 4; round++) begin
+      wait_until_idle();
+      stall_percent[PRED] = (round == 1 || round == 3) ? 85 : 0;
+      stall_longest[PRED] = 24;
+      stall_percent[BV] = (round == 2 || round == 3) ? 90 : 0;
+      stall_longest[BV] = 200;
+      traffic.paint(0, 32, WIN_COLS - 1, 47, 0, 0);
+      traffic.send_area(0, 32, WIN_COLS - 1, 47);
+      tick(traffic.random_range(5, 30));
+      width = traffic.random_size();
+      height = traffic.random_size();
+      unit_x = traffic.random_range(16, 40);
+      if (round % 2 == 0)
+        traffic.send(traffic.tm_packet(width, height, unit_x, 4, -40, -12));
+      else
+        traffic.send_bc(width, height, unit_x, 4, traffic.random_range(-30, -10), -(height + 2));
+      clear_then_count(24'(traffic.random_word()) | 24'h010000);
+      check_clear_place(0, (round % 2 == 0) ? OP_TM_BLOCK : OP_BC_BLOCK);
+      stall_percent[PRED] = 0;
+      stall_percent[BV] = 0;
+    end
+    wait_until_idle();
+  endtask
+
+  // BIST neither counts nor clears BLOCK_COUNT, and a write on either side of
+  // BIST_START clears it on that side
+  task automatic clear_around_bist();
+    wait_until_idle();
+    traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h000003));
+    send_outside_block();
+    send_outside_block();
+    read_count(2);
+    traffic.send(traffic.random_packet(OP_BIST_START));
+    read_count(2);
+
+    // the write right before BIST_START
+    send_outside_block();
+    traffic.send(traffic.write_packet(REG_BLOCK_COUNT, 24'h800000));
+    traffic.send(traffic.random_packet(OP_BIST_START));
+    read_count(0);
+    send_outside_block();
+    read_count(1);
+
+    // the write in the first cmd_ready cycle after a BIST result that waits
+    // for a slow receiver
+    send_outside_block();
+    wait_commands_taken();
+    stall_percent[RSP] = 60;
+    stall_longest[RSP] = 20;
+    traffic.send(traffic.random_packet(OP_BIST_START));
+    clear_then_count(24'(traffic.random_word()) | 24'h000010);
+    check_clear_place(0, OP_BIST_START);
+    stall_percent[RSP] = 0;
+    wait_until_idle();
+  endtask
+
   task automatic test_barrier();
     fill_window();
     for (int round = 0; round < 8; round++)
@@ -1517,6 +1732,9 @@
     traffic.send(traffic.tm_packet(8, 8, 24, 4, -40, -12));
     traffic.send(traffic.read_packet(REG_BIST_RESULT));
     wait_until_idle();
+
+    clear_behind_blocks();
+    clear_around_bist();
   endtask
 
   // Neighbor stores and history across CTUs, with non-IBC blocks between
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -12,7 +12,8 @@
   localparam int REPORT_LIMIT = 20;
 
   localparam logic [23:0] SCRATCH_VALUE = 24'hA5C3F0;
-  localparam logic [23:0] ID_VALUE = 24'h1BC006;
+  // ECO 1 changed the ID from 0x1BC006 to 0x1BC106
+  localparam logic [23:0] ID_VALUE = 24'h1BC106;
 
   // Data inputs are X whenever their valid is low, and so are the fields
   // that a packet's opcode ignores, so a control that depends on unqualified
@@ -240,12 +241,20 @@
       @(negedge clk);
     end
 
+    // BLOCK_COUNT after the block, then a write with unknown data, which
+    // must still clear it
+    send_command({4'h9, 4'bx, 8'h02, 48'bx});
+    expect_response(2, {4'h9, 4'h2, 24'd1}, 100);
+    send_command({4'h8, 4'bx, 8'h02, 48'bx});
+    send_command({4'h9, 4'bx, 8'h02, 48'bx});
+    expect_response(3, {4'h9, 4'h2, 24'd0}, 100);
+
     // idle
     repeat (IDLE_CYCLES) @(negedge clk);
 
     // BIST: done, no macro failed
     send_command({4'hA, 60'bx});
-    expect_response(2, {4'hA, 4'h0, 6'b0, 2'b10, 16'h0000}, BIST_LIMIT);
+    expect_response(4, {4'hA, 4'h0, 6'b0, 2'b10, 16'h0000}, BIST_LIMIT);
     repeat (IDLE_CYCLES / 10) @(negedge clk);
     finish_run();
   end
