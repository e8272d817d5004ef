// W0 scheduler and the per-slot walk state. Free slots are handed out in
// circular order after the newest walk, so that the slots read on from there
// are in arrival order, and W0 takes a new walk first, then a walk woken for
// its replay, then the oldest ready walk. Every fourth ready pick goes round
// robin over all ready walks instead, so that no walk is passed over for good.
// W0 stays empty while the first fill register holds a fill and during the tag sweep.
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

  localparam int TURN_W = 2;

  logic [CONTEXTS-1:0] ready_q;
  logic [CONTEXTS-1:0] free_q;
  logic [CONTEXTS-1:0] parked_q;
  logic [CONTEXTS-1:0] replay_q;
  logic [ENTRY_W-1:0]  park_entry_q [CONTEXTS];
  logic [SLOT_W-1:0]   newest_q;
  logic [SLOT_W-1:0]   last_q;
  logic [TURN_W-1:0]   turn_q;
  logic [SLOT_W-1:0]   start_q;
  logic                replay_turn_q;

  logic [CONTEXTS-1:0] ready_mask;
  logic [CONTEXTS-1:0] free_mask;
  logic [CONTEXTS-1:0] upper_ready;
  logic [CONTEXTS-1:0] upper_free;
  logic [SLOT_W-1:0]   ready_pick;
  logic [SLOT_W-1:0]   free_pick;
  logic                fair_turn;
  logic                fair_next;
  logic                take_new;
  logic                take_ready;
  logic [SLOT_W-1:0]   newest_next;
  logic [SLOT_W-1:0]   last_next;
  logic [TURN_W-1:0]   turn_next;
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

  // circular picks
  // The start slot and the replay turn are loaded a cycle ahead, so the pick
  // path still begins at registers. The replay turn may be a cycle stale, which
  // costs order only, because the pick then falls back to the lowest ready slot.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ready_mask[i] = SLOT_W'(i) > start_q;
      free_mask[i] = SLOT_W'(i) > newest_q;
    end
  end

  assign upper_ready = ready_q & (replay_turn_q ? replay_q : ready_mask);
  assign ready_pick = (|upper_ready) ? first_set(upper_ready) : first_set(ready_q);
  assign upper_free = free_q & free_mask;
  assign free_pick = (|upper_free) ? first_set(upper_free) : first_set(free_q);

  // W0 choice
  assign fair_turn = turn_q == '1;
  assign take_new = new_valid & (|free_q) & ~fill_hold & ~sweeping;
  assign take_ready = ~take_new & (|ready_q) & ~fill_hold & ~sweeping;

  assign w0_valid = take_new | take_ready;
  assign w0_new = take_new;
  assign w0_slot = take_new ? free_pick : ready_pick;

  // turns and pointers
  // A woken walk goes first because its replay frees the entry that older
  // walks may be retrying for. The round-robin pointer moves on fair turns only,
  // so a ready walk is reached within 128 of them.
  assign newest_next = take_new ? free_pick : newest_q;
  assign last_next = (take_ready & fair_turn) ? ready_pick : last_q;
  assign turn_next = take_ready ? turn_q + TURN_W'(1) : turn_q;
  assign fair_next = turn_next == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_q <= '1;
      last_q <= '0;
      turn_q <= '0;
      start_q <= '1;
      replay_turn_q <= 1'b0;
    end else begin
      newest_q <= newest_next;
      last_q <= last_next;
      turn_q <= turn_next;
      replay_turn_q <= ~fair_next & (|(ready_q & replay_q));
      if (w0_valid) begin
        start_q <= fair_next ? last_next : newest_next;
      end
    end
  end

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
    end else begin
      ready_q <= (ready_q & ~pick_onehot) | set_ready | wake;
      free_q <= (free_q & ~alloc_onehot) | set_free;
      parked_q <= (parked_q & ~wake) | set_park;
      replay_q <= (replay_q & ~w5_onehot) | wake;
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
