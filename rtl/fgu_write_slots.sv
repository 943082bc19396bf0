// Write slot reservation table

module fgu_write_slots (
  input  logic       clk,
  input  logic       reset,
  input  logic       queue_valid,
  input  logic [1:0] queue_bank,
  input  logic       reserve,
  input  logic [1:0] reserve_bank,
  input  logic [1:0] reserve_extra,
  input  logic       give_way,
  output logic       queue_open,
  output logic       queue_claim,
  output logic [3:0] queue_bank_select,
  output logic [3:0] free_near,
  output logic [3:0] free_far
);

  // Rows are banks. After edge k, slot_near holds the writes at edge k+11 and slot_far those
  // at k+12. An operation picked at edge k+1 writes at k+11+e, and a queue claim made there
  // writes at k+11.
  logic [3:0] slot_near;
  logic [3:0] slot_far;
  logic [3:0] reserve_bank_select;

  assign queue_bank_select = 4'b0001 << queue_bank;
  assign reserve_bank_select = 4'b0001 << reserve_bank;

  // Claim the nearest slot for the queue head unless an older head waits for it
  assign queue_open = queue_valid && !slot_near[queue_bank];
  assign queue_claim = queue_open && !give_way;

  // Offer the pick the slots that earlier picks left free; a slot two ahead is always free
  assign free_near = ~slot_near;
  assign free_far = ~slot_far;

  // Advance one slot an edge and enter the new reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_near <= 4'd0;
      slot_far <= 4'd0;
    end else begin
      slot_near <= slot_far | ({4{reserve && reserve_extra == 2'd1}} & reserve_bank_select);
      slot_far <= {4{reserve && reserve_extra == 2'd2}} & reserve_bank_select;
    end
  end

endmodule
