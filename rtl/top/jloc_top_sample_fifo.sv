// Eight-slot request FIFO for one walker's finished walks, with the credit return to that walker
module jloc_top_sample_fifo
  import jloc_pkg::*;
#(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             credit_wait_done,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             credit,
  output logic             busy
);

  localparam int SLOTS = SAMPLE_FIFO_SLOTS;
  localparam int POINTER_W = $clog2(SLOTS) + 1;

  logic [SLOTS-1:0][WIDTH-1:0] slots;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] credits_owed;
  logic give_credit;
  logic push_q;
  logic [WIDTH-1:0] push_entry_q;

  // Requests are caught in a register at the band's edge first. It takes the long wire from the walker, and the
  // slots then load on a registered valid, which lets synthesis put their clock gates on it. The catch register
  // runs on the free clock, since a walker may send in any cycle, and its fields behind a gate that the walker's
  // own valid register opens.
  logic entry_clk;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  jloc_clock_gate u_entry_gate (
    .clk         (free_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    push_entry_q <= push_entry;
  end

  // slots
  // The slots sit behind a gate of their own that the edge register's valid opens, so between samples
  // only that gate's clock pin sees the region's clock, not the slots' eight bank gates.
  logic slot_clk;

  jloc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (push_q),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    always_ff @(posedge slot_clk) begin
      if (push_q && (write_pointer[POINTER_W-2:0] == (POINTER_W-1)'(i))) begin
        slots[i] <= push_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_q);
      read_pointer <= read_pointer + POINTER_W'(pop);
    end
  end

  assign head_valid = (write_pointer != read_pointer);
  assign head = slots[read_pointer[POINTER_W-2:0]];

  // credits back to the walker
  assign give_credit = (credits_owed != '0) && credit_wait_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= POINTER_W'(SLOTS);
    end else begin
      credits_owed <= credits_owed + POINTER_W'(pop) - POINTER_W'(give_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= give_credit;
    end
  end

  // work left for the next clock: a caught request, a queued one or a credit still owed
  assign busy = push_q || head_valid || (credits_owed != '0) || credit;

endmodule
