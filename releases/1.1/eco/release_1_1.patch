diff --git a/rtl/compactor.sv b/rtl/compactor.sv
index 76b0feb..2aa83c6 100644
--- a/rtl/compactor.sv
+++ b/rtl/compactor.sv
@@ -3,6 +3,7 @@
 module compactor (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        run_start,
   input  logic        head_valid,
@@ -267,7 +268,7 @@ module compactor (
 
   sram_1024x32 u_log0 (
     .clk(clk),
-    .scan_en(scan_en),
+    .test_mode(test_mode),
     .access(log_access[0]),
     .write(write_here[0]),
     .addr(log_addr[0]),
@@ -277,7 +278,7 @@ module compactor (
 
   sram_1024x32 u_log1 (
     .clk(clk),
-    .scan_en(scan_en),
+    .test_mode(test_mode),
     .access(log_access[1]),
     .write(write_here[1]),
     .addr(log_addr[1]),
diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index ca66ee1..ae8f19d 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -3,6 +3,7 @@
 module host_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        req_toggle,
   input  logic        req_write,
@@ -212,8 +213,10 @@ module host_regs (
 
   // Refuse unmapped and read-only accesses
   // A read of a write-only register (CONTROL, LOG_CONTROL) is refused the
-  // same way.
-  assign bad_access = ~register_read & ~register_write & ~address_mask & ~((address_signature | address_log) & ~command_write);
+  // same way, and so is every memory access in test mode, where the macros
+  // are held idle.
+  assign bad_access = (~register_read & ~register_write & ~address_mask & ~((address_signature | address_log) & ~command_write))
+                    | (test_mode & (address_mask | address_signature | address_log));
   assign mask_refused = address_mask & run_active;
 
   // Check run commands
diff --git a/rtl/mask_unit.sv b/rtl/mask_unit.sv
index e1d5978..5e6a69c 100644
--- a/rtl/mask_unit.sv
+++ b/rtl/mask_unit.sv
@@ -3,6 +3,7 @@
 module mask_unit (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        run_start,
   input  logic        run_active,
@@ -297,7 +298,7 @@ module mask_unit (
 
     sram_1024x32 u_sram (
       .clk(clk),
-      .scan_en(scan_en),
+      .test_mode(test_mode),
       .access(bank_access[i]),
       .write(bank_write),
       .addr(bank_addr),
diff --git a/rtl/misr_unit.sv b/rtl/misr_unit.sv
index 43ec4e7..c67af71 100644
--- a/rtl/misr_unit.sv
+++ b/rtl/misr_unit.sv
@@ -3,6 +3,7 @@
 module misr_unit (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        run_start,
   input  logic        s3_valid,
@@ -245,7 +246,7 @@ module misr_unit (
 
   sram_1024x64 u_sig_a (
     .clk(clk),
-    .scan_en(scan_en),
+    .test_mode(test_mode),
     .access(sig_access_a),
     .write(core_write),
     .addr(sig_row),
@@ -255,7 +256,7 @@ module misr_unit (
 
   sram_1024x64 u_sig_b (
     .clk(clk),
-    .scan_en(scan_en),
+    .test_mode(test_mode),
     .access(sig_access_b),
     .write(core_write),
     .addr(sig_row),
diff --git a/rtl/sram_1024x32.sv b/rtl/sram_1024x32.sv
index 3ca68cc..f3795fa 100644
--- a/rtl/sram_1024x32.sv
+++ b/rtl/sram_1024x32.sv
@@ -2,7 +2,7 @@
 
 module sram_1024x32 (
   input  logic        clk,
-  input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        access,
   input  logic        write,
   input  logic [9:0]  addr,
@@ -13,8 +13,8 @@ module sram_1024x32 (
   logic memory_enable;
   logic macro_clk;
 
-  // Block every access in shift
-  assign memory_enable = access & ~scan_en;
+  // Block every access in test mode
+  assign memory_enable = access & ~test_mode;
 
   // Gate the macro clock
   // SCE is tied low so that shift mode never clocks the macro. The enable
diff --git a/rtl/sram_1024x64.sv b/rtl/sram_1024x64.sv
index 311fcdc..f15e830 100644
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -2,7 +2,7 @@
 
 module sram_1024x64 (
   input  logic        clk,
-  input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        access,
   input  logic        write,
   input  logic [9:0]  addr,
@@ -13,8 +13,8 @@ module sram_1024x64 (
   logic memory_enable;
   logic macro_clk;
 
-  // Block every access in shift
-  assign memory_enable = access & ~scan_en;
+  // Block every access in test mode
+  assign memory_enable = access & ~test_mode;
 
   // Gate the macro clock
   // SCE is tied low so that shift mode never clocks the macro. The enable
diff --git a/rtl/srp_core.sv b/rtl/srp_core.sv
index ffedbb5..1f3d1db 100644
--- a/rtl/srp_core.sv
+++ b/rtl/srp_core.sv
@@ -222,6 +222,7 @@ module srp_core #(
   mask_unit u_mask (
     .clk(clk_g0),
     .rst_n(rst_core_n),
+    .test_mode(test_mode),
     .scan_en(scan_en),
     .run_start(run_start[0]),
     .run_active(run_active),
@@ -284,6 +285,7 @@ module srp_core #(
   misr_unit u_misr (
     .clk(clk_g1),
     .rst_n(rst_core_n),
+    .test_mode(test_mode),
     .scan_en(scan_en),
     .run_start(run_start[2]),
     .s3_valid(s3_valid),
@@ -326,6 +328,7 @@ module srp_core #(
   compactor u_compactor (
     .clk(clk_g0),
     .rst_n(rst_core_n),
+    .test_mode(test_mode),
     .scan_en(scan_en),
     .run_start(run_start[4]),
     .head_valid(head_valid),
@@ -409,6 +412,7 @@ module srp_core #(
   host_regs u_host (
     .clk(clk_g1),
     .rst_n(rst_core_n),
+    .test_mode(test_mode),
     .req_toggle(req_toggle),
     .req_write(req_write),
     .req_addr(req_addr),
diff --git a/tb/zapala_srp_tb.sv b/tb/zapala_srp_tb.sv
index 973c886..01aad15 100644
--- a/tb/zapala_srp_tb.sv
+++ b/tb/zapala_srp_tb.sv
@@ -1668,15 +1668,44 @@ module zapala_srp_tb;
   localparam real TEST_PERIOD_NS = 20.0;
   localparam int SHIFT_CYCLES = 1500;
   localparam int CAPTURE_EDGES = 2;
-  localparam int CAPTURE_POSITION = 20;
 
-  // The burst word is taken at edge 1 and passes R1 (2), the write pointer
+  // Capture burst of four-word patterns, each failing on every channel at
+  // position 2 and followed by a gap that the compactor needs for its 24
+  // records. 44 vectors fill log bank 0 and put 32 records in bank 1.
+  localparam int CAPTURE_PATTERNS = 44;
+  localparam int CAPTURE_GAP = 21;
+
+  // A failing word is taken at edge 1 and passes R1 (2), the write pointer
   // synchronizer (3, 4), S0 to S3 (5 to 8), the fail buffer on the falling
-  // edge after 8, the compactor (9) and the log write register (10), so the
-  // record of channel 0 is written at edge 11 and one more at every edge
-  // after it.
-  localparam int RECORD_EDGES = 24;
-  localparam int CAPTURE_RECORDS = RECORD_EDGES - 10;
+  // edge after 8 and the compactor (9), which counts the record of channel 0
+  // at edge 10 and one more at every edge after it. Record 1,024 is
+  // channel 15 of vector 42, so bank 0 passes to the host at edge
+  // 42 * 25 + 10 + 15. The status register loads on every second edge,
+  // which the burst puts on the even edges, so the pins show the full bank
+  // at edge FULL_EDGES + 1. With group 2 on the rising edge, the fail
+  // buffer would pass each vector to the compactor one edge later, and the
+  // pins would show the full bank at edge FULL_EDGES + 3.
+  localparam int FULL_EDGES = 42 * (4 + CAPTURE_GAP) + 10 + 15;
+
+  // Known memory words
+  // One mask word in each mask bank, and a run of three patterns with a
+  // hand-over after the second, so that both log banks and both signature
+  // banks hold words. Each entry is {pstart, expected, response}.
+  localparam logic [31:0] KNOWN_MASK [4] = '{32'h0300_0000, 32'h4300_0F00, 32'h8300_0000, 32'h0200_00FF};
+  localparam int KNOWN_WORDS = 9;
+  localparam int KNOWN_HANDOVER = 6;
+  localparam int KNOWN_PATTERNS = 3;
+  localparam logic [48:0] KNOWN_RUN [KNOWN_WORDS] = '{
+    {1'b1, 24'h000000, 24'h000000},
+    {1'b0, 24'h000000, 24'h000005},
+    {1'b0, 24'h0000F0, 24'h0000F0},
+    {1'b0, 24'h000000, 24'hABCDEF},
+    {1'b1, 24'h000000, 24'h800000},
+    {1'b0, 24'h000000, 24'h000100},
+    {1'b1, 24'h000000, 24'h000000},
+    {1'b0, 24'h000000, 24'h00F000},
+    {1'b0, 24'h000011, 24'h000011}
+  };
 
   // Follow the test protocol. The clock stops low and the reset is asserted
   // before test_mode moves, and scan_en moves one period later, well after
@@ -1908,28 +1937,27 @@ module zapala_srp_tb;
     fail($sformatf("%s: status[%0d] not %0b after %0d cycles", what, bit_index, level, cycles));
   endtask
 
-  function automatic logic [31:0] capture_record(input int channel);
-    return {15'd0, 12'd1, 5'(channel)};
-  endfunction
+  // Send one request in capture and expect it refused
+  // The frame's reset clears the error flags, so status[3] shows the flag
+  // of this request alone.
+  task automatic capture_refused(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                 input string what);
+    logic [0:71] miso;
+    test_frame(test_request(write, address, data), miso);
+    check_value({"capture: status byte of the ", what}, miso[8:15], 8'h00);
+    check_value({"capture: result of the ", what}, write ? miso[64:71] : miso[32:39], RESULT_REFUSED);
+    wait_status(3, 1'b1, 4, {"capture: error flag after the ", what});
+  endtask
 
-  // Run the chip in capture mode from the reset state. Groups 2 and 3
-  // take every edge half a period after groups 0 and 1, which the record
-  // count of the burst shows.
-  task automatic capture_pass(input logic [31:0] mask_word);
+  // Run the chip in capture mode and try to write every memory. The RTL
+  // has no scan chains, so the run and the requests come from test SPI
+  // frames and the receive pins.
+  task automatic capture_pass();
     logic [0:71] miso;
     int edges;
 
     enter_test_mode(1'b0);
 
-    // Write a mask word
-    // The bits come at the core rate, so the answer may miss the result
-    // slot and read as 0x00. The word is read back in func.
-    test_frame(test_request(1'b1, ADDR_MASK + 16'(CAPTURE_POSITION), mask_word), miso);
-    check_value("capture: status byte of the write", miso[8:15], 8'h00);
-    if (miso[64:71] !== RESULT_OK && miso[64:71] !== 8'h00) begin
-      fail($sformatf("capture: write result 0x%02h", miso[64:71]));
-    end
-
     // Start a run and watch the status pins
     test_frame(test_request(1'b1, ADDR_CONTROL, CONTROL_RUN_START), miso);
     wait_status(0, 1'b1, 40, "capture: status[0] rises");
@@ -1960,15 +1988,197 @@ module zapala_srp_tb;
       fail($sformatf("capture: status[3] rose %0d edges after the short pattern, expected 10 or 11", edges));
     end
 
-    // Log one vector of 24 fails and stop the clock after RECORD_EDGES
-    test_frame(test_request(1'b1, ADDR_CONTROL, CONTROL_RUN_START), miso);
-    wait_status(0, 1'b1, 40, "capture: status[0] rises again");
-    test_word(1'b1, 1'b1, 24'h0);
-    test_word(1'b1, 1'b0, 24'hFFFFFF);
+    // Save signatures and fill log bank 0
+    // The mask banks are idle in capture, so the compare uses the word that
+    // each bank put out at its last func read. The known words were read
+    // last, which makes position 2 compare every channel with or without
+    // the macros. Groups 2 and 3 take every edge half a period after
+    // groups 0 and 1, which the edge of the full bank shows. The status
+    // register loaded at the edge that ended the wait for status[3], so
+    // with one idle word first its loads come on the even edges of the
+    // count below.
+    note($sformatf("capture: %0d patterns failing on every channel", CAPTURE_PATTERNS));
     test_word(1'b0, 1'b0, 24'h0);
-    repeat (RECORD_EDGES - 1) @(posedge clk_core);
+    fork
+      for (int pattern = 0; pattern < CAPTURE_PATTERNS; pattern++) begin
+        test_word(1'b1, 1'b1, 24'h0);
+        test_word(1'b1, 1'b0, 24'h0);
+        test_word(1'b1, 1'b0, 24'hFFFFFF);
+        test_word(1'b1, 1'b0, 24'h0);
+        repeat (CAPTURE_GAP) begin
+          test_word(1'b0, 1'b0, 24'h0);
+        end
+      end
+      begin
+        repeat (3) @(posedge clk_core);
+        edges = 0;
+        while (status[1] !== 1'b1 && edges < FULL_EDGES + 40) begin
+          @(posedge clk_core);
+          #1.0;
+          edges++;
+        end
+      end
+    join
+    repeat (40) @(posedge clk_core);
+    note($sformatf("capture: status[1] rises %0d edges after the first failing word", edges));
+    if (edges != FULL_EDGES + 1) begin
+      fail($sformatf("capture: log bank 0 full after %0d edges, expected %0d", edges, FULL_EDGES + 1));
+    end
+    check_value("capture: status[0] at the end of the burst", status[0], 1'b1);
+
+    // Try a write to each mask bank and a read of the other memories
+    // The writes change only the spare bits, so one that got through would
+    // leave the compare of the run after capture as it was.
+    for (int position = 0; position < 4; position++) begin
+      capture_refused(1'b1, ADDR_MASK + 16'(position), KNOWN_MASK[position] ^ 32'hFC00_0000,
+                      $sformatf("write to mask bank %0d", position));
+    end
+    capture_refused(1'b0, ADDR_SIGNATURE + 16'h0009, 32'h0, "signature read");
+    capture_refused(1'b0, ADDR_LOG1 + 16'h0001, 32'h0, "log read");
     stop_core_clock();
-    note($sformatf("capture: clock stopped %0d edges after the burst word", RECORD_EDGES));
+  endtask
+
+  // Known words and their records and signatures
+
+  logic [31:0]      known_record [2][$];
+  logic [7:0][31:0] known_signature [KNOWN_PATTERNS];
+
+  function automatic logic [31:0] misr_step(input logic [31:0] state, input logic [2:0] inputs);
+    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0) ^ {29'd0, inputs};
+  endfunction
+
+  task automatic model_known_run();
+    logic [7:0][31:0] state;
+    int pattern;
+    int position;
+    int bank;
+    pattern = -1;
+    position = 0;
+    bank = 0;
+    state = '1;
+    known_record[0].delete();
+    known_record[1].delete();
+    for (int n = 0; n < KNOWN_WORDS; n++) begin
+      logic pstart;
+      logic [23:0] expected;
+      logic [23:0] response;
+      logic [31:0] mask_word;
+      logic [23:0] fails;
+      logic [23:0] masked;
+      {pstart, expected, response} = KNOWN_RUN[n];
+      if (n == KNOWN_HANDOVER) begin
+        bank = 1;
+      end
+      if (pstart) begin
+        if (pattern >= 0) begin
+          known_signature[pattern] = state;
+        end
+        pattern++;
+        position = 0;
+        state = '1;
+      end
+      else begin
+        position++;
+      end
+      mask_word = KNOWN_MASK[position];
+      fails = mask_word[24] ? (response ^ expected) & ~mask_word[23:0] : 24'h0;
+      for (int channel = 0; channel < 24; channel++) begin
+        if (fails[channel]) begin
+          known_record[bank].push_back({15'(pattern), 12'(position), 5'(channel)});
+        end
+      end
+      masked = response & ~mask_word[23:0];
+      if (mask_word[25]) begin
+        for (int k = 0; k < 8; k++) begin
+          state[k] = misr_step(state[k], masked[3 * k +: 3]);
+        end
+      end
+    end
+    known_signature[pattern] = state;
+  endtask
+
+  task automatic drive_known(input int first, input int last);
+    for (int n = first; n < last; n++) begin
+      drive_word(1'b1, KNOWN_RUN[n][48], KNOWN_RUN[n][47:24], KNOWN_RUN[n][23:0]);
+    end
+    drive_idle();
+  endtask
+
+  // Read the known signatures, then the known mask words. A mask bank
+  // keeps its last read word on its outputs while it is idle, so the masks
+  // go last.
+  task automatic check_known_words(input string where);
+    for (int slot = 0; slot < KNOWN_PATTERNS; slot++) begin
+      for (int word = 0; word < 8; word++) begin
+        expect_read($sformatf("signature slot %0d MISR %0d %s", slot, word, where),
+                    ADDR_SIGNATURE + 16'(8 * slot + word), known_signature[slot][word]);
+      end
+    end
+    for (int position = 0; position < 4; position++) begin
+      expect_read($sformatf("mask word %0d %s", position, where), ADDR_MASK + 16'(position), KNOWN_MASK[position]);
+    end
+  endtask
+
+  // Read the known records of both banks from index first on
+  task automatic check_known_log(input string where, input int first);
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int index = first; index < known_record[bank].size(); index++) begin
+        expect_read($sformatf("bank %0d record %0d %s", bank, index, where),
+                    (bank == 0 ? ADDR_LOG0 : ADDR_LOG1) + 16'(index), known_record[bank][index]);
+      end
+    end
+  endtask
+
+  // Write the known words in func and read them back
+  task automatic write_known_words();
+    model_known_run();
+    note($sformatf("known words: 4 masks, %0d signatures, %0d and %0d records", KNOWN_PATTERNS,
+                   known_record[0].size(), known_record[1].size()));
+    for (int position = 0; position < 4; position++) begin
+      write_ok(ADDR_MASK + 16'(position), KNOWN_MASK[position]);
+      mask_shadow[position] = {1'b1, KNOWN_MASK[position]};
+    end
+    write_ok(ADDR_FAIL_LIMIT, 32'h0);
+    write_ok(ADDR_CONTROL, CONTROL_RUN_START);
+    drive_known(0, KNOWN_HANDOVER);
+    wait_compactor_idle();
+    write_ok(ADDR_LOG_CONTROL, 32'h4);
+    drive_known(KNOWN_HANDOVER, KNOWN_WORDS);
+    stop_run();
+    wait_idle();
+    write_ok(ADDR_LOG_CONTROL, 32'h4);
+    expect_read("ERROR after the known run", ADDR_ERROR, 32'h0, 32'hFF);
+    expect_read("LOG_COUNT0 of the known run", ADDR_LOG_COUNT0, known_record[0].size(), 32'h7FF);
+    expect_read("LOG_COUNT1 of the known run", ADDR_LOG_COUNT1, known_record[1].size(), 32'h7FF);
+    check_known_log("in func", 0);
+    check_known_words("in func");
+  endtask
+
+  // Check the known words after capture
+  // A chip reset gives both log banks to the writer, so a run logs one
+  // record in each bank, hands it over and reads the known records behind
+  // it.
+  task automatic check_known_after_capture();
+    check_known_words("after capture");
+    write_ok(ADDR_CONTROL, CONTROL_RUN_START);
+    drive_word(1'b1, 1'b1, 24'h0, 24'h000001);
+    drive_word(1'b1, 1'b0, 24'h0, 24'h0);
+    drive_idle();
+    wait_compactor_idle();
+    write_ok(ADDR_LOG_CONTROL, 32'h4);
+    drive_word(1'b1, 1'b1, 24'h0, 24'h000002);
+    drive_word(1'b1, 1'b0, 24'h0, 24'h0);
+    drive_idle();
+    stop_run();
+    wait_idle();
+    write_ok(ADDR_LOG_CONTROL, 32'h4);
+    expect_read("ERROR after the run behind capture", ADDR_ERROR, 32'h0, 32'hFF);
+    expect_read("LOG_COUNT0 of the run behind capture", ADDR_LOG_COUNT0, 1, 32'h7FF);
+    expect_read("LOG_COUNT1 of the run behind capture", ADDR_LOG_COUNT1, 1, 32'h7FF);
+    expect_read("bank 0 record of the run behind capture", ADDR_LOG0, {15'd0, 12'd0, 5'd0});
+    expect_read("bank 1 record of the run behind capture", ADDR_LOG1, {15'd1, 12'd0, 5'd1});
+    check_known_log("after capture", 1);
+    write_ok(ADDR_LOG_CONTROL, 32'h3);
   endtask
 
   task automatic check_masks(input string where);
@@ -1980,8 +2190,8 @@ module zapala_srp_tb;
     end
   endtask
 
-  // Hand over the log of the short case and check it, the capture records
-  // behind it and the case 0 records behind those
+  // Hand over the log of the short case and check it and the case 0
+  // records behind it
   task automatic check_log_behind();
     int count;
     select_case(1);
@@ -1989,28 +2199,17 @@ module zapala_srp_tb;
     write_ok(ADDR_LOG_CONTROL, 32'h4);
     expect_read("LOG_COUNT0 of the short case", ADDR_LOG_COUNT0, count, 32'h7FF);
     check_bank(0, 0, count, 0);
-    expect_read("first capture record behind the short case", ADDR_LOG0 + 16'(count), capture_record(count));
-    expect_read("last capture record", ADDR_LOG0 + 16'(CAPTURE_RECORDS - 1), capture_record(CAPTURE_RECORDS - 1));
     select_case(0);
-    for (int index = CAPTURE_RECORDS; index < int'(header(10)); index += 20) begin
+    for (int index = count; index < int'(header(10)); index += 20) begin
       expect_read($sformatf("case 0 record %0d", index), ADDR_LOG0 + 16'(index), record_at(index));
     end
     write_ok(ADDR_LOG_CONTROL, 32'h1);
   endtask
 
   task automatic test_shift();
-    logic [31:0] capture_word;
-    capture_word = random_next();
-
     // Fill the mask, log and signature banks
     run_case(0, LEVEL_FULL);
 
-    // Capture from the reset state
-    capture_pass(capture_word);
-    leave_test_mode("after capture");
-    expect_read("mask word written in capture", ADDR_MASK + 16'(CAPTURE_POSITION), capture_word);
-    mask_shadow[CAPTURE_POSITION] = {1'b1, capture_word};
-
     // Shift without capture
     start_shift();
     shift_burst(SHIFT_CYCLES);
@@ -2019,13 +2218,10 @@ module zapala_srp_tb;
     leave_test_mode("after shift");
 
     // Check that shift kept the memories
-    // The capture pass saved its patterns in slots 0 to 3.
     check_masks("kept through shift");
     select_case(0);
     for (int entry = 0; entry < int'(header(11)); entry++) begin
-      if (expect_memory[signature_base() + 9 * entry] >= 8) begin
-        check_slot_word(entry, entry % 8);
-      end
+      check_slot_word(entry, entry % 8);
     end
 
     // Check that the function is back, with the log behind the new records
@@ -2042,18 +2238,28 @@ module zapala_srp_tb;
     check_statistics(1);
     check_signatures();
 
+    // Capture from the reset state
+    // Every memory holds known words, which no capture edge may change.
+    write_known_words();
+    capture_pass();
+    leave_test_mode("after capture");
+    check_known_after_capture();
+
     // Shift, capture from the shifted state and shift again
-    // A capture edge may write any memory word, so the masks are loaded
-    // again afterwards.
     start_shift();
     shift_burst(SHIFT_CYCLES);
     capture_edges(CAPTURE_EDGES);
     shift_burst(SHIFT_CYCLES);
     stop_core_clock();
     leave_test_mode("after shift and capture");
-    for (int position = 0; position < 4096; position++) begin
+    check_masks("after shift and capture");
+
+    // Load the case masks again and check the function
+    for (int position = 0; position < 4; position++) begin
       mask_shadow[position] = '0;
     end
+    select_case(0);
+    load_masks();
     run_case(1, LEVEL_FULL);
   endtask
 
