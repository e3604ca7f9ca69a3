// Measurement intake with framing, offset subtraction and the sample buffer.
module fce_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        scan_en,

  // MEASUREMENT STREAM
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic        meas_last,
  input  logic [15:0] meas_data,

  // FRAME
  input  logic        frame_enable,
  input  logic        estimate_done,
  output logic        frame_start,
  output logic        framing_error,
  output logic        frame_discarded,
  output logic        frame_complete,
  output logic        intake_busy,

  // OFFSETS
  output logic        offset_read,
  output logic [4:0]  offset_word,
  input  logic [31:0] parameter_data,

  // PASS 0
  output logic        first_pass_read,
  output logic [5:0]  first_pass_sample,
  output logic        first_pass_last,

  // SAMPLE BUFFER
  input  logic        sample_rotate,
  output logic [15:0] sample_broadcast
);

  // FRAMING
  logic       take;
  logic       in_frame;
  logic [5:0] count;       // words of the frame taken so far
  logic       dropping;    // after a missing last, up to the next meas_last
  logic       holding;     // a good frame waits for its estimate
  logic       holding_next;
  logic       word_64;
  logic       early_last;
  logic       missing_last;
  logic       complete;
  logic       good;

  assign take = meas_valid & meas_ready;
  assign in_frame = take & ~dropping;
  assign word_64 = in_frame & (count == 6'd63);
  assign early_last = in_frame & meas_last & (count != 6'd63);
  assign missing_last = word_64 & ~meas_last;
  assign complete = word_64 & meas_last;
  assign good = complete & frame_enable;

  // The register block copies CTRL and SOLVER_CTRL at the edge that takes this word
  assign frame_start = in_frame & (count == 6'd0);

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      count <= '0;
      dropping <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (take) begin
        if (dropping) begin
          dropping <= ~meas_last;
        end else if (meas_last || count == 6'd63) begin
          count <= '0;
          dropping <= ~meas_last;
        end else begin
          count <= count + 6'd1;
        end
      end
      holding <= holding_next;
    end
  end

  assign holding_next = good | (holding & ~estimate_done);

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      framing_error <= 1'b0;
      frame_discarded <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      framing_error <= early_last | missing_last;
      frame_discarded <= complete & ~frame_enable;
      frame_complete <= good;
    end
  end

  // Low from the cycle after a good frame's last word until the cycle after est_last moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_ready <= 1'b0;
    end else begin
      meas_ready <= ctl_rst_n & ~holding_next;
    end
  end

  // SAMPLE PIPELINE
  // The enable copy of a frame is known only after its first word is taken, and no bank may
  // be read for a frame that started disabled, so the offset read waits a cycle and the sample
  // waits for it. Stage k holds a word taken k edges before.
  logic [4:0]       stage_valid;
  logic [4:0][15:0] stage_sample;
  logic [3:0][5:0]  stage_index;
  logic [3:0]       stage_last;
  logic             stage_odd;

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], stage_valid[0] & frame_enable, in_frame};
    end
  end

  always_ff @(posedge clk) begin
    stage_sample <= {stage_sample[3:0], meas_data};
    stage_index <= {stage_index[2:0], count};
    stage_last <= {stage_last[2:0], complete};
    stage_odd <= stage_index[3][0];
  end

  assign offset_read = stage_valid[1] & ~stage_index[1][0];
  assign offset_word = stage_index[1][5:1];

  assign first_pass_read = stage_valid[3];
  assign first_pass_sample = stage_index[3];
  assign first_pass_last = stage_last[3];

  // An aborted frame keeps the block busy until its last bank read has been issued
  assign intake_busy = ((count != 6'd0) & frame_enable) | (stage_valid[0] & frame_enable) | (|stage_valid[3:1]);

  // OFFSET SUBTRACTION
  logic [15:0] offset;
  logic [16:0] difference;
  logic [15:0] corrected;
  logic        corrected_valid;

  assign offset = stage_odd ? parameter_data[31:16] : parameter_data[15:0];
  assign difference = {stage_sample[4][15], stage_sample[4]} - {offset[15], offset};

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (difference[16] != difference[15]) begin
      corrected <= {difference[16], {15{~difference[16]}}};
    end else begin
      corrected <= difference[15:0];
    end
  end

  // SAMPLE BUFFER
  // A shift register: pass 0 shifts each corrected sample in, and passes 1 to 3 rotate it, so
  // the oldest sample is always at the far end and no read multiplexer is needed.
  logic             buffer_clk;
  logic             buffer_shift;
  logic [15:0]      buffer_in;
  logic [63:0][15:0] buffer;

  assign buffer_shift = corrected_valid | sample_rotate;
  assign buffer_in = sample_rotate ? buffer[63] : corrected;

  fce_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= {buffer[62:0], buffer_in};
    sample_broadcast <= buffer_in;
  end

endmodule
