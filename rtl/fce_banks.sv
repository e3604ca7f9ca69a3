// Coefficient and parameter banks with their pin registers, read capture rows and host access.
module fce_banks #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   ctl_rst_n,
  input  logic                   sram_off_n,
  input  logic                   scan_en,

  // HOST ACCESS
  input  logic                   bank_request,
  input  logic                   bank_write,
  input  logic [2:0]             bank_select,
  input  logic [7:0]             bank_word,
  input  logic [63:0]            bank_write_data,
  output logic                   bank_read_valid,
  output logic [63:0]            bank_read_data,

  // RESPONSE AND NORMAL BANKS
  input  logic                   response_read,
  input  logic [7:0]             response_word,
  input  logic                   normal_read,
  input  logic [7:0]             normal_word,
  input  logic                   sample_mode,
  output logic [LANES-1:0][15:0] coefficient,

  // PARAMETER BANK
  input  logic                   offset_read,
  input  logic [4:0]             offset_word,
  input  logic                   rhs_read,
  input  logic                   rhs_write,
  input  logic [5:0]             rhs_filament,
  input  logic [31:0]            rhs_value,
  input  logic                   coordinate_read,
  input  logic [6:0]             coordinate_word,
  output logic [31:0]            parameter_data
);

  localparam logic [7:0] COORDINATE_BASE = 8'd32;
  localparam logic [7:0] RHS_BASE = 8'd128;

  // HOST SELECT
  // The register block asks only while the block is idle and disabled, so a host access
  // never meets a block access.
  logic [6:0] host;

  always_comb begin
    host = '0;
    if (bank_request && bank_select != 3'd7) begin
      host[bank_select] = 1'b1;
    end
  end

  // PIN REGISTERS
  // No reset on any of them. The enables and write strobes are cleared by sram_off_n, which
  // falls on a clock edge, so a reset never cuts an access short.
  logic [2:0]      response_enable;
  logic [2:0]      response_write;
  logic [2:0][7:0] response_address;
  logic [2:0]      normal_enable;
  logic [2:0]      normal_write;
  logic [2:0][7:0] normal_address;
  logic [63:0]     coefficient_write_data;
  logic            parameter_enable;
  logic            parameter_write;
  logic [7:0]      parameter_address;
  logic [31:0]     parameter_write_data;
  logic            block_parameter;
  logic [7:0]      block_parameter_address;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      response_enable[k] <= sram_off_n & (host[k] | response_read);
      response_write[k] <= sram_off_n & host[k] & bank_write;
      response_address[k] <= host[k] ? bank_word : response_word;
      normal_enable[k] <= sram_off_n & (host[3+k] | normal_read);
      normal_write[k] <= sram_off_n & host[3+k] & bank_write;
      normal_address[k] <= host[3+k] ? bank_word : normal_word;
    end
    coefficient_write_data <= bank_write_data;
  end

  assign block_parameter = offset_read | rhs_read | rhs_write | coordinate_read;

  always_comb begin
    block_parameter_address = '0;
    if (offset_read) begin
      block_parameter_address = {3'd0, offset_word};
    end
    if (rhs_read || rhs_write) begin
      block_parameter_address = RHS_BASE + {2'd0, rhs_filament};
    end
    if (coordinate_read) begin
      block_parameter_address = COORDINATE_BASE + {1'b0, coordinate_word};
    end
  end

  always_ff @(posedge clk) begin
    parameter_enable <= sram_off_n & (host[6] | block_parameter);
    parameter_write <= sram_off_n & ((host[6] & bank_write) | rhs_write);
    parameter_address <= host[6] ? bank_word : block_parameter_address;
    parameter_write_data <= rhs_write ? rhs_value : bank_write_data[31:0];
  end

  // MACROS
  logic [2:0][63:0] response_data;
  logic [2:0][63:0] normal_data;
  logic [31:0]      parameter_out;

  fce_sram_256x64 u_bank_g0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_enable[0]),
    .write      (response_write[0]),
    .address    (response_address[0]),
    .write_data (coefficient_write_data),
    .read_data  (response_data[0])
  );

  fce_sram_256x64 u_bank_g1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_enable[1]),
    .write      (response_write[1]),
    .address    (response_address[1]),
    .write_data (coefficient_write_data),
    .read_data  (response_data[1])
  );

  fce_sram_256x64 u_bank_g2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_enable[2]),
    .write      (response_write[2]),
    .address    (response_address[2]),
    .write_data (coefficient_write_data),
    .read_data  (response_data[2])
  );

  fce_sram_256x64 u_bank_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (normal_enable[0]),
    .write      (normal_write[0]),
    .address    (normal_address[0]),
    .write_data (coefficient_write_data),
    .read_data  (normal_data[0])
  );

  fce_sram_256x64 u_bank_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (normal_enable[1]),
    .write      (normal_write[1]),
    .address    (normal_address[1]),
    .write_data (coefficient_write_data),
    .read_data  (normal_data[1])
  );

  fce_sram_256x64 u_bank_a2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (normal_enable[2]),
    .write      (normal_write[2]),
    .address    (normal_address[2]),
    .write_data (coefficient_write_data),
    .read_data  (normal_data[2])
  );

  fce_sram_256x32 u_bank_p (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (parameter_enable),
    .write      (parameter_write),
    .address    (parameter_address),
    .write_data (parameter_write_data),
    .read_data  (parameter_out)
  );

  // READ CAPTURE ROWS
  // The macro output settles late in the cycle after the read, so it is taken into a row at
  // the macro edge on every clock and used from there. The macro holds its output until the
  // next read, so the row holds each word for as long as the macro does.
  logic [2:0][63:0] response_capture;
  logic [2:0][63:0] normal_capture;
  logic [31:0]      parameter_capture;

  always_ff @(posedge clk) begin
    response_capture <= response_data;
    normal_capture <= normal_data;
    parameter_capture <= parameter_out;
  end

  assign parameter_data = parameter_capture;

  // Lane 4k + m takes field m of bank k
  for (genvar l = 0; l < LANES; l++) begin : g_coefficient
    assign coefficient[l] = sample_mode ? response_capture[l/4][16*(l%4) +: 16] : normal_capture[l/4][16*(l%4) +: 16];
  end

  // HOST READ RETURN
  // Pin register, macro, capture row, then the selected row here: four cycles after the request.
  logic [3:1]      read_pending;
  logic [3:1][2:0] read_bank;
  logic [63:0]     read_word;

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      read_pending <= '0;
      bank_read_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[2:1], bank_request & ~bank_write & (bank_select != 3'd7)};
      bank_read_valid <= read_pending[3];
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[2:1], bank_select};
  end

  always_comb begin
    case (read_bank[3])
      3'd0: read_word = response_capture[0];
      3'd1: read_word = response_capture[1];
      3'd2: read_word = response_capture[2];
      3'd3: read_word = normal_capture[0];
      3'd4: read_word = normal_capture[1];
      3'd5: read_word = normal_capture[2];
      default: read_word = {32'd0, parameter_capture};
    endcase
  end

  // The register block takes the word only in the cycle of bank_read_valid
  always_ff @(posedge clk) begin
    bank_read_data <= read_word;
  end

endmodule
