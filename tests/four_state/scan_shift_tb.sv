// Shift bench for the stitched netlists: a random stream through every chain at once
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  `include "top_ports.svh"
  localparam int CHAINS = SCAN_WIDTH;
`else
  `include "walker_ports.svh"
  jloc_walker dut (.*);
  localparam int CHAINS = jloc_pkg::SCAN_CHAINS;
`endif

  // Each chain must show its stream, inverted where the chain inverts, after
  // exactly its length in clocks, over this many bits.
  localparam int CHECK_BITS = 128;

  // shift clocks, 10 ns on both domains
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  logic [31:0] chain_word [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  function automatic bit stream(input int chain, input int position);
    logic [31:0] value;
    value = 32'(position) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  initial begin
    string chain_file;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_word[c])) begin
        $display("SCAN FAIL chain %0d missing from %s", c, chain_file);
        $finish;
      end
      length[c] = int'(chain_word[c][30:0]);
      invert[c] = chain_word[c][31];
      if (length[c] > longest) longest = length[c];
    end

    // shift mode from the first edge on
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;

    // The output after edge n shows the bit driven before edge n - length + 1.
    for (int n = 0; n < longest + CHECK_BITS; n++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream(c, n);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = n - length[c] + 1;
        if (length[c] > 0 && source >= 0 && source < CHECK_BITS) begin
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== (stream(c, source) ^ invert[c])) begin
            mismatches[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = length[c] > 0 && mismatches[c] == 0 && unknowns[c] == 0;
      if (!ok) failed++;
      $display("CHAIN %0d length %0d invert %0d %s: %0d of %0d bits wrong, %0d unknown",
               c, length[c], invert[c], ok ? "PASS" : "FAIL", mismatches[c], CHECK_BITS, unknowns[c]);
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
