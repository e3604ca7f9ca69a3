// Carry-save and prefix-adder arithmetic shared by the lanes, slice sums, solver and moments.
package fce_arith;

  // Every Booth product leaves its tree raised by BIAS (2^16 * 21845), because the tree drops
  // the sign extension of each partial product
  localparam logic signed [63:0] BIAS = 64'sd1431633920;

  function automatic logic [63:0] compress_product(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Kogge-Stone carry-propagate adder, so the add is six prefix levels deep whatever the mapper does
  function automatic logic [39:0] add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] carry_generate;
    logic [39:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    return a ^ b ^ {carry_generate[38:0], 1'b0};
  endfunction

endpackage
