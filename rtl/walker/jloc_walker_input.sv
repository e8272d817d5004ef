// Walk catch register and four-slot input buffer. The catch register and the
// pointers run on the free clock. The slots sit behind a gate of their own that
// the catch register's valid opens, which is the cycle in which a slot is written.
module jloc_walker_input
  import jloc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                walk_valid,
  input  logic [ROW_W-1:0]    walk_row,
  input  logic [QTAG_W-1:0]   walk_qtag,
  input  logic [SEQ_W-1:0]    walk_seq,
  input  logic                pop,
  output logic                head_valid,
  output logic [63:0]         head_entry,
  output logic                pending
);

  logic                       catch_valid_q;
  logic [63:0]                catch_entry_q;
  logic [63:0]                slot_q [INPUT_SLOTS];
  logic [1:0]                 write_pointer_q;
  logic [1:0]                 read_pointer_q;
  logic [2:0]                 fill_count_q;

  // catch register at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_valid_q <= 1'b0;
    end else begin
      catch_valid_q <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      catch_entry_q <= {walk_qtag, walk_seq, {STEPS_W{1'b0}}, walk_row};
    end
  end

  // buffer storage
  logic slot_clk;

  jloc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (catch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (catch_valid_q) begin
      slot_q[write_pointer_q] <= catch_entry_q;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      fill_count_q <= 3'd0;
    end else begin
      if (catch_valid_q) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      fill_count_q <= fill_count_q + {2'd0, catch_valid_q} - {2'd0, pop};
    end
  end

  assign head_valid = fill_count_q != 3'd0;
  assign head_entry = slot_q[read_pointer_q];
  assign pending = catch_valid_q | head_valid;

endmodule
