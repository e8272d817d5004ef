// Miss unit: outstanding bucket fetches with the walks parked on them.
// W3 compares a missing line index with every live entry and, when none
// matches, allocates a free entry in the same cycle, so a miss one cycle later
// already merges. Only one entry is live per line index. A fill turns a
// pending entry into a filled one that pins its line until every walk parked
// before the fill has replayed once, and then frees it.
module jloc_walker_mshr
  import jloc_pkg::*;
#(
  parameter int ENTRIES = MSHR_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          miss_limit,
  input  logic                lookup_valid,
  input  logic [BUCKET_W-1:0] lookup_bucket,
  output logic                lookup_park,
  output logic                lookup_alloc,
  output logic [ENTRY_W-1:0]  lookup_entry,
  input  logic                park_try,
  input  logic [ENTRY_W-1:0]  park_entry,
  input  logic [ENTRY_W-1:0]  stage_entry,
  input  logic [LINE_W-1:0]   stage_line,
  output logic                park_ok,
  input  logic                replay_valid,
  input  logic [ENTRY_W-1:0]  replay_entry,
  input  logic [ENTRY_W-1:0]  probe_entry,
  output logic                probe_pending,
  output logic [BUCKET_W-1:0] probe_bucket,
  input  logic                fill_valid,
  input  logic [ENTRY_W-1:0]  fill_entry,
  input  logic                issue_ready,
  output logic                issue_valid,
  output logic [ENTRY_W-1:0]  issue_entry,
  output logic [BUCKET_W-1:0] issue_bucket,
  output logic                live
);

  localparam int PARKED_W = SLOT_W + 1;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FILLED = 2'd2;

  logic [1:0]          state_q [ENTRIES];
  logic [BUCKET_W-1:0] bucket_q [ENTRIES];
  logic [PARKED_W-1:0] parked_q [ENTRIES];
  logic [ENTRIES-1:0]  request_q;

  logic [ENTRIES-1:0]  is_free;
  logic [ENTRIES-1:0]  is_pending;
  logic [ENTRIES-1:0]  match;
  logic                found;
  logic                found_pending;
  logic [ENTRY_W-1:0]  found_entry;
  logic                free_any;
  logic [ENTRY_W-1:0]  free_entry;
  logic                issue;
  logic [ENTRIES-1:0]  park_hit;
  logic [ENTRIES-1:0]  replay_hit;
  logic [ENTRIES-1:0]  fill_hit;
  logic                park_match;
  logic                stage_line_match;
  logic                park_line_match_q;
  logic [4:0]          live_count_q;
  logic                alloc_q;
  logic [4:0]          live_entries;
  logic                at_limit;
  logic                room;
  logic [ENTRIES-1:0]  free_hit;
  logic                entry_freed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = state_q[i] == FREE;
      is_pending[i] = state_q[i] == PENDING;
      match[i] = ~is_free[i] & (bucket_q[i][LINE_W-1:0] == lookup_bucket[LINE_W-1:0]);
    end
  end

  // W3 lookup and allocate
  always_comb begin
    found_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match[i]) begin
        found_entry = found_entry | ENTRY_W'(i);
      end
    end
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_entry = ENTRY_W'(i);
      end
    end
  end

  assign found = |match;
  assign found_pending = |(match & is_pending);
  assign free_any = |is_free;

  // live entry limit
  // The count takes each allocation a cycle late, from a register, so the
  // lookup result only feeds a flop. The registered allocation is added back
  // for the compare, which thus works on registers alone and leaves the
  // allocate decision one gate longer. A free shows one cycle later, which
  // only delays the next allocation.
  assign live_entries = live_count_q + {4'd0, alloc_q};
  assign at_limit = (miss_limit != 5'd0) & (live_entries >= miss_limit);
  assign room = free_any & ~at_limit;

  // A miss parks on a pending entry of its line index, whatever its bucket,
  // and retries later when that entry is filled or no entry may be allocated.
  assign lookup_alloc = lookup_valid & ~found & room;
  assign lookup_park = lookup_valid & (found ? found_pending : room);
  assign lookup_entry = found ? found_entry : free_entry;

  // W5 check
  // A walk whose entry was filled after its lookup, or is filled in this very
  // cycle, must not park, because no later fill would wake it. The counters
  // leave out the same-cycle fill term, since a fill has priority over a park
  // in the entry update anyway, which keeps the fill compare off that path.
  // The line compare is taken a cycle early, in W4, including an allocation
  // of that entry in the same cycle, so W5 only looks up the entry state.
  always_comb begin
    stage_line_match = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (stage_entry == ENTRY_W'(i)) begin
        stage_line_match = bucket_q[i][LINE_W-1:0] == stage_line;
      end
    end
    if (lookup_alloc && free_entry == stage_entry) begin
      stage_line_match = lookup_bucket[LINE_W-1:0] == stage_line;
    end
  end

  always_ff @(posedge clk) begin
    park_line_match_q <= stage_line_match;
  end

  always_comb begin
    park_match = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (park_entry == ENTRY_W'(i)) begin
        park_match = is_pending[i] & park_line_match_q;
      end
    end
  end

  assign park_ok = park_match & ~(fill_valid & (fill_entry == park_entry));

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_hit[i] = fill_valid & (fill_entry == ENTRY_W'(i));
      park_hit[i] = park_try & park_match & (park_entry == ENTRY_W'(i));
      replay_hit[i] = replay_valid & (replay_entry == ENTRY_W'(i));
    end
  end

  // fill probe
  always_comb begin
    probe_pending = 1'b0;
    probe_bucket = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (probe_entry == ENTRY_W'(i)) begin
        probe_pending = is_pending[i];
        probe_bucket = bucket_q[i];
      end
    end
  end

  // request issue
  always_comb begin
    issue_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (request_q[i]) begin
        issue_entry = ENTRY_W'(i);
      end
    end
    issue_bucket = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_entry == ENTRY_W'(i)) begin
        issue_bucket = bucket_q[i];
      end
    end
  end

  assign issue_valid = |request_q;
  assign issue = issue_valid & issue_ready;

  // live entry count
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_hit[i] = replay_hit[i] & (state_q[i] == FILLED) & (parked_q[i] == PARKED_W'(1));
    end
  end

  assign entry_freed = |free_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
      live_count_q <= '0;
    end else begin
      alloc_q <= lookup_alloc;
      live_count_q <= live_count_q + {4'd0, alloc_q} - {4'd0, entry_freed};
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state_q[i] <= FREE;
        parked_q[i] <= '0;
      end
      request_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (lookup_alloc && free_entry == ENTRY_W'(i)) begin
          state_q[i] <= PENDING;
          parked_q[i] <= '0;
          request_q[i] <= 1'b1;
        end else begin
          if (issue && issue_entry == ENTRY_W'(i)) begin
            request_q[i] <= 1'b0;
          end
          // The allocating walk has always parked by the time its fill can
          // arrive (two cycles after W3 against at least five), so a filled
          // entry always has a replay to release it.
          if (fill_hit[i] && is_pending[i]) begin
            state_q[i] <= FILLED;
          end else if (park_hit[i]) begin
            parked_q[i] <= parked_q[i] + PARKED_W'(1);
          end else if (replay_hit[i] && state_q[i] == FILLED) begin
            parked_q[i] <= parked_q[i] - PARKED_W'(1);
            if (parked_q[i] == PARKED_W'(1)) begin
              state_q[i] <= FREE;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_alloc && free_entry == ENTRY_W'(i)) begin
        bucket_q[i] <= lookup_bucket;
      end
    end
  end

  assign live = ~&is_free;

endmodule
