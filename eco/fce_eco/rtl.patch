diff --git a/rtl/fce.sv b/rtl/fce.sv
index 335bad8..c0bb53c 100644
--- a/rtl/fce.sv
+++ b/rtl/fce.sv
@@ -344,6 +344,7 @@ module fce #(
     .frame_complete    (frame_complete),
     .update_shift      (frame_solver_ctrl[3:0]),
     .frame_rhs_shift   (frame_solver_ctrl[7:4]),
+    .leave_k           (frame_solver_ctrl[11:8]),
     .solve_start       (solve_start),
     .solve_done        (solve_done),
     .normal_read       (normal_read),
@@ -412,4 +413,19 @@ module fce #(
     .est_data      (est_data)
   );
 
+  // FRAME SETTINGS CHECK
+  // The second revision's func constraints give the frame-start copy two cycles to the lanes, which
+  // holds because the copy never changes at the edge before a current write or a bypass. A core reset
+  // clears the copy and the currents together, so the cycle after one is not checked. The exception
+  // is in func alone, and in shift the copy loads at every edge, so the check is off while scan_mode
+  // or scan_en is high and at the first edge after. Every term stays inside the assertion, which
+  // synthesis drops.
+  always_ff @(posedge core_clk) begin
+    if (rst_n && ctl_rst_n && (write_lane != '0 || bypass != '0)) begin
+      assert (scan_mode || scan_en || $past(scan_mode) || $past(scan_en) || !$past(rst_n)
+              || frame_solver_ctrl == $past(frame_solver_ctrl))
+        else $error("frame_solver_ctrl changed at the edge before a current write or bypass");
+    end
+  end
+
 endmodule
diff --git a/rtl/fce_regs.sv b/rtl/fce_regs.sv
index b3fc481..cc49fc8 100644
--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -177,6 +177,7 @@ module fce_regs (
   logic        control_clk;
   logic        solver_clk;
   logic [11:0] solver_fields;  // SOLVER_CTRL bits 15:12 and 7:0
+  logic [3:0]  leave_k;        // SOLVER_CTRL bits 11:8
 
   fce_clock_gate u_gate_control (
     .clk         (clk),
@@ -203,8 +204,10 @@ module fce_regs (
   always_ff @(posedge solver_clk or negedge rst_n) begin
     if (!rst_n) begin
       solver_fields <= '0;
+      leave_k <= '0;
     end else begin
       solver_fields <= {req_wdata[15:12], req_wdata[7:0]};
+      leave_k <= req_wdata[11:8];
     end
   end
 
@@ -212,6 +215,7 @@ module fce_regs (
   // Kept on a gate of their own, apart from SOLVER_CTRL, because both groups grow in a later revision
   logic        frame_clk;
   logic [11:0] frame_solver_fields;
+  logic [3:0]  frame_leave_k;
 
   fce_clock_gate u_gate_frame (
     .clk         (clk),
@@ -224,13 +228,15 @@ module fce_regs (
     if (!rst_n) begin
       frame_enable <= 1'b0;
       frame_solver_fields <= '0;
+      frame_leave_k <= '0;
     end else begin
       frame_enable <= control_enable;
       frame_solver_fields <= solver_fields;
+      frame_leave_k <= leave_k;
     end
   end
 
-  assign frame_solver_ctrl = {frame_solver_fields[11:8], 4'd0, frame_solver_fields[7:0]};
+  assign frame_solver_ctrl = {frame_solver_fields[11:8], frame_leave_k, frame_solver_fields[7:0]};
 
   // STATUS
   logic [7:0]  frames;
@@ -368,7 +374,7 @@ module fce_regs (
   logic [31:0] read_value;
 
   assign read_value = ({32{op_select[CTRL]}} & {31'd0, control_enable})
-                    | ({32{op_select[SOLVER_CTRL]}} & {16'd0, solver_fields[11:8], 4'd0, solver_fields[7:0]})
+                    | ({32{op_select[SOLVER_CTRL]}} & {16'd0, solver_fields[11:8], leave_k, solver_fields[7:0]})
                     | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 4'd0, busy, phase})
                     | ({32{op_select[LATENCY]}} & {20'd0, latency_last})
                     | ({32{op_select[BANK_ADDR]}} & {21'd0, bank_address})
diff --git a/rtl/fce_solver.sv b/rtl/fce_solver.sv
index 7ff4344..c9565cf 100644
--- a/rtl/fce_solver.sv
+++ b/rtl/fce_solver.sv
@@ -9,6 +9,7 @@ module fce_solver #(
   input  logic                   frame_complete,
   input  logic [3:0]             update_shift,
   input  logic [3:0]             frame_rhs_shift,
+  input  logic [3:0]             leave_k,
 
   // SEQUENCE
   input  logic                   solve_start,
@@ -228,7 +229,14 @@ module fce_solver #(
 
   always_ff @(posedge clk) begin
     rhs_q <= parameter_data;
-    old_term <= 40'(current_q) << update_shift;
+  end
+
+  // Loaded once an update, so that it still holds the old x(i) when S4 resolves update i. The
+  // read port moves on earlier after the frame's last update, when the output phase starts.
+  always_ff @(posedge clk) begin
+    if (step_last[5]) begin
+      old_term <= 40'(current_q) << update_shift;
+    end
   end
 
   assign rhs_term = {{8{rhs_q[31]}}, rhs_q};
@@ -258,16 +266,29 @@ module fce_solver #(
     acc_q <= add(level4_sum, level4_carry);
   end
 
-  // S4: SHIFT AND CLAMP
+  // S4: SHIFT, CLAMP AND LEAVE THRESHOLD
   // The overflow test masks the unshifted sum, so it runs beside the shifter instead of after it
   logic [14:0] proposed;
   logic [23:0] overflow_mask;
   logic        overflow;
+  logic [4:0]  leave_shift;
+  logic [38:0] leave_mask;
+  logic        reaches;
+  logic        old_zero;
+  logic        held;
 
   assign proposed = 15'(acc_q[38:0] >> update_shift);
   assign overflow_mask = 24'hffffff << update_shift;
   assign overflow = |(acc_q[38:15] & overflow_mask);
-  assign solver_current = acc_q[39] ? 15'd0 : (overflow ? 15'h7fff : proposed);
+
+  // The shifted sum reaches 2^LEAVE_K exactly when the unshifted sum reaches
+  // 2^(LEAVE_K + UPDATE_SHIFT), so the compare also runs beside the shifter.
+  assign leave_shift = 5'(leave_k) + 5'(update_shift);
+  assign leave_mask = {39{1'b1}} << leave_shift;
+  assign reaches = |(acc_q[38:0] & leave_mask);
+  assign old_zero = ~|old_term;
+  assign held = old_zero & ~reaches;
+  assign solver_current = (acc_q[39] | held) ? 15'd0 : (overflow ? 15'h7fff : proposed);
 
   // RIGHT-HAND SIDE DRAIN
   // Each drain cycle resolves the accumulator that has reached lane 0, and the next cycle
