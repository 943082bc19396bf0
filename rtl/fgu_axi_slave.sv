// AXI4-Lite register slave

module fgu_axi_slave (
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_reset_active,
  output logic        request_toggle,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic [31:0] request_inject_mask,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] read_status,
  input  logic [15:0] read_round,
  input  logic [13:0] read_inject_ctrl,
  input  logic        read_inject_armed,
  input  logic [31:0] read_corrected,
  input  logic [31:0] read_uncorrected,
  input  logic [31:0] read_error_log,
  input  logic [31:0] read_operations,
  input  logic [31:0] read_conflicts,
  input  logic [39:0] read_flags
);

  localparam logic [31:0] IDENTITY = 32'h4647_5531;

  // Word numbers, address bits 6:2
  localparam logic [4:0] WORD_ID = 5'h00;
  localparam logic [4:0] WORD_STATUS = 5'h01;
  localparam logic [4:0] WORD_ROUND = 5'h02;
  localparam logic [4:0] WORD_INJECT_MASK = 5'h04;
  localparam logic [4:0] WORD_INJECT_CTRL = 5'h05;
  localparam logic [4:0] WORD_CORRECTED = 5'h08;
  localparam logic [4:0] WORD_UNCORRECTED = 5'h09;
  localparam logic [4:0] WORD_ERROR_LOG = 5'h0a;
  localparam logic [4:0] WORD_OPERATIONS = 5'h0c;
  localparam logic [4:0] WORD_CONFLICTS = 5'h0d;

  logic        address_taken;
  logic        data_taken;
  logic        address_fire;
  logic        data_fire;
  logic        address_taken_next;
  logic        data_taken_next;
  logic        address_in_range;
  logic        address_in_range_next;
  logic [4:0]  address_word;
  logic [4:0]  address_word_next;
  logic        strobe_full;
  logic        strobe_full_next;
  logic [31:0] data_next;
  logic        write_start;
  logic        write_allowed;
  logic        write_flags;
  logic        write_control;
  logic        write_mask;
  logic        request_flip;
  logic        request_pending;
  logic        request_answered;
  logic        response_valid;
  logic        response_error;
  logic        response_done;
  logic [31:0] inject_mask;
  logic        read_valid;
  logic        read_error;
  logic        read_fire;
  logic        read_done;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic [4:0]  read_thread_flags;

  // Register the reset
  always_ff @(posedge aclk) begin
    axi_reset_active <= !axi_rst_n;
  end

  // Channel handshakes
  // Ready and valid are gated by the reset register itself. The channels then close
  // in the first reset cycle and open in the first cycle after it.
  assign axi_awready = !address_taken && !axi_reset_active;
  assign axi_wready = !data_taken && !axi_reset_active;
  assign axi_bvalid = response_valid && !axi_reset_active;
  assign axi_bresp = {response_error, 1'b0};
  assign axi_arready = !read_valid && !axi_reset_active;
  assign axi_rvalid = read_valid && !axi_reset_active;
  assign axi_rresp = {read_error, 1'b0};

  assign address_fire = axi_awvalid && axi_awready;
  assign data_fire = axi_wvalid && axi_wready;
  assign response_done = axi_bvalid && axi_bready;
  assign read_fire = axi_arvalid && axi_arready;
  assign read_done = axi_rvalid && axi_rready;

  // Merge held and arriving write halves
  assign address_taken_next = address_taken || address_fire;
  assign data_taken_next = data_taken || data_fire;
  assign address_in_range_next = address_fire ? (axi_awaddr[11:7] == 5'h00) && (axi_awaddr[1:0] == 2'b00) : address_in_range;
  assign address_word_next = address_fire ? axi_awaddr[6:2] : address_word;
  assign strobe_full_next = data_fire ? (axi_wstrb == 4'hf) : strobe_full;
  assign data_next = data_fire ? axi_wdata : request_data;

  // Decode the write once both halves are in
  assign write_start = (address_fire || data_fire) && address_taken_next && data_taken_next;
  assign write_allowed = address_in_range_next && strobe_full_next;
  assign write_mask = write_allowed && (address_word_next == WORD_INJECT_MASK);
  assign write_flags = address_word_next[4:3] == 2'b10;
  assign write_control = write_allowed && ((address_word_next == WORD_ROUND) || (address_word_next == WORD_INJECT_CTRL) || write_flags);
  assign request_flip = write_start && write_control;

  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      address_taken <= 1'b0;
      data_taken <= 1'b0;
    end else if (response_done) begin
      address_taken <= 1'b0;
      data_taken <= 1'b0;
    end else begin
      address_taken <= address_taken_next;
      data_taken <= data_taken_next;
    end
  end

  // Hold the decode flags
  // They are loaded by every transfer before they are used, so they need no reset.
  always_ff @(posedge aclk) begin
    address_in_range <= address_in_range_next;
    strobe_full <= strobe_full_next;
  end

  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      address_word <= 5'h00;
      request_data <= 32'h0;
    end else begin
      address_word <= address_word_next;
      request_data <= data_next;
    end
  end

  assign request_address = {1'b0, address_word, 2'b00};

  // Write the injection mask in place
  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      inject_mask <= 32'h0;
    end else if (write_start && write_mask) begin
      inject_mask <= data_next;
    end
  end

  assign request_inject_mask = inject_mask;

  // Send clk-domain writes over the toggle
  // The toggle is reset to 0 like every other register, so it can flip when the
  // reset starts. The bridge ignores that change because it still sees the reset.
  assign request_answered = (answer_toggle == request_toggle);

  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
    end else if (request_flip) begin
      request_toggle <= !request_toggle;
      request_pending <= 1'b1;
    end else if (request_pending && request_answered) begin
      request_pending <= 1'b0;
    end
  end

  // Answer the write
  // The clk side's refusal is SLVERR, and it means exactly that the write was not applied.
  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else if (response_done) begin
      response_valid <= 1'b0;
    end else if (write_start && !write_control) begin
      response_valid <= 1'b1;
      response_error <= !write_mask;
    end else if (request_pending && request_answered) begin
      response_valid <= 1'b1;
      response_error <= answer_error;
    end
  end

  // Select the read register
  assign read_thread_flags = read_flags[axi_araddr[4:2] * 5 +: 5];

  always_comb begin
    read_value = 32'h0;
    read_unmapped = 1'b0;
    if ((axi_araddr[11:7] != 5'h00) || (axi_araddr[1:0] != 2'b00)) begin
      read_unmapped = 1'b1;
    end else begin
      casez (axi_araddr[6:2])
        WORD_ID: read_value = IDENTITY;
        WORD_STATUS: read_value = read_status;
        WORD_ROUND: read_value = {16'h0, read_round};
        WORD_INJECT_MASK: read_value = inject_mask;
        WORD_INJECT_CTRL: read_value = {read_inject_armed, 17'h0, read_inject_ctrl};
        WORD_CORRECTED: read_value = read_corrected;
        WORD_UNCORRECTED: read_value = read_uncorrected;
        WORD_ERROR_LOG: read_value = read_error_log;
        WORD_OPERATIONS: read_value = read_operations;
        WORD_CONFLICTS: read_value = read_conflicts;
        5'b10???: read_value = {27'h0, read_thread_flags};
        default: read_unmapped = 1'b1;
      endcase
    end
  end

  // Hold the read response
  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      read_valid <= 1'b0;
    end else if (read_fire) begin
      read_valid <= 1'b1;
    end else if (read_done) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset_active) begin
      axi_rdata <= 32'h0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      axi_rdata <= read_value;
      read_error <= read_unmapped;
    end
  end

endmodule
