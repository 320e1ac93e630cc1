--- a/rtl/inula_pma.sv
+++ b/rtl/inula_pma.sv
@@ -41,7 +41,7 @@
         .sync_rst_n (compute_rst_n)
     );
 
-    assign test_enable = scan_en | test_mode;
+    assign test_enable = scan_en;
 
     // Chains are stitched in the layout.
     assign scan_out = '0;
--- a/rtl/pma_tile.sv
+++ b/rtl/pma_tile.sv
@@ -25,7 +25,7 @@
 
     logic test_enable;
 
-    assign test_enable = scan_en | test_mode;
+    assign test_enable = scan_en;
 
     // Chains are stitched in the layout.
     assign scan_out = '0;
--- a/tb/inula_pma_tb.sv
+++ b/tb/inula_pma_tb.sv
@@ -1,5 +1,71 @@
 `timescale 1ns/1ps
 
+`ifdef TILE_PROBES
+// CLOCK GATE CHECK
+// Bound into every clock gate of both levels in the probed build alone, since
+// the sign-off allows no bind into the design. The bench sets capture while
+// test_mode is high and scan_en low.
+package pma_gate_census;
+  bit capture;
+  bit captured;                          // capture was seen in this run
+  int gates;
+  int seen_closed;                       // gates seen closed in capture
+  int open_in_capture;                   // gates seen with the test enable high in capture
+  int pulses_closed;                     // gated clock pulses with both enables low
+endpackage
+
+module pma_gate_check (
+  input logic clk,
+  input logic enable,
+  input logic test_enable,
+  input logic gated_clk
+);
+  bit closed;
+  bit in_capture;
+  bit pulsed;
+  bit counted_closed;
+  bit counted_open;
+
+  initial pma_gate_census::gates++;
+
+  // The gate's latch holds the enables of the low phase through the high
+  // phase, and the flops behind the enables change only after the edge.
+  always @(posedge clk) begin
+    closed = enable === 1'b0 && test_enable === 1'b0;
+    in_capture = pma_gate_census::capture;
+    if (in_capture && test_enable !== 1'b0 && !counted_open) begin
+      counted_open = 1'b1;
+      pma_gate_census::open_in_capture++;
+      if (pma_gate_census::open_in_capture <= 4)
+        $display("MISMATCH %m: test enable %b with test_mode high and scan_en low", test_enable);
+    end
+  end
+
+  always @(posedge gated_clk)
+    pulsed = 1'b1;
+
+  always @(negedge clk) begin
+    if (closed && pulsed) begin
+      pma_gate_census::pulses_closed++;
+      if (pma_gate_census::pulses_closed <= 4)
+        $display("MISMATCH %m: gated clock pulsed with enable and test enable low");
+    end
+    if (in_capture && closed && !pulsed && !counted_closed) begin
+      counted_closed = 1'b1;
+      pma_gate_census::seen_closed++;
+    end
+    pulsed = 1'b0;
+  end
+endmodule
+
+bind pma_clock_gate pma_gate_check u_gate_check (
+  .clk(clk),
+  .enable(enable),
+  .test_enable(test_enable),
+  .gated_clk(gated_clk)
+);
+`endif
+
 // Port-level testbench of the phase-meter array against the model's cases.
 module inula_pma_tb;
 
@@ -236,6 +302,9 @@
   endfunction
 
   task automatic finish_run();
+`ifdef TILE_PROBES
+    gate_report();
+`endif
     if (errors == 0 && model_errors == 0) begin
       $display("run %s: %0d frames judged, %0d commands, %0d trace words, %0d bus transfers",
                run_name(), frames_judged_total, commands_checked, trace_words_checked, transfers);
@@ -1971,42 +2040,92 @@
   endtask
 
   // TEST MODE
-  // With test_mode high and scan_en low every clock gate is open, so each
-  // configuration word takes the bridge's write data on every clk edge, and
-  // a write to one word lands in all of them. They keep what they took once
-  // test_mode falls. CTRL is a plain register with an enable and keeps its
-  // value. Only a reset brings the words back.
+  // With test_mode high and scan_en low each clock gate follows its own
+  // enable, so a write lands in the addressed configuration word alone and
+  // every other word keeps its value, as in functional mode. The words on
+  // the ungated clock (CTRL, CMD_LIMIT) keep theirs too.
   localparam logic [31:0] WORD_BEFORE = 32'h2B6D_4C19;
   localparam logic [31:0] WORD_OPEN = 32'hD4A7_93E6;
+  localparam logic [13:0] OPEN_TARGET = SETPOINT + 14'h14;
+  localparam int CONFIG_WORDS = 21;
 
-  task automatic test_mode_gates();
-    logic [31:0] ctrl;
-    write_register(CTRL, 32'h0000_0090);
-    write_register(SETPOINT, WORD_BEFORE);
-    expect_register(SETPOINT, {16'h0, WORD_BEFORE[15:0]}, "SETPOINT0 before test mode");
-    read_register(CTRL, ctrl);
+  function automatic logic [13:0] config_address(int i);
+    case (i)
+      0: return CTRL;
+      1: return MASTER_FREQ;
+      2: return TILE_GAIN;
+      3: return ACT_GAIN;
+      4: return CMD_LIMIT;
+      default: return SETPOINT + 14'(4 * (i - 5));
+    endcase
+  endfunction
+
+  function automatic string config_name(int i);
+    case (i)
+      0: return "CTRL";
+      1: return "MASTER_FREQ";
+      2: return "TILE_GAIN";
+      3: return "ACT_GAIN";
+      4: return "CMD_LIMIT";
+      default: return $sformatf("SETPOINT%0d", i - 5);
+    endcase
+  endfunction
+
+  // A write to SETPOINT5 with test_mode high, judged against every word as
+  // read before it
+  task automatic test_mode_write();
+    logic [31:0] words [CONFIG_WORDS];
+    logic [31:0] expected;
+    for (int i = 0; i < CONFIG_WORDS; i++) begin
+      read_register(config_address(i), words[i]);
+      if (config_address(i) == OPEN_TARGET && words[i] === {16'h0, WORD_OPEN[15:0]})
+        mismatch("SETPOINT5 holds the data of the write in test mode before it");
+    end
 
     @(posedge clk);
     #(DRIVE_DELAY);
     test_mode = 1'b1;
-    write_register(SETPOINT + 14'h14, WORD_OPEN);
+    write_register(OPEN_TARGET, WORD_OPEN);
     @(posedge clk);
     #(DRIVE_DELAY);
     test_mode = 1'b0;
 
-    expect_register(MASTER_FREQ, WORD_OPEN & 32'h00FF_FFFF, "MASTER_FREQ after a write in test mode");
-    expect_register(TILE_GAIN, WORD_OPEN, "TILE_GAIN after a write in test mode");
-    expect_register(ACT_GAIN, WORD_OPEN, "ACT_GAIN after a write in test mode");
+    for (int i = 0; i < CONFIG_WORDS; i++) begin
+      expected = config_address(i) == OPEN_TARGET ? {16'h0, WORD_OPEN[15:0]} : words[i];
+      expect_register(config_address(i), expected,
+                      $sformatf("%s after a write to SETPOINT5 in test mode", config_name(i)));
+    end
+  endtask
+
+  // Every word holds a value of its own first, so that a word that loads
+  // shows
+  task automatic test_mode_gates();
+    int errors_before;
+    errors_before = errors;
+    write_register(CTRL, 32'h0000_0090);
+    write_register(MASTER_FREQ, WORD_BEFORE ^ 32'h0011_2233);
+    write_register(TILE_GAIN, WORD_BEFORE ^ 32'h4455_6677);
+    write_register(ACT_GAIN, WORD_BEFORE ^ 32'h8899_AABB);
+    write_register(CMD_LIMIT, 32'h0000_0123);
     for (int c = 0; c < 16; c++)
-      expect_register(SETPOINT + 14'(4 * c), {16'h0, WORD_OPEN[15:0]},
-                      $sformatf("SETPOINT%0d after a write to SETPOINT5 in test mode", c));
-    expect_register(CTRL, ctrl, "CTRL after a write in test mode");
-    $display("test mode: a write to SETPOINT5 reached every configuration word");
+      write_register(SETPOINT + 14'(4 * c), WORD_BEFORE ^ (32'h0101_0101 * c));
+    expect_register(SETPOINT, {16'h0, WORD_BEFORE[15:0]}, "SETPOINT0 before test mode");
+    test_mode_write();
+    if (errors == errors_before)
+      $display("test mode: a write to SETPOINT5 reached SETPOINT5 alone");
   endtask
 
+  // Part of the last pass of the case runs with test_mode high, its writes
+  // at samples 128 and 256 included. The loops and every check of the pass
+  // must go on as in functional mode.
+  localparam int TEST_MODE_FIRST = 96;
+  localparam int TEST_MODE_LAST = 2400;
+
   localparam int FIRST_FRAMES = 8;
 
   task automatic run_resets();
+    int errors_before;
+    int judged_before;
     int first;
     int frame;
     int third;
@@ -2121,13 +2240,23 @@
     // A last start, both resets at the minimum length, and the whole case
     // again. The trace of its first frames shows any filter or offset state
     // that the reset missed, since the earlier epochs left it far from 0.
+    errors_before = errors;
+    judged_before = frames_judged_total;
     reset_and_start(1, RESET_NS, first);
-    stream(first, n_samples);
+    stream(first, TEST_MODE_FIRST);
+    #(DRIVE_DELAY);
+    test_mode = 1'b1;
+    stream(TEST_MODE_FIRST, TEST_MODE_LAST);
+    #(DRIVE_DELAY);
+    test_mode = 1'b0;
+    stream(TEST_MODE_LAST, n_samples);
     drain();
     if (frames_sent != n_frames)
       mismatch($sformatf("%0d frames after the last reset, the case has %0d", frames_sent, n_frames));
     for (int m = 0; m < FIRST_FRAMES; m++)
       check_trace_address(m, frames_sent - 1, 0, 8, frame);
+    $display("last pass with test_mode high over samples %0d to %0d: %0d frames judged, %0d mismatches",
+             TEST_MODE_FIRST, TEST_MODE_LAST - 1, frames_judged_total - judged_before, errors - errors_before);
   endtask
 
   // TRACE CHECKS
@@ -3245,18 +3374,10 @@
     if (frames_sent != n_frames)
       mismatch($sformatf("%0d frames after rst_n, the case has %0d", frames_sent, n_frames));
 
-    // In test mode every clock gate is open, and CMD_LIMIT, on the ungated clock with an enable
-    // like CTRL, must keep its value through a write to another word
+    // In test mode a write to SETPOINT5 lands there alone, and CMD_LIMIT, on the ungated clock
+    // with an enable like CTRL, keeps its value with the case's words
     write_register(CMD_LIMIT, 32'h0000_0123);
-    @(posedge clk);
-    #(DRIVE_DELAY);
-    test_mode = 1'b1;
-    write_register(SETPOINT + 14'h14, WORD_OPEN);
-    @(posedge clk);
-    #(DRIVE_DELAY);
-    test_mode = 1'b0;
-    expect_register(SETPOINT, {16'h0, WORD_OPEN[15:0]}, "SETPOINT0 after a write in test mode");
-    expect_register(CMD_LIMIT, 32'h0000_0123, "CMD_LIMIT after a write to another word in test mode");
+    test_mode_write();
 
     // Both resets in a CMD_LIMIT write
     transfer_under_reset(1, CMD_LIMIT, 32'h0000_0055, 1, 1, real'(pick(0, 200)), data, error, aborted);
@@ -3264,6 +3385,28 @@
     expect_register(CMD_LIMIT, 32'h8000, "CMD_LIMIT after both resets in a write");
   endtask
 
+`ifdef TILE_PROBES
+  // CLOCK GATES IN TEST MODE
+  always @(test_mode or scan_en) begin
+    pma_gate_census::capture = test_mode === 1'b1 && scan_en === 1'b0;
+    if (pma_gate_census::capture)
+      pma_gate_census::captured = 1'b1;
+  end
+
+  function automatic void gate_report();
+    $display("clock gates: %0d, %0d of them seen closed with test_mode high and scan_en low",
+             pma_gate_census::gates, pma_gate_census::seen_closed);
+    if (pma_gate_census::open_in_capture > 0)
+      mismatch($sformatf("%0d clock gates had the test enable high with test_mode high and scan_en low",
+                         pma_gate_census::open_in_capture));
+    if (pma_gate_census::pulses_closed > 0)
+      mismatch($sformatf("%0d gated clock pulses with enable and test enable low", pma_gate_census::pulses_closed));
+    if (pma_gate_census::captured && pma_gate_census::seen_closed < pma_gate_census::gates)
+      mismatch($sformatf("%0d clock gates were never seen closed with test_mode high and scan_en low",
+                         pma_gate_census::gates - pma_gate_census::seen_closed));
+  endfunction
+`endif
+
   // RUN DISPATCH
   initial begin
     int unsigned seed;
