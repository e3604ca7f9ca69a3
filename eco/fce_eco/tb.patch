diff --git a/tb/fce_tb.sv b/tb/fce_tb.sv
index 28afc7f..395c69b 100644
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -17,6 +17,8 @@ module fce_tb;
   localparam int  ACK_RISE_LIMIT  = 12;
   localparam int  ACK_FALL_LIMIT  = 2;
   localparam int  FAIL_LIMIT      = 12;
+  localparam int  MAX_FRAMES      = 24;
+  localparam logic [15:0] SOLVER_BITS = 16'hFFFF;   // LEAVE_K in 11:8 reads back in fce_eco
 
   // REGISTER MAP
   localparam logic [7:0] R_CTRL      = 8'h00;
@@ -86,6 +88,8 @@ module fce_tb;
   // RUN STATE
   real   core_period = 7.299;
   real   core_half   = 3.6495;
+  real   core_period_func = 7.299;
+  real   cfg_half    = CFG_PERIOD / 2.0;
   string test_name   = "";
   int    seed        = 1;
   int    errors      = 0;
@@ -123,6 +127,11 @@ module fce_tb;
       stop_request = 1'b1;
   endfunction
 
+  // The monitors judge func alone. In shift the block promises only that its SRAMs stay idle.
+  function automatic bit func_mode();
+    return scan_mode === 1'b0 && scan_en === 1'b0;
+  endfunction
+
   // RANDOM STREAMS
   // Own xorshift generator, independent of how $urandom is seeded.
   logic [63:0] random_state [0:3];
@@ -151,13 +160,18 @@ module fce_tb;
   // CASE DATA
   localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_0BAD_F00D;
   logic [63:0] case_banks    [0:1791];
-  logic [63:0] case_config   [0:1];
-  logic [63:0] case_samples  [0:639];
-  logic [63:0] case_expected [0:529];
-  logic [63:0] case_rhs      [0:479];
+  logic [63:0] case_config   [0:MAX_FRAMES + 1];   // SOLVER_CTRL, frame count, then SOLVER_CTRL of each frame if they differ
+  logic [63:0] case_samples  [0:64 * MAX_FRAMES - 1];
+  logic [63:0] case_expected [0:53 * MAX_FRAMES - 1];
+  logic [63:0] case_rhs      [0:48 * MAX_FRAMES - 1];
   int          case_frames = 0;
+  bit          case_varies = 1'b0;
   string       case_name   = "";
 
+  function automatic logic [15:0] case_settings(input int k);
+    return case_varies ? case_config[2 + k % case_frames][15:0] : case_config[0][15:0];
+  endfunction
+
   task automatic read_case_file(input string path, output bit ok);
     int fd;
     fd = $fopen(path, "r");
@@ -178,8 +192,7 @@ module fce_tb;
     foreach (case_samples[i]) case_samples[i] = SENTINEL;
     foreach (case_expected[i]) case_expected[i] = SENTINEL;
     foreach (case_rhs[i]) case_rhs[i] = SENTINEL;
-    case_config[0] = SENTINEL;
-    case_config[1] = SENTINEL;
+    foreach (case_config[i]) case_config[i] = SENTINEL;
     all_ok = 1'b1;
     read_case_file({dir, "banks.hex"}, ok);
     all_ok &= ok;
@@ -202,8 +215,15 @@ module fce_tb;
     end
 
     case_frames = int'(case_config[1]);
-    if (case_config[1] == SENTINEL || case_frames < 1 || case_frames > 10) begin
-      fail($sformatf("case %s: frame count %0h in config.hex is not 1 to 10", name, case_config[1]));
+    if (case_config[1] == SENTINEL || case_frames < 1 || case_frames > MAX_FRAMES) begin
+      fail($sformatf("case %s: frame count %0h in config.hex is not 1 to %0d", name, case_config[1], MAX_FRAMES));
+      stop_request = 1'b1;
+      return;
+    end
+    case_varies = (case_config[2] != SENTINEL);
+    if (case_varies && (case_config[2] != case_config[0] || case_config[1 + case_frames] == SENTINEL ||
+                        (case_frames < MAX_FRAMES && case_config[2 + case_frames] != SENTINEL))) begin
+      fail($sformatf("case %s: config.hex does not list the settings of its %0d frames", name, case_frames));
       stop_request = 1'b1;
       return;
     end
@@ -256,6 +276,7 @@ module fce_tb;
     int     update_shift;
     int     rhs_shift;
     int     moment_shift;
+    int     leave_k;
     longint y [0:63];
     longint rhs [0:47];
     longint moment [0:4];
@@ -267,6 +288,7 @@ module fce_tb;
     update_shift = int'(settings[3:0]);
     rhs_shift = int'(settings[7:4]);
     moment_shift = int'(settings[15:12]);
+    leave_k = int'(settings[11:8]);
 
     // samples and right-hand side
     for (int j = 0; j < sensors; j++) begin
@@ -289,7 +311,9 @@ module fce_tb;
           sum += coef_a(i, j) * longint'(reference_x[j]);
         acc = rhs[i] - sum + (longint'(reference_x[i]) <<< update_shift);
         proposed = acc >>> update_shift;
-        reference_x[i] = int'(limit_range(proposed, 0, 32767));
+        // a filament at zero stays there below 2**LEAVE_K, compared before the upper clamp
+        if (reference_x[i] != 0 || proposed >= (64'sd1 <<< leave_k))
+          reference_x[i] = int'(limit_range(proposed, 0, 32767));
       end
     end
 
@@ -323,7 +347,7 @@ module fce_tb;
     for (int k = 0; k < case_frames; k++) begin
       for (int j = 0; j < sensors; j++)
         reference_samples[j] = case_samples[64 * k + j][15:0];
-      reference_frame(case_config[0][15:0]);
+      reference_frame(case_settings(k));
       for (int w = 0; w < words_per_estimate; w++)
         if (reference_words[w] != case_expected[53 * k + w][31:0]) begin
           bad++;
@@ -664,6 +688,21 @@ module fce_tb;
       complete_estimate();
   endfunction
 
+  // SHIFT MONITOR
+  bit shift_ports = 1'b0;             // the shift part drives the ports in place of the drivers
+  int shift_edges = 0;                // core_clk edges with scan_en high
+  int shift_taken = 0;
+  int shift_first_take = 0;
+
+  function automatic void shift_sample();
+    shift_edges++;
+    if (shift_ports && meas_valid && meas_ready === 1'b1) begin
+      shift_taken++;
+      if (shift_taken == 1)
+        shift_first_take = shift_edges;
+    end
+  endfunction
+
   // CORE SIDE MONITOR
   longint core_cycle = 0;        // rising edges since core_rst_n was released, counting the one ahead
   longint core_ticks = 0;
@@ -689,7 +728,9 @@ module fce_tb;
     bit ready_expected;
     core_ticks++;
     abort_recent = abort_recent << 1;
-    if (!bench_live)
+    if (bench_live && scan_en === 1'b1)
+      shift_sample();
+    if (!bench_live || !func_mode())
       return;
     if (request_open) begin
       request_phase_mask |= model_phase_mask();
@@ -779,6 +820,7 @@ module fce_tb;
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     core_half = core_period / 2.0;
+    core_period_func = core_period;
     #(CORE_PHASE);
     forever begin
       core_clk = 1'b1;
@@ -796,9 +838,9 @@ module fce_tb;
     #(CFG_PHASE);
     forever begin
       cfg_clk = 1'b1;
-      #(CFG_PERIOD / 2.0);
+      #(cfg_half);
       cfg_clk = 1'b0;
-      #(CFG_PERIOD / 2.0);
+      #(cfg_half);
     end
   end
 
@@ -824,7 +866,7 @@ module fce_tb;
 
   always @(negedge cfg_clk) begin
     req_low_samples = reg_req ? 0 : req_low_samples + 1;
-    if (bench_live) begin
+    if (bench_live && func_mode()) begin
       if (cfg_rst_n !== 1'b1) begin
         if ((reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== 32'h0) && !cfg_reported) begin
           fail($sformatf("cfg_rst_n is low but reg_ack %b reg_err %b reg_rdata %08h", reg_ack, reg_err, reg_rdata));
@@ -863,6 +905,8 @@ module fce_tb;
   initial begin : meas_driver
     forever begin
       @(negedge core_clk);
+      if (shift_ports)
+        continue;
       if (meas_gap_left > 0) begin
         meas_gap_left--;
         meas_valid = 1'b0;
@@ -970,6 +1014,8 @@ module fce_tb;
   logic [31:0] host_rdata = 32'h0;
   bit          host_err = 1'b0;
   real         host_sample_time = -1.0;
+  bit          host_drop = 1'b0;               // give the request up if a cfg reset cuts it
+  logic [7:0]  host_next_addr = 8'h0;          // and set up this address in its place
   int          last_transfer_cycles = 0;
   int          transfers = 0;
 
@@ -983,6 +1029,7 @@ module fce_tb;
     int          cycles;
     int          total;
     int          hold;
+    bit          dropped;
     forever begin
       wait (host_go);
       host_go = 1'b0;
@@ -1016,7 +1063,7 @@ module fce_tb;
       end
       if (write && addr == R_SOLVER) begin
         pending_solver_valid = 1'b1;
-        pending_solver = wdata[15:0] & 16'hF0FF;
+        pending_solver = wdata[15:0] & SOLVER_BITS;
       end
       #(DRIVE_SKEW);
       reg_write = write;
@@ -1027,9 +1074,15 @@ module fce_tb;
       // wait for reg_ack
       cycles = 0;
       total = 0;
+      dropped = 1'b0;
       forever begin
         @(negedge cfg_clk);
         total++;
+        if (cfg_rst_n !== 1'b1 && host_drop) begin
+          request_cfg_hit = 1'b1;
+          dropped = 1'b1;
+          break;
+        end
         if (cfg_rst_n !== 1'b1 || cfg_edges <= 2) begin
           if (cfg_rst_n !== 1'b1)
             request_cfg_hit = 1'b1;
@@ -1047,6 +1100,25 @@ module fce_tb;
           stop_request = 1'b1;
         end
       end
+
+      // dropped in the cfg reset, with no answer
+      if (dropped) begin
+        #(DRIVE_SKEW);
+        reg_req = 1'b0;
+        reg_write = 1'b0;
+        reg_addr = host_next_addr;
+        reg_wdata = 32'h0;
+        request_open = 1'b0;
+        reg_judge(write, addr, wdata, 32'h0, 1'b1);
+        transfers++;
+        last_transfer_cycles = total;
+        host_sample_time = -1.0;
+        host_rdata = 32'h0;
+        host_err = 1'b1;
+        host_done = 1'b1;
+        continue;
+      end
+
       request_ack_time = $realtime - CFG_PERIOD / 2.0;
       err = reg_err;
       rdata = reg_rdata;
@@ -1269,10 +1341,10 @@ module fce_tb;
         if (write) begin
           if (maybe) begin
             model_solver_open = 1'b1;
-            model_solver_other = wdata[15:0] & 16'hF0FF;
+            model_solver_other = wdata[15:0] & SOLVER_BITS;
           end
           else begin
-            model_solver = wdata[15:0] & 16'hF0FF;
+            model_solver = wdata[15:0] & SOLVER_BITS;
             model_solver_open = 1'b0;
           end
         end
@@ -1763,11 +1835,11 @@ module fce_tb;
   endtask
 
   // RUNS
-  task automatic run_workload();
+  task automatic run_workload(input string name);
     longint start;
     logic [31:0] data;
     figure_wanted = 1'b1;
-    start_case("nominal", 1'b0);
+    start_case(name, 1'b0);
     stream_print = 1'b1;
     case_track_next = 0;
     @(negedge core_clk);
@@ -1779,7 +1851,7 @@ module fce_tb;
     end
     wait_done(4 * CONTROL_CYCLES);
     stream_print = 1'b0;
-    expect_estimates(case_frames, "workload");
+    expect_estimates(case_frames, name);
     check_quiet_registers();
 
     // right-hand side of the last frame
@@ -2352,6 +2424,61 @@ module fce_tb;
     end
   endtask
 
+  function automatic real next_core_rise(input real after);
+    real rise;
+    rise = last_core_rise;
+    while (rise <= after)
+      rise += core_period;
+    return rise;
+  endfunction
+
+  // The core takes a request on its third edge after the cfg_clk edge that raises req_level, which
+  // can fall after the next cfg_clk edge. A cfg reset then cuts the request after the core has seen
+  // it, and the host drops it and sets up a read of BANK_ADDR. The cut write of CTRL may act, but
+  // BANK_ADDR must keep its value.
+  // Lead of the core's first edge after the port's edge, 0.5 ns clear of every cfg_clk edge that counts
+  localparam real TAKE_LEAD_MIN = 5.9;
+  localparam real TAKE_LEAD_MAX = 6.8;
+
+  task automatic cfg_reset_drop();
+    real edge_time;
+    real lead;
+    bit  found;
+    reg_wr(R_BANK_ADDR, 32'h0000_02A5);
+
+    // a cfg_clk fall from which the port's edge has the wanted lead
+    found = 1'b0;
+    for (int k = 0; k < 64 && !found; k++) begin
+      @(negedge cfg_clk);
+      edge_time = $realtime + 1.5 * CFG_PERIOD;
+      lead = next_core_rise(edge_time) - edge_time;
+      found = (lead >= TAKE_LEAD_MIN && lead <= TAKE_LEAD_MAX);
+    end
+    if (!found) begin
+      fail("bench: no cfg_clk edge gives the core's third edge after the next cfg_clk edge");
+      return;
+    end
+
+    host_drop = 1'b1;
+    host_next_addr = R_BANK_ADDR;
+    fork
+      reg_wr(R_CTRL, 32'h0);
+      begin
+        wait (reg_req === 1'b1);
+        edge_time = $realtime - DRIVE_SKEW + CFG_PERIOD / 2.0;
+        lead = next_core_rise(edge_time) - edge_time;
+        if (lead < TAKE_LEAD_MIN || lead > TAKE_LEAD_MAX)
+          fail($sformatf("bench: the core's first edge came %0.3f ns after the port's edge", lead));
+        #(edge_time + TAKE_LEAD_MAX + 0.7 - $realtime);
+        cfg_reset_pulse(RESET_LENGTH);
+      end
+    join
+    host_drop = 1'b0;
+    wait_cfg_live();
+    reg_peek(R_BANK_ADDR);
+    reg_peek(R_CTRL);
+  endtask
+
   task automatic run_cfg_reset();
     start_case("nominal", 1'b0);
 
@@ -2395,6 +2522,7 @@ module fce_tb;
     wait_done(2 * CONTROL_CYCLES);
     read_back(2, 0, 256);
     reg_peek(R_STATUS);
+    cfg_reset_drop();
     $display("CHECK cfg_reset: %0d transfers, %0d bank words read back", transfers, words_checked);
 
     reg_wr(R_CTRL, 32'h1);
@@ -2486,6 +2614,379 @@ module fce_tb;
     check_quiet_registers();
   endtask
 
+  // SECOND REVISION RUNS
+  // Frames of a case one at a time, each with its own SOLVER_CTRL written while the block is idle
+  task automatic case_frames_in_turn(input string where, input int earlier);
+    case_track_next = 0;
+    for (int k = 0; k < case_frames; k++) begin
+      if (case_varies)
+        reg_wr(R_SOLVER, {16'h0, case_settings(k)});
+      push_case_frame(k);
+      wait_done(4 * CONTROL_CYCLES);
+    end
+    case_track_next = -1;
+    expect_estimates(earlier + case_frames, where);
+    check_quiet_registers();
+  endtask
+
+  task automatic clear_currents();
+    @(negedge core_clk);
+    core_reset_pulse(RESET_LENGTH);
+    wait_core_live();
+    check_quiet_registers();
+  endtask
+
+  task automatic run_leave_k();
+    figure_wanted = 1'b1;
+    start_case("leave_k", 1'b0);
+    case_frames_in_turn("leave_k", estimates_done);
+
+    // the edge at other splits between LEAVE_K and the update shift
+    clear_currents();
+    start_case("leave_mask", 1'b1);
+    case_frames_in_turn("leave_mask", estimates_done);
+  endtask
+
+  task automatic run_leave_clamp();
+    figure_wanted = 1'b1;
+    start_case("leave_clamp", 1'b0);
+    case_frames_in_turn("leave_clamp", estimates_done);
+  endtask
+
+  task automatic push_case_words(input int k, input int count, input int last_at);
+    for (int j = 0; j < count; j++)
+      push_word(case_samples[64 * (k % case_frames) + j % 64][15:0], j == last_at);
+  endtask
+
+  // Discarded frames between the good ones carry samples that would move the currents.
+  task automatic run_leave_hold();
+    int first;
+    int framing;
+    int discarded;
+    figure_wanted = 1'b1;
+    start_case("leave_hold", 1'b0);
+    case_track_next = 0;
+    first = estimates_done;
+    framing = model_framing;
+    discarded = model_discarded;
+    push_case_frame(0);
+    wait_done(4 * CONTROL_CYCLES);
+
+    // early last
+    push_case_words(2, 40, 39);
+    push_case_frame(1);
+    wait_done(4 * CONTROL_CYCLES);
+
+    // missing last, then a whole frame taken while disabled
+    push_case_words(3, 64, -1);
+    push_case_words(2, 3, 2);
+    wait_queue_empty(1000);
+    reg_wr(R_CTRL, 32'h0);
+    push_case_frame(3);
+    wait_queue_empty(1000);
+    reg_wr(R_CTRL, 32'h1);
+    push_case_frame(2);
+    wait_done(4 * CONTROL_CYCLES);
+
+    // early last at word 63
+    push_case_words(1, 63, 62);
+    push_case_frame(3);
+    wait_done(4 * CONTROL_CYCLES);
+    expect_estimates(first + case_frames, "leave_hold");
+    if (model_framing != framing + 3 || model_discarded != discarded + 1)
+      fail("bench: leave_hold did not discard the frames it meant to");
+    check_quiet_registers();
+  endtask
+
+  // The next frame's SOLVER_CTRL is written inside the current frame, which must keep its own.
+  task automatic run_leave_switch();
+    logic [15:0] shifts;
+    int          first;
+    start_case("leave_switch", 1'b0);
+    case_track_next = 0;
+    first = estimates_done;
+    for (int k = 0; k < case_frames; k++) begin
+      push_case_frame(k);
+      if (k + 1 < case_frames) begin
+        case (k % 4)
+          0: wait_state(F_TAKE, 1, 2 * CONTROL_CYCLES);
+          1: wait_state(F_TAKE, 63, 2 * CONTROL_CYCLES);
+          2: wait_busy_cycles(600, 2 * CONTROL_CYCLES);
+          default: wait_estimate_word(30, 2 * CONTROL_CYCLES);
+        endcase
+        reg_wr(R_SOLVER, {16'h0, case_settings(k + 1)});
+      end
+      wait_done(4 * CONTROL_CYCLES);
+    end
+    case_track_next = -1;
+    expect_estimates(first + case_frames, "leave_switch");
+    check_quiet_registers();
+
+    // LEAVE_K written just around a frame start: the frame takes either value
+    shifts = case_settings(0) & 16'hF0FF;
+    for (int d = 0; d < 10; d++) begin
+      fork
+        reg_wr(R_SOLVER, {16'h0, shifts | 16'(((5 * d + 3) % 16) << 8)});
+        begin
+          wait (reg_req === 1'b1);
+          repeat (d) @(negedge core_clk);
+          push_case_frame(d);
+        end
+      join
+      wait_done(4 * CONTROL_CYCLES);
+    end
+    expect_estimates(first + case_frames + 10, "leave_switch");
+    check_quiet_registers();
+  endtask
+
+  // Words of case frame k under two settings, from the currents of the last estimate
+  function automatic bit settings_matter(input int k, input logic [15:0] first, input logic [15:0] second);
+    logic [31:0] words [0:52];
+    for (int b = 0; b < 7; b++)
+      for (int w = 0; w < 256; w++)
+        reference_bank[b][w] = image[b][w];
+    for (int j = 0; j < sensors; j++)
+      reference_samples[j] = case_samples[64 * (k % case_frames) + j][15:0];
+    for (int i = 0; i < filaments; i++)
+      reference_x[i] = model_x[i];
+    reference_frame(first);
+    for (int w = 0; w < words_per_estimate; w++)
+      words[w] = reference_words[w];
+    for (int i = 0; i < filaments; i++)
+      reference_x[i] = model_x[i];
+    reference_frame(second);
+    for (int w = 0; w < words_per_estimate; w++)
+      if (words[w] != reference_words[w])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic run_leave_regs();
+    logic [31:0] noise;
+    logic [15:0] shifts;
+    logic [15:0] now;
+    logic [15:0] next;
+    int          order [0:8];
+    int          pick;
+    int          first;
+    figure_wanted = 1'b1;
+    first = estimates_done;
+
+    // LEAVE_K reads back as written, alone and among noise in every other bit
+    for (int k = 0; k < 16; k++) begin
+      noise = random32(3);
+      reg_wr(R_SOLVER, {noise[31:12], 4'(k), noise[7:0]});
+      reg_peek(R_SOLVER);
+      reg_wr(R_SOLVER, 32'(k) << 8);
+      reg_peek(R_SOLVER);
+    end
+    clear_currents();
+    reg_peek(R_SOLVER);
+
+    // the copy is taken at a frame's first word: a write inside a frame waits for the next one
+    start_case("leave_k", 1'b0);
+    shifts = case_settings(0) & 16'hF0FF;
+    order = '{4, 13, 2, 9, 3, 15, 0, 11, 6};
+    now = shifts | 16'(order[0] << 8);
+    reg_wr(R_SOLVER, {16'h0, now});
+    for (int n = 0; n < 8; n++) begin
+      next = shifts | 16'(order[n + 1] << 8);
+      if (!settings_matter(n + 3, now, next))
+        fail($sformatf("bench: leave_k frame %0d gives the same words with SOLVER_CTRL %04h and %04h", n + 3, now, next));
+      push_case_frame(n + 3);
+      case (n % 4)
+        0: wait_state(F_TAKE, 1, 2 * CONTROL_CYCLES);
+        1: wait_state(F_TAKE, 63, 2 * CONTROL_CYCLES);
+        2: wait_busy_cycles(300, 2 * CONTROL_CYCLES);
+        default: wait_estimate_word(30, 2 * CONTROL_CYCLES);
+      endcase
+      reg_wr(R_SOLVER, {16'h0, next});
+      reg_peek(R_SOLVER);
+      wait_done(4 * CONTROL_CYCLES);
+      now = next;
+    end
+    push_case_frame(11);
+    wait_done(4 * CONTROL_CYCLES);
+    expect_estimates(first + 9, "leave_regs");
+
+    // back to 0 at a core reset, and the next frame runs with every field at 0
+    clear_currents();
+    reg_peek(R_SOLVER);
+    load_case("leave_mask");
+    check_reference();
+    load_banks(1'b0, 1'b1);
+    pick = -1;
+    for (int k = 0; k < case_frames && pick < 0; k++)
+      if (settings_matter(k, 16'h0000, 16'h0F00))
+        pick = k;
+    if (pick < 0)
+      fail("bench: no leave_mask frame gives other words with LEAVE_K 0 and 15");
+    reg_wr(R_CTRL, 32'h1);
+    push_case_frame(pick);
+    wait_done(4 * CONTROL_CYCLES);
+    expect_estimates(first + 10, "leave_regs after reset");
+    check_quiet_registers();
+  endtask
+
+  // Every second revision run but the workload, each from a core reset
+  task automatic run_leave();
+    run_leave_regs();
+    clear_currents();
+    run_leave_k();
+    clear_currents();
+    run_leave_hold();
+    clear_currents();
+    run_leave_clamp();
+    clear_currents();
+    run_leave_switch();
+  endtask
+
+  // SHIFT RUN
+  // Shift with every functional port busy, then out of shift as a tester leaves it
+  localparam real SHIFT_PERIOD = 40.0;
+  localparam int  SHIFT_CYCLES = 2400;
+  localparam int  SHIFT_WORDS  = 64;
+  localparam int  SHIFT_FLUSH  = 1000;     // over the longest chain, 878 flops
+
+  int shift_answers = 0;
+
+  task automatic set_clock_periods(input real core, input real cfg);
+    core_period = core;
+    core_half = core / 2.0;
+    cfg_half = cfg / 2.0;
+    repeat (2) @(negedge core_clk);
+    repeat (2) @(negedge cfg_clk);
+  endtask
+
+  // One measurement frame, then nothing, with scan data at every edge
+  task automatic shift_measurements();
+    for (int c = 0; c < SHIFT_CYCLES; c++) begin
+      meas_valid = (shift_taken < SHIFT_WORDS);
+      meas_last = (shift_taken == SHIFT_WORDS - 1);
+      meas_data = 16'(random32(3));
+      scan_in = 8'(random32(3));
+      @(negedge core_clk);
+    end
+    meas_valid = 1'b0;
+    meas_last = 1'b0;
+  endtask
+
+  // Bank address and data writes through the four-phase handshake, one step per cfg_clk fall.
+  // The request still open at the end is held until its answer, as the handshake requires.
+  task automatic shift_requests();
+    int step;
+    step = 0;
+    for (int c = 0; c < SHIFT_CYCLES || (reg_req && c < SHIFT_CYCLES + 4 * ACK_RISE_LIMIT); c++) begin
+      @(negedge cfg_clk);
+      #(DRIVE_SKEW);
+      if (reg_req && reg_ack === 1'b1) begin
+        reg_req = 1'b0;
+        shift_answers++;
+      end
+      else if (!reg_req && reg_ack === 1'b0 && c < SHIFT_CYCLES) begin
+        reg_write = 1'b1;
+        case (step % 3)
+          0: begin
+            reg_addr = R_BANK_ADDR;
+            reg_wdata = {21'h0, 3'(random_below(3, banks)), 8'(random32(3))};
+          end
+          1: begin
+            reg_addr = R_WDATA_LO;
+            reg_wdata = random32(3);
+          end
+          default: begin
+            reg_addr = R_WDATA_HI;
+            reg_wdata = random32(3);
+          end
+        endcase
+        reg_req = 1'b1;
+        step++;
+      end
+    end
+    #(DRIVE_SKEW);
+    reg_req = 1'b0;
+  endtask
+
+  // Appended to the settings run, since sign-off allows twelve runs. The generator restarts
+  // from the seed, so the shift draws do not depend on the settings part.
+  task automatic run_shift();
+    int words_before;
+    int estimates_before;
+
+    random_state[3] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 4 + 4);
+    clear_currents();
+    estimates_before = estimates_done;
+
+    // every bank loaded, one frame
+    load_case("nominal");
+    check_reference();
+    load_banks(1'b1, 1'b0);
+    reg_wr(R_SOLVER, 32'h0000_4048);
+    reg_wr(R_CTRL, 32'h1);
+    push_case_frame(0);
+    wait_done(4 * CONTROL_CYCLES);
+    expect_estimates(estimates_before + 1, "shift, before shift");
+
+    // into shift
+    shift_ports = 1'b1;
+    set_clock_periods(SHIFT_PERIOD, SHIFT_PERIOD);
+    #(100.0);
+    scan_mode = 1'b1;
+    #(50.0);
+    @(negedge core_clk);
+    scan_en = 1'b1;
+    fork
+      shift_measurements();
+      shift_requests();
+    join
+    $display("CHECK shift: %0d edges with scan_en high, %0d words taken from edge %0d on, %0d writes answered",
+             shift_edges, shift_taken, shift_first_take, shift_answers);
+    if (shift_edges < SHIFT_CYCLES)
+      fail($sformatf("bench: %0d edges of shift, not %0d", shift_edges, SHIFT_CYCLES));
+
+    // ZERO FLUSH
+    // A bank's enable register keeps its scanned-in bit until the first core_clk edge after scan_en
+    // falls, and its macro acts on that bit at that edge. Zeros are shifted through every chain
+    // first, as a test program must do to keep the SRAM contents.
+    scan_in = 8'h0;
+    wait_cycles(SHIFT_FLUSH);
+
+    // Nothing is promised for the SRAMs once scan_en falls, so the port finishes its last request
+    // and the ports idle for a few cycles first. The resets fall before the next core_clk edge.
+    for (int c = 0; c < 4 * ACK_FALL_LIMIT && reg_ack !== 1'b0; c++)
+      @(negedge cfg_clk);
+    wait_cycles(4);
+    scan_en = 1'b0;
+    #(5.0);
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #(2 * SHIFT_PERIOD);
+    scan_mode = 1'b0;
+    shift_ports = 1'b0;
+    set_clock_periods(core_period_func, CFG_PERIOD);
+    #(RESET_LENGTH);
+    away_from_core_edge();
+    core_rst_n = 1'b1;
+    core_release_time = $realtime;
+    cfg_rst_n = 1'b1;
+    wait_core_live();
+    wait_cfg_live();
+    check_quiet_registers();
+
+    // every bank word as loaded, then a frame from reset
+    words_before = words_checked;
+    read_back_all(1'b1);
+    $display("CHECK shift: %0d bank words read back after shift", words_checked - words_before);
+    if (words_checked - words_before != 7 * 256)
+      fail($sformatf("bench: %0d of %0d bank words were compared after shift", words_checked - words_before, 7 * 256));
+    reg_wr(R_SOLVER, 32'h0000_4048);
+    reg_wr(R_CTRL, 32'h1);
+    push_case_frame(1);
+    wait_done(4 * CONTROL_CYCLES);
+    expect_estimates(estimates_before + 2, "shift, after shift");
+    check_quiet_registers();
+  endtask
+
   // WATCHDOG
   initial begin : stopper
     wait (stop_request);
@@ -2500,7 +3001,8 @@ module fce_tb;
   end
 
   // MAIN
-  string case_names [0:4] = '{"nominal", "extremes", "active_set", "settings", "carry"};
+  string case_names [0:10] = '{"nominal", "extremes", "active_set", "settings", "carry", "leave_k", "leave_mask",
+                               "leave_hold", "leave_clamp", "leave_switch", "leave_workload"};
 
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
@@ -2528,7 +3030,14 @@ module fce_tb;
       "core_reset":   watchdog_ns = 2.5e6;
       "cfg_reset":    watchdog_ns = 2.0e6;
       "both_resets":  watchdog_ns = 1.5e6;
-      "settings":     watchdog_ns = 1.5e6;
+      "settings":     watchdog_ns = 3.0e6;
+      "leave":          watchdog_ns = 6.0e6;
+      "leave_k":        watchdog_ns = 2.5e6;
+      "leave_hold":     watchdog_ns = 1.5e6;
+      "leave_clamp":    watchdog_ns = 1.5e6;
+      "leave_switch":   watchdog_ns = 2.0e6;
+      "leave_regs":     watchdog_ns = 1.5e6;
+      "leave_workload": watchdog_ns = 1.5e6;
       default: ;
     endcase
 
@@ -2566,7 +3075,7 @@ module fce_tb;
     reg_peek(R_BANK_ADDR);
 
     case (test_name)
-      "workload":     run_workload();
+      "workload":     run_workload("nominal");
       "extremes":     run_extremes();
       "reload":       run_reload();
       "backpressure": run_backpressure();
@@ -2574,7 +3083,17 @@ module fce_tb;
       "core_reset":   run_core_reset();
       "cfg_reset":    run_cfg_reset();
       "both_resets":  run_both_resets();
-      "settings":     run_settings();
+      "settings": begin
+        run_settings();
+        run_shift();
+      end
+      "leave":          run_leave();
+      "leave_k":        run_leave_k();
+      "leave_hold":     run_leave_hold();
+      "leave_clamp":    run_leave_clamp();
+      "leave_switch":   run_leave_switch();
+      "leave_regs":     run_leave_regs();
+      "leave_workload": run_workload("leave_workload");
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
     wait_cycles(20);
