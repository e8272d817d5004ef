// Round-robin arbiter, priority starts just above the last used grant
module jloc_top_arbiter #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [WAYS-1:0] request,
  input  logic            advance,
  output logic [WAYS-1:0] grant
);

  logic [WAYS-1:0] priority_mask;
  logic [WAYS-1:0] masked_request;
  logic [WAYS-1:0] masked_grant;
  logic [WAYS-1:0] plain_grant;

  // lowest request above the last grant, else the lowest request
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
