// Logic of the late flag on the base's registers, built from spare cells by the metal-only stage.
module fce_meco_patch (
  input  logic        latency_valid,
  input  logic [11:0] latency,
  input  logic        state_execute,
  input  logic        executing,
  input  logic        op_write,
  input  logic        op_status,
  input  logic        write_late,
  input  logic        late,
  input  logic        err_old,
  input  logic        rdata_old,
  output logic        late_next,
  output logic        err_new,
  output logic        rdata_new
);

  logic status_write;
  logic status_read;

  // executing is the execute state of a request that is not refused
  assign status_write = state_execute & op_write & op_status;
  assign status_read = executing & ~op_write & op_status;

  // A set wins over a clearing write in the same cycle
  assign late_next = (latency_valid & (latency > 12'd1600)) | (late & ~(status_write & write_late));

  // A STATUS write is no longer refused, and a STATUS read returns the flag in bit 4
  assign err_new = err_old & ~status_write;
  assign rdata_new = rdata_old | (status_read & late);

endmodule
