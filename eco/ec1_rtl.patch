--- a/rtl/beetlehead_lsp.sv
+++ b/rtl/beetlehead_lsp.sv
@@ -55,6 +55,7 @@
     logic [11:0]            offset;
     logic [31:0]            low_limit;
     logic [31:0]            zref;
+    logic [NUM_SPOTS-1:0]   spot_mask;
     logic                   sequence_error;
     logic                   overflow;
     logic                   enc_gap;
@@ -194,6 +195,7 @@
         .offset              (offset),
         .low_limit           (low_limit),
         .zref                (zref),
+        .spot_mask           (spot_mask),
         .sequence_error      (sequence_error),
         .overflow            (overflow),
         .enc_gap             (enc_gap),
@@ -421,6 +423,7 @@
         .result_height     (result_height),
         .result_low        (result_low),
         .result_sat        (result_sat),
+        .spot_mask         (16'(spot_mask)),
         .position_x        (position_x),
         .position_y        (position_y),
         .position_z        (position_z),
--- a/rtl/lsp_registers.sv
+++ b/rtl/lsp_registers.sv
@@ -22,6 +22,7 @@
     output logic [11:0]            offset,
     output logic [31:0]            low_limit,
     output logic [31:0]            zref,
+    output logic [NUM_SPOTS-1:0]   spot_mask,
 
     input  logic                   sequence_error,
     input  logic                   overflow,
@@ -53,6 +54,9 @@
     localparam logic [9:0] ADDRESS_ZREF      = 10'h005;
     localparam logic [9:0] ADDRESS_STATUS    = 10'h006;
     localparam logic [9:0] ADDRESS_INFO      = 10'h007;
+    localparam logic [9:0] ADDRESS_SPOT_MASK = 10'h008;
+
+    localparam logic [3:0] REVISION = 4'd1;
 
     typedef enum logic [1:0] {
         STATE_IDLE,
@@ -93,6 +97,7 @@
     logic        write_offset;
     logic        write_low_limit;
     logic        write_zref;
+    logic        write_spot_mask;
     logic        clear_status;
     logic        write_phase;
     logic        write_staging;
@@ -134,7 +139,8 @@
             ADDRESS_LOW_LIMIT: register_data = low_limit;
             ADDRESS_ZREF:      register_data = zref;
             ADDRESS_STATUS:    register_data = {29'd0, status};
-            ADDRESS_INFO:      register_data = {7'd0, level, 11'd0, 5'(NUM_SPOTS)};
+            ADDRESS_INFO:      register_data = {REVISION, 3'd0, level, 11'd0, 5'(NUM_SPOTS)};
+            ADDRESS_SPOT_MASK: register_data = 32'(spot_mask);
             default: begin
                 register_hit = region_registers & phase_hit;
                 for (int spot = 0; spot < NUM_SPOTS; spot++) begin
@@ -154,6 +160,7 @@
     assign write_offset    = access_valid & access_write & region_registers & (register_index == ADDRESS_OFFSET);
     assign write_low_limit = access_valid & access_write & region_registers & (register_index == ADDRESS_LOW_LIMIT);
     assign write_zref      = access_valid & access_write & region_registers & (register_index == ADDRESS_ZREF);
+    assign write_spot_mask = access_valid & access_write & region_registers & (register_index == ADDRESS_SPOT_MASK);
     assign clear_status    = access_valid & access_write & region_registers & (register_index == ADDRESS_STATUS);
     assign write_phase     = access_valid & access_write & region_registers & phase_hit;
     assign write_staging   = access_valid & access_write & region_coef & (coef_index < 3'd4);
@@ -171,6 +178,7 @@
         if (!rst_n) begin
             enable        <= 1'b0;
             window_length <= 7'd8;
+            spot_mask     <= '0;
         end else begin
             if (write_ctrl) begin
                 enable <= access_write_data[0];
@@ -178,6 +186,9 @@
             if (write_window) begin
                 window_length <= access_write_data[6:0];
             end
+            if (write_spot_mask) begin
+                spot_mask <= access_write_data[NUM_SPOTS-1:0];
+            end
         end
     end
 
@@ -407,7 +418,7 @@
         if ((state == STATE_IDLE) & access_valid & ~start_table) begin
             access_error     <= ~(write_staging | (register_hit & ~access_write)
                                   | write_ctrl | write_window | write_step | write_offset
-                                  | write_low_limit | write_zref | clear_status | write_phase);
+                                  | write_low_limit | write_zref | write_spot_mask | clear_status | write_phase);
             access_read_data <= (register_hit & ~access_write) ? register_data : 32'd0;
         end else if ((state == STATE_WAIT) & returned) begin
             access_error     <= 1'b0;
--- a/rtl/lsp_result_buffer.sv
+++ b/rtl/lsp_result_buffer.sv
@@ -10,6 +10,7 @@
     input  logic [23:0] result_height,
     input  logic        result_low,
     input  logic        result_sat,
+    input  logic [15:0] spot_mask,
 
     input  logic [31:0] position_x,
     input  logic [31:0] position_y,
@@ -45,6 +46,7 @@
     logic        height_negative;
     logic [23:0] height;
 
+    logic        kept;
     logic [8:0]  write_pointer;
     logic [8:0]  read_pointer;
     logic        empty;
@@ -106,12 +108,16 @@
     assign height           = height_saturated ? {height_negative, {23{~height_negative}}}
                                                : {height_negative, low_sum[22:0]};
 
+    // Drop the results of masked spots
+    // The mask is read in the cycle that the result arrives, a whole cycle ahead of the memory request registers.
+    assign kept = result_valid & ~spot_mask[result_spot];
+
     // Write the result unless the buffer is full
     // The pointers carry a wrap bit, so that neither test waits for res_ready.
     assign empty     = write_pointer == read_pointer;
     assign full      = (write_pointer[7:0] == read_pointer[7:0]) & (write_pointer[8] != read_pointer[8]);
-    assign write_now = result_valid & ~full;
-    assign drop      = result_valid & full;
+    assign write_now = kept & ~full;
+    assign drop      = kept & full;
 
     // Refill the output stage
     // res_ready acts in its own cycle, so a result that leaves the port frees its place at once and is never
@@ -139,7 +145,7 @@
 
     lsp_clock_gate u_gate_write (
         .clk         (clk),
-        .enable      (result_valid),
+        .enable      (kept),
         .test_enable (test_enable),
         .gated_clk   (write_clock)
     );
