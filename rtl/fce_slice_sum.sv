// Carry-save reduction of the four lanes of a slice, placed at the slice centre.
module fce_slice_sum (
  input  logic            clk,
  input  logic [3:0][39:0] lane_sum,
  input  logic [3:0][39:0] lane_carry,
  output logic [39:0]      slice_sum,
  output logic [39:0]      slice_carry
);

  import fce_arith::*;

  // 8:2 REDUCTION
  logic [1:0][39:0] level1_sum;
  logic [1:0][39:0] level1_carry;
  logic [1:0][39:0] level2_sum;
  logic [1:0][39:0] level2_carry;
  logic [39:0]      level3_sum;
  logic [39:0]      level3_carry;
  logic [39:0]      level4_sum;
  logic [39:0]      level4_carry;

  assign {level1_carry[0], level1_sum[0]} = compress(lane_sum[0], lane_carry[0], lane_sum[1]);
  assign {level1_carry[1], level1_sum[1]} = compress(lane_carry[1], lane_sum[2], lane_carry[2]);
  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], lane_sum[3], lane_carry[3]);
  assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry[1]);

  // STAGE REGISTER
  // Loaded every cycle. The solver takes it only in the cycle after the last chunk of an update.
  always_ff @(posedge clk) begin
    slice_sum <= level4_sum;
    slice_carry <= level4_carry;
  end

endmodule
