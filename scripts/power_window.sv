// Testbench wrapper that dumps the engine's activity over one time window
`timescale 1ns/1ps

module power_window;

  jloc_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // A netlist is dumped at the nets of each level only, since the cell models'
  // own wires add nothing to power and would make the dump many times larger.
  // The dump stays on to the end of the run, because $dumpoff would write
  // unknowns at the window's end. The trailing part is cut off afterwards.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power window: +dump_from_ns, +dump_to_ns and +dump_file are needed");
    if (to_ns <= from_ns) $fatal(1, "power window: %0.1f ns to %0.1f ns is empty", from_ns, to_ns);
    #(from_ns);
    $dumpfile(file);
    if ($test$plusargs("dump_netlist")) begin
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_walker0);
      $dumpvars(1, bench.dut.u_walker1);
      $dumpvars(1, bench.dut.u_walker2);
      $dumpvars(1, bench.dut.u_walker3);
    end else begin
      $dumpvars(0, bench.dut);
    end
    #(to_ns - from_ns);
    $dumpflush;
  end

endmodule
