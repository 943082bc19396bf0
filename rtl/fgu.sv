// Floating-point and graphics unit

module fgu #(
  parameter int ISSUE_DEPTH = 1
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         issue_valid,
  output logic [7:0]   issue_ready,
  input  logic [2:0]   issue_thread,
  input  logic [5:0]   issue_opcode,
  input  logic [4:0]   issue_dst,
  input  logic [4:0]   issue_src_a,
  input  logic [4:0]   issue_src_b,
  input  logic [4:0]   issue_src_c,
  input  logic [5:0]   issue_tag,
  input  logic         issue_reserved,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_thread,
  input  logic [4:0]   load_dst,
  input  logic [5:0]   load_tag,
  input  logic [127:0] load_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         complete_valid,
  output logic [2:0]   complete_thread,
  output logic [5:0]   complete_tag,
  output logic [4:0]   complete_flags,
  output logic         complete_error,
  output logic         complete_late_valid,
  output logic [2:0]   complete_late_thread,
  output logic [5:0]   complete_late_tag,
  output logic [4:0]   complete_late_flags,
  output logic         complete_late_error,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [2:0]   store_thread,
  output logic [5:0]   store_tag,
  output logic [127:0] store_data
);

  // Issue buffer entry: reserved, tag, c, b, a, dst, opcode, divide, store, writes, extra
  localparam int ENTRY_WIDTH = 38;

  // Resets
  logic rst_n_q;
  logic reset;
  logic port_reset;
  logic init_done;

  // Issue
  logic                   accept;
  logic                   new_writes;
  logic                   new_store;
  logic                   new_divide;
  logic [1:0]             new_extra;
  logic [ENTRY_WIDTH-1:0] new_entry;
  logic [7:0]             head_valid;
  logic [7:0][ENTRY_WIDTH-1:0] head_entry;
  logic [7:0][2:0]        head_age;
  logic [7:0]             head_before_queue;
  logic [7:0]             room_kept;
  logic [7:0]             room_popped;
  logic [7:0]             long_kept;
  logic [7:0]             long_popped;
  logic [7:0]             head_writes;
  logic [7:0]             head_store;
  logic [7:0]             head_divide;
  logic [7:0][1:0]        head_extra;
  logic [7:0][5:0]        head_opcode;
  logic [7:0][4:0]        head_dst;
  logic [7:0][4:0]        head_src_a;
  logic [7:0][4:0]        head_src_b;
  logic [7:0][4:0]        head_src_c;
  logic [7:0][5:0]        head_tag;
  logic [7:0]             head_reserved;

  // Pick
  logic       picked;
  logic [7:0] pop;
  logic [7:0] held_write;
  logic       hold_active;
  logic       picked_writes;
  logic       picked_store;
  logic       picked_divide;
  logic [7:0]      mode_write;
  logic [7:0][1:0] mode_value;
  logic [1:0] picked_bank;
  logic [1:0] picked_extra;
  logic       pick_valid;
  logic [5:0] pick_opcode;
  logic [2:0] pick_thread;
  logic [4:0] pick_dst;
  logic [4:0] pick_src_a;
  logic [4:0] pick_src_b;
  logic [4:0] pick_src_c;
  logic [1:0] pick_extra;
  logic [1:0] pick_rm;
  logic       pick_reserved;
  logic [3:0] pick_inject;
  logic [5:0] pick_tag;
  logic       line_enter;
  logic [3:0] queue_bank_select;
  logic [3:0] free_near;
  logic [3:0] free_far;
  logic       queue_open;
  logic       queue_claim;
  logic       give_way;
  logic [7:0] releasable;
  logic [7:0] release_choice;
  logic [7:0] released;
  logic       store_open;
  logic       divide_open;
  logic       credit_return;
  logic       divide_idle;
  logic [3:0] inject_pick_lanes;
  logic [3:0] inject_claim_lanes;

  // Thread state
  logic [7:0][1:0] modes;
  logic [7:0][4:0] flags;

  // Lanes
  logic [3:0][31:0] divide_a;
  logic [3:0][31:0] divide_b;
  logic [3:0][31:0] operand_a;
  logic [3:0][31:0] operand_b;
  logic [3:0][31:0] operand_c;
  logic [3:0][31:0] shuffle_result;
  logic [3:0][4:0]  status_flags;
  logic [3:0]       status_corrected;
  logic [3:0]       status_uncorrected;
  logic [38:0]      inject_mask;

  // Completion line
  logic       store_capture;
  logic [2:0] store_capture_thread;
  logic [5:0] store_capture_tag;
  logic       divide_start;
  logic       divide_status;
  logic       divide_status_error;
  logic [2:0] status_thread;
  logic [5:0] status_tag;
  logic       complete_next;
  logic [4:0] complete_next_flags;

  // Divider
  logic         divider_busy;
  logic [19:0]  unused_bits;
  logic         divide_is_sqrt;
  logic [1:0]   divide_rm;
  logic [2:0]   divide_thread;
  logic [4:0]   divide_dst;
  logic [5:0]   divide_tag;
  logic         divide_error;
  logic         divide_ready;
  logic         divide_valid;
  logic [127:0] divide_result;
  logic [4:0]   divide_flags;
  logic         divide_taken;

  // Staging queue
  logic         queue_head_valid;
  logic [1:0]   queue_head_bank;
  logic [6:0]   queue_unclaimed;
  logic         queue_claimed;
  logic         fill_valid;
  logic [2:0]   fill_thread;
  logic [4:0]   fill_dst;
  logic [127:0] fill_data;
  logic [3:0]   fill_inject;
  logic         late_next;
  logic [2:0]   late_next_thread;
  logic [4:0]   late_next_flags;
  logic         late_next_divide;
  logic [6:0]   occupancy;

  // Registers
  logic         axi_reset_active;
  logic         request_toggle;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic [31:0]  request_inject_mask;
  logic         answer_toggle;
  logic         answer_error;
  logic         write_pulse;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic [31:0]  write_inject_mask;
  logic         round_write;
  logic         inject_write;
  logic         flags_write;
  logic         inject_armed;
  logic [13:0]  inject_control;
  logic [31:0]  status;
  logic [31:0]  corrected;
  logic [31:0]  uncorrected;
  logic [31:0]  error_log;
  logic [31:0]  operations;
  logic [31:0]  conflicts;

  // Register the reset once, for the lanes and the divider too
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Valid and ready outputs also clear at the first edge that samples rst_n low
  assign port_reset = !rst_n || reset;

  fgu_init_wait u_init_wait (
    .clk   (clk),
    .reset (reset),
    .done  (init_done)
  );

  // Decode and buffer issued operations
  fgu_issue_decode u_issue_decode (
    .opcode           (issue_opcode),
    .src_a            (issue_src_a),
    .src_b            (issue_src_b),
    .src_c            (issue_src_c),
    .writes_register  (new_writes),
    .store_operation  (new_store),
    .divide_operation (new_divide),
    .extra            (new_extra)
  );

  assign accept = issue_valid && issue_ready[issue_thread];
  assign new_entry = {issue_reserved, issue_tag, issue_src_c, issue_src_b, issue_src_a, issue_dst,
                      issue_opcode, new_divide, new_store, new_writes, new_extra};

  for (genvar t = 0; t < 8; t++) begin : g_thread
    fgu_issue_buffer #(
      .DEPTH (ISSUE_DEPTH),
      .WIDTH (ENTRY_WIDTH)
    ) u_issue_buffer (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .push              (accept && issue_thread == 3'(t)),
      .push_payload      (new_entry),
      .push_long         (new_store || new_divide),
      .pop               (pop[t]),
      .queue_unclaimed   (queue_unclaimed),
      .queue_claimed     (queue_claimed),
      .head_valid        (head_valid[t]),
      .head_payload      (head_entry[t]),
      .head_age          (head_age[t]),
      .head_before_queue (head_before_queue[t]),
      .room_kept         (room_kept[t]),
      .room_popped       (room_popped[t]),
      .long_kept         (long_kept[t]),
      .long_popped       (long_popped[t])
    );

    assign head_extra[t] = head_entry[t][1:0];
    assign head_writes[t] = head_entry[t][2];
    assign head_store[t] = head_entry[t][3];
    assign head_divide[t] = head_entry[t][4];
    assign head_opcode[t] = head_entry[t][10:5];
    assign head_dst[t] = head_entry[t][15:11];
    assign head_src_a[t] = head_entry[t][20:16];
    assign head_src_b[t] = head_entry[t][25:21];
    assign head_src_c[t] = head_entry[t][30:26];
    assign head_tag[t] = head_entry[t][36:31];
    assign head_reserved[t] = head_entry[t][37];
  end

  // Park held stores and divides, keep the work count and the credits
  fgu_issue_ready u_issue_ready (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .init_done      (init_done),
    .accept         (accept),
    .accept_extra   (new_extra),
    .picked         (picked),
    .picked_store   (picked_store),
    .hold_active    (hold_active),
    .pop            (pop),
    .room_kept      (room_kept),
    .room_popped    (room_popped),
    .long_kept      (long_kept),
    .long_popped    (long_popped),
    .held_write     (held_write),
    .head_valid     (head_valid),
    .head_store     (head_store),
    .head_divide    (head_divide),
    .head_extra     (head_extra),
    .release_choice (release_choice),
    .credit_return  (credit_return),
    .divide_idle    (divide_idle),
    .divide_taken   (divide_taken),
    .late_divide    (late_next_divide),
    .late_thread    (late_next_thread),
    .releasable     (releasable),
    .released       (released),
    .store_open     (store_open),
    .divide_open    (divide_open),
    .issue_ready    (issue_ready)
  );

  // Reserve write slots and claim one for the queue head
  fgu_write_slots u_write_slots (
    .clk               (clk),
    .reset             (reset),
    .queue_valid       (queue_head_valid),
    .queue_bank        (queue_head_bank),
    .reserve           (picked && picked_writes),
    .reserve_bank      (picked_bank),
    .reserve_extra     (picked_extra),
    .give_way          (give_way),
    .queue_open        (queue_open),
    .queue_claim       (queue_claim),
    .queue_bank_select (queue_bank_select),
    .free_near         (free_near),
    .free_far          (free_far)
  );

  fgu_pick u_pick (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .enable            (init_done),
    .head_valid        (head_valid),
    .head_age          (head_age),
    .head_writes       (head_writes),
    .head_store        (head_store),
    .head_divide       (head_divide),
    .head_extra        (head_extra),
    .head_opcode       (head_opcode),
    .head_dst          (head_dst),
    .head_src_a        (head_src_a),
    .head_src_b        (head_src_b),
    .head_src_c        (head_src_c),
    .head_tag          (head_tag),
    .head_reserved     (head_reserved),
    .modes             (modes),
    .free_near         (free_near),
    .free_far          (free_far),
    .queue_open        (queue_open),
    .queue_bank_select (queue_bank_select),
    .head_before_queue (head_before_queue),
    .store_open        (store_open),
    .divide_open       (divide_open),
    .released          (released),
    .releasable        (releasable),
    .inject_lanes      (inject_pick_lanes),
    .give_way          (give_way),
    .picked            (picked),
    .pop               (pop),
    .held_write        (held_write),
    .hold_active       (hold_active),
    .picked_writes     (picked_writes),
    .picked_store      (picked_store),
    .picked_divide     (picked_divide),
    .mode_write        (mode_write),
    .mode_value        (mode_value),
    .picked_bank       (picked_bank),
    .picked_extra      (picked_extra),
    .pick_valid        (pick_valid),
    .pick_opcode       (pick_opcode),
    .pick_thread       (pick_thread),
    .pick_dst          (pick_dst),
    .pick_src_a        (pick_src_a),
    .pick_src_b        (pick_src_b),
    .pick_src_c        (pick_src_c),
    .pick_extra        (pick_extra),
    .pick_rm           (pick_rm),
    .pick_reserved     (pick_reserved),
    .pick_inject       (pick_inject),
    .pick_tag          (pick_tag),
    .line_enter        (line_enter),
    .release_choice    (release_choice)
  );

  fgu_thread_state u_thread_state (
    .clk             (clk),
    .reset           (reset),
    .mode_write      (mode_write),
    .mode_value      (mode_value),
    .round_write     (round_write),
    .round_value     (write_data[15:0]),
    .flags_write     (flags_write),
    .flags_thread    (write_address[4:2]),
    .flags_clear     (write_data[4:0]),
    .complete        (complete_next),
    .complete_thread (status_thread),
    .complete_flags  (complete_next_flags),
    .late            (late_next),
    .late_thread     (late_next_thread),
    .late_flags      (late_next_flags),
    .modes           (modes),
    .flags           (flags)
  );

  // Lanes
  fgu_lane u_lane0 (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .pick_valid         (pick_valid),
    .pick_opcode        (pick_opcode),
    .pick_thread        (pick_thread),
    .pick_dst           (pick_dst),
    .pick_src_a         (pick_src_a),
    .pick_src_b         (pick_src_b),
    .pick_src_c         (pick_src_c),
    .pick_extra         (pick_extra),
    .pick_rm            (pick_rm),
    .pick_reserved      (pick_reserved),
    .pick_inject        (pick_inject[0]),
    .fill_valid         (fill_valid),
    .fill_thread        (fill_thread),
    .fill_dst           (fill_dst),
    .fill_data          (fill_data[31:0]),
    .fill_inject        (fill_inject[0]),
    .fill_inject_mask   (inject_mask),
    .divide_a           (divide_a[0]),
    .divide_b           (divide_b[0]),
    .operand_a          (operand_a[0]),
    .operand_b          (operand_b[0]),
    .operand_c          (operand_c[0]),
    .shuffle_result     (shuffle_result[0]),
    .status_flags       (status_flags[0]),
    .status_corrected   (status_corrected[0]),
    .status_uncorrected (status_uncorrected[0])
  );

  fgu_lane u_lane1 (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .pick_valid         (pick_valid),
    .pick_opcode        (pick_opcode),
    .pick_thread        (pick_thread),
    .pick_dst           (pick_dst),
    .pick_src_a         (pick_src_a),
    .pick_src_b         (pick_src_b),
    .pick_src_c         (pick_src_c),
    .pick_extra         (pick_extra),
    .pick_rm            (pick_rm),
    .pick_reserved      (pick_reserved),
    .pick_inject        (pick_inject[1]),
    .fill_valid         (fill_valid),
    .fill_thread        (fill_thread),
    .fill_dst           (fill_dst),
    .fill_data          (fill_data[63:32]),
    .fill_inject        (fill_inject[1]),
    .fill_inject_mask   (inject_mask),
    .divide_a           (divide_a[1]),
    .divide_b           (divide_b[1]),
    .operand_a          (operand_a[1]),
    .operand_b          (operand_b[1]),
    .operand_c          (operand_c[1]),
    .shuffle_result     (shuffle_result[1]),
    .status_flags       (status_flags[1]),
    .status_corrected   (status_corrected[1]),
    .status_uncorrected (status_uncorrected[1])
  );

  fgu_lane u_lane2 (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .pick_valid         (pick_valid),
    .pick_opcode        (pick_opcode),
    .pick_thread        (pick_thread),
    .pick_dst           (pick_dst),
    .pick_src_a         (pick_src_a),
    .pick_src_b         (pick_src_b),
    .pick_src_c         (pick_src_c),
    .pick_extra         (pick_extra),
    .pick_rm            (pick_rm),
    .pick_reserved      (pick_reserved),
    .pick_inject        (pick_inject[2]),
    .fill_valid         (fill_valid),
    .fill_thread        (fill_thread),
    .fill_dst           (fill_dst),
    .fill_data          (fill_data[95:64]),
    .fill_inject        (fill_inject[2]),
    .fill_inject_mask   (inject_mask),
    .divide_a           (divide_a[2]),
    .divide_b           (divide_b[2]),
    .operand_a          (operand_a[2]),
    .operand_b          (operand_b[2]),
    .operand_c          (operand_c[2]),
    .shuffle_result     (shuffle_result[2]),
    .status_flags       (status_flags[2]),
    .status_corrected   (status_corrected[2]),
    .status_uncorrected (status_uncorrected[2])
  );

  fgu_lane u_lane3 (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .pick_valid         (pick_valid),
    .pick_opcode        (pick_opcode),
    .pick_thread        (pick_thread),
    .pick_dst           (pick_dst),
    .pick_src_a         (pick_src_a),
    .pick_src_b         (pick_src_b),
    .pick_src_c         (pick_src_c),
    .pick_extra         (pick_extra),
    .pick_rm            (pick_rm),
    .pick_reserved      (pick_reserved),
    .pick_inject        (pick_inject[3]),
    .fill_valid         (fill_valid),
    .fill_thread        (fill_thread),
    .fill_dst           (fill_dst),
    .fill_data          (fill_data[127:96]),
    .fill_inject        (fill_inject[3]),
    .fill_inject_mask   (inject_mask),
    .divide_a           (divide_a[3]),
    .divide_b           (divide_b[3]),
    .operand_a          (operand_a[3]),
    .operand_b          (operand_b[3]),
    .operand_c          (operand_c[3]),
    .shuffle_result     (shuffle_result[3]),
    .status_flags       (status_flags[3]),
    .status_corrected   (status_corrected[3]),
    .status_uncorrected (status_uncorrected[3])
  );

  // The top's own chains are joined in the flow
  assign scan_out[19:16] = 4'd0;

  // Follow each operation to its operand exports and completion
  fgu_completion u_completion (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .enter               (line_enter),
    .enter_thread        (pick_thread),
    .enter_tag           (pick_tag),
    .enter_store         (fgu_pkg::is_store(pick_opcode)),
    .enter_divide        (fgu_pkg::is_divide(pick_opcode)),
    .status_flags        (status_flags),
    .status_uncorrected  (status_uncorrected),
    .store_capture       (store_capture),
    .store_thread        (store_capture_thread),
    .store_tag           (store_capture_tag),
    .divide_start        (divide_start),
    .divide_status       (divide_status),
    .divide_error        (divide_status_error),
    .status_thread       (status_thread),
    .status_tag          (status_tag),
    .complete_next       (complete_next),
    .complete_next_flags (complete_next_flags),
    .complete_valid      (complete_valid),
    .complete_thread     (complete_thread),
    .complete_tag        (complete_tag),
    .complete_flags      (complete_flags),
    .complete_error      (complete_error)
  );

  fgu_shuffle u_shuffle (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .result    (shuffle_result)
  );

  fgu_store_buffer u_store_buffer (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .capture        (store_capture),
    .capture_thread (store_capture_thread),
    .capture_tag    (store_capture_tag),
    .capture_data   (operand_a),
    .credit_return  (credit_return),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_thread   (store_thread),
    .store_tag      (store_tag),
    .store_data     (store_data)
  );

  // Divide and square root
  // The divider's own operand register captures the lanes' divide outputs at the edge after
  // the lanes register them, so no copy is kept here.
  fgu_divide_control u_divide_control (
    .clk           (clk),
    .reset         (reset),
    .picked_divide (picked && picked_divide),
    .pick_valid    (pick_valid),
    .pick_opcode   (pick_opcode),
    .pick_thread   (pick_thread),
    .pick_dst      (pick_dst),
    .pick_tag      (pick_tag),
    .pick_rm       (pick_rm),
    .status        (divide_status),
    .status_error  (divide_status_error),
    .taken         (divide_taken),
    .idle          (divide_idle),
    .is_sqrt       (divide_is_sqrt),
    .rm            (divide_rm),
    .thread        (divide_thread),
    .dst           (divide_dst),
    .tag           (divide_tag),
    .error         (divide_error),
    .ready         (divide_ready)
  );

  fgu_divide u_divide (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .start        (divide_start),
    .is_sqrt      (divide_is_sqrt),
    .rm           (divide_rm),
    .a            (divide_a),
    .b            (divide_b),
    .busy         (divider_busy),
    .result_valid (divide_valid),
    .result       (divide_result),
    .flags        (divide_flags),
    .result_taken (divide_taken)
  );

  fgu_staging_queue u_staging_queue (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .load_valid           (load_valid),
    .load_ready           (load_ready),
    .load_thread          (load_thread),
    .load_dst             (load_dst),
    .load_tag             (load_tag),
    .load_data            (load_data),
    .divide_valid         (divide_valid),
    .divide_ready         (divide_ready),
    .divide_result        (divide_result),
    .divide_flags         (divide_flags),
    .divide_thread        (divide_thread),
    .divide_dst           (divide_dst),
    .divide_tag           (divide_tag),
    .divide_error         (divide_error),
    .divide_taken         (divide_taken),
    .head_valid           (queue_head_valid),
    .head_bank            (queue_head_bank),
    .unclaimed            (queue_unclaimed),
    .claimed              (queue_claimed),
    .claim                (queue_claim),
    .claim_inject         (inject_claim_lanes),
    .fill_valid           (fill_valid),
    .fill_thread          (fill_thread),
    .fill_dst             (fill_dst),
    .fill_data            (fill_data),
    .fill_inject          (fill_inject),
    .late_next            (late_next),
    .late_next_thread     (late_next_thread),
    .late_next_flags      (late_next_flags),
    .late_next_divide     (late_next_divide),
    .complete_late_valid  (complete_late_valid),
    .complete_late_thread (complete_late_thread),
    .complete_late_tag    (complete_late_tag),
    .complete_late_flags  (complete_late_flags),
    .complete_late_error  (complete_late_error),
    .occupancy            (occupancy)
  );

  fgu_injection u_injection (
    .clk           (clk),
    .reset         (reset),
    .write         (inject_write),
    .write_arm     (write_data[31]),
    .write_check   (write_data[6:0]),
    .write_lane    (write_data[9:8]),
    .write_bank    (write_data[13:12]),
    .write_mask    (write_inject_mask),
    .claim         (queue_claim),
    .claim_bank    (queue_head_bank),
    .picked        (picked),
    .picked_writes (picked_writes),
    .picked_bank   (picked_bank),
    .claim_inject  (inject_claim_lanes),
    .pick_inject   (inject_pick_lanes),
    .inject_mask   (inject_mask),
    .armed         (inject_armed),
    .control       (inject_control)
  );

  fgu_counters u_counters (
    .clk                (clk),
    .reset              (reset),
    .status_corrected   (status_corrected),
    .status_uncorrected (status_uncorrected),
    .status_thread      (status_thread),
    .status_tag         (status_tag),
    .complete           (complete_next),
    .divide_status      (divide_status),
    .late               (late_next),
    .picked             (picked),
    .picked_extra       (picked_extra),
    .corrected          (corrected),
    .uncorrected        (uncorrected),
    .error_log          (error_log),
    .operations         (operations),
    .conflicts          (conflicts)
  );

  // AXI4-Lite registers
  fgu_axi_slave u_axi_slave (
    .aclk                (aclk),
    .axi_rst_n           (axi_rst_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_reset_active    (axi_reset_active),
    .request_toggle      (request_toggle),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_inject_mask (request_inject_mask),
    .answer_toggle       (answer_toggle),
    .answer_error        (answer_error),
    .read_status         (status),
    .read_round          (modes),
    .read_inject_ctrl    (inject_control),
    .read_inject_armed   (inject_armed),
    .read_corrected      (corrected),
    .read_uncorrected    (uncorrected),
    .read_error_log      (error_log),
    .read_operations     (operations),
    .read_conflicts      (conflicts),
    .read_flags          (flags)
  );

  // Refuse a control write from the first edge that samples rst_n low, as the ports do
  fgu_axi_bridge u_axi_bridge (
    .clk                 (clk),
    .clk_reset_active    (port_reset),
    .axi_reset_active    (axi_reset_active),
    .request_toggle      (request_toggle),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_inject_mask (request_inject_mask),
    .answer_toggle       (answer_toggle),
    .answer_error        (answer_error),
    .write_pulse         (write_pulse),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_inject_mask   (write_inject_mask)
  );

  // Decode the control writes
  assign round_write = write_pulse && write_address == 8'h08;
  assign inject_write = write_pulse && write_address == 8'h14;
  assign flags_write = write_pulse && write_address[7:5] == 3'b010 && write_address[1:0] == 2'b00;

  assign status = {17'd0, occupancy, 6'd0, inject_armed, init_done};

  // The top chains are stitched in the flow, and the divider's busy is replaced by the
  // scheduler's own flag, which also covers the cycles from the pick to the start
  assign unused_bits = {scan_in[19:16], write_data[30:16], divider_busy};

endmodule
