// Position link partner: grants credits and checks every position against the scoreboard
`timescale 1ns/1ps

module jloc_tb_position_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pos_valid,
  input  logic [63:0] pos_data,
  output logic        pos_credit
);
  import jloc_tb_pkg::*;

  int credit_delay_min = 1;
  int credit_delay_max = 1;
  bit credit_hold = 1'b0;

  int granted = '0;
  int initial_left = '0;
  int held_credits = '0;
  longint unsigned credit_due [$];
  longint unsigned release_cycle = '0;
  longint unsigned reset_cycle = '0;
  bit in_reset = '0;
  longint unsigned received = '0;
  longint unsigned received_errors = '0;

  function automatic void core_reset_begin();
    received = 0;
    received_errors = 0;
  endfunction

  function automatic void release_credits();
    release_credits_at(cycle + 1);
  endfunction

  // held returns leave from cycle at on, one per cycle
  function automatic void release_credits_at(longint unsigned at);
    credit_hold = 1'b0;
    for (int i = 0; i < held_credits; i++) credit_due.push_back(at);
    held_credits = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pos_credit <= 1'b0;
      granted = 0;
      initial_left = POS_CREDITS;
      held_credits = 0;
      credit_due.delete();
      release_cycle = cycle + 1;
      if (!in_reset) reset_cycle = cycle;
      in_reset = 1'b1;
      if (pos_valid === 1'b1 && cycle > reset_cycle + 4) fail("position sent while the position link is in reset");
    end else begin
      in_reset = 1'b0;
      if ($isunknown(pos_valid)) fail("pos_valid unknown");
      if (pos_valid === 1'b1) begin
        received++;
        if (granted <= 0) fail("position sent without a credit");
        else granted--;
        if (credit_hold) held_credits++;
        else begin
          int delay;
          delay = credit_delay_min
                + ((credit_delay_max > credit_delay_min) ? int'($urandom_range(credit_delay_max - credit_delay_min)) : 0);
          credit_due.push_back(cycle + longint'(delay));
        end
        if (pos_data[63] === 1'b1) received_errors++;
        if ($isunknown(pos_data)) fail($sformatf("position 0x%h has unknown bits", pos_data));
        else if (expected_position.size() == 0) fail($sformatf("unexpected position 0x%h", pos_data));
        else begin
          logic [63:0] want;
          logic [34:0] row;
          int c;
          want = expected_position.pop_front();
          row = expected_row.pop_front();
          c = expected_case.pop_front();
          if (pos_data !== want)
            fail($sformatf("position 0x%h for %s row 0x%0h, expected 0x%h", pos_data, case_name[c], row, want));
        end
      end

      // credit: the initial ones first
      pos_credit <= 1'b0;
      if (initial_left > 0 && cycle >= release_cycle + CREDIT_WAIT) begin
        pos_credit <= 1'b1;
        initial_left--;
        granted++;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        pos_credit <= 1'b1;
        void'(credit_due.pop_front());
        granted++;
      end
    end
  end

endmodule
