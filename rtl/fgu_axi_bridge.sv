// AXI write request bridge

module fgu_axi_bridge (
  input  logic        clk,
  input  logic        clk_reset_active,
  input  logic        axi_reset_active,
  input  logic        request_toggle,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [31:0] request_inject_mask,
  output logic        answer_toggle,
  output logic        answer_error,
  output logic        write_pulse,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_inject_mask
);

  logic request_capture;
  logic request_previous;
  logic request_seen;
  logic axi_reset_delayed;
  logic request_blocked;

  // Follow the request toggle
  // These copies are never reset, so a reset of either domain can neither replay
  // an old request nor lose track of the toggle.
  always_ff @(posedge clk) begin
    request_capture <= request_toggle;
    request_previous <= request_capture;
  end

  // Stretch the aclk reset over the first copy
  // The toggle falls at the last aclk edge of a short reset and differs from the
  // first copy for one clk cycle after it, so the reset is held that much longer here.
  always_ff @(posedge clk) begin
    axi_reset_delayed <= axi_reset_active;
  end

  assign request_blocked = clk_reset_active || axi_reset_active || axi_reset_delayed;

  // Make one pulse a request
  // The toggle is compared with its first copy, so that the write is applied at the
  // first clk edge after the handshake.
  assign request_seen = request_toggle != request_capture;
  assign write_pulse = request_seen && !request_blocked;

  // Answer one clk edge after the write, refusing one that met the clk reset
  // The refusal is not reset, because the reset that caused it would clear it before
  // the slave reads it with the answer.
  always_ff @(posedge clk) begin
    if (request_seen) begin
      answer_error <= clk_reset_active;
    end
  end

  assign answer_toggle = request_previous;

  // Pass the held request through
  // The slave holds address, data and mask from the toggle until after the answer.
  assign write_address = request_address;
  assign write_data = request_data;
  assign write_inject_mask = request_inject_mask;

endmodule
