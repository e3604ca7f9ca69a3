// Estimate stream with a four-word skid buffer in front of the port registers.
module fce_output (
  input  logic        clk,
  input  logic        rst_n,

  // WORDS
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_taken,
  output logic        estimate_done,

  // ESTIMATE STREAM
  output logic        est_valid,
  input  logic        est_ready,
  output logic        est_last,
  output logic [31:0] est_data
);

  // SKID BUFFER
  // The moments unit issues a word only when it holds a free place here, so a push never
  // finds the buffer full.
  logic [3:0][32:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       filled;
  logic             load;

  assign load = (filled != 3'd0) & (~est_valid | est_ready);
  assign word_taken = load;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_pointer] <= {word_last, word_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      filled <= filled + {2'd0, word_valid} - {2'd0, load};
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
      est_data <= '0;
    end else if (load) begin
      est_valid <= 1'b1;
      {est_last, est_data} <= entry[read_pointer];
    end else if (est_ready) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
    end
  end

  assign estimate_done = est_valid & est_ready & est_last;

endmodule
