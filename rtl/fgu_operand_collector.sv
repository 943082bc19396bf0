// Operand collector

module fgu_operand_collector
  import fgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pick_valid,
  input  logic [OPCODE_WIDTH-1:0] pick_opcode,
  input  logic [THREAD_WIDTH-1:0] pick_thread,
  input  logic [4:0]              pick_src_a,
  input  logic [4:0]              pick_src_b,
  input  logic [4:0]              pick_src_c,
  input  logic [EXTRA_WIDTH-1:0]  pick_extra,

  output logic [BANKS-1:0]                read_enable,
  output logic [BANKS-1:0][ROW_WIDTH-1:0] read_address,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] read_word,

  output logic                    collect,
  output logic [31:0]             operand_a,
  output logic [31:0]             operand_b,
  output logic [31:0]             operand_c,
  output logic                    corrected,
  output logic                    uncorrected
);

  logic uses_a;
  logic uses_b;
  logic uses_c;
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [1:0] bank_c;
  logic b_is_a;
  logic c_is_a;
  logic c_is_b;
  logic [1:0] index_b;
  logic [1:0] index_c;

  // Decode the picked sources
  assign uses_a = pick_valid && reads_a(pick_opcode);
  assign uses_b = pick_valid && reads_b(pick_opcode);
  assign uses_c = pick_valid && reads_c(pick_opcode);
  assign bank_a = pick_src_a[1:0];
  assign bank_b = pick_src_b[1:0];
  assign bank_c = pick_src_c[1:0];

  // Order the distinct registers of each bank as a, b, c
  assign b_is_a = pick_src_b == pick_src_a;
  assign c_is_a = pick_src_c == pick_src_a;
  assign c_is_b = (pick_src_c == pick_src_b) && !c_is_a;
  assign index_b = ((bank_b == bank_a) && !b_is_a) ? 2'd1 : 2'd0;

  always_comb begin
    if (c_is_a) begin
      index_c = 2'd0;
    end else if (c_is_b) begin
      index_c = index_b;
    end else begin
      index_c = 2'(bank_c == bank_a) + 2'((bank_c == bank_b) && !b_is_a);
    end
  end

  // Schedule the reads of each bank
  logic [BANKS-1:0] first_read;
  logic [BANKS-1:0][2:0] first_row;
  logic [BANKS-1:0] second_read;
  logic [BANKS-1:0] second_from_b;
  logic [BANKS-1:0] third_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_schedule
    logic in_a;
    logic in_b;
    logic in_c;

    assign in_a = uses_a && (bank_a == 2'(bank));
    assign in_b = uses_b && (bank_b == 2'(bank));
    assign in_c = uses_c && (bank_c == 2'(bank));
    assign first_read[bank] = in_a || in_b || in_c;
    assign first_row[bank] = in_a ? pick_src_a[4:2] : (in_b ? pick_src_b[4:2] : pick_src_c[4:2]);
    assign second_from_b[bank] = in_b && (index_b == 2'd1);
    assign second_read[bank] = second_from_b[bank] || (in_c && (index_c == 2'd1));
    assign third_read[bank] = in_c && (index_c == 2'd2);
  end

  // Track the read cycles left
  logic busy;
  logic [1:0] remaining;
  logic [BANKS-1:0] pending_read;
  logic [BANKS-1:0] later_read;
  logic [BANKS-1:0] pending_from_b;
  logic [THREAD_WIDTH-1:0] held_thread;
  logic [2:0] held_row_b;
  logic [2:0] held_row_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 2'd0;
      pending_read <= '0;
      later_read <= '0;
    end else if (pick_valid) begin
      busy <= 1'b1;
      remaining <= pick_extra;
      pending_read <= second_read;
      later_read <= third_read;
    end else begin
      busy <= busy && (remaining != 2'd0);
      remaining <= (remaining == 2'd0) ? 2'd0 : remaining - 2'd1;
      pending_read <= later_read;
      later_read <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      held_thread <= pick_thread;
      held_row_b <= pick_src_b[4:2];
      held_row_c <= pick_src_c[4:2];
      pending_from_b <= second_from_b;
    end else begin
      pending_from_b <= '0;
    end
  end

  assign collect = busy && (remaining == 2'd0);

  // Drive the bank read ports
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    logic [2:0] pending_row;

    assign pending_row = pending_from_b[bank] ? held_row_b : held_row_c;
    assign read_enable[bank] = first_read[bank] || pending_read[bank];
    assign read_address[bank] = ({ROW_WIDTH{first_read[bank]}} & {pick_thread, first_row[bank]})
                              | ({ROW_WIDTH{pending_read[bank]}} & {held_thread, pending_row});
  end

  // Precompute the operand selects for the collect cycle
  logic [BANKS-1:0] select_a;
  logic [BANKS-1:0] select_b;
  logic [BANKS-1:0] select_c;
  logic [1:0] distance_a;
  logic [1:0] distance_b;
  logic c_from_held_a;
  logic c_from_held_b;
  logic [1:0] next_distance_a;
  logic [1:0] next_distance_b;

  assign next_distance_a = uses_a ? pick_extra : 2'd0;
  assign next_distance_b = uses_b ? pick_extra - index_b : 2'd0;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select_a[bank] <= uses_a && (bank_a == 2'(bank));
        select_b[bank] <= uses_b && (bank_b == 2'(bank));
        select_c[bank] <= uses_c && (bank_c == 2'(bank)) && !(c_is_a && (next_distance_a != 2'd0))
                                                       && !(c_is_b && (next_distance_b != 2'd0));
      end
      distance_a <= next_distance_a;
      distance_b <= next_distance_b;
      c_from_held_a <= uses_c && c_is_a && (next_distance_a != 2'd0);
      c_from_held_b <= uses_c && c_is_b && (next_distance_b != 2'd0);
    end
  end

  // Select each source's bank word
  logic [WORD_WIDTH-1:0] bank_word_a;
  logic [WORD_WIDTH-1:0] bank_word_b;
  logic [WORD_WIDTH-1:0] bank_word_c;

  always_comb begin
    bank_word_a = '0;
    bank_word_b = '0;
    bank_word_c = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word_a = bank_word_a | ({WORD_WIDTH{select_a[bank]}} & read_word[bank]);
      bank_word_b = bank_word_b | ({WORD_WIDTH{select_b[bank]}} & read_word[bank]);
      bank_word_c = bank_word_c | ({WORD_WIDTH{select_c[bank]}} & read_word[bank]);
    end
  end

  // Hold a and b when their bank is read again before the collect cycle. A distinct c is always
  // the last read of its bank, and the macro holds its output while idle, so only a repeated c
  // takes a held word.
  logic capture_a;
  logic capture_b;
  logic capture_a_clk;
  logic capture_b_clk;
  logic [WORD_WIDTH-1:0] held_word_a;
  logic [WORD_WIDTH-1:0] held_word_b;

  assign capture_a = busy && (distance_a != 2'd0) && (remaining == distance_a);
  assign capture_b = busy && (distance_b != 2'd0) && (remaining == distance_b);

  fgu_clock_gate u_gate_hold_a (
    .clk         (clk),
    .enable      (capture_a),
    .test_enable (scan_en),
    .gated_clk   (capture_a_clk)
  );

  fgu_clock_gate u_gate_hold_b (
    .clk         (clk),
    .enable      (capture_b),
    .test_enable (scan_en),
    .gated_clk   (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    held_word_a <= bank_word_a;
  end

  always_ff @(posedge capture_b_clk) begin
    held_word_b <= bank_word_b;
  end

  // Correct the three operands
  logic [WORD_WIDTH-1:0] word_a;
  logic [WORD_WIDTH-1:0] word_b;
  logic [WORD_WIDTH-1:0] word_c;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [31:0] data_c;
  logic corrected_a;
  logic corrected_b;
  logic corrected_c;
  logic uncorrectable_a;
  logic uncorrectable_b;
  logic uncorrectable_c;

  assign word_a = (distance_a != 2'd0) ? held_word_a : bank_word_a;
  assign word_b = (distance_b != 2'd0) ? held_word_b : bank_word_b;
  assign word_c = bank_word_c
                | ({WORD_WIDTH{c_from_held_a}} & held_word_a)
                | ({WORD_WIDTH{c_from_held_b}} & held_word_b);

  fgu_secded_decode u_decode_a (
    .word          (word_a),
    .data          (data_a),
    .corrected     (corrected_a),
    .uncorrectable (uncorrectable_a)
  );

  fgu_secded_decode u_decode_b (
    .word          (word_b),
    .data          (data_b),
    .corrected     (corrected_b),
    .uncorrectable (uncorrectable_b)
  );

  fgu_secded_decode u_decode_c (
    .word          (word_c),
    .data          (data_c),
    .corrected     (corrected_c),
    .uncorrectable (uncorrectable_c)
  );

  // Operand register
  logic collect_clk;

  fgu_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (collect),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    operand_a <= data_a;
    operand_b <= data_b;
    operand_c <= data_c;
    corrected <= corrected_a || corrected_b || corrected_c;
    uncorrected <= uncorrectable_a || uncorrectable_b || uncorrectable_c;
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

  // Check the top's schedule
  logic [1:0] reads_needed;

  assign reads_needed = uses_c ? ((index_c > index_b) ? index_c : index_b) : (uses_b ? index_b : 2'd0);

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && pick_valid) begin
      assert (!busy || (remaining == 2'd0));
      assert (pick_extra == reads_needed);
    end
  end
`endif

endmodule
