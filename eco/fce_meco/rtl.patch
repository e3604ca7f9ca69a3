--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -100,7 +100,7 @@
 
   assign busy = |phase;
   assign bank_access = |op_select[BANK_RDATA_HI:BANK_ADDR];
-  assign read_only = op_select[STATUS] | op_select[LATENCY] | op_select[BANK_RDATA_LO] | op_select[BANK_RDATA_HI];
+  assign read_only = op_select[LATENCY] | op_select[BANK_RDATA_LO] | op_select[BANK_RDATA_HI];
 
   // BANK_ADDR stays writable with bank 7 selected, so the host can always select a bank again
   assign refused = ~|op_select
@@ -258,6 +258,25 @@
     end
   end
 
+  // Sticky late flag. A frame over the bound sets it in the cycle that loads its latency, and
+  // wins over a clearing write in the same cycle, so no late frame goes unseen.
+  localparam logic [11:0] LATENCY_BOUND = 12'd1600;
+
+  logic late;
+  logic clear_late;
+
+  assign clear_late = executing & op_write & op_select[STATUS] & req_wdata[4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late <= 1'b0;
+    end else if (latency_valid && latency > LATENCY_BOUND) begin
+      late <= 1'b1;
+    end else if (clear_late) begin
+      late <= 1'b0;
+    end
+  end
+
   // BANK ACCESS
   // The registers behind the bank outputs are cleared by ctl_rst_n alone. An asynchronous
   // clear could change the SRAM pins in the middle of a cycle, and the synchronous clear
@@ -369,7 +388,7 @@
 
   assign read_value = ({32{op_select[CTRL]}} & {31'd0, control_enable})
                     | ({32{op_select[SOLVER_CTRL]}} & {16'd0, solver_fields[11:8], 4'd0, solver_fields[7:0]})
-                    | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 4'd0, busy, phase})
+                    | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 3'd0, late, busy, phase})
                     | ({32{op_select[LATENCY]}} & {20'd0, latency_last})
                     | ({32{op_select[BANK_ADDR]}} & {21'd0, bank_address})
                     | ({32{op_select[BANK_WDATA_LO]}} & bank_data_low)
