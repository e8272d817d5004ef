// Stage registers of the walk pipeline W1 to W5 and the writeback decision.
// Each stage carries the walk's slot and context entry, so W5 always rewrites
// the entry (a continued walk with its next row, any other walk unchanged).
// W5 sets the slot ready, parks it on a miss entry that is still pending,
// or finishes it when the sample output has a credit.
module jloc_walker_pipe
  import jloc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                w0_valid,
  input  logic                w0_new,
  input  logic [SLOT_W-1:0]   w0_slot,
  input  logic [63:0]         new_entry,
  input  logic [63:0]         context_read_data,
  output logic                w1_valid,
  output logic [SLOT_W-1:0]   w1_slot,
  output logic [LINE_W-1:0]   w1_line,
  input  logic                w1_replay,
  input  logic [ENTRY_W-1:0]  w1_replay_entry,
  output logic                w2_valid,
  output logic [ROW_W-1:0]    w2_row,
  input  logic                w2_hit,
  output logic                w3_valid,
  output logic                w3_miss,
  output logic [BUCKET_W-1:0] w3_bucket,
  input  logic                lookup_park,
  input  logic                lookup_alloc,
  input  logic [ENTRY_W-1:0]  lookup_entry,
  input  logic                w4_marked,
  input  logic [ROW_W-1:0]    w4_sum,
  output logic                w5_valid,
  output logic [SLOT_W-1:0]   w5_slot,
  output logic                park_try,
  output logic [ENTRY_W-1:0]  park_entry,
  output logic [ENTRY_W-1:0]  stage_entry,
  output logic [LINE_W-1:0]   stage_line,
  input  logic                park_ok,
  input  logic                sample_ready,
  output logic                w5_ready,
  output logic                w5_park,
  output logic                w5_finish,
  output logic                w5_replay,
  output logic [ENTRY_W-1:0]  w5_replay_entry,
  output logic [63:0]         context_write_data,
  output logic [ROW_W-1:0]    sample_index,
  output logic [STEPS_W-1:0]  sample_steps,
  output logic [QTAG_W-1:0]   sample_qtag,
  output logic [SEQ_W-1:0]    sample_seq,
  output logic                sample_err,
  output logic                event_step,
  output logic                event_hit,
  output logic                event_miss,
  output logic                event_merge
);

  // W1
  logic                w1_valid_q;
  logic                w1_new_q;
  logic [SLOT_W-1:0]   w1_slot_q;
  logic [63:0]         w1_new_entry_q;
  logic [63:0]         w1_entry;

  // W2
  logic                w2_valid_q;
  logic [SLOT_W-1:0]   w2_slot_q;
  logic [63:0]         w2_entry_q;
  logic                w2_replay_q;
  logic [ENTRY_W-1:0]  w2_replay_entry_q;

  // W3
  logic                w3_valid_q;
  logic [SLOT_W-1:0]   w3_slot_q;
  logic [63:0]         w3_entry_q;
  logic                w3_replay_q;
  logic [ENTRY_W-1:0]  w3_replay_entry_q;
  logic                w3_hit_q;

  // W4
  logic                w4_valid_q;
  logic [SLOT_W-1:0]   w4_slot_q;
  logic [63:0]         w4_entry_q;
  logic                w4_replay_q;
  logic [ENTRY_W-1:0]  w4_replay_entry_q;
  logic                w4_hit_q;
  logic                w4_park_q;
  logic                w4_alloc_q;
  logic [ENTRY_W-1:0]  w4_park_entry_q;
  logic [STEPS_W-1:0]  w4_steps;
  logic                w4_last_step;
  logic                w4_continue;
  logic                w4_finish;
  logic [63:0]         w4_write_data;

  // W5
  logic                w5_valid_q;
  logic [SLOT_W-1:0]   w5_slot_q;
  logic [63:0]         w5_write_data_q;
  logic                w5_replay_q;
  logic [ENTRY_W-1:0]  w5_replay_entry_q;
  logic                w5_hit_q;
  logic                w5_continue_q;
  logic                w5_finish_q;
  logic                w5_err_q;
  logic                w5_park_q;
  logic                w5_alloc_q;
  logic [ENTRY_W-1:0]  w5_park_entry_q;
  logic [ROW_W-1:0]    w5_index_q;
  logic                finish;
  logic                park;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid_q <= 1'b0;
      w2_valid_q <= 1'b0;
      w3_valid_q <= 1'b0;
      w4_valid_q <= 1'b0;
      w5_valid_q <= 1'b0;
    end else begin
      w1_valid_q <= w0_valid;
      w2_valid_q <= w1_valid_q;
      w3_valid_q <= w2_valid_q;
      w4_valid_q <= w3_valid_q;
      w5_valid_q <= w4_valid_q;
    end
  end

  // W1: a new walk brings its entry, a ready walk reads the context table
  always_ff @(posedge clk) begin
    if (w0_valid) begin
      w1_new_q <= w0_new;
      w1_slot_q <= w0_slot;
    end
    if (w0_valid && w0_new) begin
      w1_new_entry_q <= new_entry;
    end
  end

  assign w1_entry = w1_new_q ? w1_new_entry_q : context_read_data;

  // W2
  always_ff @(posedge clk) begin
    if (w1_valid_q) begin
      w2_slot_q <= w1_slot_q;
      w2_entry_q <= w1_entry;
      w2_replay_q <= w1_replay;
      w2_replay_entry_q <= w1_replay_entry;
    end
  end

  // W3
  always_ff @(posedge clk) begin
    if (w2_valid_q) begin
      w3_slot_q <= w2_slot_q;
      w3_entry_q <= w2_entry_q;
      w3_replay_q <= w2_replay_q;
      w3_replay_entry_q <= w2_replay_entry_q;
      w3_hit_q <= w2_hit;
    end
  end

  // W4: miss lookup result
  always_ff @(posedge clk) begin
    if (w3_valid_q) begin
      w4_slot_q <= w3_slot_q;
      w4_entry_q <= w3_entry_q;
      w4_replay_q <= w3_replay_q;
      w4_replay_entry_q <= w3_replay_entry_q;
      w4_hit_q <= w3_hit_q;
      w4_park_q <= lookup_park;
      w4_alloc_q <= lookup_alloc;
      w4_park_entry_q <= lookup_entry;
    end
  end

  // W4: step outcome
  assign w4_steps = w4_entry_q[CTX_STEPS_LSB +: STEPS_W];
  assign w4_last_step = w4_steps == STEPS_W'(MAX_STEPS);
  assign w4_continue = w4_hit_q & ~w4_marked & ~w4_last_step;
  assign w4_finish = w4_hit_q & (w4_marked | w4_last_step);

  always_comb begin
    w4_write_data = w4_entry_q;
    if (w4_continue) begin
      w4_write_data[CTX_ROW_LSB +: ROW_W] = w4_sum;
      w4_write_data[CTX_STEPS_LSB +: STEPS_W] = w4_steps + STEPS_W'(1);
    end
  end

  // W5
  always_ff @(posedge clk) begin
    if (w4_valid_q) begin
      w5_slot_q <= w4_slot_q;
      w5_write_data_q <= w4_write_data;
      w5_replay_q <= w4_replay_q;
      w5_replay_entry_q <= w4_replay_entry_q;
      w5_hit_q <= w4_hit_q;
      w5_continue_q <= w4_continue;
      w5_finish_q <= w4_finish;
      w5_err_q <= ~w4_marked;
      w5_park_q <= ~w4_hit_q & w4_park_q;
      w5_alloc_q <= w4_alloc_q;
      w5_park_entry_q <= w4_park_entry_q;
      w5_index_q <= w4_marked ? w4_sum : '0;
    end
  end

  // W5 writeback decision
  // The park was chosen in W3, so the miss unit checks the entry again here.
  // A walk whose entry was filled meanwhile, or is being filled now, goes back
  // to ready instead, because no later fill would wake it.
  assign park_try = w5_valid_q & w5_park_q;
  assign park_entry = w5_park_entry_q;
  assign stage_entry = w4_park_entry_q;
  assign stage_line = w4_entry_q[CTX_ROW_LSB + OFFSET_W +: LINE_W];
  assign park = park_try & park_ok;
  assign finish = w5_valid_q & w5_finish_q & sample_ready;

  assign w5_valid = w5_valid_q;
  assign w5_slot = w5_slot_q;
  assign w5_ready = w5_valid_q & ~park & ~finish;
  assign w5_park = park;
  assign w5_finish = finish;
  assign w5_replay = w5_valid_q & w5_replay_q;
  assign w5_replay_entry = w5_replay_entry_q;
  assign context_write_data = w5_write_data_q;

  // sample request
  assign sample_index = w5_index_q;
  assign sample_steps = w5_write_data_q[CTX_STEPS_LSB +: STEPS_W];
  assign sample_seq = w5_write_data_q[CTX_SEQ_LSB +: SEQ_W];
  assign sample_qtag = w5_write_data_q[CTX_QTAG_LSB +: QTAG_W];
  assign sample_err = w5_err_q;

  // events
  assign event_step = w5_valid_q & w5_continue_q;
  assign event_hit = w5_valid_q & w5_hit_q;
  assign event_miss = w5_valid_q & ~w5_hit_q;
  assign event_merge = park & ~w5_alloc_q;

  // stage outputs
  assign w1_valid = w1_valid_q;
  assign w1_slot = w1_slot_q;
  assign w1_line = w1_entry[CTX_ROW_LSB + OFFSET_W +: LINE_W];
  assign w2_valid = w2_valid_q;
  assign w2_row = w2_entry_q[CTX_ROW_LSB +: ROW_W];
  assign w3_valid = w3_valid_q;
  assign w3_miss = w3_valid_q & ~w3_hit_q;
  assign w3_bucket = w3_entry_q[CTX_ROW_LSB + OFFSET_W +: BUCKET_W];

endmodule
