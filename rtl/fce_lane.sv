// Multiply-accumulate lane with a Booth multiplier to carry-save form and four of the currents.
module fce_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OPERANDS
  input  logic        pipeline_enable,
  input  logic        sample_mode,      // 1 for response times sample, 0 for normal times current
  input  logic [15:0] coefficient,
  input  logic [15:0] sample,
  input  logic [1:0]  chunk,
  input  logic        bypass,
  input  logic [14:0] solver_current,

  // ACCUMULATOR
  input  logic        accumulate_enable,
  input  logic        clear,
  input  logic        drain,
  input  logic [39:0] drain_sum,
  input  logic [39:0] drain_carry,
  output logic [39:0] accumulator_sum,
  output logic [39:0] accumulator_carry,
  output logic [39:0] total_sum,
  output logic [39:0] total_carry,

  // CURRENTS
  input  logic        write_lane,
  input  logic [3:0]  write_entry,
  input  logic [1:0]  read_entry,
  output logic [14:0] current_read
);

  import fce_arith::*;

  // The tree drops the sign extension of every partial product, so each product leaves it
  // raised by BIAS (2^16 * 21845) with no bit above bit 31. The accumulator starts at minus
  // four BIAS, which is exact for the four chunks of an update. A right-hand side pass takes
  // 64 products, and the drain takes the other 60 BIAS off, so the start needs no mode select.
  localparam logic [39:0] START = 40'(-4 * BIAS);

  // CURRENTS
  // One gate per current, so a write needs no hold multiplexer and a current is clocked
  // only when the solver writes it.
  logic [3:0][14:0] current;

  for (genvar e = 0; e < 4; e++) begin : g_current
    logic        load;
    logic        current_clk;
    logic [14:0] value;

    assign load = write_lane & write_entry[e];

    fce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= solver_current;
      end
    end

    assign current[e] = value;
  end

  assign current_read = current[read_entry];

  // OPERAND REGISTERS
  // The coefficient is recoded to radix-4 Booth digits before its register, since it is known a
  // cycle early, which keeps the recoding and its fanout out of S1. The solver subtracts its
  // products, so in current mode every digit changes sign.
  logic        pipeline_clk;
  logic [7:0]  one_next;
  logic [7:0]  two_next;
  logic [7:0]  negative_next;
  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  negative;
  logic [15:0] multiplicand_q;
  logic [15:0] stored_operand;
  logic [15:0] multiplicand_next;

  for (genvar g = 0; g < 8; g++) begin : g_recode
    logic [2:0] window;

    if (g == 0) begin : g_low
      assign window = {coefficient[1:0], 1'b0};
    end else begin : g_high
      assign window = coefficient[2*g+1:2*g-1];
    end

    assign one_next[g] = window[1] ^ window[0];
    assign two_next[g] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative_next[g] = window[2] ^ ~sample_mode;
  end

  // The bypass comes last, since the solver result arrives late in the cycle
  assign stored_operand = sample_mode ? sample : {1'b0, current[chunk]};
  assign multiplicand_next = bypass ? {1'b0, solver_current} : stored_operand;

  fce_clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    one <= one_next;
    two <= two_next;
    negative <= negative_next;
    multiplicand_q <= multiplicand_next;
  end

  // PARTIAL PRODUCTS
  // Row g sits at bit 2g and carries the negation bit of row g-1 below it
  logic [8:0][31:0] term;
  logic [16:0]      multiplicand_wide;

  assign multiplicand_wide = {multiplicand_q[15], multiplicand_q};

  for (genvar g = 0; g < 8; g++) begin : g_booth
    logic [16:0] magnitude;
    logic [16:0] selected;
    logic [16:0] row;

    assign magnitude = ({17{one[g]}} & multiplicand_wide) | ({17{two[g]}} & {multiplicand_q, 1'b0});
    assign selected = magnitude ^ {17{negative[g]}};

    // Sign bit inverted in place of the sign extension
    assign row = {~selected[16], selected[15:0]};

    if (g == 0) begin : g_first
      assign term[g] = 32'(row);
    end else begin : g_next
      assign term[g] = (32'(row) << (2 * g)) | (32'(negative[g-1]) << (2 * g - 2));
    end
  end

  assign term[8] = 32'(negative[7]) << 14;

  // 9:2 REDUCTION
  // Every vector of the tree stays below 2^32, so no carry is lost above bit 31
  logic [2:0][31:0] level1_sum;
  logic [2:0][31:0] level1_carry;
  logic [1:0][31:0] level2_sum;
  logic [1:0][31:0] level2_carry;
  logic [31:0]      level3_sum;
  logic [31:0]      level3_carry;
  logic [31:0]      level4_sum;
  logic [31:0]      level4_carry;

  assign {level1_carry[0], level1_sum[0]} = compress_product(term[0], term[1], term[2]);
  assign {level1_carry[1], level1_sum[1]} = compress_product(term[3], term[4], term[5]);
  assign {level1_carry[2], level1_sum[2]} = compress_product(term[6], term[7], term[8]);
  assign {level2_carry[0], level2_sum[0]} = compress_product(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress_product(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign {level3_carry, level3_sum} = compress_product(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = compress_product(level3_sum, level3_carry, level2_carry[1]);

  // PRODUCT REGISTERS
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  always_ff @(posedge pipeline_clk) begin
    product_sum <= level4_sum;
    product_carry <= level4_carry;
  end

  // ACCUMULATOR
  // The start value is loaded in the cycle before the first product arrives, through the
  // register's own input, so nothing but the two compressors lies between it and the slice.
  logic        accumulator_clk;
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;

  assign {partial_carry, partial_sum} = compress({8'd0, product_sum}, {8'd0, product_carry}, accumulator_sum);
  assign {total_carry, total_sum} = compress(partial_sum, partial_carry, accumulator_carry);

  fce_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // The drain moves every accumulator one lane down, towards lane 0
  always_ff @(posedge accumulator_clk) begin
    if (clear) begin
      accumulator_sum <= START;
      accumulator_carry <= '0;
    end else if (drain) begin
      accumulator_sum <= drain_sum;
      accumulator_carry <= drain_carry;
    end else begin
      accumulator_sum <= total_sum;
      accumulator_carry <= total_carry;
    end
  end

endmodule
