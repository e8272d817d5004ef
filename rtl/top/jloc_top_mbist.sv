// Memory BIST controller of the top: its own macros and the four walkers' results
module jloc_top_mbist
  import jloc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_en,
  input  logic [ENGINES-1:0] engine_done,
  input  logic [ENGINES-1:0] engine_fail,
  input  logic [WALKERS-1:0] walker_done,
  input  logic [WALKERS-1:0] walker_fail,
  output logic               bist_active,
  output logic               mbist_done,
  output logic               mbist_fail
);

  logic               own_done;
  logic               own_fail;
  logic [WALKERS-1:0] walker_done_q;
  logic [WALKERS-1:0] walker_fail_q;

  jloc_mbist_control #(
    .ENGINES (ENGINES)
  ) u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .engine_done (engine_done),
    .engine_fail (engine_fail),
    .bist_active (bist_active),
    .mbist_done  (own_done),
    .mbist_fail  (own_fail)
  );

  // walker results, registered at the top's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_done_q <= '0;
      walker_fail_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      walker_done_q <= walker_done;
      walker_fail_q <= walker_fail;
      mbist_done <= own_done & (&walker_done_q);
      mbist_fail <= own_fail | (|walker_fail_q);
    end
  end

endmodule
