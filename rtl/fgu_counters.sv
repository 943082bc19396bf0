// Event counters and error log

module fgu_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  status_corrected,
  input  logic [3:0]  status_uncorrected,
  input  logic [2:0]  status_thread,
  input  logic [5:0]  status_tag,
  input  logic        complete,
  input  logic        divide_status,
  input  logic        late,
  input  logic        picked,
  input  logic [1:0]  picked_extra,
  output logic [31:0] corrected,
  output logic [31:0] uncorrected,
  output logic [31:0] error_log,
  output logic [31:0] operations,
  output logic [31:0] conflicts
);

  logic       status_valid;
  logic [3:0] corrected_valid;
  logic [3:0] uncorrected_valid;
  logic [2:0] corrected_lanes;
  logic [2:0] uncorrected_lanes;
  logic [2:0] corrected_step;
  logic [2:0] uncorrected_step;
  logic [1:0] operations_step;
  logic [1:0] conflicts_step;

  // Take the lane status beside a valid operation alone
  // The lanes leave reset a cycle after the top, so in that cycle they still report the
  // operation that the reset discarded.
  assign status_valid = complete || divide_status;
  assign corrected_valid = status_corrected & {4{status_valid}};
  assign uncorrected_valid = status_uncorrected & {4{status_valid}};

  always_comb begin
    corrected_lanes = 3'd0;
    uncorrected_lanes = 3'd0;
    for (int k = 0; k < 4; k++) begin
      corrected_lanes = corrected_lanes + {2'd0, corrected_valid[k]};
      uncorrected_lanes = uncorrected_lanes + {2'd0, uncorrected_valid[k]};
    end
  end

  // Register each increment before its adder, so that the lane status and the pick reach
  // only a few gates; the counts then lag their events by one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_step <= 3'd0;
      uncorrected_step <= 3'd0;
      operations_step <= 2'd0;
      conflicts_step <= 2'd0;
    end else begin
      corrected_step <= corrected_lanes;
      uncorrected_step <= uncorrected_lanes;
      operations_step <= {1'b0, complete} + {1'b0, late};
      conflicts_step <= picked ? picked_extra : 2'd0;
    end
  end

  // Count lane-operations with a corrected or uncorrectable read, completions and the pick
  // slots lost to extra read cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected <= 32'd0;
      uncorrected <= 32'd0;
      operations <= 32'd0;
      conflicts <= 32'd0;
    end else begin
      corrected <= corrected + {29'd0, corrected_step};
      uncorrected <= uncorrected + {29'd0, uncorrected_step};
      operations <= operations + {30'd0, operations_step};
      conflicts <= conflicts + {30'd0, conflicts_step};
    end
  end

  // Log the last uncorrectable read
  always_ff @(posedge clk) begin
    if (reset) begin
      error_log <= 32'd0;
    end else if (|uncorrected_valid) begin
      error_log <= {1'b1, 11'd0, uncorrected_valid, 6'd0, status_tag, 1'b0, status_thread};
    end
  end

endmodule
