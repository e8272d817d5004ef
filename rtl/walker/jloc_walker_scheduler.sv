// Scheduler for W0 and the per-slot walk state.
// Each cycle W0 takes a new walk from the input buffer into a free slot, or
// else the next ready slot after the last one picked (round robin). W0 stays
// empty while the first fill register holds a fill and during the tag sweep.
// W5 sets a slot ready, parks it on a miss entry or frees it, and an accepted
// fill wakes every slot parked on its entry and marks it for a replay.
module jloc_walker_scheduler
  import jloc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               new_valid,
  input  logic               fill_hold,
  input  logic               sweeping,
  output logic               w0_valid,
  output logic               w0_new,
  output logic [SLOT_W-1:0]  w0_slot,
  input  logic [SLOT_W-1:0]  w1_slot,
  output logic               w1_replay,
  output logic [ENTRY_W-1:0] w1_replay_entry,
  input  logic               w5_valid,
  input  logic [SLOT_W-1:0]  w5_slot,
  input  logic               w5_ready,
  input  logic               w5_park,
  input  logic [ENTRY_W-1:0] w5_park_entry,
  input  logic               w5_finish,
  input  logic               wake_valid,
  input  logic [ENTRY_W-1:0] wake_entry,
  output logic               live
);

  logic [CONTEXTS-1:0] ready_q;
  logic [CONTEXTS-1:0] free_q;
  logic [CONTEXTS-1:0] parked_q;
  logic [CONTEXTS-1:0] replay_q;
  logic [ENTRY_W-1:0]  park_entry_q [CONTEXTS];
  logic [SLOT_W-1:0]   last_q;

  logic [CONTEXTS-1:0] upper_mask;
  logic [CONTEXTS-1:0] upper_ready;
  logic [SLOT_W-1:0]   upper_pick;
  logic [SLOT_W-1:0]   lower_pick;
  logic [SLOT_W-1:0]   ready_pick;
  logic [SLOT_W-1:0]   free_pick;
  logic                take_new;
  logic                take_ready;
  logic [CONTEXTS-1:0] pick_onehot;
  logic [CONTEXTS-1:0] alloc_onehot;
  logic [CONTEXTS-1:0] w5_onehot;
  logic [CONTEXTS-1:0] set_ready;
  logic [CONTEXTS-1:0] set_park;
  logic [CONTEXTS-1:0] set_free;
  logic [CONTEXTS-1:0] wake;

  // Lowest set bit of a 128-bit vector, in two levels of 16 groups of 8 bits
  // so that the priority chain stays short.
  function automatic logic [SLOT_W-1:0] first_set(input logic [CONTEXTS-1:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  group_bits;
    logic [2:0]  position;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    group_bits = bits[group*8 +: 8];
    position = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        position = 3'(b);
      end
    end
    first_set = {group, position};
  endfunction

  // round robin over the ready vector
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      upper_mask[i] = SLOT_W'(i) > last_q;
    end
  end

  assign upper_ready = ready_q & upper_mask;
  assign upper_pick = first_set(upper_ready);
  assign lower_pick = first_set(ready_q);
  assign ready_pick = (|upper_ready) ? upper_pick : lower_pick;
  assign free_pick = first_set(free_q);

  // W0 choice
  assign take_new = new_valid & (|free_q) & ~fill_hold & ~sweeping;
  assign take_ready = ~take_new & (|ready_q) & ~fill_hold & ~sweeping;

  assign w0_valid = take_new | take_ready;
  assign w0_new = take_new;
  assign w0_slot = take_new ? free_pick : ready_pick;

  // slot updates
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_onehot[i] = take_ready & (ready_pick == SLOT_W'(i));
      alloc_onehot[i] = take_new & (free_pick == SLOT_W'(i));
      w5_onehot[i] = w5_valid & (w5_slot == SLOT_W'(i));
      wake[i] = wake_valid & parked_q[i] & (park_entry_q[i] == wake_entry);
    end
  end

  assign set_ready = w5_onehot & {CONTEXTS{w5_ready}};
  assign set_park = w5_onehot & {CONTEXTS{w5_park}};
  assign set_free = w5_onehot & {CONTEXTS{w5_finish}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      free_q <= '1;
      parked_q <= '0;
      replay_q <= '0;
      last_q <= '0;
    end else begin
      ready_q <= (ready_q & ~pick_onehot) | set_ready | wake;
      free_q <= (free_q & ~alloc_onehot) | set_free;
      parked_q <= (parked_q & ~wake) | set_park;
      replay_q <= (replay_q & ~w5_onehot) | wake;
      if (take_ready) begin
        last_q <= ready_pick;
      end
    end
  end

  // park records
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (set_park[i]) begin
        park_entry_q[i] <= w5_park_entry;
      end
    end
  end

  // replay lookup for the walk in W1
  assign w1_replay = replay_q[w1_slot];
  assign w1_replay_entry = park_entry_q[w1_slot];

  // A slot that W5 frees at this edge no longer counts, so that the root gate
  // can shut on the edge at which the last walk leaves. A slot taken at this
  // edge is left out too, because the queued input already holds the gate.
  assign live = ~&(free_q | set_free);

endmodule
