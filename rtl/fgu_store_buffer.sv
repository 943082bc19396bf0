// Store buffer

module fgu_store_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [2:0]   capture_thread,
  input  logic [5:0]   capture_tag,
  input  logic [127:0] capture_data,
  output logic         credit_return,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [2:0]   store_thread,
  output logic [5:0]   store_tag,
  output logic [127:0] store_data
);

  // The head register drives the port and seven more entries wait behind it in a ring, so
  // only the head has an input select. The eight credits beside the pick keep the eight
  // places from overflowing.
  localparam int WAITING = 7;
  localparam int WIDTH = 137;

  logic               transfer;
  logic               head_valid;
  logic               head_free;
  logic               head_load;
  logic               head_clk;
  logic [WIDTH-1:0]   head;
  logic [WIDTH-1:0]   head_next;
  logic [WIDTH-1:0]   head_clear;
  logic [WIDTH-1:0]   incoming;
  logic [2:0]         count;
  logic               waiting;
  logic               enqueue;
  logic               dequeue;
  logic [WAITING-1:0] write_select;
  logic [WAITING-1:0] read_select;
  logic [WAITING-1:0] entry_clk;
  logic [WIDTH-1:0]   entry [WAITING];

  assign transfer = store_valid && store_ready;

  // Register the returned credit
  // Its wire crosses the lane column to the credit count beside the pick, so it is given a
  // cycle of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= transfer;
    end
  end

  assign incoming = {capture_thread, capture_tag, capture_data};

  // Refill the head from the ring, or straight from the lanes when the ring is empty
  assign waiting = count != 3'd0;
  assign head_free = !head_valid || transfer;
  assign head_load = head_free && (waiting || capture);
  assign dequeue = head_free && waiting;
  assign enqueue = capture && !(head_free && !waiting);

  always_comb begin
    head_next = {WIDTH{!waiting}} & incoming;
    for (int i = 0; i < WAITING; i++) begin
      head_next = head_next | ({WIDTH{waiting && read_select[i]}} & entry[i]);
    end
  end

  // Clear the thread and tag during reset so that they are never unknown beside the valid
  assign head_clear = {{9{reset}}, 128'd0};

  fgu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next & ~head_clear;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || head_load;
    end
  end

  // The raw reset also clears the port's valid in the first cycle of a reset
  always_ff @(posedge clk) begin
    if (port_reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= !head_free || head_load;
    end
  end

  assign store_thread = head[WIDTH-1:WIDTH-3];
  assign store_tag = head[WIDTH-4:WIDTH-9];
  assign store_data = head[127:0];

  // Ring of waiting entries with one-hot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      write_select <= 7'b0000001;
      read_select <= 7'b0000001;
    end else begin
      count <= count + {2'd0, enqueue} - {2'd0, dequeue};
      if (enqueue) begin
        write_select <= {write_select[WAITING-2:0], write_select[WAITING-1]};
      end
      if (dequeue) begin
        read_select <= {read_select[WAITING-2:0], read_select[WAITING-1]};
      end
    end
  end

  for (genvar i = 0; i < WAITING; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    fgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

endmodule
