// Clock gate of one region with its enable register. The register takes the
// region's next enable at every edge of the free clock, so the gate passes the
// following edge exactly when the register holds 1. The reset term keeps every
// region clocked from the first cycle of a core reset until its release.
module jloc_region_gate (
  input  logic clk,
  input  logic reset,
  input  logic wake,
  input  logic test_enable,
  output logic open,
  output logic gated_clk
);

  logic open_q;

  always_ff @(posedge clk) begin
    open_q <= reset | wake;
  end

  jloc_clock_gate u_gate (
    .clk         (clk),
    .enable      (open_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign open = open_q;

endmodule
