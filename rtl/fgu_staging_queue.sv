// Staging queue for load data and divide results

module fgu_staging_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_thread,
  input  logic [4:0]   load_dst,
  input  logic [5:0]   load_tag,
  input  logic [127:0] load_data,
  input  logic         divide_valid,
  input  logic         divide_ready,
  input  logic [127:0] divide_result,
  input  logic [4:0]   divide_flags,
  input  logic [2:0]   divide_thread,
  input  logic [4:0]   divide_dst,
  input  logic [5:0]   divide_tag,
  input  logic         divide_error,
  output logic         divide_taken,
  output logic         head_valid,
  output logic [1:0]   head_bank,
  output logic [6:0]   unclaimed,
  output logic         claimed,
  input  logic         claim,
  input  logic [3:0]   claim_inject,
  output logic         fill_valid,
  output logic [2:0]   fill_thread,
  output logic [4:0]   fill_dst,
  output logic [127:0] fill_data,
  output logic [3:0]   fill_inject,
  output logic         late_next,
  output logic [2:0]   late_next_thread,
  output logic [4:0]   late_next_flags,
  output logic         late_next_divide,
  output logic         complete_late_valid,
  output logic [2:0]   complete_late_thread,
  output logic [5:0]   complete_late_tag,
  output logic [4:0]   complete_late_flags,
  output logic         complete_late_error,
  output logic [6:0]   occupancy
);

  localparam int ENTRIES = 64;
  localparam int READ_STAGE = 5;
  localparam int FILL_STAGE = 6;
  localparam int LAST_STAGE = 9;
  localparam logic [6:0] FULL = 7'd64;

  // An entry's word stays in use from its write until the macro read four cycles before its
  // fill's bank write, so occupancy counts claimed entries until they are read.
  logic [5:0]               write_pointer;
  logic [5:0]               claim_pointer;
  logic [6:0]               pending;
  logic [6:0]               occupancy_next;
  logic [6:0]               pending_next;
  logic                     load_transfer;
  logic                     divide_write;
  logic                     write;
  logic                     read;
  logic [127:0]             write_data;
  logic [20:0]              write_tags;
  logic [20:0]              tags [ENTRIES];
  logic [ENTRIES-1:0]       tag_clk;
  logic [ENTRIES-1:0]       claim_select;
  logic [20:0]              head_tags;
  logic [1:0]               second_bank;
  logic [127:0]             read_data;

  // Claim line: stage k holds a claim after edge c+k, c being the claim edge
  logic [LAST_STAGE:0]      line_valid;
  logic [READ_STAGE:0][5:0] line_pointer;
  logic [LAST_STAGE:0][2:0] line_thread;
  logic [FILL_STAGE:0][4:0] line_dst;
  logic [LAST_STAGE:0][5:0] line_tag;
  logic [LAST_STAGE:0][4:0] line_flags;
  logic [LAST_STAGE:0]      line_error;
  logic [LAST_STAGE:0]      line_divide;
  logic [FILL_STAGE:0][3:0] line_inject;

  // Accept one entry a cycle, a divide result only while load_ready is low
  assign load_transfer = load_valid && load_ready;
  assign divide_write = divide_valid && divide_ready && !load_ready && occupancy != FULL && !reset;
  assign divide_taken = divide_write;
  assign write = load_transfer || divide_write;
  assign read = line_valid[READ_STAGE];

  assign write_data = divide_write ? divide_result : load_data;
  assign write_tags = divide_write ? {1'b1, divide_thread, divide_dst, divide_tag, divide_flags, divide_error}
                                   : {1'b0, load_thread, load_dst, load_tag, 5'd0, 1'b0};

  assign occupancy_next = occupancy + {6'd0, write} - {6'd0, read};
  assign unclaimed = pending + {6'd0, write};
  assign pending_next = unclaimed - {6'd0, claim};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      claim_pointer <= 6'd0;
      pending <= 7'd0;
      head_valid <= 1'b0;
      occupancy <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write};
      claim_pointer <= claim_pointer + {5'd0, claim};
      pending <= pending_next;
      head_valid <= pending_next != 7'd0;
      occupancy <= occupancy_next;
    end
  end

  // Keep load_ready low when the queue could be full or a divide result waits
  always_ff @(posedge clk) begin
    if (port_reset) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= init_done && occupancy_next != FULL && !(divide_valid && divide_ready && !divide_write);
    end
  end

  // Tags, one clock gate an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_tags
    fgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[i])
    );

    logic [20:0] stored;

    always_ff @(posedge tag_clk[i]) begin
      stored <= write_tags;
    end

    assign tags[i] = stored;
  end

  // Data, low and high halves
  fgu_sram_64x64 u_low (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (line_pointer[READ_STAGE]),
    .read_data     (read_data[63:0]),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    (write_data[63:0])
  );

  fgu_sram_64x64 u_high (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (line_pointer[READ_STAGE]),
    .read_data     (read_data[127:64]),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    (write_data[127:64])
  );

  // Read the head's tags and the bank of the entry behind it through decoded selects
  assign claim_select = 64'd1 << claim_pointer;

  always_comb begin
    head_tags = 21'd0;
    second_bank = 2'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_tags = head_tags | ({21{claim_select[i]}} & tags[i]);
      second_bank = second_bank | ({2{claim_select[(i + ENTRIES - 1) % ENTRIES]}} & tags[i][13:12]);
    end
  end

  // Keep the head's bank in a register, since the claim and then the pick depend on it
  always_ff @(posedge clk) begin
    if (write && pending == {6'd0, claim}) begin
      head_bank <= write_tags[13:12];
    end else if (claim) begin
      head_bank <= second_bank;
    end
  end


  // Carry each claim to its macro read, fill register and late completion
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LAST_STAGE-1:0], claim};
    end
  end

  // Give the issue buffers each claim an edge late, for their order counts
  assign claimed = line_valid[0];

  always_ff @(posedge clk) begin
    line_pointer <= {line_pointer[READ_STAGE-1:0], claim_pointer};
    line_thread <= {line_thread[LAST_STAGE-1:0], head_tags[19:17]};
    line_dst <= {line_dst[FILL_STAGE-1:0], head_tags[16:12]};
    line_tag <= {line_tag[LAST_STAGE-1:0], head_tags[11:6]};
    line_flags <= {line_flags[LAST_STAGE-1:0], head_tags[5:1]};
    line_error <= {line_error[LAST_STAGE-1:0], head_tags[0]};
    line_divide <= {line_divide[LAST_STAGE-1:0], head_tags[20]};
    line_inject <= {line_inject[FILL_STAGE-1:0], claim_inject};
  end

  // Fill register, three cycles before the bank write
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= line_valid[FILL_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    fill_thread <= line_thread[FILL_STAGE];
    fill_dst <= line_dst[FILL_STAGE];
    fill_inject <= line_inject[FILL_STAGE];
    fill_data <= read_data;
  end

  // Late completion, at the edge of the bank write
  assign late_next = line_valid[LAST_STAGE];
  assign late_next_thread = line_thread[LAST_STAGE];
  assign late_next_flags = line_flags[LAST_STAGE];
  assign late_next_divide = line_valid[LAST_STAGE] && line_divide[LAST_STAGE];

  always_ff @(posedge clk) begin
    if (port_reset) begin
      complete_late_valid <= 1'b0;
    end else begin
      complete_late_valid <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    complete_late_thread <= late_next ? line_thread[LAST_STAGE] : 3'd0;
    complete_late_tag <= late_next ? line_tag[LAST_STAGE] : 6'd0;
    complete_late_flags <= late_next ? line_flags[LAST_STAGE] : 5'd0;
    complete_late_error <= late_next && line_error[LAST_STAGE];
  end

endmodule
