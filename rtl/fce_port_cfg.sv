// Register port on cfg_clk, which forwards host requests to the core and returns the answers.
module fce_port_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata,
  input  logic        core_up
);

  // CROSSINGS FROM THE CORE
  logic ack_seen;
  logic core_seen;

  fce_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  fce_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_seen)
  );

  // STALE REQUEST
  // req_last has no reset, so it also samples reg_req at the edge where the domain leaves reset.
  // A request that was high at that edge is refused until the host has dropped it once.
  logic req_last;
  logic host_armed;
  logic stale;

  always_ff @(posedge clk) begin
    req_last <= reg_req;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_armed <= 1'b0;
    end else if (!req_last) begin
      host_armed <= 1'b1;
    end
  end

  assign stale = ~host_armed & req_last;

  // ACKNOWLEDGE KNOWN
  // ack_seen resets high and first goes low once both synchronizers carry the core's levels.
  // Until then core_seen still shows its reset value, so no request is refused on it.
  logic ack_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_known <= 1'b0;
    end else if (!ack_seen) begin
      ack_known <= 1'b1;
    end
  end

  // DECISIONS
  logic pending;
  logic refuse;
  logic forward;
  logic cut;
  logic finish;
  logic answer;

  assign pending = reg_req & ~reg_ack & ~req_level;
  assign refuse = pending & (stale | ((ack_known | ~ack_seen) & ~core_seen));
  assign forward = pending & ~stale & core_seen & ~ack_seen;
  assign cut = req_level & ~core_seen;
  assign finish = req_level & core_seen & ack_seen;
  assign answer = refuse | cut | finish;

  // REQUEST TO THE CORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (forward) begin
      req_level <= 1'b1;
    end else if (cut || finish) begin
      req_level <= 1'b0;
    end
  end

  // Held for the core, which samples it only while req_level is high
  always_ff @(posedge clk) begin
    if (forward) begin
      req_write <= reg_write;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // ANSWER TO THE HOST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else if (answer) begin
      reg_ack <= 1'b1;
      reg_err <= refuse | cut | resp_err;
      reg_rdata <= finish ? resp_rdata : '0;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
