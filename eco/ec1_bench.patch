--- a/tb/beetlehead_lsp_tb.sv
+++ b/tb/beetlehead_lsp_tb.sv
@@ -72,6 +72,7 @@
   localparam bit [13:0] ADDR_ZREF      = 14'h0014;
   localparam bit [13:0] ADDR_STATUS    = 14'h0018;
   localparam bit [13:0] ADDR_INFO      = 14'h001C;
+  localparam bit [13:0] ADDR_SPOT_MASK = 14'h0020;
   localparam bit [13:0] ADDR_PHASE     = 14'h0040;
   localparam bit [13:0] ADDR_SINE      = 14'h1000;
   localparam bit [13:0] ADDR_COEF      = 14'h2000;
@@ -82,6 +83,7 @@
   localparam int SPACING       = 4;
   localparam int LATENCY_LIMIT = 44;
   localparam int HELD_RESULTS  = 258;
+  localparam int REVISION      = 1;
 
   // Run options
   string  test_name = "workload";
@@ -150,6 +152,7 @@
   longint      apb_setup_pedge = 0;
   longint      apb_end_edge = 0;
   longint      apb_end_pedge = 0;
+  longint      apb_ready_edge = 0;
 
   // presetn pulses
   event        presetn_pulse;
@@ -222,6 +225,7 @@
     bit [31:0]  m_low_limit;
     bit [31:0]  m_zref;
     bit [7:0]   m_phase [16];
+    bit [15:0]  m_spot_mask;
     bit [15:0]  m_sine [256];
     bit         m_sine_known [256];
     bit [119:0] m_coef [256];
@@ -236,7 +240,7 @@
 
     typedef enum int {
       AREA_CTRL, AREA_WINDOW, AREA_STEP, AREA_OFFSET, AREA_LOW_LIMIT, AREA_ZREF, AREA_STATUS, AREA_INFO,
-      AREA_PHASE, AREA_SINE, AREA_COEF, AREA_NONE
+      AREA_SPOT_MASK, AREA_PHASE, AREA_SINE, AREA_COEF, AREA_NONE
     } area_t;
 
     function area_t decode(input bit [13:0] address, output int index, output int part);
@@ -252,6 +256,7 @@
         ADDR_ZREF:      return AREA_ZREF;
         ADDR_STATUS:    return AREA_STATUS;
         ADDR_INFO:      return AREA_INFO;
+        ADDR_SPOT_MASK: return AREA_SPOT_MASK;
         default: ;
       endcase
       if (word >= ADDR_PHASE && word < 14'h0080) begin
@@ -270,6 +275,12 @@
       return AREA_NONE;
     endfunction
 
+    function bit is_spot_mask(input bit [13:0] address);
+      int index;
+      int part;
+      return decode(address, index, part) == AREA_SPOT_MASK;
+    endfunction
+
     function bit write_fails(input bit [13:0] address, input bit [31:0] data);
       int index;
       int part;
@@ -308,6 +319,7 @@
             enc_gap_unsure = 0;
           end
         end
+        AREA_SPOT_MASK: m_spot_mask = data[15:0] & spot_bits();
         AREA_PHASE: m_phase[index] = data[7:0];
         AREA_SINE: begin
           m_sine[index] = data[15:0];
@@ -348,9 +360,10 @@
         AREA_ZREF:      value = m_zref;
         AREA_STATUS:    mask = 32'hFFFF_FFF8;
         AREA_INFO: begin
-          value = 32'(num_spots);
+          value = 32'(REVISION) << 28 | 32'(num_spots);
           mask = 32'hFE00_FFFF;
         end
+        AREA_SPOT_MASK: value = {16'b0, m_spot_mask};
         AREA_PHASE: value = {24'b0, m_phase[index]};
         AREA_SINE: begin
           if (m_enable)
@@ -379,6 +392,9 @@
       m_zref = 0;
       foreach (m_phase[spot])
         m_phase[spot] = 0;
+      m_spot_mask = 0;
+      mask_base = 0;
+      mask_changes.delete();
       stage_entry = -1;
       stage_flags = 0;
       seq_err_seen = 0;
@@ -654,6 +670,90 @@
         seq_err_seen = 1;
     endfunction
 
+    // Spot mask history
+
+    typedef struct {
+      longint    start;
+      longint    finish;
+      bit [15:0] old_mask;
+      bit [15:0] new_mask;
+    } mask_change_t;
+
+    bit [15:0]    mask_base;
+    mask_change_t mask_changes [$];
+    int           unsure_kept;
+    int           unsure_masked;
+    int           results_masked;
+
+    function bit [15:0] spot_bits();
+      return 16'((32'd1 << num_spots) - 1);
+    endfunction
+
+    function longint write_edge(input expect_t item);
+      return item.close + WRITE_DELAY + SPACING * item.spot;
+    endfunction
+
+    // 0 kept, 1 masked, 2 either, from the mask at the result's buffer write edge
+    function int mask_state(input expect_t item);
+      longint written = write_edge(item);
+      bit masked = mask_base[item.spot];
+      foreach (mask_changes[index]) begin
+        if (written > mask_changes[index].finish)
+          masked = mask_changes[index].new_mask[item.spot];
+        else if (written > mask_changes[index].start)
+          return mask_changes[index].old_mask[item.spot] == mask_changes[index].new_mask[item.spot] ? int'(masked) : 2;
+        else
+          break;
+      end
+      return int'(masked);
+    endfunction
+
+    // Open a change from the current edge, ahead of the transfer's setup phase
+    function void mask_begin(input bit [31:0] data);
+      mask_change_t change;
+      change.start = edge_now;
+      change.finish = 64'h7FFF_FFFF_FFFF_FFFF;
+      change.old_mask = m_spot_mask;
+      change.new_mask = data[15:0] & spot_bits();
+      mask_changes.push_back(change);
+    endfunction
+
+    // Close the change at the last core edges before psel and pready rose
+    function void mask_end(input bit taken);
+      int last = mask_changes.size() - 1;
+      mask_changes[last].start = apb_setup_edge;
+      mask_changes[last].finish = apb_ready_edge;
+      if (!taken)
+        mask_changes[last].new_mask = mask_changes[last].old_mask;
+      m_spot_mask = mask_changes[last].new_mask;
+    endfunction
+
+    // Pop masked results ahead of the one taken; one written during a mask transfer is masked if it is not this one
+    function void skip_masked(input bit [95:0] got);
+      while (expect_q.size() != 0) begin
+        int state = mask_state(expect_q[0]);
+        if (state == 0)
+          break;
+        if (state == 2 && (got[94:0] == expect_q[0].data[94:0] ||
+                           (expect_q[0].has_alt && got[94:0] == expect_q[0].alt[94:0]))) begin
+          unsure_kept++;
+          break;
+        end
+        if (state == 2)
+          unsure_masked++;
+        results_masked++;
+        void'(expect_q.pop_front());
+      end
+    endfunction
+
+    // Retire masked results whose write edge has passed
+    function void retire_masked();
+      while (expect_q.size() != 0 && write_edge(expect_q[0]) < edge_now && mask_state(expect_q[0]) == 1) begin
+        results_masked++;
+        void'(expect_q.pop_front());
+      end
+    endfunction
+
     // Core reset sequencing, input driver and result monitor (one process on clk_core)
 
     typedef struct packed {
@@ -759,15 +859,17 @@
             fail($sformatf("result %0d: expected %s, seen %s", results_taken, describe(vector), describe(got)));
         end
       end
+      skip_masked(got);
       if (expect_q.size() == 0) begin
         if (!use_vectors)
           fail($sformatf("unexpected result %s", describe(got)));
         return;
       end
       if (allow_drops) begin
+        int dropped = 0;
         skipped = -1;
         for (int index = 0; index < expect_q.size(); index++)
-          if (got[94:0] == expect_q[index].data[94:0]) begin
+          if (got[94:0] == expect_q[index].data[94:0] && mask_state(expect_q[index]) != 1) begin
             skipped = index;
             break;
           end
@@ -776,13 +878,19 @@
                          describe(expect_q[0].data)));
           return;
         end
-        repeat (skipped)
+        // a masked result takes no entry, so only kept ones count as dropped
+        repeat (skipped) begin
+          if (mask_state(expect_q[0]) == 0)
+            dropped++;
+          else
+            results_masked++;
           void'(expect_q.pop_front());
-        results_dropped += skipped;
-        if (skipped > 0)
+        end
+        results_dropped += dropped;
+        if (dropped > 0)
           overflow_seen = 1;
-        if (got[95] != (skipped > 0))
-          fail($sformatf("status.lost is %0d after %0d dropped results: %s", got[95], skipped, describe(got)));
+        if (got[95] != (dropped > 0))
+          fail($sformatf("status.lost is %0d after %0d dropped results: %s", got[95], dropped, describe(got)));
       end
       item = expect_q.pop_front();
       if (use_vectors) begin
@@ -855,6 +963,7 @@
           fail("res_valid fell before the result was taken");
         port_holding = 0;
       end
+      retire_masked();
     endfunction
 
     function void step_reset();
@@ -951,7 +1060,12 @@
       bit error;
       bit aborted;
       bit expected = write_fails(address, data);
+      bit mask_write = is_spot_mask(address) && !expected;
+      if (mask_write)
+        mask_begin(data);
       apb_transfer(1, address, data, rdata, error, aborted);
+      if (mask_write)
+        mask_end(!aborted && !error);
       if (aborted)
         fail($sformatf("APB write %h <- %h was cut by presetn", address, data));
       else if (error !== expected)
@@ -1353,6 +1467,15 @@
 
       use_vectors = 1;
       foreach (write_address[index]) begin
+        // Files made before engineering change 1 take 0x0020 for an undefined address. Make the write, which now
+        // lands, and clear SPOT_MASK again so that the file's results still hold.
+        if (write_refused[index] && is_spot_mask(write_address[index])) begin
+          $display("note: %s: write %0d (%h <- %h) is marked refused as before SPOT_MASK existed; SPOT_MASK is cleared",
+                   name, index, write_address[index], write_data[index]);
+          reg_write(write_address[index], write_data[index]);
+          reg_write(ADDR_SPOT_MASK, 32'h0);
+          continue;
+        end
         if (write_fails(write_address[index], write_data[index]) != write_refused[index]) begin
           model_disagreements++;
           fail($sformatf("%s: the vector file marks write %0d (%h <- %h) refused %0d, the bench's model %0d", name,
@@ -1592,7 +1715,7 @@
       reg_check(ADDR_WINDOW);
 
       $display("progress: undefined addresses and INFO");
-      undefined = '{14'h0020, 14'h0024, 14'h003C, 14'h0080, 14'h00FC, 14'h0400, 14'h0FFC, 14'h1400, 14'h1800,
+      undefined = '{14'h0028, 14'h0024, 14'h003C, 14'h0080, 14'h00FC, 14'h0400, 14'h0FFC, 14'h1400, 14'h1800,
                     14'h1FFC, 14'h2014, 14'h2018, 14'h201C, 14'h2F3C, 14'h3FF4};
       if (num_spots < 16)
         undefined.push_back(ADDR_PHASE + 14'(4 * num_spots));
@@ -2521,6 +2644,328 @@
       check_status("after both resets");
     endtask
 
+    // Spot mask
+
+    task check_level(input string where, input int expected);
+      int level;
+      read_info_level(level);
+      $display("progress: %s: INFO level %0d, expected %0d", where, level, expected);
+      if (level != expected)
+        fail($sformatf("%s: INFO level %0d, expected %0d", where, level, expected));
+    endtask
+
+    // Write SPOT_MASK once every result of the last window is written
+    task mask_between(input bit [31:0] value);
+      wait_stream();
+      if (close_edges.size() != 0)
+        while (edge_now <= close_edges[close_edges.size() - 1] + WRITE_DELAY + SPACING * (num_spots - 1))
+          @(posedge clk_core);
+      reg_write(ADDR_SPOT_MASK, value);
+    endtask
+
+    // Wait until the results of the windows pushed so far are written into the buffer
+    task wait_written();
+      wait_stream();
+      wait_edges(WRITE_DELAY + SPACING * num_spots + 4);
+    endtask
+
+    function int kept_spots(input bit [15:0] mask);
+      int count = 0;
+      for (int spot = 0; spot < num_spots; spot++)
+        count += int'(!mask[spot]);
+      return count;
+    endfunction
+
+    task test_mask_registers();
+      bit [31:0] data;
+      $display("progress: SPOT_MASK reset value and INFO.REVISION");
+      reg_check(ADDR_SPOT_MASK);
+      reg_read(ADDR_INFO, data);
+      if (data[31:28] != REVISION)
+        fail($sformatf("INFO.REVISION is %0d, expected %0d", data[31:28], REVISION));
+
+      $display("progress: SPOT_MASK write and read-back");
+      reg_write(ADDR_SPOT_MASK, 32'hFFFF_FFFF);
+      reg_check(ADDR_SPOT_MASK);
+      reg_write(ADDR_SPOT_MASK, 32'hFFFF_F000);
+      reg_check(ADDR_SPOT_MASK);
+      for (int spot = 0; spot < num_spots; spot++) begin
+        reg_write(ADDR_SPOT_MASK, 32'h1 << spot);
+        reg_check(ADDR_SPOT_MASK);
+      end
+      reg_write(ADDR_SPOT_MASK, 32'h5555_5A5A);
+      reg_check(ADDR_SPOT_MASK);
+      reg_write(ADDR_SPOT_MASK + 14'd2, 32'hAAAA_A5A5);
+      reg_check(ADDR_SPOT_MASK + 14'd1);
+      check_registers();
+      reg_write(ADDR_SPOT_MASK, 32'h0);
+      reg_check(ADDR_SPOT_MASK + 14'd3);
+    endtask
+
+    task test_mask_windows();
+      int taken;
+      int expected;
+      int unsure = unsure_kept + unsure_masked;
+      bit [15:0] ends = 16'h1 | 16'h1 << (num_spots - 1);
+      configure(8, 7, 150, 0, 0, 1);
+      ready_mode = 0;
+      timing_check = 1;
+      taken = results_taken;
+      expected = 0;
+
+      $display("progress: each spot masked alone, SPOT_MASK written between windows");
+      for (int spot = 0; spot < num_spots; spot++) begin
+        mask_between(32'h1 << spot);
+        push_window(8, 0, spot % 2 + 1);
+        expected += num_spots - 1;
+      end
+
+      $display("progress: spots 0 and %0d masked", num_spots - 1);
+      mask_between(ends);
+      push_window(8, 0, 1);
+      push_window(8, 0, 0);
+      expected += 2 * kept_spots(ends);
+
+      $display("progress: every spot masked");
+      mask_between(spot_bits());
+      push_window(8, 0, 1);
+      push_window(8, 0, 2);
+      wait_drained();
+      $display("progress: %0d results taken with spots masked, %0d expected", results_taken - taken, expected);
+      if (results_taken - taken != expected)
+        fail($sformatf("%0d results taken with spots masked, expected %0d", results_taken - taken, expected));
+      if (unsure_kept + unsure_masked != unsure)
+        fail("bench: a result was written during a SPOT_MASK transfer made between windows");
+      check_level("every spot masked", 0);
+      check_status("every spot masked");
+
+      // Hold the results of a window in the buffer, mask every spot, and expect all of them
+      $display("progress: results held in the buffer while every spot is masked");
+      mask_between(0);
+      ready_mode = 2;
+      timing_check = 0;
+      push_window(8, 0, 1);
+      wait_written();
+      check_level("window held", num_spots);
+      reg_write(ADDR_SPOT_MASK, spot_bits());
+      check_level("window held after masking every spot", num_spots);
+      taken = results_taken;
+      ready_mode = 0;
+      wait_drained();
+      if (results_taken - taken != num_spots)
+        fail($sformatf("%0d held results delivered after masking every spot, expected %0d", results_taken - taken,
+                       num_spots));
+      timing_check = 1;
+      mask_between(0);
+      push_window(8, 0, 1);
+      wait_drained();
+      check_status("after the mask cases");
+    endtask
+
+    // Toggle every bit of SPOT_MASK at a point that moves across the buffer writes of successive windows
+    task test_mask_in_flight();
+      int base;
+      int kept_first = unsure_kept;
+      int masked_first = unsure_masked;
+      bit [31:0] value = 32'h5A5 & spot_bits();
+      $display("progress: SPOT_MASK written while results are in flight");
+      configure(8, 11, 200, 0, 0, 1);
+      ready_mode = 0;
+      mask_between(value);
+      for (int window = 0; window < 26; window++)
+        push_window(8, 0, 2);
+      base = close_edges.size();
+      for (int sweep = 0; sweep < 22; sweep++) begin
+        longint target;
+        while (close_edges.size() <= base + sweep)
+          @(posedge clk_core);
+        target = close_edges[base + sweep] + 4 * sweep - 8;
+        while (edge_now < target)
+          @(posedge clk_core);
+        value = ~value & spot_bits();
+        reg_write(ADDR_SPOT_MASK, value);
+      end
+      wait_drained();
+      $display("progress: results written during a mask transfer: %0d kept, %0d masked", unsure_kept - kept_first,
+               unsure_masked - masked_first);
+      if (unsure_kept == kept_first && unsure_masked == masked_first)
+        fail("bench: no result was written during a SPOT_MASK transfer");
+      mask_between(0);
+      check_status("after the mask writes in flight");
+    endtask
+
+    // Fill the buffer and output stage exactly, with res_ready low and mask 0, from the given level
+    task fill_buffer(input int held);
+      int remaining = HELD_RESULTS - held;
+      mask_between(0);
+      for (int window = 0; window < remaining / num_spots; window++)
+        push_window(8, 0, 2);
+      if (remaining % num_spots != 0) begin
+        mask_between(spot_bits() & ~((32'h1 << (remaining % num_spots)) - 1));
+        push_window(8, 0, 2);
+      end
+      wait_written();
+      check_level("buffer filled", HELD_RESULTS);
+    endtask
+
+    task test_mask_full_buffer();
+      bit [15:0] ends = 16'h1 | 16'h1 << (num_spots - 1);
+      int dropped;
+      int level;
+      allow_drops = 1;
+      timing_check = 0;
+      ready_mode = 2;
+
+      $display("progress: res_ready low with spots 0 and %0d masked", num_spots - 1);
+      mask_between(ends);
+      push_window(8, 0, 1);
+      push_window(8, 0, 2);
+      wait_written();
+      check_level("two windows held", 2 * kept_spots(ends));
+      fill_buffer(2 * kept_spots(ends));
+      check_status("buffer full", 0);
+
+      $display("progress: every spot masked with the buffer full");
+      mask_between(spot_bits());
+      push_window(8, 0, 1);
+      push_window(8, 0, 2);
+      wait_written();
+      check_level("masked windows at the full buffer", HELD_RESULTS);
+      check_status("masked windows at the full buffer", 0);
+      dropped = results_dropped;
+      mask_between(0);
+      ready_mode = 0;
+      wait_drained(4000);
+      push_window(8, 0, 1);
+      wait_drained();
+      if (results_dropped != dropped)
+        fail($sformatf("%0d results dropped around masked windows at the full buffer", results_dropped - dropped));
+
+      $display("progress: a kept result dropped at the full buffer, then masked results");
+      ready_mode = 2;
+      fill_buffer(0);
+      mask_between(spot_bits() & ~16'h10);
+      push_window(8, 0, 1);
+      wait_written();
+      // the buffer is known to be full, so spot 4 is dropped
+      overflow_seen = 1;
+      check_status("kept result dropped", 0);
+      mask_between(32'h1);
+      ready_mode = 0;
+      for (int poll = 0; poll < 10; poll++) begin
+        wait_edges(200);
+        read_info_level(level);
+        if (level == 0)
+          break;
+      end
+      if (level != 0)
+        fail($sformatf("INFO level %0d after releasing res_ready", level));
+      push_window(8, 0, 1);
+      wait_drained();
+      if (results_dropped - dropped != 1)
+        fail($sformatf("%0d results dropped at the full buffer, expected 1", results_dropped - dropped));
+      mask_between(0);
+      check_status("after the masked drop");
+    endtask
+
+    task test_mask_reset_core();
+      bit [31:0] data;
+      bit error;
+      bit aborted;
+      int base;
+      int taken;
+      longint first;
+      int length = 120;
+      $display("progress: core reset in mid-traffic with SPOT_MASK set");
+      ready_mode = 0;
+      timing_check = 1;
+      mask_between(32'h2D3 & spot_bits());
+      for (int window = 0; window < 6; window++)
+        push_window(8, 0, 1);
+      base = close_edges.size();
+      taken = results_taken;
+      while (close_edges.size() < base + 2)
+        @(posedge clk_core);
+      while (edge_now < close_edges[base + 1] + 40)
+        @(posedge clk_core);
+      $display("progress: %0d results taken and %0d masked before the reset", results_taken - taken, results_masked);
+      if (results_taken - taken < kept_spots(m_spot_mask))
+        fail($sformatf("%0d results taken before the reset, expected at least %0d", results_taken - taken,
+                       kept_spots(m_spot_mask)));
+      first = edge_now + 2;
+      fork
+        core_reset(first, length);
+        begin
+          wait_edges(30);
+          apb_transfer(1, ADDR_SPOT_MASK, 32'hFFF, data, error, aborted);
+          if (!error)
+            fail("SPOT_MASK write while the core is in reset ended without pslverr");
+          apb_transfer(0, ADDR_SPOT_MASK, '0, data, error, aborted);
+          if (!error || data != 0)
+            fail($sformatf("SPOT_MASK read while the core is in reset: pslverr %0d, data %h", error, data));
+          if (edge_now >= first + length)
+            fail("bench: the accesses in reset outlasted the reset");
+          while (edge_now < first + length + 1)
+            @(posedge clk_core);
+          // read SPOT_MASK in the first pclk cycle after the core leaves reset
+          apb_transfer(0, ADDR_SPOT_MASK, '0, data, error, aborted);
+          $display("progress: SPOT_MASK read in the first cycle after the reset: pslverr %0d, data %h", error, data);
+          if (data != 0)
+            fail($sformatf("SPOT_MASK read %h in the first cycle after a core reset", data));
+        end
+      join
+      cycle_q.delete();
+      wait_edges(20);
+      reg_check(ADDR_SPOT_MASK);
+      check_registers();
+
+      $display("progress: every spot delivered after the core reset");
+      configure(8, 5, 100, 0, 0, 1);
+      enable_intake();
+      taken = results_taken;
+      push_window(8, 0, 1);
+      push_window(8, 0, 2);
+      wait_drained();
+      if (results_taken - taken != 2 * num_spots)
+        fail($sformatf("%0d results after the core reset, expected %0d", results_taken - taken, 2 * num_spots));
+      check_status("after the core reset with SPOT_MASK set");
+    endtask
+
+    task test_mask_reset_apb();
+      bit [31:0] data;
+      bit error;
+      bit aborted;
+      $display("progress: presetn in mid-traffic with SPOT_MASK set");
+      ready_mode = 0;
+      mask_between(32'h6B5 & spot_bits());
+      traffic_on = 1;
+      fork
+        traffic();
+      join_none
+      wait_edges(300);
+      pulse_presetn(0.5);
+      // read SPOT_MASK in the first cycle after presetn
+      apb_transfer(0, ADDR_SPOT_MASK, '0, data, error, aborted, 1);
+      if (error || aborted || data != {16'b0, m_spot_mask})
+        fail($sformatf("SPOT_MASK read after presetn: pslverr %0d, cut %0d, data %h, expected %h", error, aborted, data,
+                       m_spot_mask));
+      wait_edges(200);
+      pulse_presetn(9.7);
+      // write SPOT_MASK in the first cycle after presetn, under traffic
+      mask_begin(32'h94A);
+      apb_transfer(1, ADDR_SPOT_MASK, 32'h94A, data, error, aborted, 1);
+      mask_end(!error && !aborted);
+      if (error || aborted)
+        fail($sformatf("SPOT_MASK write after presetn: pslverr %0d, cut %0d", error, aborted));
+      wait_edges(300);
+      traffic_on = 0;
+      wait_drained();
+      $display("progress: %0d results masked through the presetn pulses", results_masked);
+      reg_check(ADDR_SPOT_MASK);
+      mask_between(0);
+      check_status("after presetn with SPOT_MASK set");
+    endtask
+
     // Run control
 
     task run();
@@ -2552,19 +2997,39 @@
         stop_run($sformatf("INFO gives NUM_SPOTS %0d, outside 12 to 16", num_spots));
       if (data[24:16] != 0)
         fail($sformatf("INFO level %0d after reset", data[24:16]));
+      if (data[31:28] != REVISION)
+        fail($sformatf("INFO.REVISION is %0d, expected %0d", data[31:28], REVISION));
 
       case (test_name)
         "workload":      test_workload();
         "model_windows": test_model_windows();
-        "windows":       test_windows();
-        "backpressure":  test_backpressure();
-        "tables":        test_tables();
-        "order":         test_order();
+        "windows": begin
+          test_windows();
+          test_mask_in_flight();
+        end
+        "backpressure": begin
+          test_backpressure();
+          test_mask_full_buffer();
+        end
+        "tables": begin
+          test_tables();
+          test_mask_registers();
+        end
+        "order": begin
+          test_order();
+          test_mask_windows();
+        end
         "signal":        test_signal();
         "encoder":       test_encoder();
         "adc_gaps":      test_adc_gaps();
-        "reset_core":    test_reset_core();
-        "reset_apb":     test_reset_apb();
+        "reset_core": begin
+          test_reset_core();
+          test_mask_reset_core();
+        end
+        "reset_apb": begin
+          test_reset_apb();
+          test_mask_reset_apb();
+        end
         "reset_both":    test_reset_both();
         default:         stop_run($sformatf("unknown test %s", test_name));
       endcase
@@ -2653,6 +3118,9 @@
     end
   end
 
+  always @(posedge apb_pready)
+    apb_ready_edge = edge_now;
+
   // Check that the bridge gives no response while presetn is low
   always @(posedge pclk)
     if (pedge_now > 8 && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
