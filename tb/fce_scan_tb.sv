`timescale 1ns/1ps

module fce_scan_tb;

  localparam int  CHAINS = 8;
  localparam real HALF   = 20.0;  // both clocks at 40 ns
  localparam int  EXTRA  = 256;   // shifts checked beyond the longest chain
  localparam int  OFFSET = 97;    // pattern offset from one chain to the next

  // PORTS
  // Shift mode with both resets inactive, every functional input low.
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

  logic        scan_en    = 1'b1;
  logic        scan_mode  = 1'b1;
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

  // PATTERN
  // Alternating runs of one to eight equal bits, the run lengths drawn from a
  // 16-bit LFSR, so that no shifted copy of the pattern matches it.
  logic pattern [];

  task automatic make_pattern(input int size);
    logic [15:0] lfsr  = 16'hace1;
    logic        value = 1'b0;
    int          run;
    int          filled = 0;
    pattern = new[size];
    while (filled < size) begin
      run = 1 + int'(lfsr[2:0]);
      for (int bit_index = 0; bit_index < run && filled < size; bit_index++) begin
        pattern[filled] = value;
        filled++;
      end
      value = !value;
      repeat (3) lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  endtask

  // CHAIN LENGTHS
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest = 0;
  int shifts;
  int failed = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FLUSH ERROR no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    shifts = longest + EXTRA;
    make_pattern(shifts + OFFSET * CHAINS);

    // SHIFT
    // scan_out is compared and scan_in driven a quarter period ahead of each
    // rising edge. After t shifts, the last flop of a chain of length L holds
    // the bit driven before shift t - L.
    for (int shift = 0; shift <= shifts; shift++) begin
      #(HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[shift - length[chain] + OFFSET * chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
        scan_in[chain] = pattern[shift + OFFSET * chain];
      end
      #(HALF / 2);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(HALF);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("FLUSH chain %0d: length %0d, %0d bits checked, pass", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("FLUSH chain %0d: length %0d, %0d of %0d bits wrong, first after %0d shifts, fail",
                 chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL");
    end
    $finish;
  end

endmodule
