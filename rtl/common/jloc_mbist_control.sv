// Memory BIST controller for one level: starts the engines and collects their results
module jloc_mbist_control #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_en,
  input  logic [ENGINES-1:0] engine_done,
  input  logic [ENGINES-1:0] engine_fail,
  output logic               bist_active,
  output logic               mbist_done,
  output logic               mbist_fail
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_active <= mbist_en;
      mbist_done <= bist_active & (&engine_done);
      mbist_fail <= bist_active & (|engine_fail);
    end
  end

endmodule
