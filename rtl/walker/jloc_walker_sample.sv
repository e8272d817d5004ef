// Sample output register with its credit counter. The counter and the valid bit
// run on the free clock and the fields behind the root gate, since they load only
// in W5.
module jloc_walker_sample
  import jloc_pkg::*;
(
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               send,
  input  logic [ROW_W-1:0]   index,
  input  logic [STEPS_W-1:0] steps,
  input  logic [QTAG_W-1:0]  qtag,
  input  logic [SEQ_W-1:0]   seq,
  input  logic               err,
  output logic               ready,
  input  logic               smp_credit,
  output logic               smp_valid,
  output logic [ROW_W-1:0]   smp_index,
  output logic [STEPS_W-1:0] smp_steps,
  output logic [QTAG_W-1:0]  smp_qtag,
  output logic [SEQ_W-1:0]   smp_seq,
  output logic               smp_err
);

  logic               credit_q;
  logic [3:0]         credits_q;
  logic               take;
  logic               valid_q;
  logic [ROW_W-1:0]   index_q;
  logic [STEPS_W-1:0] steps_q;
  logic [QTAG_W-1:0]  qtag_q;
  logic [SEQ_W-1:0]   seq_q;
  logic               err_q;

  assign ready = credits_q != 4'd0;
  assign take = send & running;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 4'd0;
    end else begin
      credit_q <= smp_credit;
      credits_q <= credits_q + {3'd0, credit_q} - {3'd0, take};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_q <= '0;
      steps_q <= '0;
      qtag_q <= '0;
      seq_q <= '0;
      err_q <= 1'b0;
    end else if (take) begin
      index_q <= index;
      steps_q <= steps;
      qtag_q <= qtag;
      seq_q <= seq;
      err_q <= err;
    end
  end

  assign smp_valid = valid_q;
  assign smp_index = index_q;
  assign smp_steps = steps_q;
  assign smp_qtag = qtag_q;
  assign smp_seq = seq_q;
  assign smp_err = err_q;

endmodule
