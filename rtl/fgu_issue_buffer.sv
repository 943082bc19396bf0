// Issue buffer of one thread

module fgu_issue_buffer #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_payload,
  input  logic             push_long,
  input  logic             pop,
  input  logic [6:0]       queue_unclaimed,
  input  logic             queue_claimed,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_payload,
  output logic [2:0]       head_age,
  output logic             head_before_queue,
  output logic             room_kept,
  output logic             room_popped,
  output logic             long_kept,
  output logic             long_popped
);

  localparam logic [2:0] AGE_LIMIT = 3'd7;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] gated_clk;
  logic [WIDTH:0]   entry [DEPTH];
  logic [WIDTH:0]   entry_next [DEPTH];
  logic [2:0]       age [DEPTH];
  logic [2:0]       shifted_age [DEPTH];
  logic [6:0]       ahead [DEPTH];
  logic [6:0]       ahead_left [DEPTH];
  logic [6:0]       shifted_ahead [DEPTH];
  logic [2:0]       count;
  logic             long_behind;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    // Move every entry down one place on a pop
    if (i == DEPTH - 1) begin : g_last
      assign shifted_valid[i] = valid[i] && !pop;
      assign shifted_age[i] = age[i];
      assign shifted_ahead[i] = ahead_left[i];
      assign load[i] = push_here[i];
      assign entry_next[i] = {push_long, push_payload};
    end else begin : g_inner
      assign shifted_valid[i] = pop ? valid[i + 1] : valid[i];
      assign shifted_age[i] = pop ? age[i + 1] : age[i];
      assign shifted_ahead[i] = pop ? ahead_left[i + 1] : ahead_left[i];
      assign load[i] = push_here[i] || (pop && valid[i + 1]);
      assign entry_next[i] = push_here[i] ? {push_long, push_payload} : entry[i + 1];
    end

    // Append behind the last entry left
    if (i == 0) begin : g_first
      assign push_here[i] = push && !shifted_valid[i];
    end else begin : g_behind
      assign push_here[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
    end

    assign valid_next[i] = shifted_valid[i] || push_here[i];

    // Clock an entry only when it takes a new operation
    fgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );

    logic [WIDTH:0] stored;

    always_ff @(posedge gated_clk[i]) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;

    // Age every entry, saturating
    always_ff @(posedge clk) begin
      if (push_here[i]) begin
        age[i] <= 3'd0;
      end else if (shifted_age[i] != AGE_LIMIT) begin
        age[i] <= shifted_age[i] + 3'd1;
      end else begin
        age[i] <= AGE_LIMIT;
      end
    end

    // Count the staging queue entries written no later than this entry and not yet claimed
    // The count takes each claim one edge late, from the queue's registered claim, so that
    // the late claim drives no counter. The count loaded at the push still includes the
    // claim of that edge.
    assign ahead_left[i] = ahead[i] - {6'd0, queue_claimed && ahead[i] != 7'd0};

    always_ff @(posedge clk) begin
      if (reset) begin
        ahead[i] <= 7'd0;
      end else if (push_here[i]) begin
        ahead[i] <= queue_unclaimed;
      end else begin
        ahead[i] <= shifted_ahead[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  assign head_valid = valid[0];
  assign head_payload = entry[0][WIDTH-1:0];
  assign head_age = age[0];
  assign head_before_queue = ahead[0] == 7'd0 || (ahead[0] == 7'd1 && queue_claimed);

  // Report the state after this edge to the ready rule, for a pop and for none, so that the
  // late pop only selects between them
  always_comb begin
    count = 3'd0;
    long_behind = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {2'd0, valid[i]};
      if (i > 0) begin
        long_behind = long_behind || (valid[i] && entry[i][WIDTH]);
      end
    end
  end

  assign room_kept = count + {2'd0, push} < 3'(DEPTH);
  assign room_popped = count + {2'd0, push} < 3'(DEPTH + 1);
  assign long_popped = long_behind || (push && push_long);
  assign long_kept = long_popped || (valid[0] && entry[0][WIDTH]);

endmodule
