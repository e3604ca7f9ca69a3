--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -258,6 +258,25 @@
     end
   end
 
+  // Sticky late flag. A frame over the bound sets it in the cycle that loads its latency, and
+  // wins over a clearing write in the same cycle, so no late frame goes unseen.
+  localparam logic [11:0] LATENCY_BOUND = 12'd1600;
+
+  logic status_write;
+  logic late;
+
+  assign status_write = op_write & op_select[STATUS];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late <= 1'b0;
+    end else if (latency_valid && latency > LATENCY_BOUND) begin
+      late <= 1'b1;
+    end else if (state == EXECUTE && status_write && req_wdata[4]) begin
+      late <= 1'b0;
+    end
+  end
+
   // BANK ACCESS
   // The registers behind the bank outputs are cleared by ctl_rst_n alone. An asynchronous
   // clear could change the SRAM pins in the middle of a cycle, and the synchronous clear
@@ -369,17 +388,18 @@
 
   assign read_value = ({32{op_select[CTRL]}} & {31'd0, control_enable})
                     | ({32{op_select[SOLVER_CTRL]}} & {16'd0, solver_fields[11:8], 4'd0, solver_fields[7:0]})
-                    | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 4'd0, busy, phase})
+                    | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 3'd0, late, busy, phase})
                     | ({32{op_select[LATENCY]}} & {20'd0, latency_last})
                     | ({32{op_select[BANK_ADDR]}} & {21'd0, bank_address})
                     | ({32{op_select[BANK_WDATA_LO]}} & bank_data_low)
                     | ({32{op_select[BANK_WDATA_HI]}} & bank_data_high)
                     | ({32{op_select[BANK_RDATA_HI]}} & bank_read_high);
 
-  // No reset: the cfg side reads these only after ack_level has risen
+  // No reset: the cfg side reads these only after ack_level has risen. A STATUS write stays
+  // read-only to the actions above, and only its error is dropped, since its one effect is on late.
   always_ff @(posedge clk) begin
     if (state == EXECUTE) begin
-      resp_err <= refused;
+      resp_err <= refused & ~status_write;
       resp_rdata <= (refused | op_write) ? 32'd0 : read_value;
     end else if (fetch_return) begin
       resp_rdata <= bank_read_data[31:0];
