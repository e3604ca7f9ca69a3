diff --git a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -17,6 +17,8 @@
   localparam int  ACK_RISE_LIMIT  = 12;
   localparam int  ACK_FALL_LIMIT  = 2;
   localparam int  FAIL_LIMIT      = 12;
+  localparam int  LATE_LIMIT      = 1600;   // STATUS.late is set by a LATENCY above this
+  localparam real EDGE_MARGIN     = 0.5;    // a core_clk edge this close to the cfg_clk edge that takes reg_req may or may not count
 
   // REGISTER MAP
   localparam logic [7:0] R_CTRL      = 8'h00;
@@ -366,6 +368,8 @@
   int          model_framing;
   int          model_discarded;
   int          model_latency;
+  bit          model_late;
+  bit          model_late_open;             // late may be either value
   int          model_x [0:47];
 
   // values left open by a request that a cfg reset cut
@@ -399,6 +403,8 @@
     model_framing = 0;
     model_discarded = 0;
     model_latency = 0;
+    model_late = 1'b0;
+    model_late_open = 1'b0;
     for (int i = 0; i < filaments; i++)
       model_x[i] = 0;
     model_enable_open = 1'b0;
@@ -428,6 +434,9 @@
   logic [15:0] frame_solver [0:1];
   int          frame_solver_count = 0;
   longint      frame_end_cycle = 0;
+  longint      frame_end_tick = 0;
+  longint      last_move_tick = 0;         // edge at which the last estimate word moved
+  int          late_sets = 0;
 
   int          due_count = 0;              // candidate settings still open for the estimate due
   logic [31:0] due_words [0:1][0:52];
@@ -576,6 +585,7 @@
       if (frame_enabled) begin
         frame_state = F_BUSY;
         frame_end_cycle = core_cycle;
+        frame_end_tick = core_ticks;
         expect_estimate();
       end
       else begin
@@ -599,6 +609,16 @@
     latency = int'(core_cycle - frame_end_cycle);
     model_frames++;
     model_latency = latency > LATENCY_HOLD ? LATENCY_HOLD : latency;
+    last_move_tick = core_ticks;
+    if (model_latency > LATE_LIMIT) begin
+      model_late = 1'b1;
+      model_late_open = 1'b0;
+      late_sets++;
+      if (request_open) begin
+        request_late_set = 1'b1;
+        request_late_load = last_move_tick + 1;
+      end
+    end
     if (due_ready_held) begin
       if (latency > LATENCY_BOUND)
         fail($sformatf("estimate %0d: est_last moved %0d cycles after the 64th word with est_ready high (bound %0d)",
@@ -684,6 +704,10 @@
   logic [7:0] request_phase_mask = 8'h0;
   bit         request_busy_or = 1'b0;
   bit         request_busy_and = 1'b0;
+  bit         request_late0 = 1'b0;
+  bit         request_late_open0 = 1'b0;
+  bit         request_late_set = 1'b0;    // a late frame loaded LATENCY while the request was open
+  longint     request_late_load = 0;      // at this edge
 
   function automatic void core_sample();
     bit ready_expected;
@@ -912,12 +936,16 @@
   // ESTIMATE RECEIVER
   int est_high_pct = 100;
   bit est_force_low = 1'b0;
+  bit last_hold = 1'b0;                   // hold the last word until the edge last_release_tick
+  longint last_release_tick = 0;
 
   initial begin : est_receiver
     forever begin
       @(negedge core_clk);
       if (est_force_low)
         est_ready = 1'b0;
+      else if (last_hold && est_valid === 1'b1 && est_last === 1'b1 && core_ticks + 1 < last_release_tick)
+        est_ready = 1'b0;
       else if (est_high_pct >= 100)
         est_ready = 1'b1;
       else
@@ -970,6 +998,8 @@
   logic [31:0] host_rdata = 32'h0;
   bit          host_err = 1'b0;
   real         host_sample_time = -1.0;
+  bit          host_drop = 1'b0;               // give the request up if a cfg reset cuts it
+  logic [7:0]  host_next_addr = 8'h0;          // and set up this address in its place
   int          last_transfer_cycles = 0;
   int          transfers = 0;
 
@@ -983,6 +1013,7 @@
     int          cycles;
     int          total;
     int          hold;
+    bit          dropped;
     forever begin
       wait (host_go);
       host_go = 1'b0;
@@ -1006,6 +1037,9 @@
       request_count0[1] = model_framing;
       request_count0[2] = model_discarded;
       request_latency0 = model_latency;
+      request_late0 = model_late;
+      request_late_open0 = model_late_open;
+      request_late_set = 1'b0;
       request_frame0 = frame_serial;
       request_bank_addr = model_bank_addr;
       request_wdata_lo = model_wdata_lo;
@@ -1027,9 +1061,15 @@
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
@@ -1047,6 +1087,25 @@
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
@@ -1147,7 +1206,7 @@
   function automatic int predicted_outcome(input bit write, input logic [7:0] addr);
     if (addr > R_RDATA_HI)
       return 1;
-    if (write && (addr == R_STATUS || addr == R_LATENCY || addr == R_RDATA_LO || addr == R_RDATA_HI))
+    if (write && (addr == R_LATENCY || addr == R_RDATA_LO || addr == R_RDATA_HI))
       return 1;
     if (!bank_access(addr))
       return 0;
@@ -1172,11 +1231,23 @@
                      span > 0 ? $sformatf(" to %0d", last & 255) : ""));
   endfunction
 
+  // A late frame within the request's window, or a value left open, allows either.
+  function automatic void check_late(input bit seen);
+    if (request_late_set)
+      model_late = 1'b1;
+    else if (request_late_open0)
+      model_late = seen;
+    else if (seen != request_late0)
+      fail($sformatf("STATUS.late is %b, expected %b", seen, request_late0));
+    model_late_open = 1'b0;
+  endfunction
+
   function automatic void check_status(input logic [31:0] value);
     int phase;
     phase = int'(value[2:0]);
-    if (value[7:4] != 4'h0)
-      fail($sformatf("STATUS bits 7:4 are %h", value[7:4]));
+    if (value[7:5] != 3'h0)
+      fail($sformatf("STATUS bits 7:5 are %h", value[7:5]));
+    check_late(value[4]);
     if (!request_phase_mask[phase])
       fail($sformatf("STATUS.phase is %0d, expected one of mask %08b", phase, request_phase_mask));
     if (value[3] != (phase != 0))
@@ -1245,6 +1316,7 @@
     int          bank;
     int          index;
     logic [63:0] word;
+    int          order;
     bank = int'(model_bank_addr[10:8]);
     index = int'(model_bank_addr[7:0]);
     if (bank_access(addr) && addr != R_BANK_ADDR && model_bank_addr_open)
@@ -1283,7 +1355,21 @@
           model_solver_open = 1'b0;
         end
       R_STATUS:
-        if (!maybe)
+        if (write) begin
+          if (wdata[4] && maybe)
+            model_late_open = model_late || model_late_open;
+          else if (wdata[4] && request_late_set) begin
+            order = late_load_order();
+            model_late = (order >= 0);
+            model_late_open = (order == 0);
+            meet_judged[order + 1]++;
+          end
+          else if (wdata[4]) begin
+            model_late = 1'b0;
+            model_late_open = 1'b0;
+          end
+        end
+        else if (!maybe)
           check_status(rdata);
       R_LATENCY:
         if (!maybe) begin
@@ -2352,6 +2438,61 @@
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
 
@@ -2395,6 +2536,7 @@
     wait_done(2 * CONTROL_CYCLES);
     read_back(2, 0, 256);
     reg_peek(R_STATUS);
+    cfg_reset_drop();
     $display("CHECK cfg_reset: %0d transfers, %0d bank words read back", transfers, words_checked);
 
     reg_wr(R_CTRL, 32'h1);
@@ -2486,6 +2628,333 @@
     check_quiet_registers();
   endtask
 
+  // LATE RUN
+  // The port registers reg_req on cfg_clk before the core's synchronizer, so a request acts at the
+  // fourth core_clk edge after the first cfg_clk edge at which reg_req is high. Counting from the
+  // time reg_req rose gives an edge that moves with the phase of the two clocks.
+  int     req_edges = 0;            // core_clk edges since that cfg_clk edge
+  bit     req_seen = 1'b0;
+  longint req_act_tick = 0;
+  bit     req_near = 1'b0;
+  bit     req_near_before = 1'b0;   // a core_clk edge just before that cfg_clk edge, or at it
+  bit     req_near_after = 1'b0;
+  bit     meet_armed = 1'b0;
+  int     meet_offset = 0;
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rst_n === 1'b1 && reg_req === 1'b1 && !req_seen) begin
+      req_seen = 1'b1;
+      req_edges = 0;
+      req_near_before = ($realtime - last_core_rise < EDGE_MARGIN);
+      req_near_after = (last_core_rise + core_period - $realtime < EDGE_MARGIN);
+      req_near = req_near_before || req_near_after;
+    end
+    else if (reg_req !== 1'b1)
+      req_seen = 1'b0;
+  end
+
+  always @(posedge core_clk) begin
+    if (req_seen && reg_req === 1'b1) begin
+      if (req_edges < 1000)
+        req_edges++;
+      if (req_edges == 4)
+        req_act_tick = core_ticks;
+      // the last word moves at edge 3 - offset, so LATENCY loads offset edges before the write acts
+      if (meet_armed && req_edges == 2 - meet_offset)
+        last_release_tick = core_ticks + 1;
+    end
+  end
+
+  // Order of the late load against the edge at which the open request acts: 1 at or after every edge
+  // that may count as that edge, -1 before every one, 0 between.
+  int meet_judged [0:2];            // writes that met a late load, by that order
+
+  function automatic int late_load_order();
+    longint first;
+    longint last;
+    if (req_edges < 4) begin
+      fail("bench: the request was judged before its core_clk edge");
+      return 0;
+    end
+    first = req_act_tick - longint'(req_near_before);
+    last = req_act_tick + longint'(req_near_after);
+    if (request_late_load >= last)
+      return 1;
+    if (request_late_load < first)
+      return -1;
+    return 0;
+  endfunction
+
+  localparam int LATE_STEPS = 64;
+  logic [63:0] late_steps [0:LATE_STEPS];
+  int          late_count = 0;
+  int          late_frame = 0;
+  int          timed_judged = 0;
+  int          timed_skipped = 0;
+  int          meet_set = 0;
+
+  task automatic load_late_case(input string name);
+    string path;
+    bit    ok;
+    path = {"tests/cases/", name, "/steps.hex"};
+    foreach (late_steps[i]) late_steps[i] = SENTINEL;
+    read_case_file(path, ok);
+    if (ok) $readmemh(path, late_steps);
+    late_count = int'(late_steps[0]);
+    if (!ok || late_steps[0] == SENTINEL || late_count < 1 || late_count >= LATE_STEPS ||
+        late_steps[late_count] == SENTINEL || late_steps[late_count + 1] != SENTINEL) begin
+      fail($sformatf("case %s: steps.hex does not hold the %0d steps its first line gives", name, late_count));
+      stop_request = 1'b1;
+    end
+  endtask
+
+  task automatic wait_last_word(input int cycles);
+    int waited;
+    waited = 0;
+    while (!(frame_state == F_BUSY && est_valid === 1'b1 && est_last === 1'b1 && core_cycle >= frame_end_cycle + cycles)) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 2 * CONTROL_CYCLES) begin
+        fail("timed out waiting for the last estimate word");
+        stop_request = 1'b1;
+      end
+    end
+  endtask
+
+  // est_last moves the given cycles after the 64th word, or with est_ready held high at 0
+  task automatic late_frame_at(input int cycles);
+    last_hold = (cycles > 0);
+    last_release_tick = 64'h7FFF_FFFF_FFFF;
+    push_case_frame(late_frame++);
+    wait_state(F_BUSY, 0, 2 * CONTROL_CYCLES);
+    last_release_tick = frame_end_tick + cycles;
+    wait_done(4 * CONTROL_CYCLES);
+    last_hold = 1'b0;
+    if (cycles > 0 && model_latency != (cycles > LATENCY_HOLD ? LATENCY_HOLD : cycles))
+      fail($sformatf("bench: est_last was to move %0d cycles after the 64th word, it moved at %0d", cycles, model_latency));
+  endtask
+
+  task automatic late_stall(input int cycles);
+    est_force_low = 1'b1;
+    push_case_frame(late_frame++);
+    wait_state(F_BUSY, 0, 2 * CONTROL_CYCLES);
+    wait_cycles(cycles);
+    est_force_low = 1'b0;
+    wait_done(4 * CONTROL_CYCLES);
+  endtask
+
+  // The last word waits past the given cycles and is let go so that LATENCY loads offset edges
+  // before the request acts. A trial whose count may be one edge out is not judged and is repeated
+  // with the next frame.
+  task automatic timed_request(input int cycles, input int offset, input bit write, input logic [7:0] addr,
+                               input logic [31:0] word, output logic [31:0] data, output int latency_before,
+                               output bit late_before);
+    bit judged;
+    bit err;
+    judged = 1'b0;
+    if (offset < -1 || offset > 1) begin
+      fail($sformatf("bench: a timed request offset of %0d is not in -1 to 1", offset));
+      stop_request = 1'b1;
+    end
+    for (int attempt = 0; attempt < 8 && !judged; attempt++) begin
+      // a read is repeated from the state that the step started from
+      if (attempt > 0 && !write && addr == R_STATUS)
+        reg_wr(R_STATUS, 32'h10);
+      else if (attempt > 0 && !write)
+        late_frame_at(0);
+      last_hold = 1'b1;
+      last_release_tick = 64'h7FFF_FFFF_FFFF;
+      push_case_frame(late_frame++);
+      wait_last_word(cycles);
+      latency_before = model_latency;
+      late_before = model_late;
+      if (model_late_open && !write)
+        fail("bench: a timed read starts with STATUS.late not known");
+      meet_offset = offset;
+      meet_armed = 1'b1;
+      reg_access(write, addr, word, data, err);
+      meet_armed = 1'b0;
+      if (frame_state == F_BUSY && due_word == 52) begin
+        fail("bench: the last estimate word was still held when the timed request completed");
+        last_release_tick = core_ticks;
+      end
+      wait_done(4 * CONTROL_CYCLES);
+      last_hold = 1'b0;
+      if (req_near) begin
+        timed_skipped++;
+        continue;
+      end
+      judged = 1'b1;
+      timed_judged++;
+      if (req_act_tick - last_move_tick - 1 != offset)
+        fail($sformatf("bench: the request acted %0d edges after LATENCY loaded, %0d were planned",
+                       req_act_tick - last_move_tick - 1, offset));
+    end
+    if (!judged)
+      fail("bench: every timed request met a core_clk edge next to its cfg_clk edge");
+  endtask
+
+  // A write at or before the load edge leaves the late frame's flag set.
+  task automatic late_meet(input int cycles, input int offset, input logic [31:0] word, output bit outcome);
+    logic [31:0] data;
+    int          latency_before;
+    bit          late_before;
+    timed_request(cycles, offset, 1'b1, R_STATUS, word, data, latency_before, late_before);
+    outcome = offset <= 0 || !word[4];
+    meet_set += outcome;
+    model_late = outcome;
+    model_late_open = 1'b0;
+  endtask
+
+  // A read returns what the registers held before its edge, so it sees the load from the next edge on.
+  task automatic late_peek(input int cycles, input int offset, input logic [7:0] addr, output bit seen);
+    logic [31:0] data;
+    int          latency_before;
+    bit          late_before;
+    timed_request(cycles, offset, 1'b0, addr, 32'h0, data, latency_before, late_before);
+    if (addr == R_STATUS) begin
+      if (late_before)
+        fail("bench: a timed STATUS read starts with late set, so it cannot see the load");
+      seen = data[4];
+    end
+    else if (data == model_latency && data != latency_before)
+      seen = 1'b1;
+    else if (data == latency_before && data != model_latency)
+      seen = 1'b0;
+    else
+      fail($sformatf("bench: a timed LATENCY read gave %0d, the loads were %0d and %0d", data, latency_before, model_latency));
+  endtask
+
+  task automatic late_after_core_reset();
+    wait_core_live();
+    wait_cycles(20);
+    reg_wr(R_SOLVER, case_config[0][31:0]);
+    reg_wr(R_CTRL, 32'h1);
+  endtask
+
+  task automatic run_late_case(input string name);
+    logic [63:0] step;
+    logic [31:0] data;
+    int          cycles;
+    bit          flag;
+    bit          outcome;
+    load_late_case(name);
+    for (int s = 1; s <= late_count; s++) begin
+      step = late_steps[s];
+      flag = step[56];
+      cycles = int'(step[55:40]);
+      case (int'(step[63:60]))
+        1: late_frame_at(cycles);
+        2: late_stall(cycles);
+        3: reg_wr(R_STATUS, step[31:0]);
+        4: begin
+          reg_rd(R_STATUS, data);
+          if (data[4] != flag)
+            fail($sformatf("%s step %0d: STATUS is %08h, the case has late %b", name, s, data, flag));
+        end
+        5: begin
+          reg_rd(R_LATENCY, data);
+          if (data != step[31:0])
+            fail($sformatf("%s step %0d: LATENCY is %0d, the case has %0d", name, s, data, step[31:0]));
+        end
+        6: begin
+          @(negedge core_clk);
+          core_reset_pulse(RESET_LENGTH);
+          late_after_core_reset();
+        end
+        7: begin
+          cfg_reset_pulse(RESET_LENGTH);
+          wait_cfg_live();
+        end
+        8: begin
+          late_meet(cycles, int'($signed(step[39:32])), step[31:0], outcome);
+          if (outcome != flag)
+            fail($sformatf("%s step %0d: the bench's rule gives late %b, the case has %b", name, s, outcome, flag));
+        end
+        9: begin
+          late_peek(cycles, int'($signed(step[39:32])), step[7:0], outcome);
+          if (outcome != step[57])
+            fail($sformatf("%s step %0d: the read %s the new value, the case has %b", name, s,
+                           outcome ? string'("saw") : string'("did not see"), step[57]));
+        end
+        default: begin
+          fail($sformatf("%s step %0d: unknown operation in %016h", name, s, step));
+          stop_request = 1'b1;
+        end
+      endcase
+      if (model_late_open || model_late != flag)
+        fail($sformatf("bench: after %s step %0d the bench holds late %b%s, the case has %b", name, s, model_late,
+                       model_late_open ? string'(" or either") : string'(""), flag));
+    end
+  endtask
+
+  task automatic late_host_traffic();
+    int pick;
+    traffic_running = 1'b1;
+    while (traffic_on) begin
+      repeat (random_below(2, 40)) @(negedge cfg_clk);
+      if (!traffic_on)
+        break;
+      pick = random_below(2, 10);
+      if (pick < 4)
+        reg_peek(R_STATUS);
+      else if (pick < 7)
+        reg_wr(R_STATUS, random32(2));
+      else if (pick < 9)
+        reg_peek(R_LATENCY);
+      else
+        reg_peek(R_CTRL);
+    end
+    traffic_running = 1'b0;
+  endtask
+
+  // A STATUS write aimed at the edge that loads LATENCY for a frame that ends near the limit
+  task automatic late_aimed_write();
+    int lead;
+    wait (frame_state == F_BUSY && last_release_tick != 64'h7FFF_FFFF_FFFF && last_release_tick > core_ticks + 20);
+    lead = random_below(3, 16);
+    wait (core_ticks + lead >= last_release_tick);
+    reg_wr(R_STATUS, (random32(3) & 32'hFFFF_FFEF) | 32'h10);
+  endtask
+
+  // STATUS writes and reads at random points of frames that end on either side of the limit
+  task automatic late_traffic();
+    traffic_on = 1'b1;
+    fork
+      late_host_traffic();
+    join_none
+    for (int k = 0; k < 12; k++) begin
+      case (k % 3)
+        0: fork
+          late_frame_at(LATE_LIMIT - 3 + random_below(3, 7));
+          late_aimed_write();
+        join
+        1: late_stall(1400 + random_below(3, 600));
+        default: late_frame_at(0);
+      endcase
+    end
+    for (int k = 0; k < 8; k++)
+      fork
+        late_frame_at(LATE_LIMIT + 1 + random_below(3, 20));
+        late_aimed_write();
+      join
+    traffic_on = 1'b0;
+    wait (!traffic_running);
+  endtask
+
+  task automatic run_late();
+    figure_wanted = 1'b1;
+    start_case("nominal", 1'b0);
+    run_late_case("late_flag");
+    run_late_case("late_meet");
+    late_traffic();
+    check_quiet_registers();
+    $display("CHECK late: %0d frames set late, %0d timed requests judged (%0d writes left late set), %0d skipped next to an edge",
+             late_sets, timed_judged, meet_set, timed_skipped);
+    $display("CHECK late: STATUS writes that met a late load: %0d loaded before the write's edge, %0d at or after it, %0d next to a cfg_clk edge",
+             meet_judged[0], meet_judged[2], meet_judged[1]);
+  endtask
+
   // WATCHDOG
   initial begin : stopper
     wait (stop_request);
@@ -2529,6 +2998,7 @@
       "cfg_reset":    watchdog_ns = 2.0e6;
       "both_resets":  watchdog_ns = 1.5e6;
       "settings":     watchdog_ns = 1.5e6;
+      "late":         watchdog_ns = 2.5e6;
       default: ;
     endcase
 
@@ -2575,6 +3045,7 @@
       "cfg_reset":    run_cfg_reset();
       "both_resets":  run_both_resets();
       "settings":     run_settings();
+      "late":         run_late();
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
     wait_cycles(20);
