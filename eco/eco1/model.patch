--- a/model/ibc_model.sv
+++ b/model/ibc_model.sv
@@ -24,7 +24,8 @@
   localparam logic [7:0] REG_BIST_RESULT = 8'h03;
   localparam logic [7:0] REG_SCRATCH = 8'h04;
 
-  localparam logic [23:0] ID_VALUE = {16'h1BC0, 8'(NUM_COLUMNS)};
+  // ECO 1: 0x1BC1 in [23:8]
+  localparam logic [23:0] ID_VALUE = {16'h1BC1, 8'(NUM_COLUMNS)};
   localparam logic [15:0] TM_DEFAULT_RESET = 16'h01F0;
   localparam logic [23:0] BIST_PASS = 24'h020000;
 
@@ -364,6 +365,8 @@
       case (address)
         REG_TM_DEFAULT: tm_default = value[15:0];
         REG_SCRATCH: scratch = value;
+        // ECO 1: a write to BLOCK_COUNT sets it to 0, whatever the data
+        REG_BLOCK_COUNT: block_count = '0;
         default: ;
       endcase
     endfunction
