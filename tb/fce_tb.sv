`timescale 1ns/1ps

module fce_tb;

  // TIMING
  localparam real CFG_PERIOD      = 20.0;
  localparam real CFG_PHASE       = 4.3;
  localparam real CORE_PHASE      = 1.1;
  localparam real SAMPLE_LEAD     = 0.2;    // core outputs are sampled this long before the rising edge
  localparam real DRIVE_SKEW      = 0.5;    // register port inputs move this long after the cfg_clk fall
  localparam real RESET_LENGTH    = 80.0;
  localparam real CORE_ERR_MARGIN = 60.0;   // a core reset closer than this to reg_ack may go unreported
  localparam real CORE_SETTLE     = 120.0;  // requests this soon after a core release may still be refused
  localparam int  CONTROL_CYCLES  = 2740;
  localparam int  LATENCY_BOUND   = 1600;
  localparam int  LATENCY_HOLD    = 4095;
  localparam int  ACK_RISE_LIMIT  = 12;
  localparam int  ACK_FALL_LIMIT  = 2;
  localparam int  FAIL_LIMIT      = 12;

  // REGISTER MAP
  localparam logic [7:0] R_CTRL      = 8'h00;
  localparam logic [7:0] R_SOLVER    = 8'h01;
  localparam logic [7:0] R_STATUS    = 8'h02;
  localparam logic [7:0] R_LATENCY   = 8'h03;
  localparam logic [7:0] R_BANK_ADDR = 8'h04;
  localparam logic [7:0] R_WDATA_LO  = 8'h05;
  localparam logic [7:0] R_WDATA_HI  = 8'h06;
  localparam logic [7:0] R_RDATA_LO  = 8'h07;
  localparam logic [7:0] R_RDATA_HI  = 8'h08;

  // PORTS
  logic        core_clk   = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n  = 1'b1;

  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic        meas_last  = 1'b0;
  logic [15:0] meas_data  = 16'h0;
  logic        est_valid;
  logic        est_ready  = 1'b0;
  logic        est_last;
  logic [31:0] est_data;

  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_err;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = 8'h0;
  logic [31:0] reg_wdata  = 32'h0;
  logic [31:0] reg_rdata;

  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'h0;
  logic [7:0]  scan_out;

  fce dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_last  (meas_last),
    .meas_data  (meas_data),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_last   (est_last),
    .est_data   (est_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  real   core_period = 7.299;
  real   core_half   = 3.6495;
  string test_name   = "";
  int    seed        = 1;
  int    errors      = 0;
  bit    finished    = 1'b0;
  bit    bench_live  = 1'b0;
  bit    figure_wanted = 1'b0;
  bit    stream_print  = 1'b0;
  real   watchdog_ns   = 2.0e6;
  bit    stop_request  = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (figure_wanted) begin
      if (figure_frames > 0)
        $display("FIGURE latency_cycles %0d", figure_worst);
      else begin
        errors++;
        $display("BENCH FAIL no estimate was taken with est_ready held high, so there is no latency figure");
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failure(s) in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_LIMIT)
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == FAIL_LIMIT)
      stop_request = 1'b1;
  endfunction

  // RANDOM STREAMS
  // Own xorshift generator, independent of how $urandom is seeded.
  logic [63:0] random_state [0:3];

  function automatic logic [31:0] random32(input int stream);
    logic [63:0] s;
    s = random_state[stream];
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    random_state[stream] = s;
    return s[63:32] ^ s[31:0];
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random32(stream) % 32'(limit));
  endfunction

  // Variable loop bounds keep Verilator from unrolling the reference loops.
  int sensors = 64;
  int filaments = 48;
  int words_per_estimate = 53;
  int banks = 7;
  int reset_scenarios = 19;

  // CASE DATA
  localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_0BAD_F00D;
  logic [63:0] case_banks    [0:1791];
  logic [63:0] case_config   [0:1];
  logic [63:0] case_samples  [0:639];
  logic [63:0] case_expected [0:529];
  logic [63:0] case_rhs      [0:479];
  int          case_frames = 0;
  string       case_name   = "";

  task automatic read_case_file(input string path, output bit ok);
    int fd;
    fd = $fopen(path, "r");
    ok = (fd != 0);
    if (fd != 0)
      $fclose(fd);
    else
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_case_job(input string name);
    string dir;
    bit    ok;
    bit    all_ok;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_banks[i]) case_banks[i] = SENTINEL;
    foreach (case_samples[i]) case_samples[i] = SENTINEL;
    foreach (case_expected[i]) case_expected[i] = SENTINEL;
    foreach (case_rhs[i]) case_rhs[i] = SENTINEL;
    case_config[0] = SENTINEL;
    case_config[1] = SENTINEL;
    all_ok = 1'b1;
    read_case_file({dir, "banks.hex"}, ok);
    all_ok &= ok;
    if (ok) $readmemh({dir, "banks.hex"}, case_banks);
    read_case_file({dir, "config.hex"}, ok);
    all_ok &= ok;
    if (ok) $readmemh({dir, "config.hex"}, case_config);
    read_case_file({dir, "samples.hex"}, ok);
    all_ok &= ok;
    if (ok) $readmemh({dir, "samples.hex"}, case_samples);
    read_case_file({dir, "expected.hex"}, ok);
    all_ok &= ok;
    if (ok) $readmemh({dir, "expected.hex"}, case_expected);
    read_case_file({dir, "rhs.hex"}, ok);
    all_ok &= ok;
    if (ok) $readmemh({dir, "rhs.hex"}, case_rhs);
    if (!all_ok) begin
      stop_request = 1'b1;
      return;
    end

    case_frames = int'(case_config[1]);
    if (case_config[1] == SENTINEL || case_frames < 1 || case_frames > 10) begin
      fail($sformatf("case %s: frame count %0h in config.hex is not 1 to 10", name, case_config[1]));
      stop_request = 1'b1;
      return;
    end
    if (case_banks[1791] == SENTINEL || case_samples[64 * case_frames - 1] == SENTINEL ||
        case_expected[53 * case_frames - 1] == SENTINEL || case_rhs[48 * case_frames - 1] == SENTINEL) begin
      fail($sformatf("case %s: a file is shorter than %0d frames need", name, case_frames));
      stop_request = 1'b1;
    end
  endtask

  // REFERENCE
  logic [63:0] reference_bank    [0:6][0:255];
  logic [15:0] reference_samples [0:63];
  int          reference_x       [0:47];
  logic [31:0] reference_words   [0:52];
  logic [31:0] reference_rhs     [0:47];

  function automatic longint limit_range(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sat16(input longint value);
    return limit_range(value, -64'sd32768, 64'sd32767);
  endfunction

  function automatic longint sat32(input longint value);
    return limit_range(value, -64'sd2147483648, 64'sd2147483647);
  endfunction

  function automatic longint field16(input logic [63:0] word, input int m);
    logic signed [15:0] f;
    f = word[16 * m +: 16];
    return longint'(f);
  endfunction

  function automatic longint coef_h(input int i, input int j);
    return field16(reference_bank[(i % 12) / 4][64 * (i / 12) + j], i % 4);
  endfunction

  function automatic longint coef_a(input int i, input int j);
    return field16(reference_bank[3 + (j % 12) / 4][4 * i + j / 12], j % 4);
  endfunction

  // One frame from reference_samples and the warm start in reference_x; reference_x is left with the final currents.
  function automatic void reference_frame(input logic [15:0] settings);
    int     update_shift;
    int     rhs_shift;
    int     moment_shift;
    longint y [0:63];
    longint rhs [0:47];
    longint moment [0:4];
    longint sum;
    longint acc;
    longint proposed;
    logic signed [15:0] sample;

    update_shift = int'(settings[3:0]);
    rhs_shift = int'(settings[7:4]);
    moment_shift = int'(settings[15:12]);

    // samples and right-hand side
    for (int j = 0; j < sensors; j++) begin
      sample = reference_samples[j];
      y[j] = sat16(longint'(sample) - field16(reference_bank[6][j / 2], j % 2));
    end
    for (int i = 0; i < filaments; i++) begin
      sum = 0;
      for (int j = 0; j < sensors; j++)
        sum += coef_h(i, j) * y[j];
      rhs[i] = sat32(sum >>> rhs_shift);
      reference_rhs[i] = 32'(rhs[i]);
    end

    // projected Gauss-Seidel
    for (int sweep = 0; sweep < 6; sweep++) begin
      for (int i = 0; i < filaments; i++) begin
        sum = 0;
        for (int j = 0; j < filaments; j++)
          sum += coef_a(i, j) * longint'(reference_x[j]);
        acc = rhs[i] - sum + (longint'(reference_x[i]) <<< update_shift);
        proposed = acc >>> update_shift;
        reference_x[i] = int'(limit_range(proposed, 0, 32767));
      end
    end

    // moments
    for (int k = 0; k < 5; k++)
      moment[k] = 0;
    for (int i = 0; i < filaments; i++) begin
      moment[0] += longint'(reference_x[i]);
      moment[1] += field16(reference_bank[6][32 + 2 * i], 0) * longint'(reference_x[i]);
      moment[2] += field16(reference_bank[6][32 + 2 * i], 1) * longint'(reference_x[i]);
      moment[3] += field16(reference_bank[6][33 + 2 * i], 0) * longint'(reference_x[i]);
      moment[4] += field16(reference_bank[6][33 + 2 * i], 1) * longint'(reference_x[i]);
    end

    // estimate words
    for (int i = 0; i < filaments; i++)
      reference_words[i] = {10'b0, 6'(i), 16'(reference_x[i])};
    reference_words[48] = 32'(moment[0]);
    for (int k = 1; k < 5; k++)
      reference_words[48 + k] = 32'(sat32(moment[k] >>> moment_shift));
  endfunction

  task automatic check_reference_job();
    int bad;
    bad = 0;
    for (int b = 0; b < 7; b++)
      for (int w = 0; w < 256; w++)
        reference_bank[b][w] = case_banks[256 * b + w];
    for (int i = 0; i < filaments; i++)
      reference_x[i] = 0;
    for (int k = 0; k < case_frames; k++) begin
      for (int j = 0; j < sensors; j++)
        reference_samples[j] = case_samples[64 * k + j][15:0];
      reference_frame(case_config[0][15:0]);
      for (int w = 0; w < words_per_estimate; w++)
        if (reference_words[w] != case_expected[53 * k + w][31:0]) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("reference against %s/expected.hex: frame %0d word %0d is %08h, the case has %08h",
                           case_name, k, w, reference_words[w], case_expected[53 * k + w][31:0]));
        end
      for (int i = 0; i < filaments; i++)
        if (reference_rhs[i] != case_rhs[48 * k + i][31:0]) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("reference against %s/rhs.hex: frame %0d rhs(%0d) is %08h, the case has %08h",
                           case_name, k, i, reference_rhs[i], case_rhs[48 * k + i][31:0]));
        end
    end
    if (bad == 0)
      $display("CHECK reference matches %s: %0d frames, %0d estimate words, %0d rhs words",
               case_name, case_frames, 53 * case_frames, 48 * case_frames);
  endtask

  // BANK IMAGE
  logic [63:0] image [0:6][0:255];
  bit          known [0:6][0:255];
  bit          uncertain_word  = 1'b0;         // one word whose commit may or may not have happened
  int          uncertain_bank  = 0;
  int          uncertain_index = 0;
  logic [63:0] uncertain_old   = 64'h0;
  logic [63:0] uncertain_new   = 64'h0;
  int          words_checked = 0;

  // REGISTER MODEL
  bit          model_enable;
  logic [15:0] model_solver;
  logic [10:0] model_bank_addr;
  logic [31:0] model_wdata_lo;
  logic [31:0] model_wdata_hi;
  logic [31:0] model_rdata_hi;
  bit          model_rdata_hi_known;
  int          model_frames;
  int          model_framing;
  int          model_discarded;
  int          model_latency;
  int          model_x [0:47];

  // values left open by a request that a cfg reset cut
  bit          model_enable_open;
  bit          model_solver_open;
  logic [15:0] model_solver_other;
  bit          model_bank_addr_open;
  logic [10:0] model_bank_addr_other;
  bit          model_wdata_lo_open;
  logic [31:0] model_wdata_lo_other;
  bit          model_wdata_hi_open;
  logic [31:0] model_wdata_hi_other;
  bit          model_rdata_hi_open;
  logic [31:0] model_rdata_hi_other;

  // CTRL and SOLVER_CTRL writes in flight
  bit          pending_enable_valid;
  bit          pending_enable;
  bit          pending_solver_valid;
  logic [15:0] pending_solver;

  function automatic void model_registers_reset();
    model_enable = 1'b0;
    model_solver = 16'h0;
    model_bank_addr = 11'h0;
    model_wdata_lo = 32'h0;
    model_wdata_hi = 32'h0;
    model_rdata_hi = 32'h0;
    model_rdata_hi_known = 1'b1;
    model_frames = 0;
    model_framing = 0;
    model_discarded = 0;
    model_latency = 0;
    for (int i = 0; i < filaments; i++)
      model_x[i] = 0;
    model_enable_open = 1'b0;
    model_solver_open = 1'b0;
    model_solver_other = 16'h0;
    model_bank_addr_open = 1'b0;
    model_bank_addr_other = 11'h0;
    model_wdata_lo_open = 1'b0;
    model_wdata_lo_other = 32'h0;
    model_wdata_hi_open = 1'b0;
    model_wdata_hi_other = 32'h0;
    model_rdata_hi_open = 1'b0;
    model_rdata_hi_other = 32'h0;
    pending_enable_valid = 1'b0;
    pending_enable = 1'b0;
    pending_solver_valid = 1'b0;
    pending_solver = 16'h0;
  endfunction

  // FRAME AND ESTIMATE MODEL
  typedef enum int {F_IDLE, F_TAKE, F_DROP, F_BUSY} frame_state_t;

  frame_state_t frame_state = F_IDLE;
  int          frame_count = 0;
  logic [15:0] frame_samples [0:63];
  bit          frame_enabled = 1'b0;
  logic [15:0] frame_solver [0:1];
  int          frame_solver_count = 0;
  longint      frame_end_cycle = 0;

  int          due_count = 0;              // candidate settings still open for the estimate due
  logic [31:0] due_words [0:1][0:52];
  int          due_x [0:1][0:47];
  logic [31:0] due_rhs [0:1][0:47];
  bit          due_alive [0:1];
  int          due_word = 0;
  bit          due_started = 1'b0;
  bit          due_ready_held = 1'b0;
  bit          due_reported = 1'b0;
  int          due_case_frame = -1;
  int          due_offsets [0:52];

  int          frame_serial = 0;
  int          phase_frame = -1;         // frame of the last STATUS.phase seen in the middle of a frame
  int          phase_seen = 0;
  int          case_track_next = -1;     // case frame that the next good frame reproduces, or -1
  int          estimates_done = 0;
  int          first_offsets [0:52];
  bit          first_offsets_valid = 1'b0;
  int          figure_worst = 0;
  int          figure_frames = 0;
  int          open_setting_frames = 0;   // frames that could take either of two SOLVER_CTRL values
  int          open_setting_new = 0;      // of those, frames that took the value being written
  int          early_refused = 0;         // requests just after a core release answered with reg_err
  int          early_done = 0;
  int          cut_by_core = 0;           // requests open across a core reset
  int          cut_by_cfg = 0;            // requests open across a cfg reset
  logic [7:0]  abort_recent = 8'h0;       // bit k: an enabled frame ended in a framing error k samples ago

  // A frame that started enabled and ends in a framing error has bank reads in flight for three
  // more cycles. The block stays in intake, and so busy, from the second to the fifth sample after
  // the edge that takes the word which ends it. The first and sixth may go either way.
  function automatic bit abort_tail();
    return |abort_recent[5:2];
  endfunction

  function automatic bit abort_tail_edge();
    return abort_recent[1] || abort_recent[6];
  endfunction

  function automatic logic [7:0] model_phase_mask();
    case (frame_state)
      F_TAKE:  if (frame_enabled) return 8'b0000_0010;
      F_BUSY:  return due_started ? 8'b0001_0000 : 8'b0001_1100;
      default: ;
    endcase
    if (abort_tail())
      return 8'b0000_0010;
    if (abort_tail_edge())
      return 8'b0000_0011;
    return 8'b0000_0001;
  endfunction

  function automatic bit model_busy();
    return (frame_state == F_TAKE && frame_enabled) || frame_state == F_BUSY || abort_tail();
  endfunction

  function automatic bit model_busy_maybe();
    return model_busy() || abort_tail_edge();
  endfunction

  function automatic void frame_start();
    bit enable_new;
    frame_serial++;
    enable_new = pending_enable_valid ? pending_enable : model_enable;
    if (model_enable_open || enable_new != model_enable)
      fail("bench: a frame started while a CTRL write was open, so its outcome is not defined");
    frame_enabled = enable_new;
    frame_solver[0] = model_solver;
    frame_solver_count = 1;
    if (pending_solver_valid && pending_solver != model_solver) begin
      frame_solver[1] = pending_solver;
      frame_solver_count = 2;
    end
    else if (model_solver_open && model_solver_other != model_solver) begin
      frame_solver[1] = model_solver_other;
      frame_solver_count = 2;
    end
  endfunction

  function automatic void expect_estimate();
    for (int b = 0; b < 7; b++)
      for (int w = 0; w < 256; w++)
        reference_bank[b][w] = image[b][w];
    for (int b = 0; b < 7; b++)
      for (int w = 0; w < (b < 3 ? 256 : (b < 6 ? 192 : 128)); w++)
        if (!known[b][w] || (uncertain_word && uncertain_bank == b && uncertain_index == w)) begin
          fail($sformatf("bench: bank %0d word %0d is used by a frame but its contents are not known", b, w));
          break;
        end
    for (int c = 0; c < frame_solver_count; c++) begin
      for (int j = 0; j < sensors; j++)
        reference_samples[j] = frame_samples[j];
      for (int i = 0; i < filaments; i++)
        reference_x[i] = model_x[i];
      reference_frame(frame_solver[c]);
      for (int w = 0; w < words_per_estimate; w++)
        due_words[c][w] = reference_words[w];
      for (int i = 0; i < filaments; i++) begin
        due_x[c][i] = reference_x[i];
        due_rhs[c][i] = reference_rhs[i];
      end
      due_alive[c] = 1'b1;
    end
    due_count = frame_solver_count;
    if (frame_solver_count > 1)
      open_setting_frames++;
    due_word = 0;
    due_started = 1'b0;
    due_ready_held = 1'b1;
    due_reported = 1'b0;
    due_case_frame = -1;
    if (case_track_next >= 0 && case_track_next < case_frames)
      due_case_frame = case_track_next++;
  endfunction

  function automatic void meas_word(input logic [15:0] data, input bit last);
    if (frame_state == F_BUSY) begin
      fail("a measurement word moved while an estimate was due");
      return;
    end
    if (frame_state == F_DROP) begin
      if (last)
        frame_state = F_IDLE;
      return;
    end
    if (frame_state == F_IDLE) begin
      frame_state = F_TAKE;
      frame_count = 0;
      frame_start();
    end
    frame_samples[frame_count] = data;
    frame_count++;
    if (last && frame_count < 64) begin
      model_framing++;
      abort_recent[0] = frame_enabled;
      frame_state = F_IDLE;
    end
    else if (frame_count == 64 && !last) begin
      model_framing++;
      abort_recent[0] = frame_enabled;
      frame_state = F_DROP;
    end
    else if (frame_count == 64) begin
      if (frame_enabled) begin
        frame_state = F_BUSY;
        frame_end_cycle = core_cycle;
        expect_estimate();
      end
      else begin
        model_discarded++;
        frame_state = F_IDLE;
      end
    end
  endfunction

  function automatic void complete_estimate();
    int c;
    int latency;
    c = due_alive[0] ? 0 : 1;
    if (due_count > 1 && !(due_alive[0] && due_alive[1]))
      open_setting_new += c;
    for (int i = 0; i < filaments; i++) begin
      model_x[i] = due_x[c][i];
      image[6][128 + i] = {32'h0, due_rhs[c][i]};
      known[6][128 + i] = 1'b1;
    end
    latency = int'(core_cycle - frame_end_cycle);
    model_frames++;
    model_latency = latency > LATENCY_HOLD ? LATENCY_HOLD : latency;
    if (due_ready_held) begin
      if (latency > LATENCY_BOUND)
        fail($sformatf("estimate %0d: est_last moved %0d cycles after the 64th word with est_ready high (bound %0d)",
                       estimates_done, latency, LATENCY_BOUND));
      if (latency > figure_worst)
        figure_worst = latency;
      figure_frames++;
      if (!first_offsets_valid) begin
        for (int w = 0; w < words_per_estimate; w++)
          first_offsets[w] = due_offsets[w];
        first_offsets_valid = 1'b1;
      end
      else begin
        for (int w = 0; w < words_per_estimate; w++)
          if (due_offsets[w] != first_offsets[w]) begin
            fail($sformatf("estimate %0d: word %0d left %0d cycles after the 64th word, an earlier frame took %0d",
                           estimates_done, w, due_offsets[w], first_offsets[w]));
            break;
          end
      end
    end
    estimates_done++;
    frame_state = F_IDLE;
  endfunction

  function automatic void est_word(input logic [31:0] data, input bit last);
    int  w;
    bit  matched;
    w = due_word;
    matched = 1'b0;
    for (int c = 0; c < due_count; c++)
      if (due_alive[c]) begin
        if (due_words[c][w] == data)
          matched = 1'b1;
        else
          due_alive[c] = 1'b0;
      end
    if (!matched) begin
      if (!due_reported) begin
        if (due_count == 1)
          fail($sformatf("estimate %0d word %0d: expected %08h, seen %08h", estimates_done, w, due_words[0][w], data));
        else
          fail($sformatf("estimate %0d word %0d: expected %08h (SOLVER_CTRL %04h) or %08h (%04h), seen %08h",
                         estimates_done, w, due_words[0][w], frame_solver[0], due_words[1][w], frame_solver[1], data));
      end
      due_reported = 1'b1;
      due_alive[0] = 1'b1;
      due_alive[1] = 1'b0;
    end
    if (due_case_frame >= 0 && case_expected[53 * due_case_frame + w][31:0] != data && !due_reported) begin
      fail($sformatf("estimate %0d word %0d: %s/expected.hex frame %0d has %08h, seen %08h",
                     estimates_done, w, case_name, due_case_frame, case_expected[53 * due_case_frame + w][31:0], data));
      due_reported = 1'b1;
    end
    if (last != (w == 52))
      fail($sformatf("estimate %0d word %0d: est_last is %0b", estimates_done, w, last));
    // Cycles count from the frame's 64th word, so the record follows the block and not the bench's schedule
    if (stream_print)
      $display("STREAM %0d %0d %0d %08h", estimates_done, w, core_cycle - frame_end_cycle, data);
    due_offsets[w] = int'(core_cycle - frame_end_cycle);
    due_word++;
    if (w == 52)
      complete_estimate();
  endfunction

  // CORE SIDE MONITOR
  longint core_cycle = 0;        // rising edges since core_rst_n was released, counting the one ahead
  longint core_ticks = 0;
  real    core_release_time = 0.0;
  real    last_core_fall = 0.0;
  real    last_core_rise = 0.0;
  int     core_resets = 0;
  bit     ready_risen = 1'b0;
  bit     ready_reported = 1'b0;
  bit     reset_reported = 1'b0;
  bit     est_hold = 1'b0;
  logic [31:0] est_hold_data = 32'h0;
  bit     est_hold_last = 1'b0;
  int     meas_taken = 0;

  // request bookkeeping shared with the register port host
  bit         request_open = 1'b0;
  logic [7:0] request_phase_mask = 8'h0;
  bit         request_busy_or = 1'b0;
  bit         request_busy_and = 1'b0;

  function automatic void core_sample();
    bit ready_expected;
    core_ticks++;
    abort_recent = abort_recent << 1;
    if (!bench_live)
      return;
    if (request_open) begin
      request_phase_mask |= model_phase_mask();
      request_busy_or |= model_busy_maybe();
      request_busy_and &= model_busy();
    end

    // reset
    if (core_rst_n !== 1'b1) begin
      if ((meas_ready !== 1'b0 || est_valid !== 1'b0 || est_last !== 1'b0) && !reset_reported) begin
        fail($sformatf("core_rst_n is low but meas_ready %b est_valid %b est_last %b", meas_ready, est_valid, est_last));
        reset_reported = 1'b1;
      end
      return;
    end
    core_cycle++;
    if (core_cycle <= 2) begin
      if ((meas_ready !== 1'b0 || est_valid !== 1'b0 || est_last !== 1'b0) && !reset_reported) begin
        fail($sformatf("core domain not yet out of reset (edge %0d after release) but meas_ready %b est_valid %b est_last %b",
                       core_cycle, meas_ready, est_valid, est_last));
        reset_reported = 1'b1;
      end
      return;
    end
    if (!ready_risen) begin
      if (meas_ready === 1'b1)
        ready_risen = 1'b1;
      else if (core_cycle > 8) begin
        fail("meas_ready did not rise within 8 core cycles after core_rst_n rose");
        ready_risen = 1'b1;
      end
    end

    // meas_ready follows the frame
    if (ready_risen) begin
      ready_expected = (frame_state != F_BUSY);
      if (meas_ready !== ready_expected) begin
        if (!ready_reported)
          fail($sformatf("meas_ready is %b, expected %b (%s)", meas_ready, ready_expected,
                         ready_expected ? string'("no estimate is due") : string'("a good frame awaits its estimate")));
        ready_reported = 1'b1;
      end
      else
        ready_reported = 1'b0;
    end

    // estimate stream
    if (frame_state == F_BUSY && est_ready !== 1'b1)
      due_ready_held = 1'b0;
    if (est_hold) begin
      if (est_valid !== 1'b1 || est_data !== est_hold_data || est_last !== est_hold_last)
        fail($sformatf("estimate word changed before it moved: held %08h last %b, now valid %b data %08h last %b",
                       est_hold_data, est_hold_last, est_valid, est_data, est_last));
    end
    if (est_valid === 1'b1) begin
      if (frame_state != F_BUSY)
        fail($sformatf("est_valid high with no estimate due (data %08h)", est_data));
      else begin
        due_started = 1'b1;
        if (est_ready === 1'b1)
          est_word(est_data, est_last);
      end
    end
    else if (est_valid !== 1'b0)
      fail("est_valid is unknown");
    est_hold = (est_valid === 1'b1) && (est_ready !== 1'b1);
    est_hold_data = est_data;
    est_hold_last = est_last;

    // measurement stream
    if (meas_valid && meas_ready === 1'b1) begin
      meas_taken++;
      if (meas_queue.size() > 0 && int'(meas_queue[0][63:32]) == meas_presented) begin
        void'(meas_queue.pop_front());
        meas_presented = -1;
        meas_gap_left = 0;
        if (meas_gap_pct > 0 && random_below(0, 100) < meas_gap_pct)
          meas_gap_left = 1 + random_below(0, meas_gap_max);
      end
      meas_word(meas_data, meas_last);
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_half = core_period / 2.0;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      last_core_rise = $realtime;
      #(core_half);
      core_clk = 1'b0;
      last_core_fall = $realtime;
      #(core_half - SAMPLE_LEAD);
      core_sample();
      #(SAMPLE_LEAD);
    end
  end

  initial begin : cfg_clock
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // CFG SIDE MONITOR
  int cfg_edges = 0;             // rising cfg_clk edges since cfg_rst_n was released
  int req_low_samples = 0;
  bit request_captured = 1'b0;
  bit cfg_reported = 1'b0;

  always @(negedge cfg_rst_n)
    cfg_edges = 0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1)
      cfg_edges = 0;
    else begin
      if (request_open && reg_req && cfg_edges >= 2)
        request_captured = 1'b1;
      if (cfg_edges < 1000000)
        cfg_edges++;
    end
  end

  always @(negedge cfg_clk) begin
    req_low_samples = reg_req ? 0 : req_low_samples + 1;
    if (bench_live) begin
      if (cfg_rst_n !== 1'b1) begin
        if ((reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== 32'h0) && !cfg_reported) begin
          fail($sformatf("cfg_rst_n is low but reg_ack %b reg_err %b reg_rdata %08h", reg_ack, reg_err, reg_rdata));
          cfg_reported = 1'b1;
        end
      end
      else if (cfg_edges <= 2) begin
        if (reg_ack !== 1'b0 && !cfg_reported) begin
          fail($sformatf("reg_ack high before the cfg side left reset (edge %0d after release)", cfg_edges));
          cfg_reported = 1'b1;
        end
      end
      else if (reg_ack === 1'b0 && (reg_err !== 1'b0 || reg_rdata !== 32'h0)) begin
        if (!cfg_reported)
          fail($sformatf("reg_ack is low but reg_err %b reg_rdata %08h", reg_err, reg_rdata));
        cfg_reported = 1'b1;
      end
      else if (req_low_samples >= ACK_FALL_LIMIT && reg_ack !== 1'b0) begin
        if (!cfg_reported)
          fail($sformatf("reg_ack is %b with reg_req low for %0d cycles", reg_ack, req_low_samples));
        cfg_reported = 1'b1;
      end
      else
        cfg_reported = 1'b0;
    end
  end

  // MEASUREMENT DRIVER
  logic [63:0] meas_queue [$];   // serial, last flag and sample of each word to offer
  int          meas_serial = 0;
  int          meas_presented = -1;
  int          meas_gap_left = 0;
  int          meas_gap_pct = 0;
  int          meas_gap_max = 1;

  initial begin : meas_driver
    forever begin
      @(negedge core_clk);
      if (meas_gap_left > 0) begin
        meas_gap_left--;
        meas_valid = 1'b0;
      end
      else if (meas_queue.size() > 0) begin
        meas_valid = 1'b1;
        meas_data = meas_queue[0][15:0];
        meas_last = meas_queue[0][16];
        meas_presented = int'(meas_queue[0][63:32]);
      end
      else
        meas_valid = 1'b0;
      if (!meas_valid) begin
        meas_presented = -1;
        meas_data = 16'(random32(0));
        meas_last = random32(0) & 1;
      end
    end
  end

  function automatic void push_word(input logic [15:0] data, input bit last);
    meas_queue.push_back({32'(meas_serial), 15'h0, last, data});
    meas_serial++;
  endfunction

  function automatic void push_case_frame(input int k);
    for (int j = 0; j < sensors; j++)
      push_word(case_samples[64 * (k % case_frames) + j][15:0], j == 63);
  endfunction

  // A frame of random samples of the given width, sign-extended.
  function automatic void push_random_frame(input int width);
    logic [15:0] sample;
    for (int j = 0; j < sensors; j++) begin
      sample = 16'(random32(3));
      if (width < 16)
        sample = 16'($signed(sample << (16 - width)) >>> (16 - width));
      push_word(sample, j == 63);
    end
  endfunction

  function automatic void push_random_words(input int count, input int last_at);
    for (int j = 0; j < count; j++)
      push_word(16'(random32(3)), j == last_at);
  endfunction

  // ESTIMATE RECEIVER
  int est_high_pct = 100;
  bit est_force_low = 1'b0;

  initial begin : est_receiver
    forever begin
      @(negedge core_clk);
      if (est_force_low)
        est_ready = 1'b0;
      else if (est_high_pct >= 100)
        est_ready = 1'b1;
      else
        est_ready = random_below(1, 100) < est_high_pct;
    end
  end

  // FRAME STREAM AT THE CONTROL RATE
  bit     stream_on = 1'b0;
  bit     stream_hold = 1'b0;
  bit     stream_random = 1'b0;
  longint stream_next = 0;
  int     stream_pushed = 0;

  initial begin : frame_stream
    forever begin
      @(negedge core_clk);
      if (stream_on && !stream_hold && meas_queue.size() == 0 && core_ticks >= stream_next) begin
        if (stream_random)
          push_random_words(64, 63);
        else
          push_case_frame(stream_pushed);
        stream_pushed++;
        stream_next = core_ticks + CONTROL_CYCLES;
      end
    end
  end

  // REGISTER PORT HOST
  real         request_ack_time = 0.0;
  bit          request_core_in_reset = 1'b0;   // core_rst_n low when the request rose
  bit          request_core_recent = 1'b0;     // the core left reset just before the request rose
  bit          request_core_hit = 1'b0;        // core reset asserted while the request was open
  real         request_core_hit_time = 0.0;
  bit          request_cfg_hit = 1'b0;         // cfg reset asserted while reg_req was high
  int          request_count0 [0:2];
  int          request_count1 [0:2];
  int          request_latency0 = 0;
  int          request_latency1 = 0;
  int          request_frame0 = 0;
  logic [10:0] request_bank_addr = 11'h0;
  logic [31:0] request_wdata_lo = 32'h0;
  bit          request_bank_free = 1'b0;
  bit          host_busy = 1'b0;
  bit          host_go = 1'b0;
  bit          host_done = 1'b0;
  bit          host_write = 1'b0;
  logic [7:0]  host_addr = 8'h0;
  logic [31:0] host_wdata = 32'h0;
  logic [31:0] host_rdata = 32'h0;
  bit          host_err = 1'b0;
  real         host_sample_time = -1.0;
  int          last_transfer_cycles = 0;
  int          transfers = 0;

  // Task calls are inlined by Verilator. Every transfer therefore runs in this one process.
  initial begin : host
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    int          total;
    int          hold;
    forever begin
      wait (host_go);
      host_go = 1'b0;
      write = host_write;
      addr = host_addr;
      wdata = host_wdata;
      if ($realtime != host_sample_time)
        @(negedge cfg_clk);

      // open the request
      request_open = 1'b1;
      request_core_in_reset = (core_rst_n !== 1'b1);
      request_core_recent = (core_rst_n === 1'b1) && ($realtime + DRIVE_SKEW - core_release_time <= CORE_SETTLE);
      request_core_hit = 1'b0;
      request_cfg_hit = 1'b0;
      request_captured = 1'b0;
      request_phase_mask = model_phase_mask();
      request_busy_or = model_busy_maybe();
      request_busy_and = model_busy();
      request_count0[0] = model_frames;
      request_count0[1] = model_framing;
      request_count0[2] = model_discarded;
      request_latency0 = model_latency;
      request_frame0 = frame_serial;
      request_bank_addr = model_bank_addr;
      request_wdata_lo = model_wdata_lo;
      request_bank_free = !model_enable && !model_busy() && model_bank_addr[10:8] != 3'd7;
      if (write && addr == R_CTRL) begin
        pending_enable_valid = 1'b1;
        pending_enable = wdata[0];
      end
      if (write && addr == R_SOLVER) begin
        pending_solver_valid = 1'b1;
        pending_solver = wdata[15:0] & 16'hF0FF;
      end
      #(DRIVE_SKEW);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;

      // wait for reg_ack
      cycles = 0;
      total = 0;
      forever begin
        @(negedge cfg_clk);
        total++;
        if (cfg_rst_n !== 1'b1 || cfg_edges <= 2) begin
          if (cfg_rst_n !== 1'b1)
            request_cfg_hit = 1'b1;
          cycles = 0;
          continue;
        end
        cycles++;
        if (reg_ack === 1'b1)
          break;
        if (cycles == ACK_RISE_LIMIT)
          fail($sformatf("%s of 0x%02h: reg_ack not high %0d cfg cycles after reg_req rose",
                         write ? string'("write") : string'("read"), addr, ACK_RISE_LIMIT));
        if (total > 500) begin
          fail("register port hangs");
          stop_request = 1'b1;
        end
      end
      request_ack_time = $realtime - CFG_PERIOD / 2.0;
      err = reg_err;
      rdata = reg_rdata;
      request_count1[0] = model_frames;
      request_count1[1] = model_framing;
      request_count1[2] = model_discarded;
      request_latency1 = model_latency;
      request_phase_mask |= model_phase_mask();
      request_busy_or |= model_busy_maybe();
      request_busy_and &= model_busy();
      request_open = 1'b0;
      reg_judge(write, addr, wdata, rdata, err);
      transfers++;

      // the host sometimes takes a few cycles to drop reg_req
      hold = random_below(2, 4) == 0 ? 1 + random_below(2, 3) : 0;
      for (int h = 0; h < hold; h++) begin
        @(negedge cfg_clk);
        total++;
        if (cfg_rst_n !== 1'b1)
          break;
        if (reg_ack !== 1'b1 || reg_err !== err || reg_rdata !== rdata)
          fail($sformatf("reg_ack/reg_err/reg_rdata changed with reg_req still high: 1 %b %08h, then %b %b %08h",
                         err, rdata, reg_ack, reg_err, reg_rdata));
      end

      // release the request
      #(DRIVE_SKEW);
      reg_req = 1'b0;
      reg_write = random32(2) & 1;
      reg_addr = 8'(random32(2));
      reg_wdata = random32(2);
      cycles = 0;
      forever begin
        @(negedge cfg_clk);
        total++;
        if (cfg_rst_n !== 1'b1)
          break;
        cycles++;
        if (reg_ack !== 1'b1)
          break;
        if (reg_err !== err || reg_rdata !== rdata)
          fail($sformatf("reg_err/reg_rdata changed while reg_ack was high: %b %08h, then %b %08h",
                         err, rdata, reg_err, reg_rdata));
        if (cycles == ACK_FALL_LIMIT)
          fail($sformatf("reg_ack still high %0d cfg cycles after reg_req fell", ACK_FALL_LIMIT));
        if (total > 500) begin
          fail("register port hangs with reg_ack high");
          stop_request = 1'b1;
        end
      end
      last_transfer_cycles = total;
      host_sample_time = $realtime;
        host_rdata = rdata;
      host_err = err;
      host_done = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    while (host_busy)
      wait (!host_busy);
    host_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    rdata = host_rdata;
    err = host_err;
    host_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    reg_access(1'b1, addr, data, rdata, err);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    bit err;
    reg_access(1'b0, addr, 32'h0, data, err);
  endtask

  task automatic reg_peek(input logic [7:0] addr);
    logic [31:0] data;
    reg_rd(addr, data);
  endtask

  // REGISTER JUDGE
  function automatic bit bank_access(input logic [7:0] addr);
    return addr >= R_BANK_ADDR && addr <= R_RDATA_HI;
  endfunction

  // Outcome by the register map: 0 done, 1 reg_err, 2 either.
  function automatic int predicted_outcome(input bit write, input logic [7:0] addr);
    if (addr > R_RDATA_HI)
      return 1;
    if (write && (addr == R_STATUS || addr == R_LATENCY || addr == R_RDATA_LO || addr == R_RDATA_HI))
      return 1;
    if (!bank_access(addr))
      return 0;
    if (model_enable_open)
      fail("bench: bank access while CTRL.enable is not known");
    if (model_enable || request_busy_and)
      return 1;
    if (addr != R_BANK_ADDR && (model_bank_addr[10:8] == 3'd7 || (model_bank_addr_open && model_bank_addr_other[10:8] == 3'd7)))
      return 1;
    if (request_busy_or)
      return 2;
    return 0;
  endfunction

  function automatic void check_counter(input string name, input logic [7:0] seen, input int first, input int last);
    int span;
    int step;
    span = (last - first) & 255;
    step = (int'(seen) - first) & 255;
    if (step > span)
      fail($sformatf("STATUS.%s is %0d, expected %0d%s", name, seen, first & 255,
                     span > 0 ? $sformatf(" to %0d", last & 255) : ""));
  endfunction

  function automatic void check_status(input logic [31:0] value);
    int phase;
    phase = int'(value[2:0]);
    if (value[7:4] != 4'h0)
      fail($sformatf("STATUS bits 7:4 are %h", value[7:4]));
    if (!request_phase_mask[phase])
      fail($sformatf("STATUS.phase is %0d, expected one of mask %08b", phase, request_phase_mask));
    if (value[3] != (phase != 0))
      fail($sformatf("STATUS.busy is %b with phase %0d", value[3], phase));
    if (request_busy_and && request_frame0 == frame_serial) begin
      if (phase_frame == frame_serial && phase < phase_seen)
        fail($sformatf("STATUS.phase went back from %0d to %0d within one frame", phase_seen, phase));
      phase_frame = frame_serial;
      phase_seen = phase;
    end
    check_counter("frames", value[15:8], request_count0[0], request_count1[0]);
    check_counter("framing_errors", value[23:16], request_count0[1], request_count1[1]);
    check_counter("discarded", value[31:24], request_count0[2], request_count1[2]);
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endfunction

  // Resolve a register that may hold either of two values.
  function automatic void expect_either(input string what, input logic [31:0] seen, input logic [31:0] first,
                                        input bit open, input logic [31:0] second, output bit took_second);
    took_second = 1'b0;
    if (seen === first)
      return;
    if (open && seen === second) begin
      took_second = 1'b1;
      return;
    end
    if (open)
      fail($sformatf("%s: read %08h, expected %08h or %08h", what, seen, first, second));
    else
      fail($sformatf("%s: read %08h, expected %08h", what, seen, first));
  endfunction

  function automatic logic [63:0] commit_value(input int bank, input logic [31:0] high, input logic [31:0] low);
    return bank == 6 ? {32'h0, low} : {high, low};
  endfunction

  function automatic void set_word(input int bank, input int index, input logic [63:0] value);
    image[bank][index] = value;
    known[bank][index] = 1'b1;
    if (uncertain_word && uncertain_bank == bank && uncertain_index == index)
      uncertain_word = 1'b0;
  endfunction

  function automatic void leave_word_open(input int bank, input int index, input logic [63:0] value);
    if (uncertain_word)
      fail("bench: a second bank word was left open before the first was read back");
    uncertain_word = 1'b1;
    uncertain_bank = bank;
    uncertain_index = index;
    uncertain_old = known[bank][index] ? image[bank][index] : ~value;
    uncertain_new = value;
  endfunction

  function automatic logic [10:0] next_word(input logic [10:0] address);
    return {address[10:8], address[7:0] + 8'd1};
  endfunction

  // Apply a request that the block executed (maybe = 0) or may have executed (maybe = 1).
  function automatic void apply_request(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                       input logic [31:0] rdata, input bit maybe);
    bit          second;
    int          bank;
    int          index;
    logic [63:0] word;
    bank = int'(model_bank_addr[10:8]);
    index = int'(model_bank_addr[7:0]);
    if (bank_access(addr) && addr != R_BANK_ADDR && model_bank_addr_open)
      fail("bench: bank access while BANK_ADDR is not known");
    case (addr)
      R_CTRL:
        if (write) begin
          if (maybe)
            model_enable_open = (model_enable != wdata[0]);
          else begin
            model_enable = wdata[0];
            model_enable_open = 1'b0;
          end
        end
        else begin
          expect_either("CTRL", rdata, {31'h0, model_enable}, model_enable_open, {31'h0, !model_enable}, second);
          if (second)
            model_enable = !model_enable;
          model_enable_open = 1'b0;
        end
      R_SOLVER:
        if (write) begin
          if (maybe) begin
            model_solver_open = 1'b1;
            model_solver_other = wdata[15:0] & 16'hF0FF;
          end
          else begin
            model_solver = wdata[15:0] & 16'hF0FF;
            model_solver_open = 1'b0;
          end
        end
        else begin
          expect_either("SOLVER_CTRL", rdata, {16'h0, model_solver}, model_solver_open, {16'h0, model_solver_other}, second);
          if (second)
            model_solver = model_solver_other;
          model_solver_open = 1'b0;
        end
      R_STATUS:
        if (!maybe)
          check_status(rdata);
      R_LATENCY:
        if (!maybe) begin
          expect_either("LATENCY", rdata, 32'(request_latency0), request_latency1 != request_latency0, 32'(request_latency1), second);
        end
      R_BANK_ADDR:
        if (write) begin
          if (maybe) begin
            model_bank_addr_open = 1'b1;
            model_bank_addr_other = wdata[10:0];
          end
          else begin
            model_bank_addr = wdata[10:0];
            model_bank_addr_open = 1'b0;
          end
        end
        else begin
          expect_either("BANK_ADDR", rdata, {21'h0, model_bank_addr}, model_bank_addr_open, {21'h0, model_bank_addr_other}, second);
          if (second)
            model_bank_addr = model_bank_addr_other;
          model_bank_addr_open = 1'b0;
        end
      R_WDATA_LO:
        if (write) begin
          if (maybe) begin
            model_wdata_lo_open = 1'b1;
            model_wdata_lo_other = wdata;
          end
          else begin
            model_wdata_lo = wdata;
            model_wdata_lo_open = 1'b0;
          end
        end
        else begin
          expect_either("BANK_WDATA_LO", rdata, model_wdata_lo, model_wdata_lo_open, model_wdata_lo_other, second);
          if (second)
            model_wdata_lo = model_wdata_lo_other;
          model_wdata_lo_open = 1'b0;
        end
      R_WDATA_HI:
        if (write) begin
          if (model_wdata_lo_open)
            fail("bench: commit while BANK_WDATA_LO is not known");
          word = commit_value(bank, wdata, model_wdata_lo);
          if (maybe) begin
            leave_word_open(bank, index, word);
            model_wdata_hi_open = 1'b1;
            model_wdata_hi_other = wdata;
            model_bank_addr_open = 1'b1;
            model_bank_addr_other = next_word(model_bank_addr);
          end
          else begin
            set_word(bank, index, word);
            model_wdata_hi = wdata;
            model_wdata_hi_open = 1'b0;
            model_bank_addr = next_word(model_bank_addr);
          end
        end
        else begin
          expect_either("BANK_WDATA_HI", rdata, model_wdata_hi, model_wdata_hi_open, model_wdata_hi_other, second);
          if (second)
            model_wdata_hi = model_wdata_hi_other;
          model_wdata_hi_open = 1'b0;
        end
      R_RDATA_LO: begin
        if (maybe) begin
          model_rdata_hi_open = 1'b1;
          model_rdata_hi_other = known[bank][index] ? image[bank][index][63:32] : 32'h0;
          if (!known[bank][index] || (uncertain_word && uncertain_bank == bank && uncertain_index == index))
            model_rdata_hi_known = 1'b0;
        end
        else if (uncertain_word && uncertain_bank == bank && uncertain_index == index) begin
          if (rdata == uncertain_new[31:0] && uncertain_new[31:0] != uncertain_old[31:0])
            set_word(bank, index, uncertain_new);
          else if (rdata == uncertain_old[31:0] && uncertain_new[31:0] != uncertain_old[31:0] && known[bank][index])
            set_word(bank, index, uncertain_old);
          else begin
            if (rdata != uncertain_new[31:0] && !(known[bank][index] && rdata == uncertain_old[31:0]))
              fail($sformatf("bank %0d word %0d after a cut commit: read low half %08h, expected %08h or %08h",
                             bank, index, rdata, uncertain_old[31:0], uncertain_new[31:0]));
            known[bank][index] = 1'b0;
            uncertain_word = 1'b0;
          end
          model_rdata_hi = known[bank][index] ? image[bank][index][63:32] : 32'h0;
          model_rdata_hi_known = known[bank][index];
          model_rdata_hi_open = 1'b0;
          words_checked++;
        end
        else begin
          if (known[bank][index]) begin
            expect_value($sformatf("bank %0d word %0d bits 31:0", bank, index), rdata, image[bank][index][31:0]);
            words_checked++;
          end
          model_rdata_hi = known[bank][index] ? image[bank][index][63:32] : 32'h0;
          model_rdata_hi_known = known[bank][index];
          model_rdata_hi_open = 1'b0;
        end
      end
      R_RDATA_HI:
        if (maybe) begin
          model_bank_addr_open = 1'b1;
          model_bank_addr_other = next_word(model_bank_addr);
        end
        else begin
          if (model_rdata_hi_known)
            expect_either($sformatf("BANK_RDATA_HI (bank %0d word %0d bits 63:32)", bank, index), rdata, model_rdata_hi,
                          model_rdata_hi_open, model_rdata_hi_other, second);
          model_rdata_hi_open = 1'b0;
          model_bank_addr = next_word(model_bank_addr);
        end
      default: ;
    endcase
  endfunction

  function automatic void reg_judge(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                    input logic [31:0] rdata, input bit err);
    string what;
    int    outcome;
    what = $sformatf("%s of 0x%02h", write ? string'("write") : string'("read"), addr);
    outcome = predicted_outcome(write, addr);
    pending_enable_valid = 1'b0;
    pending_solver_valid = 1'b0;

    if (err !== 1'b0 && err !== 1'b1)
      fail($sformatf("%s: reg_err is unknown", what));
    if (write && rdata !== 32'h0)
      fail($sformatf("%s: reg_rdata is %08h, a write returns 0", what, rdata));
    if (err && rdata !== 32'h0)
      fail($sformatf("%s: reg_rdata is %08h with reg_err", what, rdata));

    // requests that met a reset
    if (request_core_in_reset) begin
      if (!err)
        fail($sformatf("%s raised while core_rst_n was low completed without reg_err", what));
      return;
    end
    if (request_core_hit) begin
      cut_by_core++;
      if (!err && request_ack_time - request_core_hit_time >= CORE_ERR_MARGIN)
        fail($sformatf("%s: core reset %0.1f ns before reg_ack, but no reg_err", what, request_ack_time - request_core_hit_time));
      // Registers were cleared by the reset. Only a bank commit issued before it can remain.
      if (write && addr == R_WDATA_HI && request_bank_free && !(request_cfg_hit && !request_captured)) begin
        if (err)
          leave_word_open(int'(request_bank_addr[10:8]), int'(request_bank_addr[7:0]), commit_value(int'(request_bank_addr[10:8]), wdata, request_wdata_lo));
        else
          set_word(int'(request_bank_addr[10:8]), int'(request_bank_addr[7:0]), commit_value(int'(request_bank_addr[10:8]), wdata, request_wdata_lo));
      end
      return;
    end
    if (request_cfg_hit) begin
      cut_by_cfg++;
      if (!err)
        fail($sformatf("%s was open across a cfg reset but completed without reg_err", what));
      if (request_captured && outcome != 1)
        apply_request(write, addr, wdata, rdata, 1'b1);
      return;
    end
    if (request_core_recent) begin
      if (err) begin
        early_refused++;
        return;
      end
      early_done++;
    end

    // normal operation
    if (outcome == 2) begin
      if (!err)
        apply_request(write, addr, wdata, rdata, 1'b0);
      return;
    end
    if (err != outcome[0]) begin
      fail($sformatf("%s: reg_err is %b, expected %b", what, err, outcome[0]));
      return;
    end
    if (!err)
      apply_request(write, addr, wdata, rdata, 1'b0);
  endfunction

  // RESETS
  // Keep reset edges out of the gap between the output sample and the core_clk edge.
  task automatic away_from_core_edge();
    if (core_clk == 1'b0 && $realtime - last_core_fall > core_half - SAMPLE_LEAD - 0.3)
      #(1.0);
    else if (core_clk == 1'b1 && $realtime - last_core_rise < 0.3)
      #(0.5);
  endtask

  function automatic void core_reset_asserted();
    core_resets++;
    if (frame_state == F_BUSY)
      for (int i = 0; i < filaments; i++)
        known[6][128 + i] = 1'b0;
    model_registers_reset();
    frame_state = F_IDLE;
    frame_count = 0;
    abort_recent = 8'h0;
    due_started = 1'b0;
    est_hold = 1'b0;
    ready_risen = 1'b0;
    ready_reported = 1'b0;
    reset_reported = 1'b0;
    core_cycle = 0;
    case_track_next = -1;
    if (request_open && !request_core_in_reset) begin
      request_core_hit = 1'b1;
      request_core_hit_time = $realtime;
    end
  endfunction

  always @(negedge core_rst_n)
    core_reset_asserted();

  task automatic core_reset_pulse(input real length);
    away_from_core_edge();
    core_rst_n = 1'b0;
    #(length);
    away_from_core_edge();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic cfg_reset_pulse(input real length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real core_delay, input real cfg_delay);
    fork
      begin
        #(core_delay);
        core_reset_pulse(RESET_LENGTH);
      end
      begin
        #(cfg_delay);
        cfg_reset_pulse(RESET_LENGTH);
      end
    join
  endtask

  task automatic wait_core_live();
    wait (core_rst_n === 1'b1 && core_cycle >= 2);
    #(SAMPLE_LEAD + 0.05);
  endtask

  task automatic wait_cfg_live();
    wait (cfg_rst_n === 1'b1 && cfg_edges >= 2);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (meas_queue.size() != 0 || frame_state == F_BUSY) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out after %0d cycles waiting for frames and estimates (state %s, word %0d)",
                       limit, frame_state.name(), due_word));
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_state(input frame_state_t state, input int min_count, input int limit);
    int waited;
    waited = 0;
    while (!(frame_state == state && (state != F_TAKE || frame_count >= min_count))) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for frame state %s", state.name()));
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_busy_cycles(input int after_end, input int limit);
    int waited;
    waited = 0;
    while (!(frame_state == F_BUSY && core_cycle >= frame_end_cycle + after_end)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("timed out waiting for a frame in progress");
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_estimate_word(input int word, input int limit);
    int waited;
    waited = 0;
    while (!(frame_state == F_BUSY && due_word >= word)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for estimate word %0d", word));
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_estimate_start(input int limit);
    int waited;
    waited = 0;
    while (!(frame_state == F_BUSY && due_started)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("timed out waiting for est_valid");
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_estimates(input int count, input int limit);
    int waited;
    waited = 0;
    while (estimates_done < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for estimate %0d", count));
        stop_request = 1'b1;
      end
    end
  endtask

  task automatic wait_queue_empty(input int limit);
    int waited;
    waited = 0;
    while (meas_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("timed out waiting for measurement words to be taken");
        stop_request = 1'b1;
      end
    end
  endtask

  // CTRL changes only while no frame can start, so that every frame has one defined enable.
  task automatic ctrl_between_frames(input bit enable);
    stream_hold = 1'b1;
    while (meas_queue.size() != 0 || frame_state == F_TAKE)
      @(negedge core_clk);
    reg_wr(R_CTRL, {31'h0, enable});
    stream_hold = 1'b0;
  endtask

  task automatic load_banks_job(input bit full, input bit changed_only);
    int          words;
    logic [63:0] value;
    bit          placed;
    for (int b = 0; b < banks; b++) begin
      words = full ? 256 : (b < 3 ? 256 : (b < 6 ? 192 : 176));
      placed = 1'b0;
      for (int w = 0; w < words; w++) begin
        value = case_banks[256 * b + w];
        if (changed_only && known[b][w] && image[b][w] == commit_value(b, value[63:32], value[31:0])) begin
          placed = 1'b0;
          continue;
        end
        if (!placed)
          reg_wr(R_BANK_ADDR, {21'h0, 3'(b), 8'(w)});
        placed = 1'b1;
        if (model_wdata_lo != value[31:0] || model_wdata_lo_open)
          reg_wr(R_WDATA_LO, value[31:0]);
        // the parameter bank ignores the high half, so it gets noise
        reg_wr(R_WDATA_HI, b == 6 ? random32(3) : value[63:32]);
      end
    end
  endtask

  task automatic read_back_job(input int bank, input int first, input int count);
    logic [31:0] data;
    reg_wr(R_BANK_ADDR, {21'h0, 3'(bank), 8'(first)});
    for (int w = 0; w < count; w++) begin
      reg_rd(R_RDATA_LO, data);
      reg_rd(R_RDATA_HI, data);
    end
  endtask

  // JOB SERVER
  // Long tasks run here for the same reason as the register port host.
  typedef enum int {J_CASE, J_REFERENCE, J_LOAD, J_READ} job_kind_t;

  job_kind_t job_kind = J_CASE;
  string     job_name = "";
  int        job_a = 0;
  int        job_b = 0;
  int        job_c = 0;
  bit        job_go = 1'b0;
  bit        job_done = 1'b0;
  bit        job_busy = 1'b0;

  initial begin : jobs
    forever begin
      wait (job_go);
      job_go = 1'b0;
      case (job_kind)
        J_CASE:      load_case_job(job_name);
        J_REFERENCE: check_reference_job();
        J_LOAD:      load_banks_job(job_a[0], job_b[0]);
        default:     read_back_job(job_a, job_b, job_c);
      endcase
      job_done = 1'b1;
    end
  end

  task automatic run_job(input job_kind_t kind, input string name, input int a, input int b, input int c);
    while (job_busy)
      wait (!job_busy);
    job_busy = 1'b1;
    job_kind = kind;
    job_name = name;
    job_a = a;
    job_b = b;
    job_c = c;
    job_done = 1'b0;
    job_go = 1'b1;
    wait (job_done);
    job_busy = 1'b0;
  endtask

  task automatic load_case(input string name);
    run_job(J_CASE, name, 0, 0, 0);
  endtask

  task automatic check_reference();
    run_job(J_REFERENCE, "", 0, 0, 0);
  endtask

  task automatic load_banks(input bit full, input bit changed_only);
    run_job(J_LOAD, "", int'(full), int'(changed_only), 0);
  endtask

  task automatic read_back(input int bank, input int first, input int count);
    run_job(J_READ, "", bank, first, count);
  endtask

  task automatic restore_word(input int bank, input int index, input logic [63:0] value);
    reg_wr(R_BANK_ADDR, {21'h0, 3'(bank), 8'(index)});
    reg_wr(R_WDATA_LO, value[31:0]);
    reg_wr(R_WDATA_HI, value[63:32]);
  endtask

  task automatic read_back_all(input bit full);
    for (int b = 0; b < banks; b++)
      read_back(b, 0, full ? 256 : (b < 3 ? 256 : (b < 6 ? 192 : 176)));
  endtask

  task automatic check_quiet_registers();
    reg_peek(R_CTRL);
    reg_peek(R_SOLVER);
    reg_peek(R_STATUS);
    reg_peek(R_LATENCY);
  endtask

  task automatic start_case(input string name, input bit changed_only);
    load_case(name);
    check_reference();
    load_banks(1'b0, changed_only);
    reg_wr(R_SOLVER, case_config[0][31:0]);
    reg_wr(R_CTRL, 32'h1);
  endtask

  task automatic expect_estimates(input int count, input string where);
    if (estimates_done != count)
      fail($sformatf("%s: %0d estimates, expected %0d", where, estimates_done, count));
  endtask

  // RUNS
  task automatic run_workload();
    longint start;
    logic [31:0] data;
    figure_wanted = 1'b1;
    start_case("nominal", 1'b0);
    stream_print = 1'b1;
    case_track_next = 0;
    @(negedge core_clk);
    start = core_ticks;
    for (int k = 0; k < case_frames; k++) begin
      while (core_ticks < start + longint'(k) * CONTROL_CYCLES)
        @(negedge core_clk);
      push_case_frame(k);
    end
    wait_done(4 * CONTROL_CYCLES);
    stream_print = 1'b0;
    expect_estimates(case_frames, "workload");
    check_quiet_registers();

    // right-hand side of the last frame
    reg_wr(R_CTRL, 32'h0);
    reg_wr(R_BANK_ADDR, {21'h0, 3'd6, 8'd128});
    for (int i = 0; i < filaments; i++) begin
      reg_rd(R_RDATA_LO, data);
      if (data != case_rhs[48 * (case_frames - 1) + i][31:0])
        fail($sformatf("parameter bank word %0d is %08h, rhs.hex has %08h for rhs(%0d) of the last frame",
                       128 + i, data, case_rhs[48 * (case_frames - 1) + i][31:0], i));
      reg_rd(R_RDATA_HI, data);
    end
  endtask

  task automatic run_extremes();
    figure_wanted = 1'b1;
    start_case("extremes", 1'b0);
    case_track_next = 0;
    for (int k = 0; k < case_frames; k++)
      push_case_frame(k);
    wait_done(4 * CONTROL_CYCLES * case_frames);
    expect_estimates(case_frames, "extremes");
    check_quiet_registers();

    // currents back to zero for the next case
    @(negedge core_clk);
    core_reset_pulse(RESET_LENGTH);
    wait_core_live();
    check_quiet_registers();
    reg_peek(R_BANK_ADDR);
    start_case("active_set", 1'b1);
    case_track_next = 0;
    for (int k = 0; k < case_frames; k++) begin
      push_case_frame(k);
      wait_done(4 * CONTROL_CYCLES);
    end
    if (estimates_done != 8)
      fail($sformatf("extremes and active_set: %0d estimates, expected 8", estimates_done));
    check_quiet_registers();

    // moment sums that return to zero, with a carry through every group of the moment adder
    reg_wr(R_CTRL, 32'h0);
    start_case("carry", 1'b1);
    case_track_next = 0;
    for (int k = 0; k < case_frames; k++)
      push_case_frame(k);
    wait_done(4 * CONTROL_CYCLES * case_frames);
    expect_estimates(8 + case_frames, "carry");
    check_quiet_registers();
  endtask

  task automatic run_settings();
    logic [31:0] data;
    figure_wanted = 1'b1;

    // register map
    for (int a = 0; a < 16; a++)
      reg_peek(8'(a));
    reg_peek(8'h80);
    reg_peek(8'hFF);
    for (int a = 2; a < 16; a++)
      if (a != 4 && a != 5 && a != 6)
        reg_wr(8'(a), random32(3));
    reg_wr(8'hC3, 32'hFFFF_FFFF);
    reg_wr(R_CTRL, 32'hFFFF_FFFE);
    reg_peek(R_CTRL);
    reg_wr(R_SOLVER, 32'hFFFF_FFFF);
    reg_peek(R_SOLVER);
    reg_wr(R_SOLVER, 32'h0000_0A00);
    reg_peek(R_SOLVER);
    reg_wr(R_BANK_ADDR, 32'hFFFF_F5A7);
    reg_peek(R_BANK_ADDR);
    reg_wr(R_WDATA_LO, 32'h1357_9BDF);
    reg_wr(R_WDATA_HI, 32'h2468_ACE0);
    reg_peek(R_WDATA_LO);
    reg_peek(R_WDATA_HI);
    reg_peek(R_BANK_ADDR);
    reg_wr(R_CTRL, 32'hFFFF_FFFF);
    reg_peek(R_CTRL);
    reg_peek(R_BANK_ADDR);
    reg_wr(R_CTRL, 32'h0);
    check_quiet_registers();

    // the settings case
    start_case("settings", 1'b0);
    case_track_next = 0;
    push_case_frame(0);
    push_case_frame(1);
    wait_done(4 * CONTROL_CYCLES);
    wait_cycles(CONTROL_CYCLES - 1500);
    push_case_frame(2);
    wait_done(4 * CONTROL_CYCLES);
    push_case_frame(3);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(case_frames, "settings");
    check_quiet_registers();

    // bank 7 selects nothing
    reg_wr(R_CTRL, 32'h0);
    reg_wr(R_BANK_ADDR, 32'h0000_0712);
    reg_wr(R_WDATA_LO, 32'h5555_AAAA);
    reg_wr(R_WDATA_HI, 32'hAAAA_5555);
    reg_rd(R_RDATA_LO, data);
    reg_rd(R_RDATA_HI, data);
    reg_peek(R_WDATA_LO);
    reg_peek(R_BANK_ADDR);
    reg_wr(R_BANK_ADDR, 32'h0000_0000);
    @(negedge core_clk);
    core_reset_pulse(RESET_LENGTH);
    wait_core_live();
    reg_peek(R_BANK_ADDR);
    check_quiet_registers();
    reg_wr(R_SOLVER, case_config[0][31:0]);
    reg_wr(R_CTRL, 32'h1);
    case_track_next = 0;
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(case_frames + 1, "settings after reset");
  endtask

  task automatic bank_attempts();
    logic [31:0] data;
    reg_wr(R_BANK_ADDR, 32'h0000_0133);
    reg_wr(R_WDATA_LO, 32'hFFFF_0000);
    reg_wr(R_WDATA_HI, 32'h0000_FFFF);
    reg_rd(R_RDATA_LO, data);
    reg_rd(R_RDATA_HI, data);
    reg_peek(R_BANK_ADDR);
    reg_peek(R_WDATA_LO);
    reg_peek(R_WDATA_HI);
  endtask

  task automatic run_reload();
    int frames_before;
    figure_wanted = 1'b1;
    start_case("nominal", 1'b0);
    stream_next = core_ticks;
    stream_on = 1'b1;

    // bank accesses are refused while enabled
    wait_state(F_TAKE, 20, 2 * CONTROL_CYCLES);
    bank_attempts();
    wait_estimate_start(2 * CONTROL_CYCLES);
    bank_attempts();
    wait_done(2 * CONTROL_CYCLES);
    bank_attempts();

    // enable cleared after a frame started: it still runs to its estimate, and the block is busy
    wait_state(F_TAKE, 2, 2 * CONTROL_CYCLES);
    frames_before = estimates_done;
    reg_wr(R_CTRL, 32'h0);
    bank_attempts();
    reg_peek(R_STATUS);
    wait_done(2 * CONTROL_CYCLES);
    if (estimates_done != frames_before + 1)
      fail("the frame that started enabled gave no estimate after CTRL.enable was cleared");
    reg_peek(R_BANK_ADDR);
    reg_peek(R_WDATA_LO);
    reg_peek(R_WDATA_HI);
    read_back(1, 8'h33, 1);

    // reload with frames arriving and discarded
    load_case("settings");
    check_reference();
    load_banks(1'b1, 1'b0);
    read_back_all(1'b1);
    reg_peek(R_STATUS);
    $display("CHECK reload: %0d bank words read back, %0d frames discarded", words_checked, model_discarded);
    if (model_discarded < 5)
      fail($sformatf("only %0d frames were discarded during the reload", model_discarded));

    // new banks and settings
    reg_wr(R_SOLVER, case_config[0][31:0]);
    frames_before = estimates_done;
    ctrl_between_frames(1'b1);
    wait_estimates(frames_before + 3, 4 * CONTROL_CYCLES);
    stream_on = 1'b0;
    wait_done(2 * CONTROL_CYCLES);
    check_quiet_registers();
  endtask

  // Host traffic at random phases of the frames.
  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int solver_choice [0:5];

  task automatic host_traffic();
    int pick;
    traffic_running = 1'b1;
    while (traffic_on) begin
      repeat (random_below(2, 60)) @(negedge cfg_clk);
      if (!traffic_on)
        break;
      pick = random_below(2, 10);
      if (pick < 4)
        reg_peek(R_STATUS);
      else if (pick == 4)
        reg_peek(R_LATENCY);
      else if (pick == 5)
        reg_peek(R_CTRL);
      else if (pick == 6)
        reg_peek(R_SOLVER);
      else
        reg_wr(R_SOLVER, {16'h0, solver_choice[random_below(2, 6)]});
    end
    traffic_running = 1'b0;
  endtask

  task automatic run_backpressure();
    int stall;
    start_case("nominal", 1'b0);
    solver_choice[0] = int'(case_config[0][15:0]);
    solver_choice[1] = int'(case_config[0][15:0]) ^ 16'h0010;
    solver_choice[2] = int'(case_config[0][15:0]) ^ 16'h1000;
    solver_choice[3] = int'(case_config[0][15:0]) | 16'h0F00;
    solver_choice[4] = int'(case_config[0][15:0]) ^ 16'h0001;
    solver_choice[5] = int'(case_config[0][15:0]) ^ 16'h3020;
    meas_gap_pct = 25;
    meas_gap_max = 6;
    traffic_on = 1'b1;
    fork
      host_traffic();
    join_none
    for (int k = 0; k < 12; k++) begin
      if (k % 3 == 1)
        push_random_frame(8 + 4 * (k % 4));
      else
        push_case_frame(k);
      wait_state(F_BUSY, 0, 4 * CONTROL_CYCLES);
      case (k % 4)
        0: begin
          est_high_pct = 10 + random_below(3, 80);
        end
        1: begin
          est_force_low = 1'b1;
          stall = k == 5 ? 4200 : 300 + random_below(3, 2500);
          wait_cycles(stall);
          est_force_low = 1'b0;
          est_high_pct = 50;
        end
        2: begin
          est_high_pct = 100;
          wait_estimate_word(1 + random_below(3, 50), 4 * CONTROL_CYCLES);
          est_force_low = 1'b1;
          wait_cycles(200 + random_below(3, 800));
          est_force_low = 1'b0;
        end
        default: begin
          est_high_pct = 100;
        end
      endcase
      wait_done(8 * CONTROL_CYCLES);
      est_high_pct = 100;
      if (k == 5) begin
        reg_peek(R_LATENCY);
        if (model_latency != LATENCY_HOLD)
          fail($sformatf("bench: the long stall gave a latency of %0d only", model_latency));
      end
    end

    // SOLVER_CTRL written just around a frame start
    traffic_on = 1'b0;
    wait (!traffic_running);
    meas_gap_pct = 0;
    for (int d = 0; d < 12; d++) begin
      fork
        reg_wr(R_SOLVER, {16'h0, solver_choice[d % 6]});
        begin
          wait (reg_req === 1'b1);
          repeat (d) @(negedge core_clk);
          push_case_frame(d);
        end
      join
      wait_done(4 * CONTROL_CYCLES);
    end
    expect_estimates(24, "backpressure");
    check_quiet_registers();
  endtask

  task automatic run_framing();
    int          count_start;
    logic [31:0] data;
    figure_wanted = 1'b1;
    start_case("nominal", 1'b0);
    case_track_next = 0;

    // good frame, then early last at word 1, 30 and 63, each followed at once by a good frame
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);
    push_random_words(1, 0);
    push_case_frame(1);
    wait_done(4 * CONTROL_CYCLES);
    push_random_words(30, 29);
    push_case_frame(2);
    wait_done(4 * CONTROL_CYCLES);
    push_random_words(63, 62);
    push_case_frame(3);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(4, "early last");
    check_quiet_registers();

    // missing last: words are dropped up to the next last
    push_random_words(64, -1);
    push_random_words(10, -1);
    push_random_words(1, 0);
    push_case_frame(4);
    wait_done(4 * CONTROL_CYCLES);
    push_random_words(64, -1);
    push_random_words(1, 0);
    push_case_frame(5);
    wait_done(4 * CONTROL_CYCLES);
    // a good frame right after a missing last is swallowed by the drop
    push_random_words(64, -1);
    push_case_frame(6);
    wait_done(4 * CONTROL_CYCLES);
    case_track_next = -1;
    push_case_frame(6);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(7, "missing last");

    // doubled last
    push_case_frame(7);
    push_random_words(1, 0);
    push_case_frame(8);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(9, "doubled last");
    check_quiet_registers();

    // state seen in the middle of a frame and of a drop
    push_random_words(20, -1);
    wait_queue_empty(200);
    reg_peek(R_STATUS);
    push_random_words(44, -1);
    push_random_words(5, -1);
    wait_queue_empty(200);
    reg_peek(R_STATUS);
    push_random_words(1, 0);
    wait_queue_empty(200);

    // framing error counter wraps
    meas_gap_pct = 20;
    meas_gap_max = 3;
    count_start = model_framing;
    for (int k = 0; k < 300; k++)
      push_random_words(1, 0);
    wait_queue_empty(2000);
    if (model_framing != count_start + 300)
      fail("bench: framing error count");
    reg_peek(R_STATUS);

    // one-word frames two to four cycles apart, each still reading the banks when the next arrives
    meas_gap_pct = 100;
    meas_gap_max = 3;
    count_start = model_framing;
    for (int k = 0; k < 160; k++)
      push_random_words(1, 0);
    wait_cycles(10);
    for (int k = 0; k < 8; k++) begin
      reg_rd(R_STATUS, data);
      if (meas_queue.size() == 0)
        fail("bench: the one-word frames ran out before the STATUS reads ended");
      else if (data[3:0] != 4'h9)
        fail($sformatf("STATUS is %08h between one-word frames, expected busy in intake", data));
    end
    wait_queue_empty(1000);
    if (model_framing != count_start + 160)
      fail("bench: framing error count");
    meas_gap_pct = 0;

    // enable set inside a frame that started disabled, cleared inside one that started enabled
    reg_wr(R_CTRL, 32'h0);
    push_random_words(64, 63);
    wait_state(F_TAKE, 10, 1000);
    reg_wr(R_CTRL, 32'h1);
    wait_done(4 * CONTROL_CYCLES);
    push_case_frame(9);
    wait_state(F_TAKE, 10, 1000);
    reg_wr(R_CTRL, 32'h0);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(10, "enable inside a frame");

    // disabled: framing errors are counted as such, good frames as discarded, and both wrap
    push_random_words(5, 4);
    push_random_words(64, -1);
    push_random_words(1, 0);
    wait_queue_empty(1000);
    check_quiet_registers();
    count_start = model_discarded;
    for (int k = 0; k < 260; k++)
      push_random_words(64, 63);
    wait_queue_empty(300 * 64);
    if (model_discarded != count_start + 260)
      fail("bench: discarded count");
    check_quiet_registers();

    // currents unchanged by all of the above
    reg_wr(R_CTRL, 32'h1);
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(11, "framing");
    check_quiet_registers();
  endtask

  // First request after the core left reset, then a frame that was offered through the reset.
  task automatic after_core_reset(input bit zero_check);
    reg_wr(R_BANK_ADDR, 32'h0000_02A5);
    reg_peek(R_BANK_ADDR);
    wait_done(4 * CONTROL_CYCLES);
    check_quiet_registers();
    if (zero_check) begin
      reg_wr(R_SOLVER, case_config[0][31:0]);
      reg_wr(R_CTRL, 32'h1);
      case_track_next = 0;
      push_case_frame(0);
      wait_done(4 * CONTROL_CYCLES);
      case_track_next = -1;
    end
  endtask

  // Scenario 0 resets in the intake, the last two in the estimate, and the others at steps through the
  // right-hand side and the solver.
  task automatic core_reset_mid_frame(input int scenario);
    int frames_before;
    frames_before = estimates_done;
    push_case_frame(1 + scenario % 8);
    if (scenario == 0)
      wait_state(F_TAKE, 30, 2 * CONTROL_CYCLES);
    else if (scenario == reset_scenarios - 2)
      wait_estimate_word(20, 2 * CONTROL_CYCLES);
    else if (scenario == reset_scenarios - 1) begin
      est_force_low = 1'b1;
      wait_estimate_start(2 * CONTROL_CYCLES);
      wait_cycles(40);
    end
    else
      wait_busy_cycles(20 + 88 * (scenario - 1), 2 * CONTROL_CYCLES);
    meas_queue.delete();
    push_case_frame(0);
    core_reset_pulse(RESET_LENGTH);
    est_force_low = 1'b0;
    wait_core_live();
    after_core_reset(1'b1);
    if (estimates_done != frames_before + 1)
      fail($sformatf("core reset scenario %0d: %0d estimates, expected %0d", scenario, estimates_done, frames_before + 1));
  endtask

  // kind 0: BANK_WDATA_HI commit, 1: BANK_RDATA_LO fetch, 2: SOLVER_CTRL write, 3: BANK_RDATA_HI read
  task automatic open_request(input int kind, input logic [31:0] value);
    logic [31:0] data;
    case (kind)
      0: reg_wr(R_WDATA_HI, value);
      1: reg_rd(R_RDATA_LO, data);
      2: reg_wr(R_SOLVER, value);
      default: reg_rd(R_RDATA_HI, data);
    endcase
  endtask

  task automatic core_reset_sweep(input int kind);
    logic [63:0] original;
    int          span;
    int          index;
    logic [63:0] fresh;
    reg_wr(R_BANK_ADDR, {21'h0, 3'd1, 8'd250});
    if (kind == 0)
      reg_wr(R_WDATA_LO, image[1][250][31:0]);
    open_request(kind, image[1][250][63:32]);
    span = last_transfer_cycles;
    for (int k = 0; k <= 2 * span + 1; k++) begin
      index = 8 + 5 * k;
      original = image[1][index];
      fresh = ~original ^ {32'(random32(3)) & 32'h00FF_00FF, 32'(k)};
      reg_wr(R_BANK_ADDR, {21'h0, 3'd1, 8'(index)});
      if (kind == 0)
        reg_wr(R_WDATA_LO, fresh[31:0]);
      fork
        open_request(kind, kind == 0 ? fresh[63:32] : 32'h0000_7AA5);
        begin
          wait (reg_req === 1'b1);
          #(DRIVE_SKEW + 10.0 * k);
          core_reset_pulse(RESET_LENGTH);
        end
      join
      wait_core_live();
      reg_wr(R_BANK_ADDR, {21'h0, 3'd2, 8'(index)});
      reg_peek(R_BANK_ADDR);
      reg_peek(R_SOLVER);
      reg_peek(R_CTRL);
      read_back(1, index - 1, 3);
      read_back(0, 0, 1);
      if (kind == 0)
        restore_word(1, index, original);
    end
  endtask

  task automatic run_core_reset();
    start_case("nominal", 1'b0);
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);
    for (int s = 0; s < reset_scenarios; s++)
      core_reset_mid_frame(s);

    // core reset in every cfg half cycle of a transfer
    reg_wr(R_CTRL, 32'h0);
    for (int kind = 0; kind < 3; kind++)
      core_reset_sweep(kind);

    // requests raised inside a long core reset
    reg_wr(R_BANK_ADDR, 32'h0000_0000);
    reg_wr(R_WDATA_LO, 32'h0F0F_0F0F);
    @(negedge core_clk);
    fork
      core_reset_pulse(600.0);
      begin
        #(30.0);
        reg_wr(R_WDATA_HI, 32'hF0F0_F0F0);
        reg_wr(R_CTRL, 32'h1);
        reg_peek(R_STATUS);
      end
    join
    wait_core_live();
    reg_peek(R_CTRL);
    read_back(0, 0, 2);

    // contents after all resets
    read_back(0, 0, 256);
    read_back(1, 0, 256);
    read_back(6, 0, 176);
    $display("CHECK core_reset: %0d core resets, %0d bank words read back", core_resets, words_checked);
    reg_wr(R_SOLVER, case_config[0][31:0]);
    reg_wr(R_CTRL, 32'h1);
    case_track_next = 0;
    push_case_frame(0);
    push_case_frame(1);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(3 + reset_scenarios, "core_reset");
  endtask

  task automatic cfg_reset_sweep(input int kind);
    int          span;
    int          index;
    logic [63:0] fresh;
    logic [31:0] data;
    reg_wr(R_BANK_ADDR, {21'h0, 3'd2, 8'd250});
    if (kind == 0)
      reg_wr(R_WDATA_LO, image[2][250][31:0]);
    else
      reg_rd(R_RDATA_LO, data);
    open_request(kind == 0 ? 0 : 3, image[2][250][63:32]);
    span = last_transfer_cycles;
    for (int k = 0; k <= 2 * span + 1; k++) begin
      index = 8 + 5 * k;
      fresh = ~image[2][index] ^ {32'(random32(3)) & 32'h00FF_00FF, 32'(k)};
      reg_wr(R_BANK_ADDR, {21'h0, 3'd2, 8'(index)});
      if (kind == 0)
        reg_wr(R_WDATA_LO, fresh[31:0]);
      else
        reg_rd(R_RDATA_LO, data);
      fork
        open_request(kind == 0 ? 0 : 3, fresh[63:32]);
        begin
          wait (reg_req === 1'b1);
          #(DRIVE_SKEW + 10.0 * k);
          cfg_reset_pulse(RESET_LENGTH);
        end
      join
      wait_cfg_live();
      reg_peek(R_BANK_ADDR);
      reg_peek(R_BANK_ADDR);
      read_back(2, index, 2);
    end
  endtask

  task automatic run_cfg_reset();
    start_case("nominal", 1'b0);

    // cfg resets while the core works on a frame
    push_case_frame(0);
    wait_state(F_TAKE, 20, 2 * CONTROL_CYCLES);
    fork
      reg_peek(R_STATUS);
      begin
        wait (reg_req === 1'b1);
        #(DRIVE_SKEW + 40.0);
        cfg_reset_pulse(RESET_LENGTH);
      end
    join
    wait_cfg_live();
    reg_peek(R_SOLVER);
    wait_busy_cycles(500, 2 * CONTROL_CYCLES);
    cfg_reset_pulse(RESET_LENGTH);
    wait_cfg_live();
    reg_peek(R_CTRL);
    wait_estimate_start(2 * CONTROL_CYCLES);
    fork
      reg_peek(R_LATENCY);
      begin
        wait (reg_req === 1'b1);
        #(DRIVE_SKEW + 50.0);
        cfg_reset_pulse(RESET_LENGTH);
      end
    join
    wait_done(2 * CONTROL_CYCLES);
    check_quiet_registers();

    // cfg reset in every cfg half cycle of a transfer, with discarded frames arriving
    reg_wr(R_CTRL, 32'h0);
    stream_random = 1'b1;
    stream_next = core_ticks;
    stream_on = 1'b1;
    cfg_reset_sweep(0);
    cfg_reset_sweep(1);
    stream_on = 1'b0;
    wait_done(2 * CONTROL_CYCLES);
    read_back(2, 0, 256);
    reg_peek(R_STATUS);
    $display("CHECK cfg_reset: %0d transfers, %0d bank words read back", transfers, words_checked);

    reg_wr(R_CTRL, 32'h1);
    push_case_frame(1);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(2, "cfg_reset");
    check_quiet_registers();
  endtask

  task automatic after_both_resets();
    wait_core_live();
    wait_cfg_live();
    reg_peek(R_BANK_ADDR);
    wait_done(4 * CONTROL_CYCLES);
    check_quiet_registers();
    reg_wr(R_SOLVER, case_config[0][31:0]);
    reg_wr(R_CTRL, 32'h1);
    case_track_next = 0;
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);
    case_track_next = -1;
  endtask

  task automatic run_both_resets();
    logic [63:0] original;
    logic [63:0] fresh;
    start_case("nominal", 1'b0);
    push_case_frame(0);
    wait_done(4 * CONTROL_CYCLES);

    // together, mid-estimate, with a STATUS read open
    push_case_frame(1);
    wait_estimate_word(10, 2 * CONTROL_CYCLES);
    fork
      reg_peek(R_STATUS);
      begin
        wait (reg_req === 1'b1);
        #(DRIVE_SKEW + 20.0);
        meas_queue.delete();
        push_case_frame(3);
        both_reset_pulse(0.0, 0.0);
      end
    join
    after_both_resets();

    // core first, cfg overlapping, mid-solve, with a SOLVER_CTRL write open
    push_case_frame(2);
    wait_busy_cycles(600, 2 * CONTROL_CYCLES);
    fork
      reg_wr(R_SOLVER, 32'h0000_5A5A);
      begin
        wait (reg_req === 1'b1);
        #(DRIVE_SKEW + 10.0);
        both_reset_pulse(0.0, 40.0);
      end
    join
    after_both_resets();

    // cfg first, core overlapping, in a bank commit
    reg_wr(R_CTRL, 32'h0);
    reg_wr(R_BANK_ADDR, {21'h0, 3'd4, 8'd77});
    original = image[4][77];
    fresh = ~original;
    reg_wr(R_WDATA_LO, fresh[31:0]);
    fork
      reg_wr(R_WDATA_HI, fresh[63:32]);
      begin
        wait (reg_req === 1'b1);
        #(DRIVE_SKEW + 30.0);
        both_reset_pulse(40.0, 0.0);
      end
    join
    wait_core_live();
    wait_cfg_live();
    read_back(4, 76, 3);
    restore_word(4, 77, original);
    after_both_resets();

    // together, mid-intake, nothing open on the port
    push_case_frame(4);
    wait_state(F_TAKE, 40, 2 * CONTROL_CYCLES);
    meas_queue.delete();
    push_case_frame(5);
    both_reset_pulse(0.0, 0.0);
    after_both_resets();
    push_case_frame(6);
    wait_done(4 * CONTROL_CYCLES);
    expect_estimates(6, "both_resets");
    check_quiet_registers();
  endtask

  // WATCHDOG
  initial begin : stopper
    wait (stop_request);
    finish_run();
  end

  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // MAIN
  string case_names [0:4] = '{"nominal", "extremes", "active_set", "settings", "carry"};

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int s = 0; s < 4; s++)
      random_state[s] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 4 + s + 1);
    for (int b = 0; b < banks; b++)
      for (int w = 0; w < 256; w++) begin
        image[b][w] = 64'h0;
        known[b][w] = 1'b0;
      end
    for (int i = 0; i < 3; i++) begin
      request_count0[i] = 0;
      request_count1[i] = 0;
    end
    model_registers_reset();
    case (test_name)
      "workload":     watchdog_ns = 1.5e6;
      "extremes":     watchdog_ns = 1.5e6;
      "reload":       watchdog_ns = 3.0e6;
      "backpressure": watchdog_ns = 2.0e6;
      "framing":      watchdog_ns = 2.0e6;
      "core_reset":   watchdog_ns = 2.5e6;
      "cfg_reset":    watchdog_ns = 2.0e6;
      "both_resets":  watchdog_ns = 1.5e6;
      "settings":     watchdog_ns = 1.5e6;
      default: ;
    endcase

    // the reference alone against every case
    if (test_name == "reference") begin
      foreach (case_names[n]) begin
        load_case(case_names[n]);
        check_reference();
      end
      finish_run();
    end

    // POWER-UP
    // Both clocks run with the resets high first, so that the synchronizers from a random
    // start leave reset once and the first assertion gives every asynchronous clear an edge.
    #(100.0);
    bench_live = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(150.0);
    away_from_core_edge();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    cfg_rst_n = 1'b1;
    wait_core_live();
    wait_cfg_live();
    reg_peek(R_CTRL);
    reg_peek(R_SOLVER);
    reg_peek(R_STATUS);
    reg_peek(R_LATENCY);
    reg_peek(R_BANK_ADDR);
    reg_peek(R_WDATA_LO);
    reg_peek(R_WDATA_HI);
    reg_peek(R_RDATA_HI);
    reg_peek(R_BANK_ADDR);

    case (test_name)
      "workload":     run_workload();
      "extremes":     run_extremes();
      "reload":       run_reload();
      "backpressure": run_backpressure();
      "framing":      run_framing();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_resets":  run_both_resets();
      "settings":     run_settings();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase
    wait_cycles(20);
    $display("CHECK run %s: %0d estimates, %0d register transfers, %0d core cycles, %0.1f us",
             test_name, estimates_done, transfers, core_ticks, $realtime / 1000.0);
    $display("CHECK run %s: %0d frames open to two settings (%0d took the new one), %0d early requests after a core release refused, %0d executed",
             test_name, open_setting_frames, open_setting_new, early_refused, early_done);
    $display("CHECK run %s: %0d requests open across a core reset, %0d across a cfg reset", test_name, cut_by_core, cut_by_cfg);
    finish_run();
  end

endmodule
