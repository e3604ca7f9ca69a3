// Gauss-Seidel update sequencing, final reduction, shift and clamp, and the right-hand side drain.
module fce_solver #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   ctl_rst_n,

  // SETTINGS
  input  logic                   frame_complete,
  input  logic [3:0]             update_shift,
  input  logic [3:0]             frame_rhs_shift,

  // SEQUENCE
  input  logic                   solve_start,
  output logic                   solve_done,

  // NORMAL BANKS
  output logic                   normal_read,
  output logic [7:0]             normal_word,

  // LANE CONTROL
  output logic                   pipeline_enable,
  output logic                   accumulate_enable,
  output logic                   clear,
  output logic [1:0]             chunk,
  output logic [LANES-1:0]       bypass,
  output logic [LANES-1:0]       write_lane,
  output logic [3:0]             write_entry,
  output logic [1:0]             read_entry,
  output logic [14:0]            solver_current,

  // LANE DATA
  input  logic [2:0][39:0]       slice_sum,
  input  logic [2:0][39:0]       slice_carry,
  input  logic [LANES-1:0][14:0] lane_current,

  // RIGHT-HAND SIDE
  input  logic                   drain,
  input  logic [39:0]            drain_sum,
  input  logic [39:0]            drain_carry,
  output logic                   rhs_read,
  output logic                   rhs_write,
  output logic [5:0]             rhs_filament,
  output logic [31:0]            rhs_value,
  input  logic [31:0]            parameter_data,

  // CURRENT READ-OUT
  input  logic                   output_read,
  input  logic [3:0]             output_lane,
  input  logic [1:0]             output_entry,
  output logic [14:0]            current_read
);

  import fce_arith::*;

  localparam int FILAMENTS = 48;
  localparam int SWEEPS = 6;

  // A lane starts at minus four BIAS, and a right-hand side pass adds 64 products that are
  // each raised by BIAS, so the drain takes the other 60 off
  localparam logic [39:0] DRAIN_OFFSET = 40'(-60 * BIAS);

  // UPDATE SEQUENCE
  // An update reads its four chunks on four cycles, and the chunk that holds x(i-1) goes
  // last so that it can take the new value over the bypass.
  logic       issuing;
  logic [1:0] slot;
  logic [5:0] filament;
  logic [3:0] filament_lane;
  logic [1:0] filament_entry;
  logic [2:0] sweep;
  logic       first_update;
  logic       last_update;
  logic [3:0] previous_lane;
  logic [1:0] previous_entry;
  logic [1:0] issue_chunk;

  assign previous_lane = (filament_lane == 4'd0) ? 4'(LANES - 1) : filament_lane - 4'd1;
  assign previous_entry = (filament_lane == 4'd0) ? filament_entry - 2'd1 : filament_entry;
  assign issue_chunk = previous_entry + 2'd1 + slot;
  assign last_update = (sweep == 3'(SWEEPS - 1)) & (filament == 6'(FILAMENTS - 1));

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      issuing <= 1'b0;
      slot <= '0;
      filament <= '0;
      filament_lane <= '0;
      filament_entry <= '0;
      sweep <= '0;
      first_update <= 1'b0;
    end else if (solve_start) begin
      issuing <= 1'b1;
      slot <= '0;
      filament <= '0;
      filament_lane <= '0;
      filament_entry <= '0;
      sweep <= '0;
      first_update <= 1'b1;
    end else if (issuing) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        first_update <= 1'b0;
        if (last_update) begin
          issuing <= 1'b0;
        end
        if (filament == 6'(FILAMENTS - 1)) begin
          filament <= '0;
          sweep <= sweep + 3'd1;
        end else begin
          filament <= filament + 6'd1;
        end
        if (filament_lane == 4'(LANES - 1)) begin
          filament_lane <= '0;
          filament_entry <= filament_entry + 2'd1;
        end else begin
          filament_lane <= filament_lane + 4'd1;
        end
      end
    end
  end

  assign normal_read = issuing;
  assign normal_word = {filament, issue_chunk};

  // CONTROL PIPELINE
  // Stage k holds the request of k cycles before. The normal word reaches the lane operand
  // registers at stage 4, the products at stage 5 and the accumulators at stage 6, the slices
  // take the last chunk at stage 6, S3 ends at stage 7 and the result is written at stage 8.
  // The accumulators are cleared at stage 5 of the first chunk, while the slices take the last
  // chunk of the update before.
  logic [5:1]      step_valid;
  logic [4:1]      step_first;
  logic [6:1]      step_last;
  logic [2:1]      step_done;
  logic [2:1]      step_bypass;
  logic [2:1][3:0] step_bypass_lane;
  logic [2:1][1:0] step_chunk;
  logic [2:1][5:0] step_filament;
  logic [6:1][3:0] step_lane;
  logic [6:1][1:0] step_entry;

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      step_valid <= '0;
      step_last <= '0;
      step_done <= '0;
      step_bypass <= '0;
    end else begin
      step_valid <= {step_valid[4:1], issuing};
      step_last <= {step_last[5:1], issuing & (slot == 2'd3)};
      step_done <= {step_done[1], issuing & (slot == 2'd3) & last_update};
      // The first update of a frame reads x(47) from its lane, because S4 holds no update yet
      step_bypass <= {step_bypass[1], issuing & (slot == 2'd3) & ~first_update};
    end
  end

  always_ff @(posedge clk) begin
    step_first <= {step_first[3:1], slot == 2'd0};
    step_bypass_lane <= {step_bypass_lane[1], previous_lane};
    step_chunk <= {step_chunk[1], issue_chunk};
    step_filament <= {step_filament[1], filament};
    step_lane <= {step_lane[5:1], filament_lane};
    step_entry <= {step_entry[5:1], filament_entry};
  end

  // Operand select, one cycle ahead of the operand registers
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      bypass <= '0;
    end else begin
      bypass <= step_bypass[2] ? (LANES'(1) << step_bypass_lane[2]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= step_chunk[2];
  end

  assign pipeline_enable = step_valid[3] | step_valid[4];
  assign accumulate_enable = step_valid[5];
  assign clear = step_valid[4] & step_first[4];

  // The output phase issues its first read at the edge where the last update's last chunk loads
  assign solve_done = step_done[2];

  // Current write, at the edge that ends S4. A bypass is selected only in the cycle in which
  // a write is pending, so it always takes an update of this frame.
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      write_lane <= '0;
    end else begin
      write_lane <= step_last[6] ? (LANES'(1) << step_lane[6]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= 4'd1 << step_entry[6];
  end

  // READ PORT
  // The old x(i) is read while the last chunk loads and enters S3 two cycles later, off the loop.
  // In the output phase the same port serves the current words and the moments.
  logic [3:0] read_lane;

  always_ff @(posedge clk) begin
    if (step_last[3]) begin
      read_lane <= step_lane[3];
      read_entry <= step_entry[3];
    end else if (output_read) begin
      read_lane <= output_lane;
      read_entry <= output_entry;
    end
  end

  logic [14:0] current_q;

  always_ff @(posedge clk) begin
    current_q <= lane_current[read_lane];
  end

  assign current_read = current_q;

  // RIGHT-HAND SIDE AND OLD-CURRENT TERMS
  logic [31:0] rhs_q;
  logic [39:0] old_term;
  logic [39:0] rhs_term;

  always_ff @(posedge clk) begin
    rhs_q <= parameter_data;
    old_term <= 40'(current_q) << update_shift;
  end

  assign rhs_term = {{8{rhs_q[31]}}, rhs_q};
  assign rhs_read = step_valid[2] & step_last[2];

  // S3: 8:2 REDUCTION AND ADD
  // The solver terms and slice 1 are local and enter first. Slice 2 waits for the second
  // level, which leaves time for one of the two long wires from the outer slices.
  logic [1:0][39:0] level1_sum;
  logic [1:0][39:0] level1_carry;
  logic [1:0][39:0] level2_sum;
  logic [1:0][39:0] level2_carry;
  logic [39:0]      level3_sum;
  logic [39:0]      level3_carry;
  logic [39:0]      level4_sum;
  logic [39:0]      level4_carry;
  logic [39:0]      acc_q;

  assign {level1_carry[0], level1_sum[0]} = compress(rhs_term, old_term, slice_sum[1]);
  assign {level1_carry[1], level1_sum[1]} = compress(slice_carry[1], slice_sum[0], slice_carry[0]);
  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], slice_sum[2], slice_carry[2]);
  assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry[1]);

  always_ff @(posedge clk) begin
    acc_q <= add(level4_sum, level4_carry);
  end

  // S4: SHIFT AND CLAMP
  // The overflow test masks the unshifted sum, so it runs beside the shifter instead of after it
  logic [14:0] proposed;
  logic [23:0] overflow_mask;
  logic        overflow;

  assign proposed = 15'(acc_q[38:0] >> update_shift);
  assign overflow_mask = 24'hffffff << update_shift;
  assign overflow = |(acc_q[38:15] & overflow_mask);
  assign solver_current = acc_q[39] ? 15'd0 : (overflow ? 15'h7fff : proposed);

  // RIGHT-HAND SIDE DRAIN
  // Each drain cycle resolves the accumulator that has reached lane 0, and the next cycle
  // writes it to the parameter bank. The shift is copied at the frame's last word, so no
  // asynchronously cleared register feeds the bank pins.
  logic [79:0] drain_partial;
  logic [39:0] drain_total;
  logic [39:0] drain_scaled;
  logic [3:0]  rhs_shift;
  logic        resolve_valid;
  logic [5:0]  drain_filament;
  logic [5:0]  resolve_filament;
  logic        saturated;

  always_ff @(posedge clk) begin
    drain_total <= add(drain_partial[39:0], drain_partial[79:40]);
    resolve_filament <= drain_filament;
  end

  assign drain_partial = compress(drain_sum, drain_carry, DRAIN_OFFSET);

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      rhs_shift <= frame_rhs_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      resolve_valid <= 1'b0;
      drain_filament <= '0;
    end else begin
      resolve_valid <= drain;
      if (frame_complete) begin
        drain_filament <= '0;
      end else if (drain) begin
        drain_filament <= drain_filament + 6'd1;
      end
    end
  end

  assign drain_scaled = $signed(drain_total) >>> rhs_shift;
  assign saturated = (drain_scaled[39:31] != {9{drain_scaled[39]}});
  assign rhs_value = saturated ? {drain_scaled[39], {31{~drain_scaled[39]}}} : drain_scaled[31:0];
  assign rhs_write = resolve_valid;
  assign rhs_filament = resolve_valid ? resolve_filament : step_filament[2];

endmodule
