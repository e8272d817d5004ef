// Dispatcher. It expands the interval at the head of the prefetch buffer into rows and deals one row per cycle,
// round robin, to a walker that holds a walk credit. Each row takes the next sequence number, which is its
// reorder slot, and a row goes out only while that slot is free. The credit counters stay at zero while
// walk_enable is low, because the walkers return their four credits afresh after every rise. The credit counters
// run on the free clock, since a credit may come back in any cycle, and the rest behind the queue and
// dispatcher's region gate.
module jloc_top_dispatch
  import jloc_pkg::*;
(
  input  logic                              clk,
  input  logic                              free_clk,
  input  logic                              rst_n,
  input  logic                              walk_enable,
  input  logic                              head_valid,
  input  logic [ROW_W-1:0]                  head_row,
  input  logic [COUNT_W-1:0]                head_count,
  input  logic [QTAG_W-1:0]                 head_qtag,
  output logic                              head_pop,
  input  logic                              slot_free,
  output logic                              dispatch,
  output logic                              idle,
  output logic                              busy,
  output logic                              deal_soon,
  input  logic [WALKERS-1:0]                walk_credit,
  output logic [WALKERS-1:0]                walk_valid,
  output logic [WALKERS-1:0][ROW_W-1:0]     walk_row,
  output logic [WALKERS-1:0][QTAG_W-1:0]    walk_qtag,
  output logic [WALKERS-1:0][SEQ_W-1:0]     walk_seq
);

  logic current_valid;
  logic [ROW_W-1:0] current_row;
  logic [COUNT_W-1:0] current_left;
  logic [QTAG_W-1:0] current_qtag;
  logic last_row;
  logic load;
  logic [SEQ_W-1:0] next_seq;
  logic [WALKERS-1:0][2:0] credits;
  logic [WALKERS-1:0] has_credit;
  logic [WALKERS-1:0] grant;

  // walker choice
  jloc_top_arbiter #(
    .WAYS(WALKERS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(has_credit),
    .advance(dispatch),
    .grant(grant)
  );

  assign dispatch = walk_enable && current_valid && slot_free && (|has_credit);
  assign last_row = (current_left == COUNT_W'(1));
  assign load = !current_valid || (dispatch && last_row);
  assign head_pop = load && head_valid;
  assign idle = !current_valid;
  assign busy = current_valid || (|walk_valid);

  // A row can leave at the next edge only from an interval held or at the head, with the engine running, a free
  // reorder slot and a walk credit held or arriving.
  assign deal_soon = (head_valid || current_valid) && walk_enable && slot_free && ((|has_credit) || (|walk_credit));

  // current interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      current_row <= head_row;
      current_left <= head_count;
      current_qtag <= head_qtag;
    end else if (dispatch) begin
      current_row <= current_row + 1'b1;
      current_left <= current_left - 1'b1;
    end
  end

  // sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (dispatch) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  // walk credits and walk registers
  for (genvar k = 0; k < WALKERS; k++) begin : gen_walker
    assign has_credit[k] = (credits[k] != '0);

    always_ff @(posedge free_clk) begin
      if (!rst_n || !walk_enable) begin
        credits[k] <= '0;
      end else begin
        credits[k] <= credits[k] + 3'(walk_credit[k]) - 3'(dispatch && grant[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_valid[k] <= 1'b0;
      end else begin
        walk_valid[k] <= dispatch && grant[k];
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch && grant[k]) begin
        walk_row[k] <= current_row;
        walk_qtag[k] <= current_qtag;
        walk_seq[k] <= next_seq;
      end
    end
  end

endmodule
