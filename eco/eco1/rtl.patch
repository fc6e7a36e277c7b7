--- a/rtl/ibc_cmd_decode.sv
+++ b/rtl/ibc_cmd_decode.sv
@@ -35,6 +35,7 @@
   // unit status
   input  logic                        block_done,
   input  logic [REG_BITS-1:0]         block_count,
+  output logic                        count_clear,
   input  logic                        bist_result_valid,
   input  logic [BIST_RESULT_BITS-1:0] bist_result,
   input  logic                        words_held,
@@ -62,7 +63,8 @@
   localparam logic [7:0] ADDR_BIST_RESULT = 8'h03;
   localparam logic [7:0] ADDR_SCRATCH = 8'h04;
 
-  localparam logic [REG_BITS-1:0] ID_VALUE = {16'h1BC0, 8'(NUM_COLUMNS)};
+  // ECO 1: 0x1BC1 in [23:8] marks the design in which a write clears BLOCK_COUNT
+  localparam logic [REG_BITS-1:0] ID_VALUE = {16'h1BC1, 8'(NUM_COLUMNS)};
   localparam logic [VEC_Y_BITS+VEC_X_BITS-1:0] TM_DEFAULT_RESET = 16'h01F0;
 
   // pin registers
@@ -174,6 +176,10 @@
     end
   end
 
+  // ECO 1: a write to BLOCK_COUNT clears the count in u_job_ctrl, whatever the
+  // write data
+  assign count_clear = packet_write && register_address == ADDR_BLOCK_COUNT;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       bist_result_reg <= '0;
--- a/rtl/ibc_job_ctrl.sv
+++ b/rtl/ibc_job_ctrl.sv
@@ -58,7 +58,8 @@
 
   // block end
   output logic                          block_done,
-  output logic [REG_BITS-1:0]           block_count
+  output logic [REG_BITS-1:0]           block_count,
+  input  logic                          count_clear
 );
 
   // per-slice split of the search rows, slice 0 in the low bits
@@ -265,6 +266,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       block_count <= '0;
+    else if (count_clear)
+      // ECO 1: a write to BLOCK_COUNT. The write cannot be accepted while a
+      // block is in flight, so it never meets block_done; the clear would win.
+      block_count <= '0;
     else if (block_done)
       block_count <= block_count + 1'b1;
   end
--- a/rtl/ibc_top.sv
+++ b/rtl/ibc_top.sv
@@ -111,6 +111,7 @@
   // unit handshakes
   logic                                 block_done;
   logic [REG_BITS-1:0]                  block_count;
+  logic                                 count_clear;
   logic                                 bist_result_valid;
   logic [BIST_RESULT_BITS-1:0]          bist_result;
   logic                                 bist_running;
@@ -171,6 +172,7 @@
     .packet_bist       (packet_bist),
     .block_done        (block_done),
     .block_count       (block_count),
+    .count_clear       (count_clear),
     .bist_result_valid (bist_result_valid),
     .bist_result       (bist_result),
     .words_held        (words_held),
@@ -257,7 +259,8 @@
     .bv_data           (bv_data),
     .bv_empty          (bv_empty),
     .block_done        (block_done),
-    .block_count       (block_count)
+    .block_count       (block_count),
+    .count_clear       (count_clear)
   );
 
   // cross-slice best
