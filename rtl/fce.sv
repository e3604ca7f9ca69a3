// Filament current estimator: intake, right-hand side, Gauss-Seidel solver, moments and register port.
module fce #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // MEASUREMENT STREAM
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic        meas_last,
  input  logic [15:0] meas_data,

  // ESTIMATE STREAM
  output logic        est_valid,
  input  logic        est_ready,
  output logic        est_last,
  output logic [31:0] est_data,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  output logic        reg_err,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The bank layout and the four-cycle update period are those of 12 lanes.
  // Another lane count needs a new bank layout and update sequence.
  if (LANES != 12) begin : g_lanes_check
    $error("fce supports LANES = 12 only");
  end

  localparam int SLICES = LANES / 4;

  // Stitched after placement
  assign scan_out = '0;

  // RESETS
  logic rst_n;
  logic sram_off_n;
  logic ctl_rst_n;
  logic cfg_reset_n;

  fce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  fce_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // REGISTER PORT
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        resp_err;
  logic [31:0] resp_rdata;
  logic        core_up;

  fce_port_cfg u_port_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_reset_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .resp_err   (resp_err),
    .resp_rdata (resp_rdata),
    .core_up    (core_up)
  );

  logic        frame_start;
  logic        frame_enable;
  logic [15:0] frame_solver_ctrl;
  logic [2:0]  phase;
  logic        frame_done;
  logic        framing_error;
  logic        frame_discarded;
  logic        latency_valid;
  logic [11:0] latency;
  logic        bank_request;
  logic        bank_write;
  logic [2:0]  bank_select;
  logic [7:0]  bank_word;
  logic [63:0] bank_write_data;
  logic        bank_read_valid;
  logic [63:0] bank_read_data;

  fce_regs u_regs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_level         (ack_level),
    .resp_err          (resp_err),
    .resp_rdata        (resp_rdata),
    .core_up           (core_up),
    .frame_start       (frame_start),
    .frame_enable      (frame_enable),
    .frame_solver_ctrl (frame_solver_ctrl),
    .phase             (phase),
    .frame_done        (frame_done),
    .framing_error     (framing_error),
    .frame_discarded   (frame_discarded),
    .latency_valid     (latency_valid),
    .latency           (latency),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_select       (bank_select),
    .bank_word         (bank_word),
    .bank_write_data   (bank_write_data),
    .bank_read_valid   (bank_read_valid),
    .bank_read_data    (bank_read_data)
  );

  // INTAKE
  logic        estimate_done;
  logic        frame_complete;
  logic        intake_busy;
  logic        offset_read;
  logic [4:0]  offset_word;
  logic [31:0] parameter_data;
  logic        first_pass_read;
  logic [5:0]  first_pass_sample;
  logic        first_pass_last;
  logic        sample_rotate;
  logic [15:0] sample_broadcast;

  fce_intake u_intake (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .scan_en           (scan_en),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .meas_last         (meas_last),
    .meas_data         (meas_data),
    .frame_enable      (frame_enable),
    .estimate_done     (estimate_done),
    .frame_start       (frame_start),
    .framing_error     (framing_error),
    .frame_discarded   (frame_discarded),
    .frame_complete    (frame_complete),
    .intake_busy       (intake_busy),
    .offset_read       (offset_read),
    .offset_word       (offset_word),
    .parameter_data    (parameter_data),
    .first_pass_read   (first_pass_read),
    .first_pass_sample (first_pass_sample),
    .first_pass_last   (first_pass_last),
    .sample_rotate     (sample_rotate),
    .sample_broadcast  (sample_broadcast)
  );

  // SEQUENCER
  logic        solve_done;
  logic        response_read;
  logic [7:0]  response_word;
  logic        drain;
  logic        solve_start;
  logic        solve_pipeline_enable;
  logic        solve_accumulate_enable;
  logic        solve_clear;
  logic        sample_mode;
  logic        pipeline_enable;
  logic        accumulate_enable;
  logic        clear;

  fce_control u_control (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .scan_mode               (scan_mode),
    .sram_off_n              (sram_off_n),
    .ctl_rst_n               (ctl_rst_n),
    .intake_busy             (intake_busy),
    .frame_complete          (frame_complete),
    .solve_done              (solve_done),
    .estimate_done           (estimate_done),
    .phase                   (phase),
    .frame_done              (frame_done),
    .latency_valid           (latency_valid),
    .latency                 (latency),
    .first_pass_read         (first_pass_read),
    .first_pass_sample       (first_pass_sample),
    .first_pass_last         (first_pass_last),
    .response_read           (response_read),
    .response_word           (response_word),
    .sample_rotate           (sample_rotate),
    .drain                   (drain),
    .solve_start             (solve_start),
    .solve_pipeline_enable   (solve_pipeline_enable),
    .solve_accumulate_enable (solve_accumulate_enable),
    .solve_clear             (solve_clear),
    .sample_mode             (sample_mode),
    .pipeline_enable         (pipeline_enable),
    .accumulate_enable       (accumulate_enable),
    .clear                   (clear)
  );

  // BANKS
  logic                   normal_read;
  logic [7:0]             normal_word;
  logic [LANES-1:0][15:0] coefficient;
  logic                   rhs_read;
  logic                   rhs_write;
  logic [5:0]             rhs_filament;
  logic [31:0]            rhs_value;
  logic                   coordinate_read;
  logic [6:0]             coordinate_word;

  fce_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk             (core_clk),
    .ctl_rst_n       (ctl_rst_n),
    .sram_off_n      (sram_off_n),
    .scan_en         (scan_en),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_word       (bank_word),
    .bank_write_data (bank_write_data),
    .bank_read_valid (bank_read_valid),
    .bank_read_data  (bank_read_data),
    .response_read   (response_read),
    .response_word   (response_word),
    .normal_read     (normal_read),
    .normal_word     (normal_word),
    .sample_mode     (sample_mode),
    .coefficient     (coefficient),
    .offset_read     (offset_read),
    .offset_word     (offset_word),
    .rhs_read        (rhs_read),
    .rhs_write       (rhs_write),
    .rhs_filament    (rhs_filament),
    .rhs_value       (rhs_value),
    .coordinate_read (coordinate_read),
    .coordinate_word (coordinate_word),
    .parameter_data  (parameter_data)
  );

  // LANES
  // The accumulators form a chain towards lane 0 for the drain. Nothing enters behind lane 11,
  // since every pass starts its accumulators afresh.
  logic [1:0]              chunk;
  logic [LANES-1:0]        bypass;
  logic [14:0]             solver_current;
  logic [LANES-1:0]        write_lane;
  logic [3:0]              write_entry;
  logic [1:0]              read_entry;
  logic [LANES:0][39:0]    chain_sum;
  logic [LANES:0][39:0]    chain_carry;
  logic [LANES-1:0][39:0]  total_sum;
  logic [LANES-1:0][39:0]  total_carry;
  logic [LANES-1:0][14:0]  lane_current;

  assign chain_sum[LANES] = '0;
  assign chain_carry[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fce_lane u_lane (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pipeline_enable   (pipeline_enable),
      .sample_mode       (sample_mode),
      .coefficient       (coefficient[l]),
      .sample            (sample_broadcast),
      .chunk             (chunk),
      .bypass            (bypass[l]),
      .solver_current    (solver_current),
      .accumulate_enable (accumulate_enable),
      .clear             (clear),
      .drain             (drain),
      .drain_sum         (chain_sum[l+1]),
      .drain_carry       (chain_carry[l+1]),
      .accumulator_sum   (chain_sum[l]),
      .accumulator_carry (chain_carry[l]),
      .total_sum         (total_sum[l]),
      .total_carry       (total_carry[l]),
      .write_lane        (write_lane[l]),
      .write_entry       (write_entry),
      .read_entry        (read_entry),
      .current_read      (lane_current[l])
    );
  end

  // SLICES
  logic [SLICES-1:0][39:0] slice_sum;
  logic [SLICES-1:0][39:0] slice_carry;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    fce_slice_sum u_slice (
      .clk         (core_clk),
      .lane_sum    (total_sum[4*k+3:4*k]),
      .lane_carry  (total_carry[4*k+3:4*k]),
      .slice_sum   (slice_sum[k]),
      .slice_carry (slice_carry[k])
    );
  end

  // SOLVER
  logic        output_read;
  logic [3:0]  output_lane;
  logic [1:0]  output_entry;
  logic [14:0] current_read;

  fce_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk               (core_clk),
    .ctl_rst_n         (ctl_rst_n),
    .frame_complete    (frame_complete),
    .update_shift      (frame_solver_ctrl[3:0]),
    .frame_rhs_shift   (frame_solver_ctrl[7:4]),
    .solve_start       (solve_start),
    .solve_done        (solve_done),
    .normal_read       (normal_read),
    .normal_word       (normal_word),
    .pipeline_enable   (solve_pipeline_enable),
    .accumulate_enable (solve_accumulate_enable),
    .clear             (solve_clear),
    .chunk             (chunk),
    .bypass            (bypass),
    .write_lane        (write_lane),
    .write_entry       (write_entry),
    .read_entry        (read_entry),
    .solver_current    (solver_current),
    .slice_sum         (slice_sum),
    .slice_carry       (slice_carry),
    .lane_current      (lane_current),
    .drain             (drain),
    .drain_sum         (chain_sum[0]),
    .drain_carry       (chain_carry[0]),
    .rhs_read          (rhs_read),
    .rhs_write         (rhs_write),
    .rhs_filament      (rhs_filament),
    .rhs_value         (rhs_value),
    .parameter_data    (parameter_data),
    .output_read       (output_read),
    .output_lane       (output_lane),
    .output_entry      (output_entry),
    .current_read      (current_read)
  );

  // MOMENTS AND OUTPUT
  logic        word_taken;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  fce_moments u_moments (
    .clk               (core_clk),
    .ctl_rst_n         (ctl_rst_n),
    .start             (solve_done),
    .moment_shift      (frame_solver_ctrl[15:12]),
    .coordinate_read   (coordinate_read),
    .coordinate_word   (coordinate_word),
    .parameter_data    (parameter_data),
    .output_read       (output_read),
    .output_lane       (output_lane),
    .output_entry      (output_entry),
    .current_read      (current_read),
    .word_taken        (word_taken),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_last         (word_last)
  );

  fce_output u_output (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_taken    (word_taken),
    .estimate_done (estimate_done),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_last      (est_last),
    .est_data      (est_data)
  );

endmodule
