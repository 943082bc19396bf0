// Issue ready rule and parked heads

module fgu_issue_ready (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset,
  input  logic            init_done,
  input  logic            accept,
  input  logic [1:0]      accept_extra,
  input  logic            picked,
  input  logic            picked_store,
  input  logic            hold_active,
  input  logic [7:0]      pop,
  input  logic [7:0]      room_kept,
  input  logic [7:0]      room_popped,
  input  logic [7:0]      long_kept,
  input  logic [7:0]      long_popped,
  input  logic [7:0]      held_write,
  input  logic [7:0]      head_valid,
  input  logic [7:0]      head_store,
  input  logic [7:0]      head_divide,
  input  logic [7:0][1:0] head_extra,
  input  logic [7:0]      release_choice,
  input  logic            credit_return,
  input  logic            divide_idle,
  input  logic            divide_taken,
  input  logic            late_divide,
  input  logic [2:0]      late_thread,
  output logic [7:0]      releasable,
  output logic [7:0]      released,
  output logic            store_open,
  output logic            divide_open,
  output logic [7:0]      issue_ready
);

  localparam int WORK_LIMIT = 2;
  localparam logic [3:0] CREDITS = 4'd8;

  // The work count is the number of pick slots owed to operations that the pick can take.
  // Each accepted operation adds one plus its extra read cycles, and every edge that picks or
  // holds the pick takes one away. Keeping it at two or less bounds the wait of a newly
  // accepted operation to two cycles.
  logic [2:0]          work;
  logic [2:0]          work_base;
  logic [2:0]          work_added;
  logic [2:0]          work_kept;
  logic [2:0]          work_next;
  logic                consumed;
  logic [WORK_LIMIT:0] work_at_most;
  logic                work_ok;
  logic                work_empty;

  // Parked heads and their resources
  logic [7:0]          parked;
  logic [7:0]          park;
  logic [2:0]          park_slots;
  logic [3:0]          credits;
  logic [3:0]          credits_returned;
  logic [3:0]          credits_next;
  logic [3:0]          credits_left;
  logic                take;
  logic                credit_next_free;
  logic                released_store;
  logic                released_divide;
  logic                divide_left;
  logic                divide_parked;
  logic [7:0]          stores_parked;
  logic [7:0]          divides_parked;
  logic                store_parked_one;
  logic                store_parked_two;
  logic                divide_parked_one;
  logic                divide_parked_two;
  logic                store_parked_after;
  logic                divide_parked_after;

  // Release of one parked head
  logic                release_head;
  logic [7:0]          release_select;
  logic                release_store;
  logic                release_divide;
  logic [1:0]          release_extra;
  logic                store_waiting;
  logic                divide_waiting;
  logic                waiting;

  // Divides and square roots picked and not yet completed, one a thread
  logic [7:0]          dividing;
  logic [7:0]          dividing_kept;

  logic                ready_all;
  logic [7:0]          ready_next;

  assign consumed = picked || hold_active;
  assign take = picked && picked_store;
  assign released_store = |(released & head_store);
  assign released_divide = |(released & head_divide);
  assign divide_open = divide_idle && !divide_parked;

  // Park a store or divide head that cannot have its credit or the divider
  // A new head also parks while another of its kind is parked, so that it cannot take the
  // credit or the divider that the parked head is waiting for.
  for (genvar t = 0; t < 8; t++) begin : g_park
    assign park[t] = head_valid[t] && !parked[t] && !released[t]
                     && ((head_store[t] && !store_open) || (head_divide[t] && !divide_open));
  end

  always_comb begin
    park_slots = 3'd0;
    for (int t = 0; t < 8; t++) begin
      park_slots = park_slots + (park[t] ? 3'd1 + {1'b0, head_extra[t]} : 3'd0);
    end
  end

  // Take the parked heads out of the work count before the accepted and picked operations
  assign work_base = work - park_slots;

  // Return a credit one cycle after the store transfer
  assign credits_returned = credits + {3'd0, credit_return};

  // Find what is left after this edge for a parked head
  // While a store is parked only a released store can take a credit, and while a divide is
  // parked only a released divide can start, so the pick's own outputs are not needed here.
  assign credits_left = released_store ? credits_returned - 4'd1 : credits_returned;
  assign divide_left = !released_divide && (divide_idle || divide_taken);

  // Offer the pick's order the parked heads whose credit or divider is free
  for (genvar t = 0; t < 8; t++) begin : g_release
    assign releasable[t] = parked[t] && (head_store[t] ? credits_left != 4'd0 : divide_left);
  end

  // Release only into an empty work count, so that the released head is the one operation
  // the pick can take at the next edge and overtakes nothing already accepted
  assign work_empty = !accept && (consumed ? work_base == 3'd1 : work_base == 3'd0);
  assign release_head = (|releasable) && work_empty;
  assign release_select = release_head ? release_choice : 8'd0;
  assign release_store = |(release_select & head_store);
  assign release_divide = |(release_select & head_divide);

  always_comb begin
    release_extra = 2'd0;
    for (int t = 0; t < 8; t++) begin
      release_extra = release_extra | (release_choice[t] ? head_extra[t] : 2'd0);
    end
  end

  // Add the accepted work first and take the late pick into account last
  assign work_added = accept ? work_base + 3'd1 + {1'b0, accept_extra} : work_base;
  assign work_kept = consumed ? work_added - 3'd1 : work_added;
  assign work_next = release_head ? 3'd1 + {1'b0, release_extra} : work_kept;

  // Test the work count against the limit from compares on the base, so that the late pick
  // and the issue port each reach the ready register through a few gates. A release leaves
  // at most two slots owed.
  always_comb begin
    for (int k = 0; k <= WORK_LIMIT; k++) begin
      work_at_most[k] = consumed ? work_base <= 3'(k + 1) : work_base <= 3'(k);
    end
    if (!accept) begin
      work_ok = work_at_most[WORK_LIMIT];
    end else if (accept_extra == 2'd0) begin
      work_ok = work_at_most[WORK_LIMIT - 1];
    end else if (accept_extra == 2'd1) begin
      work_ok = work_at_most[WORK_LIMIT - 2];
    end else begin
      work_ok = 1'b0;
    end
  end

  // Count the parked stores and divides after this edge, the new ones included
  assign stores_parked = (parked | park) & head_store;
  assign divides_parked = (parked | park) & head_divide;
  assign store_parked_one = |stores_parked;
  assign store_parked_two = |(stores_parked & (stores_parked - 8'd1));
  assign divide_parked_one = |divides_parked;
  assign divide_parked_two = |(divides_parked & (divides_parked - 8'd1));
  assign store_parked_after = release_store ? store_parked_two : store_parked_one;
  assign divide_parked_after = release_divide ? divide_parked_two : divide_parked_one;

  // Hold every thread back while a parked head is free to go, so that the work count falls
  // to zero. A credit or the divider kept for the head released at this edge is not free.
  assign store_waiting = store_parked_after && (release_store ? credits_left >= 4'd2 : credits_left != 4'd0);
  assign divide_waiting = divide_parked_after && !release_divide && divide_left;
  assign waiting = store_waiting || divide_waiting;

  assign ready_all = init_done && work_ok && !waiting;

  // Follow each thread's divide or square root from its pick to its late completion
  for (genvar t = 0; t < 8; t++) begin : g_dividing
    assign dividing_kept[t] = dividing[t] && !(late_divide && late_thread == 3'(t));
  end

  // Keep a thread's bit low until its divide or square root has completed
  // The result is written through the staging queue, which could otherwise put it after the
  // write and the completion of a later operation of the thread.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      ready_next[t] = ready_all && !held_write[t] && !dividing_kept[t]
                      && (pop[t] ? room_popped[t] && !long_popped[t] && !head_divide[t]
                                 : room_kept[t] && !long_kept[t]);
    end
  end

  // Take a credit at the pick, the late pick last
  assign credits_next = take ? credits_returned - 4'd1 : credits_returned;
  assign credit_next_free = take ? credits_returned > 4'd1 : credits_returned != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      work <= 3'd0;
      parked <= 8'd0;
      released <= 8'd0;
      credits <= CREDITS;
      store_open <= 1'b1;
      divide_parked <= 1'b0;
      dividing <= 8'd0;
    end else begin
      work <= work_next;
      parked <= (parked | park) & ~release_select;
      released <= release_select;
      credits <= credits_next;
      store_open <= credit_next_free && !store_parked_after;
      divide_parked <= divide_parked_after;
      dividing <= dividing_kept | (pop & head_divide);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      issue_ready <= 8'd0;
    end else begin
      issue_ready <= ready_next;
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen. The reset register in front of this module
  // powers up in any state, so before the first reset the counts that these checks rely on
  // do not exist yet. This register feeds the checks alone.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check what the release relies on
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert ((pop & released) == released);
      assert (park_slots <= work);
      assert (credits <= CREDITS);
      assert (!take || credits != 4'd0);
    end
  end
`endif

endmodule
