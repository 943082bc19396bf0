// Lane result pipeline

module fgu_lane_pipeline
  import fgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pick_valid,
  input  logic [OPCODE_WIDTH-1:0] pick_opcode,
  input  logic [THREAD_WIDTH-1:0] pick_thread,
  input  logic [4:0]              pick_dst,
  input  logic [ROUND_WIDTH-1:0]  pick_rm,
  input  logic                    pick_inject,
  input  logic                    pick_slot,

  input  logic                    collect,
  input  logic [31:0]             collected_a,
  input  logic [31:0]             collected_b,
  input  logic [31:0]             collected_c,
  input  logic                    collected_corrected,
  input  logic                    collected_uncorrected,

  output logic                    fma_valid,
  output logic [2:0]              fma_operation,
  output logic [ROUND_WIDTH-1:0]  fma_rm,
  input  logic                    fma_result_valid,
  input  logic [31:0]             fma_result,
  input  logic [FLAG_WIDTH-1:0]   fma_flags,

  output logic                    pixel_valid,
  output logic [3:0]              pixel_operation,
  input  logic [31:0]             pixel_result,

  input  logic [31:0]             shuffle_result,

  output logic [31:0]             operand_a,
  output logic [31:0]             operand_b,
  output logic [31:0]             operand_c,
  output logic [31:0]             divide_a,
  output logic [31:0]             divide_b,

  output logic                    result_write,
  output logic [THREAD_WIDTH-1:0] result_thread,
  output logic [4:0]              result_dst,
  output logic [31:0]             result_data,
  output logic                    result_inject,
  output logic                    result_slot,

  output logic [FLAG_WIDTH-1:0]   status_flags,
  output logic                    status_corrected,
  output logic                    status_uncorrected
);

  // Hold the operation while its sources are read
  logic [OPCODE_WIDTH-1:0] held_opcode;
  logic [THREAD_WIDTH-1:0] held_thread;
  logic [4:0] held_dst;
  logic [ROUND_WIDTH-1:0] held_rm;
  logic held_inject;
  logic held_slot;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      held_opcode <= pick_opcode;
      held_thread <= pick_thread;
      held_dst <= pick_dst;
      held_rm <= pick_rm;
      held_inject <= pick_inject;
      held_slot <= pick_slot;
    end
  end

  // Operand collector stage
  logic collected;
  logic collected_export;
  logic collected_divide;
  logic collected_write;
  logic collected_shuffle;
  logic [THREAD_WIDTH-1:0] collected_thread;
  logic [4:0] collected_dst;
  logic collected_inject;
  logic collected_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= 1'b0;
      fma_valid <= 1'b0;
      pixel_valid <= 1'b0;
      collected_export <= 1'b0;
      collected_divide <= 1'b0;
      collected_write <= 1'b0;
      collected_shuffle <= 1'b0;
    end else begin
      collected <= collect;
      fma_valid <= collect && is_fp(held_opcode);
      pixel_valid <= collect && is_pixel(held_opcode);
      collected_export <= collect && (is_shuffle(held_opcode) || is_store(held_opcode));
      collected_divide <= collect && is_divide(held_opcode);
      collected_write <= collect && writes_dst(held_opcode);
      collected_shuffle <= collect && is_shuffle(held_opcode);
    end
  end

  always_ff @(posedge clk) begin
    fma_operation <= held_opcode[2:0];
    fma_rm <= held_rm;
    pixel_operation <= held_opcode[3:0];
    collected_thread <= held_thread;
    collected_dst <= held_dst;
    collected_inject <= held_inject;
    collected_slot <= held_slot;
  end

  // Export shuffle and store operands
  logic export_clk;

  fgu_clock_gate u_gate_export (
    .clk         (clk),
    .enable      (collected_export),
    .test_enable (scan_en),
    .gated_clk   (export_clk)
  );

  always_ff @(posedge export_clk) begin
    operand_a <= collected_a;
    operand_b <= collected_b;
    operand_c <= collected_c;
  end

  // Export divide operands
  logic divide_clk;

  fgu_clock_gate u_gate_divide (
    .clk         (clk),
    .enable      (collected_divide),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    divide_a <= collected_a;
    divide_b <= collected_b;
  end

  // Carry the write and status through the execute stages
  logic [5:1] stage_write;
  logic [5:1] stage_fp;
  logic [5:1] stage_shuffle;
  logic [5:1] stage_corrected;
  logic [5:1] stage_uncorrected;
  logic [5:1] stage_inject;
  logic [5:1] stage_slot;
  logic [5:1][THREAD_WIDTH-1:0] stage_thread;
  logic [5:1][4:0] stage_dst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_fp <= '0;
      stage_shuffle <= '0;
      stage_corrected <= '0;
      stage_uncorrected <= '0;
    end else begin
      stage_write <= {stage_write[4:1], collected_write};
      stage_fp <= {stage_fp[4:1], fma_valid};
      stage_shuffle <= {stage_shuffle[4:1], collected_shuffle};
      stage_corrected <= {stage_corrected[4:1], collected && collected_corrected};
      stage_uncorrected <= {stage_uncorrected[4:1], collected && collected_uncorrected};
    end
  end

  always_ff @(posedge clk) begin
    stage_inject <= {stage_inject[4:1], collected_inject};
    stage_slot <= {stage_slot[4:1], collected_slot};
    stage_thread <= {stage_thread[4:1], collected_thread};
    stage_dst <= {stage_dst[4:1], collected_dst};
  end

  // Register the shuffle result
  logic shuffle_clk;
  logic [31:0] shuffle_data;

  fgu_clock_gate u_gate_shuffle (
    .clk         (clk),
    .enable      (stage_shuffle[4]),
    .test_enable (scan_en),
    .gated_clk   (shuffle_clk)
  );

  always_ff @(posedge shuffle_clk) begin
    shuffle_data <= shuffle_result;
  end

  // Select the result
  assign result_write = stage_write[5];
  assign result_thread = stage_thread[5];
  assign result_dst = stage_dst[5];
  assign result_inject = stage_inject[5];
  assign result_slot = stage_slot[5];

  logic pixel_selected;

  assign pixel_selected = !stage_shuffle[5] && !stage_fp[5];
  assign result_data = ({32{stage_shuffle[5]}} & shuffle_data)
                     | ({32{stage_fp[5]}} & fma_result)
                     | ({32{pixel_selected}} & pixel_result);

  // Status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= '0;
      status_corrected <= 1'b0;
      status_uncorrected <= 1'b0;
    end else begin
      status_flags <= stage_fp[5] ? fma_flags : '0;
      status_corrected <= stage_corrected[5];
      status_uncorrected <= stage_uncorrected[5];
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen. The lane's rst_n comes from a register of
  // the top, which powers up in any state, so before the first reset the schedule that
  // these checks rely on does not exist yet. This register feeds the checks alone.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that the multiply-add result lines up
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && stage_fp[5]) begin
      assert (fma_result_valid);
    end
  end
`endif

endmodule
