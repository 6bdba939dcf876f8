--- a/tb/cpmd_tb.sv
+++ b/tb/cpmd_tb.sv
@@ -1939,6 +1939,216 @@
     check_case_counters();
   endtask
 
+  // Write the quality words of blocks 0 and 1 with a short stream
+  // The two words must differ, so that a read answered with the data of the
+  // access before it shows.
+  task automatic fill_quality(output logic [31:0] words [2]);
+    receive_reset(ReceiveAny);
+    latency_check = 0;
+    sink_mode = SinkReady;
+    start_modulator(520, 0);
+    wait_tx_sent(4000);
+    wait_core(200);
+    source_mode = SourceIdle;
+    reg_read(AddrQuality, words[0]);
+    reg_read(AddrQuality + 12'h004, words[1]);
+    $display("quality words 0 and 1: %08h %08h", words[0], words[1]);
+    if (words[0] == words[1] || words[0] == 0 || words[1] == 0) begin
+      report_error($sformatf("quality words 0 and 1 are %08h and %08h", words[0], words[1]));
+    end
+  endtask
+
+  // Wait for a pclk cycle of a given phase against core_clk
+  // The two clocks line up again every 16 pclk cycles (640 ns, 50 core_clk
+  // cycles), so accesses started at one phase take the same number of cycles.
+  task automatic align_pclk(int phase);
+    do @(pclk_drive); while (pclk_cycle % 16 != phase);
+  endtask
+
+  // Read registers that the core has served while core_rst_n falls
+  task automatic served_reads(logic [31:0] quality [2]);
+    logic [11:0] address [3];
+    logic [31:0] expected [3];
+    string name [3];
+    logic [31:0] value;
+    bit failed;
+    bit done;
+    int length;
+    int okay;
+    int refused;
+    real before_ns;
+    address = '{AddrId, AddrCtrl, AddrQuality + 12'h004};
+    expected = '{IdValue, 32'h3, quality[1]};
+    name = '{"ID", "CTRL", "QUALITY[1]"};
+    $display("reset_served: reads with core_rst_n falling 1 to 3 pclk cycles before their end");
+
+    for (int r = 0; r < 3; r++) begin
+      okay = 0;
+      refused = 0;
+      for (int phase = 0; phase < 16; phase += 5) begin
+
+        // Measure the access undisturbed at this phase
+        if (address[r] == AddrCtrl) ctrl_write(2'b11);
+        align_pclk(phase);
+        apb_access(0, address[r], '0, value, failed, done);
+        length = apb_last_cycles;
+        if (!done || failed || value !== expected[r]) begin
+          report_error($sformatf("%s read without a reset: %08h, PSLVERR %0d, expected %08h", name[r], value, failed,
+                                 expected[r]));
+        end
+
+        // Pull core_rst_n low 1 to 3 pclk cycles before the access would end
+        // Each fall lies 1.2 ns further out than its step, so that none meets a
+        // pclk edge.
+        for (int step = 0; step < 7; step++) begin
+          if (address[r] == AddrCtrl) ctrl_write(2'b11);
+          align_pclk(phase);
+          before_ns = PclkPeriodNs + 1.2 + real'(step) * core_period_ns;
+          fork
+            apb_access(0, address[r], '0, value, failed, done);
+            begin
+              @(pclk_drive);
+              #((real'(length + 1) * PclkPeriodNs - 1.0 - before_ns) * 1ns);
+              avoid_core_edge();
+              core_rst_n = 1'b0;
+              core_reset_taken();
+              #(real'(CoreResetMinCycles) * core_period_ns * 1ns);
+              avoid_core_edge();
+              core_rst_n = 1'b1;
+            end
+          join
+          if (verbose) begin
+            $display("reset_served: %s phase %0d, fall %0.1f ns before the end: %08h PSLVERR %0d", name[r], phase,
+                     before_ns, value, failed);
+          end
+          if (!done) begin
+            report_error($sformatf("%s read abandoned with presetn high", name[r]));
+          end else if (failed) begin
+            refused++;
+          end else if (value !== expected[r]) begin
+            report_error($sformatf("%s read ended OKAY with %08h, expected %08h; core_rst_n fell %0.1f ns before its end",
+                                   name[r], value, expected[r], before_ns));
+          end else begin
+            okay++;
+          end
+          wait_pclk(4);
+        end
+      end
+      $display("reset_served: %s, reads with core_rst_n falling before the end: %0d OKAY with the data, %0d PSLVERR",
+               name[r], okay, refused);
+    end
+
+    // Check that the core serves again
+    reg_expect(AddrId, IdValue, "ID after the resets");
+    reg_expect(AddrCtrl, 32'h0, "CTRL after the resets");
+  endtask
+
+  // Overlap presetn and core_rst_n at their minimum lengths
+  // presetn falls 2.5 ns before a pclk edge, so that access A is set up in the
+  // third pclk cycle after it rises while core_rst_n is still low. Access B
+  // starts b_cycle pclk cycles after core_rst_n rises.
+  task automatic reset_overlap_pass(bit write, real core_delay_ns, int b_cycle, logic [31:0] quality [2]);
+    logic [31:0] value;
+    bit failed;
+    bit done;
+    bit core_low_at_setup;
+    string what;
+    what = $sformatf("%s, core_rst_n %0.1f ns after presetn, B in cycle %0d", write ? "A writes CTRL" : "A reads QUALITY[0]",
+                     core_delay_ns, b_cycle);
+    $display("reset_overlap: %s", what);
+    @(pclk_drive);
+    #(36.5ns);
+    presetn = 1'b0;
+    fork
+      begin
+        #(core_delay_ns * 1ns);
+        avoid_core_edge();
+        core_rst_n = 1'b0;
+        core_reset_taken();
+        #(real'(CoreResetMinCycles) * core_period_ns * 1ns);
+        core_rst_n = 1'b1;
+
+        // Access B
+        wait_pclk(b_cycle - 1);
+        apb_access(0, AddrQuality + 12'h004, '0, value, failed, done);
+        if (!done || failed || value !== quality[1]) begin
+          report_error($sformatf("%s: B read QUALITY[1] as %08h with PSLVERR %0d, expected %08h", what, value, failed,
+                                 quality[1]));
+        end
+      end
+      begin
+        #(real'(ApbResetMinCycles) * PclkPeriodNs * 1ns);
+        presetn = 1'b1;
+
+        // Access A in the first cycle that the APB slave allows
+        wait_pclk(2);
+        fork
+          apb_access(write, write ? AddrCtrl : AddrQuality, 32'h3, value, failed, done);
+          begin
+            @(pclk_drive);
+            core_low_at_setup = !core_rst_n;
+          end
+        join
+        if (!core_low_at_setup) report_error($sformatf("%s: core_rst_n rose before access A", what));
+        if (!done || !failed) begin
+          report_error($sformatf("%s: A ended without PSLVERR (data %08h)", what, value));
+        end
+      end
+    join
+
+    // Read on, each access with its own data
+    reg_expect(AddrCtrl, 32'h0, {what, ": CTRL"});
+    reg_expect(AddrId, IdValue, {what, ": ID"});
+    reg_expect(AddrQuality, quality[0], {what, ": QUALITY[0]"});
+    reg_expect(AddrSymbols, 32'h0, {what, ": SYMBOLS"});
+    wait_pclk(8);
+  endtask
+
+  task automatic overlapped_resets(logic [31:0] quality [2]);
+    for (int write = 0; write < 2; write++) begin
+      for (int delay = 0; delay < 3; delay++) begin
+        reset_overlap_pass(write == 1, PclkPeriodNs * (1.0 + 0.25 * real'(delay)), 4 + (delay + write) % 3, quality);
+      end
+    end
+  endtask
+
+  task automatic test_reset_served();
+    logic [31:0] quality [2];
+    watchdog_cycles = 40000;
+    power_up();
+    fill_quality(quality);
+    served_reads(quality);
+  endtask
+
+  task automatic test_reset_overlap();
+    logic [31:0] quality [2];
+    watchdog_cycles = 20000;
+    power_up();
+    fill_quality(quality);
+    overlapped_resets(quality);
+  endtask
+
+  // Run both reset crossing tests on one stream
+  task automatic test_reset_crossings();
+    logic [31:0] quality [2];
+    watchdog_cycles = 50000;
+    power_up();
+    fill_quality(quality);
+    served_reads(quality);
+    overlapped_resets(quality);
+  endtask
+
+  // Play the slow case, then the gap case after a core reset
+  task automatic test_slow_gap();
+    test_file("slow", SinkReady, 1);
+    watchdog_cycles += 80000;
+    core_reset_pulse(CoreResetMinCycles, 0);
+    wait_pclk(4);
+    play_case("gap", 1);
+    check_case_counters();
+    check_case_memories();
+  endtask
+
   // Main
 
   initial begin
@@ -1961,6 +2171,10 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "resets_min": test_resets_min();
+      "reset_served": test_reset_served();
+      "reset_overlap": test_reset_overlap();
+      "reset_crossings": test_reset_crossings();
+      "slow_gap": test_slow_gap();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
