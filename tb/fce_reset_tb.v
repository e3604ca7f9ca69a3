`timescale 1ns/1ps

module fce_reset_tb;

  localparam real CORE_HALF    = 3.6495;
  localparam real CFG_HALF     = 10.0;
  localparam real CFG_PHASE    = 4.3;
  localparam real RESET_START  = 40.0;
  localparam real RESET_LENGTH = 80.0;
  localparam real CLEAR_TIME   = 1.0;      // from reset assertion to the outputs being low
  localparam real READ_DELAY   = 1000.0;   // after release, well clear of the first-transfer window
  localparam real RUN_LENGTH   = 4000.0;   // checked after release
  localparam int  ACK_LIMIT    = 16;
  localparam int  FAIL_LIMIT   = 20;

  // PORTS
  // Every input is known from time zero, and nothing inside the block is initialised.
  logic        core_clk   = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n  = 1'b1;

  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic        meas_last  = 1'b0;
  logic [15:0] meas_data  = 16'h0;
  logic        est_valid;
  // Held low, so that only the reset can clear the estimate port registers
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

  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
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

  // RESULTS
  integer failures       = 0;
  integer core_in_reset  = 0;
  integer cfg_in_reset   = 0;
  integer core_after     = 0;
  integer cfg_after      = 0;
  logic   released       = 1'b0;

  task automatic fail(input string message);
    begin
      failures = failures + 1;
      if (failures <= FAIL_LIMIT)
        $display("RESET FAIL at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // EDGE CHECKS
  // Each clock is made here, and the outputs of its domain are checked just before every
  // edge, once they have settled from the edge before.
  // scan_out is not checked. In the stitched netlist it is the last flop of
  // a chain, which may be a data register without a reset.
  task check_core;
    begin
      if (!core_rst_n && $realtime >= RESET_START + CLEAR_TIME) begin
        core_in_reset = core_in_reset + 1;
        if ({meas_ready, est_valid, est_last} !== 3'b000)
          fail($sformatf("core in reset, meas_ready %b est_valid %b est_last %b", meas_ready, est_valid, est_last));
      end
      if (released) begin
        core_after = core_after + 1;
        if ((^{meas_ready, est_valid, est_last}) === 1'bx)
          fail($sformatf("meas_ready %b est_valid %b est_last %b", meas_ready, est_valid, est_last));
        if (est_valid === 1'b1 && (^est_data) === 1'bx)
          fail($sformatf("est_valid high with est_data %h", est_data));
      end
    end
  endtask

  task check_cfg;
    begin
      if (!cfg_rst_n && $realtime >= RESET_START + CLEAR_TIME) begin
        cfg_in_reset = cfg_in_reset + 1;
        if ({reg_ack, reg_err} !== 2'b00)
          fail($sformatf("cfg in reset, reg_ack %b reg_err %b", reg_ack, reg_err));
      end
      if (released) begin
        cfg_after = cfg_after + 1;
        if ((^{reg_ack, reg_err}) === 1'bx)
          fail($sformatf("reg_ack %b reg_err %b", reg_ack, reg_err));
        if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx)
          fail($sformatf("reg_ack high with reg_rdata %h", reg_rdata));
      end
    end
  endtask

  initial begin
    forever begin
      #(CORE_HALF);
      check_core;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      #(CFG_HALF);
      check_cfg;
      cfg_clk = ~cfg_clk;
    end
  end

  // STATUS READ
  // One request, so that reg_ack and reg_rdata are seen high as well as low
  task read_status;
    integer wait_cycles;
    begin
      @(negedge cfg_clk);
      reg_write = 1'b0;
      reg_addr = 8'h02;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1)
        fail("no acknowledge to the STATUS read");
      else
        $display("STATUS read at %0.3f ns: reg_err %b reg_rdata %h", $realtime, reg_err, reg_rdata);
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall after the STATUS read");
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    #(READ_DELAY);
    read_status;
  end

  initial begin
    #(RESET_START + RESET_LENGTH + RUN_LENGTH);
    $display("edges checked: core %0d in reset and %0d after, cfg %0d in reset and %0d after",
             core_in_reset, core_after, cfg_in_reset, cfg_after);
    if (core_in_reset == 0 || cfg_in_reset == 0 || core_after == 0 || cfg_after == 0)
      fail("a clock did not run");
    if (failures == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL %0d failures", failures);
    $finish;
  end

endmodule
