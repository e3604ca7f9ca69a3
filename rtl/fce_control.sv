// Frame sequencer with the core reset copies, the right-hand side passes and the latency count.
module fce_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        sram_off_n,
  output logic        ctl_rst_n,

  // FRAME
  input  logic        intake_busy,
  input  logic        frame_complete,
  input  logic        solve_done,
  input  logic        estimate_done,
  output logic [2:0]  phase,
  output logic        frame_done,
  output logic        latency_valid,
  output logic [11:0] latency,

  // RIGHT-HAND SIDE PASSES
  input  logic        first_pass_read,
  input  logic [5:0]  first_pass_sample,
  input  logic        first_pass_last,
  output logic        response_read,
  output logic [7:0]  response_word,
  output logic        sample_rotate,
  output logic        drain,
  output logic        solve_start,

  // LANES
  input  logic        solve_pipeline_enable,
  input  logic        solve_accumulate_enable,
  input  logic        solve_clear,
  output logic        sample_mode,
  output logic        pipeline_enable,
  output logic        accumulate_enable,
  output logic        clear
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] INTAKE = 3'd1;
  localparam logic [2:0] RHS = 3'd2;
  localparam logic [2:0] SOLVE = 3'd3;
  localparam logic [2:0] OUTPUT = 3'd4;

  // CORE RESET COPIES
  // The bank enables go low from the second edge after the reset falls, and everything that
  // feeds the bank pins is cleared from the third, after the enables are off. Neither copy
  // has a reset of its own, and both follow the reset port directly in test mode.
  logic sram_off_q;
  logic ctl_rst_q;

  always_ff @(posedge clk) begin
    sram_off_q <= rst_n;
    ctl_rst_q <= sram_off_n;
  end

  assign sram_off_n = scan_mode ? rst_n : sram_off_q;
  assign ctl_rst_n = scan_mode ? rst_n : ctl_rst_q;

  // PHASE
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE, INTAKE: begin
          if (frame_complete) begin
            phase <= RHS;
          end else if (intake_busy) begin
            phase <= INTAKE;
          end else begin
            phase <= IDLE;
          end
        end
        RHS: begin
          if (solve_start) begin
            phase <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            phase <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (estimate_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // PASSES 1 TO 3
  // Pass 0 is requested by the intake as the samples arrive. The later passes read the sample
  // buffer, and each starts so that its first product meets the accumulators just after the
  // last drain shift of the pass before.
  logic       issuing;
  logic [1:0] issue_pass;
  logic [5:0] issue_sample;
  logic       draining;
  logic [3:0] drain_count;
  logic [1:0] drain_pass;
  logic       drain_end;
  logic       next_pass;
  logic       request_first;
  logic       request_last;
  logic [5:1] step_valid;
  logic [4:1] step_first;
  logic [5:1] step_last;
  logic [2:1] step_rotate;

  assign drain_end = draining & (drain_count == 4'd11);
  assign next_pass = draining & (drain_count == 4'd6);

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      issuing <= 1'b0;
      issue_pass <= '0;
      issue_sample <= '0;
      draining <= 1'b0;
      drain_count <= '0;
      drain_pass <= '0;
      solve_start <= 1'b0;
    end else begin
      solve_start <= next_pass & (drain_pass == 2'd3);

      if (next_pass && drain_pass != 2'd3) begin
        issuing <= 1'b1;
        issue_pass <= drain_pass + 2'd1;
        issue_sample <= '0;
      end else if (issuing) begin
        issue_sample <= issue_sample + 6'd1;
        if (issue_sample == 6'd63) begin
          issuing <= 1'b0;
        end
      end

      // A drain starts at the edge that takes the last product of its pass
      if (step_valid[5] && step_last[5]) begin
        draining <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_end) begin
          draining <= 1'b0;
        end
      end

      if (frame_complete) begin
        drain_pass <= '0;
      end else if (drain_end) begin
        drain_pass <= drain_pass + 2'd1;
      end
    end
  end

  assign response_read = first_pass_read | issuing;
  assign response_word = issuing ? {issue_pass, issue_sample} : {2'b00, first_pass_sample};
  assign request_first = issuing ? (issue_sample == 6'd0) : (first_pass_sample == 6'd0);
  assign request_last = issuing ? (issue_sample == 6'd63) : first_pass_last;

  // LANE PIPELINE
  // Stage k holds the response request of k cycles before: the sample buffer turns at stage 2,
  // the operands load after stage 3, the products after stage 4 and the accumulators after stage 5.
  // The accumulators start afresh after stage 4 of the first sample of a pass, which also ends
  // the last drain shift or any product of an aborted frame.
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      step_valid <= '0;
      step_last <= '0;
      step_rotate <= '0;
    end else begin
      step_valid <= {step_valid[4:1], response_read};
      step_last <= {step_last[4:1], response_read & request_last};
      step_rotate <= {step_rotate[1], issuing};
    end
  end

  always_ff @(posedge clk) begin
    step_first <= {step_first[3:1], request_first};
  end

  assign sample_rotate = step_valid[2] & step_rotate[2];
  assign drain = draining;

  // Lane enables of the passes and of the solver, which never overlap
  assign clear = (step_valid[4] & step_first[4]) | solve_clear;
  assign pipeline_enable = step_valid[3] | step_valid[4] | solve_pipeline_enable;
  assign accumulate_enable = step_valid[5] | draining | clear | solve_accumulate_enable;

  // Set again only when the estimate ends, since the last chunk of the solve loads two cycles
  // after solve_done
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      sample_mode <= 1'b1;
    end else if (solve_start) begin
      sample_mode <= 1'b0;
    end else if (estimate_done) begin
      sample_mode <= 1'b1;
    end
  end

  // LATENCY
  // frame_complete is one cycle behind the edge that takes the 64th sample, so the count starts
  // at 2 and shows the cycles between the two edges when est_last moves.
  logic        timing;
  logic [11:0] elapsed;

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      timing <= 1'b0;
      elapsed <= '0;
      frame_done <= 1'b0;
      latency_valid <= 1'b0;
      latency <= '0;
    end else begin
      frame_done <= estimate_done;
      latency_valid <= estimate_done;
      if (estimate_done) begin
        latency <= elapsed;
      end

      if (frame_complete) begin
        timing <= 1'b1;
        elapsed <= 12'd2;
      end else if (estimate_done) begin
        timing <= 1'b0;
      end else if (timing && elapsed != 12'hfff) begin
        elapsed <= elapsed + 12'd1;
      end
    end
  end

endmodule
