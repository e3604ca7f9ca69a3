// Moment sums over the final currents, and the sequence of the 53 estimate words.
module fce_moments (
  input  logic        clk,
  input  logic        ctl_rst_n,
  input  logic        start,
  input  logic [3:0]  moment_shift,

  // PARAMETER BANK
  output logic        coordinate_read,
  output logic [6:0]  coordinate_word,
  input  logic [31:0] parameter_data,

  // CURRENTS
  output logic        output_read,
  output logic [3:0]  output_lane,
  output logic [1:0]  output_entry,
  input  logic [14:0] current_read,

  // ESTIMATE WORDS
  input  logic        word_taken,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last
);

  import fce_arith::*;

  localparam int FILAMENTS = 48;
  localparam int LANES = 12;
  localparam int BUFFER_DEPTH = 4;

  // Each product leaves the tree raised by BIAS, and every sum takes one product a filament
  localparam logic [39:0] START = 40'(-64'(FILAMENTS) * BIAS);

  // Radix-4 Booth product in carry-save form, raised by BIAS, the same scheme as the lanes
  function automatic logic [63:0] multiply(input logic [15:0] multiplier, input logic [15:0] multiplicand);
    logic [8:0][31:0] term;
    logic [2:0]       window;
    logic             one;
    logic             two;
    logic [7:0]       negative;
    logic [16:0]      magnitude;
    logic [16:0]      selected;
    logic [63:0]      level1_a;
    logic [63:0]      level1_b;
    logic [63:0]      level1_c;
    logic [63:0]      level2_a;
    logic [63:0]      level2_b;
    logic [63:0]      level3;

    for (int g = 0; g < 8; g++) begin
      window = {multiplier[2*g+1], multiplier[2*g], (g == 0) ? 1'b0 : multiplier[2*g-1]};
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative[g] = window[2];
      magnitude = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
      selected = magnitude ^ {17{negative[g]}};
      term[g] = 32'({~selected[16], selected[15:0]}) << (2 * g);
      if (g > 0) begin
        term[g] = term[g] | (32'(negative[g-1]) << (2 * g - 2));
      end
    end
    term[8] = 32'(negative[7]) << 14;

    level1_a = compress_product(term[0], term[1], term[2]);
    level1_b = compress_product(term[3], term[4], term[5]);
    level1_c = compress_product(term[6], term[7], term[8]);
    level2_a = compress_product(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
    level2_b = compress_product(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
    level3 = compress_product(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
    return compress_product(level3[31:0], level3[63:32], level2_b[63:32]);
  endfunction

  // FILAMENT ISSUE
  // A filament takes two parameter words, so one is issued every second cycle at most. Each
  // issue takes a credit, a place kept for its word in the output buffer, and the buffer gives
  // it back when the word moves on. With est_ready high no issue ever waits for a credit.
  logic       active;
  logic       issue;
  logic       issue_q;
  logic [5:0] filament;        // last filament issued
  logic [3:0] lane;
  logic [1:0] entry;
  logic [2:0] credits;
  logic       finishing;
  logic [2:0] tail;
  logic [2:0] moment_index;
  logic       moment_push;
  logic [5:1] step;            // stage k holds the issue of k cycles before

  assign issue = active & ~issue_q & (credits != 3'd0);
  assign moment_push = finishing & (tail == 3'd4) & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      active <= 1'b0;
      issue_q <= 1'b0;
      filament <= '0;
      lane <= '0;
      entry <= '0;
      credits <= 3'(BUFFER_DEPTH);
      finishing <= 1'b0;
      tail <= '0;
      moment_index <= '0;
      step <= '0;
    end else begin
      issue_q <= issue;
      step <= {step[4:1], issue_q};
      credits <= credits + {2'd0, word_taken} - {2'd0, issue | moment_push};

      if (start) begin
        active <= 1'b1;
        filament <= 6'(FILAMENTS - 1);
        lane <= 4'(LANES - 1);
        entry <= 2'd3;
      end else if (issue) begin
        if (filament == 6'(FILAMENTS - 2)) begin
          active <= 1'b0;
        end
        filament <= (filament == 6'(FILAMENTS - 1)) ? '0 : filament + 6'd1;
        if (lane == 4'(LANES - 1)) begin
          lane <= '0;
          entry <= entry + 2'd1;
        end else begin
          lane <= lane + 4'd1;
        end
      end

      // The moment words follow once the last products are summed
      if (issue && filament == 6'(FILAMENTS - 2)) begin
        finishing <= 1'b1;
        tail <= '0;
        moment_index <= '0;
      end else if (finishing) begin
        if (tail != 3'd4) begin
          tail <= tail + 3'd1;
        end
        if (moment_push) begin
          moment_index <= moment_index + 3'd1;
          if (moment_index == 3'd4) begin
            finishing <= 1'b0;
          end
        end
      end
    end
  end

  // Two parameter words a filament: R and Z, then RR and ZZ
  assign coordinate_read = issue_q | step[1];
  assign coordinate_word = {filament, step[1]};

  assign output_read = issue_q;
  assign output_lane = lane;
  assign output_entry = entry;

  // PRODUCTS
  // The current reaches this register three cycles after its issue and stays two, while the
  // capture row shows the first and then the second coordinate word.
  logic [14:0] current_q;
  logic [63:0] low_product;
  logic [63:0] high_product;

  always_ff @(posedge clk) begin
    current_q <= current_read;
    low_product <= multiply({1'b0, current_q}, parameter_data[15:0]);
    high_product <= multiply({1'b0, current_q}, parameter_data[31:16]);
  end

  // SUMS
  logic [39:0] sum_r;
  logic [39:0] sum_z;
  logic [39:0] sum_rr;
  logic [39:0] sum_zz;
  logic [31:0] sum_m0;
  logic [39:0] low_base;
  logic [39:0] high_base;
  logic [79:0] low_partial;
  logic [79:0] high_partial;
  logic [39:0] low_total;
  logic [39:0] high_total;

  assign low_base = step[5] ? sum_rr : sum_r;
  assign high_base = step[5] ? sum_zz : sum_z;
  assign low_partial = compress(low_base, {8'd0, low_product[31:0]}, {8'd0, low_product[63:32]});
  assign high_partial = compress(high_base, {8'd0, high_product[31:0]}, {8'd0, high_product[63:32]});
  assign low_total = add(low_partial[39:0], low_partial[79:40]);
  assign high_total = add(high_partial[39:0], high_partial[79:40]);

  always_ff @(posedge clk) begin
    if (start) begin
      sum_r <= START;
      sum_z <= START;
      sum_rr <= START;
      sum_zz <= START;
      sum_m0 <= '0;
    end else begin
      if (step[3]) begin
        sum_m0 <= sum_m0 + {17'd0, current_q};
      end
      if (step[4]) begin
        sum_r <= low_total;
        sum_z <= high_total;
      end
      if (step[5]) begin
        sum_rr <= low_total;
        sum_zz <= high_total;
      end
    end
  end

  // ESTIMATE WORDS
  logic [5:0]  word_filament;
  logic [39:0] moment_sum;
  logic [39:0] moment_scaled;
  logic [31:0] moment_word;

  always_ff @(posedge clk) begin
    if (start) begin
      word_filament <= '0;
    end else if (step[3]) begin
      word_filament <= word_filament + 6'd1;
    end
  end

  always_comb begin
    case (moment_index)
      3'd1: moment_sum = sum_r;
      3'd2: moment_sum = sum_z;
      3'd3: moment_sum = sum_rr;
      default: moment_sum = sum_zz;
    endcase
  end

  assign moment_scaled = $signed(moment_sum) >>> moment_shift;

  always_comb begin
    if (moment_index == 3'd0) begin
      moment_word = sum_m0;
    end else if (moment_scaled[39:31] != {9{moment_scaled[39]}}) begin
      moment_word = {moment_scaled[39], {31{~moment_scaled[39]}}};
    end else begin
      moment_word = moment_scaled[31:0];
    end
  end

  assign word_valid = step[3] | moment_push;
  assign word_data = step[3] ? {10'd0, word_filament, 1'b0, current_q} : moment_word;
  assign word_last = moment_push & (moment_index == 3'd4);

endmodule
