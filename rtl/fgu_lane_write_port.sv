// Lane bank write port

module fgu_lane_write_port
  import fgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pick_valid,
  input  logic                    pick_inject,
  input  logic [WORD_WIDTH-1:0]   inject_mask,
  output logic                    inject_slot,

  input  logic                    result_write,
  input  logic [THREAD_WIDTH-1:0] result_thread,
  input  logic [4:0]              result_dst,
  input  logic [31:0]             result_data,
  input  logic                    result_inject,
  input  logic                    result_slot,

  input  logic                    fill_valid,
  input  logic [THREAD_WIDTH-1:0] fill_thread,
  input  logic [4:0]              fill_dst,
  input  logic [31:0]             fill_data,
  input  logic                    fill_inject,

  output logic [BANKS-1:0]                 write_enable,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]  write_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0] write_word
);

  // Keep the masks of marked operations until their writes. Two slots are kept because the
  // next arming can mark another operation before the first one's write.
  logic [1:0] mask_clk;
  logic [1:0][WORD_WIDTH-1:0] result_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_slot <= 1'b0;
    end else if (pick_valid && pick_inject) begin
      inject_slot <= !inject_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_mask
    logic [WORD_WIDTH-1:0] mask;

    fgu_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (pick_valid && pick_inject && (inject_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[slot])
    );

    always_ff @(posedge mask_clk[slot]) begin
      mask <= inject_mask;
    end

    assign result_mask[slot] = mask;
  end

  // Count the rows to clear after reset
  logic clearing;
  logic [ROW_WIDTH-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != '1;
      clear_row <= clear_row + 1'b1;
    end
  end

  // Encode the operation result
  logic [CHECK_WIDTH-1:0] result_check;
  logic [WORD_WIDTH-1:0] result_word;

  fgu_secded_encode u_encode_result (
    .data  (result_data),
    .check (result_check)
  );

  assign result_word = {result_check, result_data};

  // Operation write register; the clear writes zero to one row of every bank
  logic [BANKS-1:0] result_enable;
  logic result_clk;
  logic [ROW_WIDTH-1:0] result_row;
  logic [WORD_WIDTH-1:0] result_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_enable <= '0;
    end else if (clearing) begin
      result_enable <= '1;
    end else begin
      result_enable <= result_write ? BANKS'(1) << result_dst[1:0] : '0;
    end
  end

  fgu_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_write || clearing),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (clearing) begin
      result_row <= clear_row;
      result_stored <= '0;
    end else begin
      result_row <= {result_thread, result_dst[4:2]};
      result_stored <= result_inject ? result_word ^ result_mask[result_slot] : result_word;
    end
  end

  // Encode the fill
  logic [CHECK_WIDTH-1:0] fill_check;
  logic [WORD_WIDTH-1:0] fill_word;

  fgu_secded_encode u_encode_fill (
    .data  (fill_data),
    .check (fill_check)
  );

  assign fill_word = {fill_check, fill_data};

  // Fill write register
  logic [BANKS-1:0] fill_enable;
  logic fill_clk;
  logic [ROW_WIDTH-1:0] fill_row;
  logic [WORD_WIDTH-1:0] fill_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_enable <= '0;
    end else begin
      fill_enable <= fill_valid ? BANKS'(1) << fill_dst[1:0] : '0;
    end
  end

  fgu_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_row <= {fill_thread, fill_dst[4:2]};
    fill_stored <= fill_inject ? fill_word ^ inject_mask : fill_word;
  end

  // Steer each bank's write port; the word is zero while the bank is not written
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign write_enable[bank] = result_enable[bank] || fill_enable[bank];
    assign write_address[bank] = ({ROW_WIDTH{result_enable[bank]}} & result_row)
                               | ({ROW_WIDTH{fill_enable[bank]}} & fill_row);
    assign write_word[bank] = ({WORD_WIDTH{result_enable[bank]}} & result_stored)
                            | ({WORD_WIDTH{fill_enable[bank]}} & fill_stored);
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

  // The top never schedules an operation and a fill into one bank slot
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert ((result_enable & fill_enable) == '0);
    end
  end
`endif

endmodule
