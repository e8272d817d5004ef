// Clock gate built from the library's integrated clock gate cell
module jloc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is instantiated rather than written as a latch so that synthesis
  // keeps it and every simulation sees the same latch timing as the netlist.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
