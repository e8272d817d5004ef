// Interval link partner: sends queued intervals against the engine's credits
`timescale 1ns/1ps

module jloc_tb_interval_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ivl_valid,
  output logic [63:0] ivl_data,
  input  logic        ivl_credit
);
  import jloc_tb_pkg::*;

  // intervals waiting, each with its case and earliest send cycle
  logic [63:0] queue_data [$];
  int queue_case [$];
  longint unsigned queue_time [$];

  int credits = '0;
  longint unsigned credits_since_release = '0;
  longint unsigned reset_cycle = '0;
  bit in_reset = '0;

  function automatic void push(int c, logic [63:0] word, longint unsigned not_before);
    queue_data.push_back(word);
    queue_case.push_back(c);
    queue_time.push_back(not_before);
  endfunction

  function automatic void clear();
    queue_data.delete();
    queue_case.delete();
    queue_time.delete();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ivl_valid <= 1'b0;
      ivl_data <= '0;
      credits = 0;
      credits_since_release = 0;
      if (!in_reset) reset_cycle = cycle;
      in_reset = 1'b1;
      if (ivl_credit === 1'b1 && cycle > reset_cycle + 4) fail("interval credit returned while the source is in reset");
    end else begin
      in_reset = 1'b0;
      if ($isunknown(ivl_credit)) fail("ivl_credit unknown");
      if (ivl_credit === 1'b1) begin
        if (cycle < core_release_cycle + CREDIT_WAIT)
          fail($sformatf("interval credit %0d cycles after the core reset, before the credit wait", cycle - core_release_cycle));
        credits++;
        credits_since_release++;
        if (credits > IVL_CREDITS) fail($sformatf("interval credits reach %0d, above the queue's %0d", credits, IVL_CREDITS));
      end
      ivl_valid <= 1'b0;
      if (credits > 0 && queue_data.size() > 0 && queue_time[0] <= cycle) begin
        logic [63:0] word;
        // bit 63 is reserved and ignored, so it is sent at random
        word = queue_data.pop_front();
        word[63] = 1'($urandom);
        ivl_valid <= 1'b1;
        ivl_data <= word;
        credits--;
        expect_interval(queue_case.pop_front(), word);
        void'(queue_time.pop_front());
      end
    end
  end

endmodule
