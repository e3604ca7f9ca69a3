// Register block on core_clk with control, status and host access to the banks.
module fce_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic        resp_err,
  output logic [31:0] resp_rdata,
  output logic        core_up,
  input  logic        frame_start,
  output logic        frame_enable,
  output logic [15:0] frame_solver_ctrl,
  input  logic [2:0]  phase,
  input  logic        frame_done,
  input  logic        framing_error,
  input  logic        frame_discarded,
  input  logic        latency_valid,
  input  logic [11:0] latency,
  output logic        bank_request,
  output logic        bank_write,
  output logic [2:0]  bank_select,
  output logic [7:0]  bank_word,
  output logic [63:0] bank_write_data,
  input  logic        bank_read_valid,
  input  logic [63:0] bank_read_data
);

  localparam int CTRL = 0;
  localparam int SOLVER_CTRL = 1;
  localparam int STATUS = 2;
  localparam int LATENCY = 3;
  localparam int BANK_ADDR = 4;
  localparam int BANK_WDATA_LO = 5;
  localparam int BANK_WDATA_HI = 6;
  localparam int BANK_RDATA_LO = 7;
  localparam int BANK_RDATA_HI = 8;

  localparam logic [2:0] PARAMETER_BANK = 3'd6;
  localparam logic [2:0] NO_BANK = 3'd7;

  // REQUEST CROSSING
  logic req_seen;

  fce_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // REQUEST SEQUENCE
  typedef enum logic [2:0] {
    WAIT_LOW,  // no request is taken before req_level is seen low
    IDLE,
    EXECUTE,
    FETCH,
    DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic   fetch_return;

  assign fetch_return = (state == FETCH) & bank_read_valid;

  // Decoded request, loaded as it is taken
  logic       op_write;
  logic [8:0] op_select;  // one-hot register address, zero above 0x08
  logic [8:0] address_decode;

  always_comb begin
    address_decode = '0;
    if (req_addr <= 8'd8) begin
      address_decode[req_addr[3:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      op_write <= req_write;
      op_select <= address_decode;
    end
  end

  // Checks
  logic [10:0] bank_address;
  logic        control_enable;
  logic        busy;
  logic        bank_access;
  logic        read_only;
  logic        refused;
  logic        executing;

  assign busy = |phase;
  assign bank_access = |op_select[BANK_RDATA_HI:BANK_ADDR];
  assign read_only = op_select[STATUS] | op_select[LATENCY] | op_select[BANK_RDATA_LO] | op_select[BANK_RDATA_HI];

  // BANK_ADDR stays writable with bank 7 selected, so the host can always select a bank again
  assign refused = ~|op_select
                 | (op_write & read_only)
                 | (bank_access & (control_enable | busy))
                 | ((bank_address[10:8] == NO_BANK) & |op_select[BANK_RDATA_HI:BANK_WDATA_LO]);

  assign executing = (state == EXECUTE) & ~refused;

  // Actions
  logic write_control;
  logic write_solver;
  logic write_bank_address;
  logic write_data_low;
  logic commit;
  logic fetch;
  logic read_high;

  assign write_control = executing & op_write & op_select[CTRL];
  assign write_solver = executing & op_write & op_select[SOLVER_CTRL];
  assign write_bank_address = executing & op_write & op_select[BANK_ADDR];
  assign write_data_low = executing & op_write & op_select[BANK_WDATA_LO];
  assign commit = executing & op_write & op_select[BANK_WDATA_HI];
  assign fetch = executing & ~op_write & op_select[BANK_RDATA_LO];
  assign read_high = executing & ~op_write & op_select[BANK_RDATA_HI];

  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (!req_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (req_seen) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (fetch) begin
          state_next = FETCH;
        end else begin
          state_next = DONE;
        end
      end
      FETCH: begin
        if (bank_read_valid) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!req_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      ack_level <= 1'b0;
    end else begin
      state <= state_next;
      ack_level <= (state_next == DONE);
    end
  end

  // CONTROL AND SOLVER SETTINGS
  logic        control_clk;
  logic        solver_clk;
  logic [11:0] solver_fields;  // SOLVER_CTRL bits 15:12 and 7:0

  fce_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
    end else begin
      control_enable <= req_wdata[0];
    end
  end

  fce_clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (write_solver),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_fields <= '0;
    end else begin
      solver_fields <= {req_wdata[15:12], req_wdata[7:0]};
    end
  end

  // FRAME-START COPIES
  // Kept on a gate of their own, apart from SOLVER_CTRL, because both groups grow in a later revision
  logic        frame_clk;
  logic [11:0] frame_solver_fields;

  fce_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
      frame_solver_fields <= '0;
    end else begin
      frame_enable <= control_enable;
      frame_solver_fields <= solver_fields;
    end
  end

  assign frame_solver_ctrl = {frame_solver_fields[11:8], 4'd0, frame_solver_fields[7:0]};

  // STATUS
  logic [7:0]  frames;
  logic [7:0]  framing_errors;
  logic [7:0]  discarded;
  logic [11:0] latency_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      framing_errors <= '0;
      discarded <= '0;
    end else begin
      frames <= frames + {7'd0, frame_done};
      framing_errors <= framing_errors + {7'd0, framing_error};
      discarded <= discarded + {7'd0, frame_discarded};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_last <= '0;
    end else if (latency_valid) begin
      latency_last <= latency;
    end
  end

  // BANK ACCESS
  // The registers behind the bank outputs are cleared by ctl_rst_n alone. An asynchronous
  // clear could change the SRAM pins in the middle of a cycle, and the synchronous clear
  // comes only after the bank enables are forced off.
  logic        bank_advance;
  logic        bank_address_load;
  logic        bank_address_clk;
  logic        data_low_load;
  logic        data_low_clk;
  logic        data_high_load;
  logic        data_high_clk;
  logic [31:0] bank_data_low;
  logic [31:0] bank_data_high;

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      bank_request <= 1'b0;
      bank_write <= 1'b0;
      bank_advance <= 1'b0;
    end else begin
      bank_request <= commit | fetch;
      bank_write <= commit;
      bank_advance <= commit | read_high;
    end
  end

  // The word number moves on in the cycle after a commit, while the request still shows the old one
  assign bank_address_load = ~ctl_rst_n | write_bank_address | bank_advance;

  fce_clock_gate u_gate_bank_address (
    .clk         (clk),
    .enable      (bank_address_load),
    .test_enable (scan_en),
    .gated_clk   (bank_address_clk)
  );

  always_ff @(posedge bank_address_clk) begin
    if (!ctl_rst_n) begin
      bank_address <= '0;
    end else if (write_bank_address) begin
      bank_address <= req_wdata[10:0];
    end else if (bank_advance) begin
      bank_address[7:0] <= bank_address[7:0] + 8'd1;
    end
  end

  assign data_low_load = ~ctl_rst_n | write_data_low;

  fce_clock_gate u_gate_data_low (
    .clk         (clk),
    .enable      (data_low_load),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    if (!ctl_rst_n) begin
      bank_data_low <= '0;
    end else begin
      bank_data_low <= req_wdata;
    end
  end

  assign data_high_load = ~ctl_rst_n | commit;

  fce_clock_gate u_gate_data_high (
    .clk         (clk),
    .enable      (data_high_load),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_high_clk) begin
    if (!ctl_rst_n) begin
      bank_data_high <= '0;
    end else begin
      bank_data_high <= req_wdata;
    end
  end

  assign bank_select = bank_address[10:8];
  assign bank_word = bank_address[7:0];
  assign bank_write_data = {bank_data_high, bank_data_low};

  // BANK READ-BACK
  // Upper half of the last word fetched, zero for the 32-bit parameter bank
  logic        read_high_clk;
  logic [31:0] bank_read_high;

  fce_clock_gate u_gate_read_high (
    .clk         (clk),
    .enable      (fetch_return),
    .test_enable (scan_en),
    .gated_clk   (read_high_clk)
  );

  always_ff @(posedge read_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_high <= '0;
    end else if (bank_address[10:8] == PARAMETER_BANK) begin
      bank_read_high <= '0;
    end else begin
      bank_read_high <= bank_read_data[63:32];
    end
  end

  // RESPONSE
  logic [31:0] read_value;

  assign read_value = ({32{op_select[CTRL]}} & {31'd0, control_enable})
                    | ({32{op_select[SOLVER_CTRL]}} & {16'd0, solver_fields[11:8], 4'd0, solver_fields[7:0]})
                    | ({32{op_select[STATUS]}} & {discarded, framing_errors, frames, 4'd0, busy, phase})
                    | ({32{op_select[LATENCY]}} & {20'd0, latency_last})
                    | ({32{op_select[BANK_ADDR]}} & {21'd0, bank_address})
                    | ({32{op_select[BANK_WDATA_LO]}} & bank_data_low)
                    | ({32{op_select[BANK_WDATA_HI]}} & bank_data_high)
                    | ({32{op_select[BANK_RDATA_HI]}} & bank_read_high);

  // No reset: the cfg side reads these only after ack_level has risen
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      resp_err <= refused;
      resp_rdata <= (refused | op_write) ? 32'd0 : read_value;
    end else if (fetch_return) begin
      resp_rdata <= bank_read_data[31:0];
    end
  end

  // CORE STATE FOR THE CFG SIDE
  // core_up also waits for req_level to be seen low. A core reset too short for the cfg side
  // to notice then still ends an open request there, instead of leaving it waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= ctl_rst_n & (state_next != WAIT_LOW);
    end
  end

endmodule
