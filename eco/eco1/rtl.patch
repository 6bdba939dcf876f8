diff -ru a/rtl/cpmd_apb_slave.sv b/rtl/cpmd_apb_slave.sv
--- a/rtl/cpmd_apb_slave.sv
+++ b/rtl/cpmd_apb_slave.sv
@@ -35,14 +35,14 @@
   logic answered;
   logic [31:0] unused_bus;
 
-  // Synchronize the core reset and the acknowledge. The reset flag starts as
-  // core up, so an access sent to a core still in reset ends at the flag.
+  // Synchronize the core reset and the acknowledge. The reset flag has no
+  // reset, so that it follows core_rst_n while presetn is low and the first
+  // access after presetn already sees a core that is still in reset.
   cpmd_sync #(
-    .STAGES(2),
-    .RESET_VALUE(1'b1)
+    .STAGES(2)
   ) u_core_reset_sync (
     .clk(pclk),
-    .rst_n(prst_n),
+    .rst_n(1'b1),
     .data_in(core_rst_n),
     .data_out(core_up)
   );
@@ -76,9 +76,6 @@
       waiting <= 1'b0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
-      capture_address <= '0;
-      capture_write <= 1'b0;
-      capture_wdata <= '0;
     end else begin
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
@@ -89,9 +86,6 @@
         apb_pready <= 1'b1;
         apb_pslverr <= 1'b1;
       end else if (setup) begin
-        capture_address <= apb_paddr[11:2];
-        capture_write <= apb_pwrite;
-        capture_wdata <= apb_pwdata[1:0];
         request_toggle <= !request_toggle;
         waiting <= 1'b1;
       end else if (waiting && core_down) begin
@@ -105,6 +99,17 @@
     end
   end
 
+  // Capture the access
+  // These registers have no reset, so that presetn cannot change them while
+  // the core decodes them.
+  always_ff @(posedge pclk) begin
+    if (setup && !decode_error && !core_down) begin
+      capture_address <= apb_paddr[11:2];
+      capture_write <= apb_pwrite;
+      capture_wdata <= apb_pwdata[1:0];
+    end
+  end
+
   // Return the read data
   always_ff @(posedge pclk or negedge prst_n) begin
     if (!prst_n) begin
diff -ru a/rtl/cpmd_registers.sv b/rtl/cpmd_registers.sv
--- a/rtl/cpmd_registers.sv
+++ b/rtl/cpmd_registers.sv
@@ -49,12 +49,13 @@
 
   // Synchronize the APB reset and the request. The toggle takes one stage more
   // than the flag, so a toggle caused by an APB reset always meets the flag.
+  // The flag has no reset, so that it follows presetn while the core is in
+  // reset.
   cpmd_sync #(
-    .STAGES(2),
-    .RESET_VALUE(1'b1)
+    .STAGES(2)
   ) u_apb_reset_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .data_in(presetn),
     .data_out(apb_up)
   );
@@ -111,7 +112,6 @@
       acknowledge_toggle <= 1'b0;
       memory_wait <= 1'b0;
       mem_request <= 1'b0;
-      core_rdata <= '0;
       sample_phase <= 1'b0;
       index_phase <= 1'b0;
     end else begin
@@ -120,11 +120,6 @@
         sample_phase <= capture_wdata[0];
         index_phase <= capture_wdata[1];
       end
-      if (read_register) begin
-        core_rdata <= register_value;
-      end else if (memory_answer) begin
-        core_rdata <= mem_rdata;
-      end
       if (apb_down) begin
         memory_wait <= 1'b0;
       end else if (read_memory) begin
@@ -140,6 +135,17 @@
     end
   end
 
+  // Hold the read data
+  // The read data has no reset, so that core_rst_n cannot change it while the
+  // APB side takes it.
+  always_ff @(posedge clk) begin
+    if (read_register) begin
+      core_rdata <= register_value;
+    end else if (memory_answer) begin
+      core_rdata <= mem_rdata;
+    end
+  end
+
   assign mem_select = capture_address[11];
   assign mem_address = capture_address[9:2];
 
