// Four-state reset bench of the top, for its RTL and its netlists
`timescale 1ns/1ps

module top_reset_tb;
  import four_state_pkg::*;

  `include "top_ports.svh"

  // clocks, 800 MHz core and 100 MHz ring
  always #0.625 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int core_cycle = 0;
  int ring_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Reset assertion reaches the logic after the synchronizer, one more stage
  // (the walkers' own) and the output register. Outputs are checked from the
  // sixth edge of their clock on, which leaves two edges of margin.
  localparam int KNOWN_FROM_EDGE = 6;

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
  logic line_fields_unknown;
  always_comb begin
    line_fields_unknown = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (line_req_valid[k] === 1'b1 && $isunknown({line_req_addr[k], line_req_tag[k]})) line_fields_unknown = 1'b1;
    end
  end

  // The last chain of the top and of each walker runs on the ring clock.
  function automatic logic [SCAN_WIDTH-1:0] ring_chains();
    logic [SCAN_WIDTH-1:0] mask;
    mask = '0;
    mask[jloc_pkg::TOP_SCAN_CHAINS - 1] = 1'b1;
    for (int k = 1; k <= jloc_pkg::WALKERS; k++) mask[jloc_pkg::TOP_SCAN_CHAINS + k * jloc_pkg::SCAN_CHAINS - 1] = 1'b1;
    return mask;
  endfunction

  localparam logic [SCAN_WIDTH-1:0] RING_CHAINS = ring_chains();

  always @(negedge core_clk) begin
    if (core_cycle >= KNOWN_FROM_EDGE) begin
      if ($isunknown({ivl_credit, line_req_valid, mem_s_req_valid, pos_valid, mbist_done, mbist_fail, scan_out & ~RING_CHAINS}) ||
          line_fields_unknown ||
          (mem_s_req_valid === 1'b1 && $isunknown({mem_s_req_addr, mem_s_req_tag})) ||
          (pos_valid === 1'b1 && $isunknown(pos_data))) begin
        x_events++;
        if (x_events <= 5) begin
          $display("X at core cycle %0d: ivl_credit %b line_req_valid %b mem_s_req_valid %b pos_valid %b mbist_done %b mbist_fail %b scan_out %h pos_data %h",
                   core_cycle, ivl_credit, line_req_valid, mem_s_req_valid, pos_valid, mbist_done, mbist_fail, scan_out, pos_data);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= KNOWN_FROM_EDGE) begin
      if ($isunknown({ring_out_valid, scan_out & RING_CHAINS}) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        x_events++;
        if (x_events <= 5) $display("X at ring cycle %0d: ring_out_valid %b scan_out %h", ring_cycle, ring_out_valid, scan_out);
      end
    end
  end

  // line and sample fabrics with their initial credits after 16 cycles, a
  // credit back for each request and the response 20 cycles later
  bit partners_running = 0;
  int line_owed [4];
  int line_due [4][$];
  logic [35:0] line_item [4][$];
  int sample_owed = 0;
  int sample_due [$];
  logic [62:0] sample_item [$];
  int position_owed = 0;

  always @(negedge core_clk) begin
    line_req_credit <= '0;
    line_rsp_valid <= '0;
    mem_s_req_credit <= 1'b0;
    mem_s_rsp_valid <= 1'b0;
    pos_credit <= 1'b0;
    if (!partners_running) begin
      sample_owed = 0;
      position_owed = 0;
      sample_due.delete();
      sample_item.delete();
      for (int k = 0; k < 4; k++) begin
        line_owed[k] = 0;
        line_due[k].delete();
        line_item[k].delete();
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (line_req_valid[k] === 1'b1) begin
          line_owed[k]++;
          line_due[k].push_back(core_cycle + 20);
          line_item[k].push_back({line_req_tag[k], line_req_addr[k]});
        end
        if (line_owed[k] > 0) begin
          line_req_credit[k] <= 1'b1;
          line_owed[k]--;
        end
        if (line_due[k].size() > 0 && line_due[k][0] <= core_cycle) begin
          void'(line_due[k].pop_front());
          line_rsp_valid[k] <= 1'b1;
          line_rsp_tag[k] <= line_item[k][0][35:30];
          line_rsp_data[k] <= bucket(line_item[k][0][29:0]);
          void'(line_item[k].pop_front());
        end
      end
      if (mem_s_req_valid === 1'b1) begin
        sample_owed++;
        sample_due.push_back(core_cycle + 20);
        sample_item.push_back({mem_s_req_tag, mem_s_req_addr});
      end
      if (sample_owed > 0) begin
        mem_s_req_credit <= 1'b1;
        sample_owed--;
      end
      if (sample_due.size() > 0 && sample_due[0] <= core_cycle) begin
        void'(sample_due.pop_front());
        mem_s_rsp_valid <= 1'b1;
        mem_s_rsp_tag <= sample_item[0][62:33];
        mem_s_rsp_data <= 64'(sample_item[0][32:0]) + 64'd1000;
        void'(sample_item.pop_front());
      end
      if (position_owed > 0) begin
        pos_credit <= 1'b1;
        position_owed--;
      end
    end
  end

  // position sink
  logic [63:0] positions [$];
  always @(negedge core_clk) begin
    if (partners_running && pos_valid === 1'b1) begin
      positions.push_back(pos_data);
      position_owed++;
    end
  end

  int interval_credits = 0;
  always @(negedge core_clk) if (ivl_credit === 1'b1) interval_credits++;

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic partners_start();
    partners_running = 1;
    cycles(16);
    for (int k = 0; k < 4; k++) line_owed[k] += 32;
    sample_owed += 64;
    position_owed += 64;
  endtask

  task automatic ring_send(input logic [47:0] frame);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic send_interval(input logic [34:0] row, input logic [11:0] count, input logic [15:0] qtag);
    ivl_valid <= 1'b1;
    ivl_data <= {1'b0, qtag, count, row};
    @(negedge core_clk);
    ivl_valid <= 1'b0;
  endtask

  task automatic wait_positions(input int count, input int limit);
    int start;
    start = core_cycle;
    while (positions.size() < count && core_cycle < start + limit) @(negedge core_clk);
  endtask

  task automatic check_positions(input string name, input logic [63:0] expected [$]);
    bit ok;
    string text;
    ok = positions.size() == expected.size();
    text = $sformatf("%0d of %0d positions", positions.size(), expected.size());
    for (int k = 0; k < expected.size() && k < positions.size(); k++) begin
      if (positions[k] !== expected[k]) begin
        ok = 0;
        text = {text, $sformatf(", %0d is %h not %h", k, positions[k], expected[k])};
      end
    end
    check(name, ok, text);
  endtask

  function automatic logic [63:0] position(input logic [34:0] row, input logic [4:0] steps, input logic [15:0] qtag);
    return {1'b0, 12'd0, qtag, 35'(sample_index(row) + 35'd1000 + 35'(steps))};
  endfunction

  // Interval credits follow the engine's start, and rows can only go out once
  // every walker has swept and sat out its quiet window of 1,024 cycles.
  localparam int CREDIT_WINDOW = 1400;
  localparam int POSITION_WINDOW = 6000;

  initial begin
    logic [63:0] expected [$];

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
      cycles(100);
      check("idle_no_interval_credit", interval_credits == 0, $sformatf("%0d interval credits with the engine off", interval_credits));

      // engine on, text length 2^30
      ring_send(ring_write(3'd0, 8'h02, 32'h4000_0000));
      ring_send(ring_write(3'd0, 8'h00, 32'd1));
      cycles(CREDIT_WINDOW);
      check("interval_credits", interval_credits == 64, $sformatf("%0d interval credits", interval_credits));

      // four marked or one-step rows and an error row, through all four walkers
      send_interval(35'd4, 12'd4, 16'h0011);
      send_interval(35'd133, 12'd1, 16'h0022);
      wait_positions(5, POSITION_WINDOW);
      expected = '{position(35'd4, 5'd0, 16'h0011), position(35'd4, 5'd1, 16'h0011), position(35'd6, 5'd0, 16'h0011),
                   position(35'd7, 5'd0, 16'h0011), {1'b1, 12'd0, 16'h0022, 35'd0}};
      check_positions("dr7_positions", expected);

      // core reset alone of the idle engine; the ring keeps it enabled
      partners_running = 0;
      core_rst_n <= 1'b0;
      cycles(20);
      core_rst_n <= 1'b1;
      interval_credits = 0;
      positions.delete();
      partners_start();
      cycles(CREDIT_WINDOW);
      check("dr4_interval_credits", interval_credits == 64, $sformatf("%0d interval credits after the reset", interval_credits));
      send_interval(35'd4, 12'd4, 16'h0033);
      wait_positions(4, POSITION_WINDOW);
      expected = '{position(35'd4, 5'd0, 16'h0033), position(35'd4, 5'd1, 16'h0033), position(35'd6, 5'd0, 16'h0033),
                   position(35'd7, 5'd0, 16'h0033)};
      check_positions("dr4_positions_after_reset", expected);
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
