// Four-state reset bench of one walker, for its RTL and its netlists
`timescale 1ns/1ps

module walker_reset_tb;
  import four_state_pkg::*;

  `include "walker_ports.svh"

  jloc_walker dut (.*);

  // clocks, 800 MHz core and 100 MHz ring
  always #0.625 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int core_cycle = 0;
  int ring_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // The walker takes both resets already synchronized and adds one stage, so its
  // output registers hold reset values after the second edge. Outputs are
  // checked from the fourth edge of their clock on, which leaves two edges of margin.
  localparam int KNOWN_FROM_EDGE = 4;

  string mode = "func";
  int mbist_limit = 1400;
  bit mbist_expect_fail = 0;
  int failures = 0;
  int x_events = 0;

  task automatic check(input string name, input bit ok, input string detail);
    $display("CHECK %s %s %s", name, ok ? "PASS" : "FAIL", detail);
    if (!ok) failures++;
  endtask

  // unknown control outputs, and unknown fields of a valid output
  // The last scan chain runs on the ring clock.
  localparam logic [jloc_pkg::SCAN_CHAINS-1:0] RING_CHAIN = 1 << (jloc_pkg::SCAN_CHAINS - 1);

  always @(negedge core_clk) begin
    if (core_cycle >= KNOWN_FROM_EDGE) begin
      if ($isunknown({walk_credit, smp_valid, smp_err, mem_req_valid, mbist_done, mbist_fail, scan_out & ~RING_CHAIN}) ||
          (smp_valid === 1'b1 && $isunknown({smp_index, smp_steps, smp_qtag, smp_seq})) ||
          (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_tag}))) begin
        x_events++;
        if (x_events <= 5) begin
          $display("X at core cycle %0d: walk_credit %b smp_valid %b smp_err %b mem_req_valid %b mbist_done %b mbist_fail %b scan_out %b smp_index %h mem_req_tag %h",
                   core_cycle, walk_credit, smp_valid, smp_err, mem_req_valid, mbist_done, mbist_fail, scan_out, smp_index, mem_req_tag);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= KNOWN_FROM_EDGE) begin
      if ($isunknown({ring_out_valid, scan_out & RING_CHAIN}) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        x_events++;
        if (x_events <= 5) $display("X at ring cycle %0d: ring_out_valid %b scan_out %b", ring_cycle, ring_out_valid, scan_out);
      end
    end
  end

  // fabric with 32 initial credits after 16 cycles, a credit back for each
  // request and the bucket 20 cycles later
  bit fabric_running = 0;
  int requests = 0;
  int credit_owed = 0;
  int response_due [$];
  logic [35:0] response_item [$];

  always @(negedge core_clk) begin
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    if (!fabric_running) begin
      credit_owed = 0;
      response_due.delete();
      response_item.delete();
    end else begin
      if (mem_req_valid === 1'b1) begin
        requests++;
        credit_owed++;
        response_due.push_back(core_cycle + 20);
        response_item.push_back({mem_req_tag, mem_req_addr});
      end
      if (credit_owed > 0) begin
        mem_req_credit <= 1'b1;
        credit_owed--;
      end
      if (response_due.size() > 0 && response_due[0] <= core_cycle) begin
        void'(response_due.pop_front());
        mem_rsp_valid <= 1'b1;
        mem_rsp_tag <= response_item[0][35:30];
        mem_rsp_data <= bucket(response_item[0][29:0]);
        void'(response_item.pop_front());
      end
    end
  end

  // the top's sample FIFO with 8 initial credits and one back for each sample
  bit samples_running = 0;
  int smp_owed = 0;
  int samples = 0;
  logic [34:0] got_index [int];
  logic [4:0] got_steps [int];
  logic got_err [int];

  always @(negedge core_clk) begin
    smp_credit <= 1'b0;
    if (!samples_running) begin
      smp_owed = 0;
    end else begin
      if (smp_valid === 1'b1) begin
        samples++;
        smp_owed++;
        got_index[smp_seq] = smp_index;
        got_steps[smp_seq] = smp_steps;
        got_err[smp_seq] = smp_err;
      end
      if (smp_owed > 0) begin
        smp_credit <= 1'b1;
        smp_owed--;
      end
    end
  end

  int credits = 0;
  always @(negedge core_clk) if (walk_credit === 1'b1) credits++;

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic partners_start();
    fabric_running = 1;
    samples_running = 1;
    cycles(16);
    credit_owed += 32;
    smp_owed += 8;
  endtask

  task automatic send_walk(input logic [34:0] row, input logic [7:0] seq);
    walk_valid <= 1'b1;
    walk_row <= row;
    walk_qtag <= 16'(seq) + 16'h100;
    walk_seq <= seq;
    @(negedge core_clk);
    walk_valid <= 1'b0;
  endtask

  task automatic wait_samples(input int count, input int limit);
    int start;
    start = core_cycle;
    while (samples < count && core_cycle < start + limit) @(negedge core_clk);
  endtask

  task automatic check_walk(input string name, input logic [7:0] seq, input logic [34:0] index, input logic [4:0] steps, input logic err);
    bit ok;
    ok = got_index.exists(seq) && got_index[seq] === index && got_steps[seq] === steps && got_err[seq] === err;
    check(name, ok, got_index.exists(seq) ?
          $sformatf("seq %0d index %0d steps %0d err %b, expected %0d %0d %b", seq, got_index[seq], got_steps[seq], got_err[seq], index, steps, err) :
          $sformatf("seq %0d never finished", seq));
  endtask

  // Initial credits come after the sweep and the quiet window of 1,024 cycles.
  localparam int CREDIT_WINDOW = 1400;

  task automatic core_reset(input bit hold_enable);
    int held_credits;
    fabric_running = 0;
    samples_running = 0;
    core_rst_n <= 1'b0;
    if (!hold_enable) walk_enable <= 1'b0;
    held_credits = credits;
    cycles(20);
    check(hold_enable ? "dr4_no_credit_in_reset_enable_held" : "dr4_no_credit_in_reset_enable_low",
          credits == held_credits, $sformatf("%0d credits while in reset", credits - held_credits));
    core_rst_n <= 1'b1;
    epoch <= ~epoch;
    credits = 0;
    partners_start();
    if (!hold_enable) begin
      cycles(34);
      walk_enable <= 1'b1;
    end
    cycles(CREDIT_WINDOW);
  endtask

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("mbist_cycles=%d", mbist_limit));
    mbist_expect_fail = $test$plusargs("mbist_expect_fail");
    mbist_en = mode == "bist";

    // power-up: both resets from time 0, released after 48 core cycles (six ring cycles)
    cycles(48);
    ring_rst_n <= 1'b1;
    core_rst_n <= 1'b1;

    if (mode == "bist") begin
      int start;
      start = core_cycle;
      while (mbist_done !== 1'b1 && core_cycle < start + mbist_limit) @(negedge core_clk);
      check("mbist_done", mbist_done === 1'b1, $sformatf("after %0d cycles, limit %0d", core_cycle - start, mbist_limit));
      cycles(200);
      check("mbist_result", mbist_done === 1'b1 && mbist_fail === logic'(mbist_expect_fail),
            $sformatf("done %b fail %b, expected fail %b", mbist_done, mbist_fail, mbist_expect_fail));
    end else begin
      partners_start();
      cycles(4);
      check("idle_no_credit", credits == 0, $sformatf("%0d credits ahead of walk_enable", credits));
      walk_enable <= 1'b1;
      cycles(CREDIT_WINDOW);
      check("initial_credits", credits == 4, $sformatf("%0d walk credits", credits));

      // a marked row, one LF step through a cached bucket, and an error walk
      send_walk(35'd130, 8'd1);
      send_walk(35'd5, 8'd2);
      send_walk(35'd133, 8'd3);
      wait_samples(3, 4000);
      check_walk("dr7_walk_marked", 8'd1, sample_index(35'd130), 5'd0, 1'b0);
      check_walk("dr7_walk_step", 8'd2, sample_index(35'd4), 5'd1, 1'b0);
      check_walk("dr7_walk_error", 8'd3, 35'd0, 5'd31, 1'b1);
      cycles(20);
      check("credits_after_walks", credits == 7, $sformatf("%0d walk credits", credits));

      // core reset of the idle walker, enable held and enable dropped
      core_reset(1'b1);
      check("dr4_credits_enable_held", credits == 4, $sformatf("%0d walk credits after the reset", credits));
      core_reset(1'b0);
      check("dr4_credits_enable_low", credits == 4, $sformatf("%0d walk credits after the reset", credits));

      // the returned credits are good for four walks
      samples = 0;
      got_index.delete();
      for (int k = 0; k < 4; k++) send_walk(35'd130, 8'(10 + k));
      wait_samples(4, 4000);
      check("dr4_walks_after_reset", samples == 4, $sformatf("%0d of 4 walks finished", samples));
      cycles(20);
      check("dr4_credits_after_walks", credits == 8, $sformatf("%0d walk credits", credits));
    end

    check("no_unknown_outputs", x_events == 0, $sformatf("%0d cycles with an unknown output, mode %s", x_events, mode));
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
