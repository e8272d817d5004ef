// Self-checking top-level testbench of the locate engine; +test=NAME picks the run
`timescale 1ns/1ps

module jloc_tb;
  import jloc_tb_pkg::*;

  // clocks
  real core_period_ns = 1.25;
  real ring_period_ns = 9.95;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // resets, test pins and the link partners' own resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] line_rst_n = '0;
  logic sample_rst_n = 1'b0;
  logic source_rst_n = 1'b0;
  logic sink_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [79:0] scan_in = '0;
  logic mbist_en = 1'b0;

  // engine ports
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [79:0] scan_out;
  logic mbist_done;
  logic mbist_fail;
  logic ivl_valid;
  logic [63:0] ivl_data;
  logic ivl_credit;
  logic [3:0] line_req_valid;
  logic [29:0] line_req_addr [4];
  logic [5:0] line_req_tag [4];
  logic [3:0] line_req_credit;
  logic [3:0] line_rsp_valid;
  logic [5:0] line_rsp_tag [4];
  logic [511:0] line_rsp_data [4];
  logic mem_s_req_valid;
  logic [32:0] mem_s_req_addr;
  logic [29:0] mem_s_req_tag;
  logic mem_s_req_credit;
  logic mem_s_rsp_valid;
  logic [29:0] mem_s_rsp_tag;
  logic [63:0] mem_s_rsp_data;
  logic pos_valid;
  logic [63:0] pos_data;
  logic pos_credit;

  jloc_top dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .ivl_valid         (ivl_valid),
    .ivl_data          (ivl_data),
    .ivl_credit        (ivl_credit),
    .mem_w0_req_valid  (line_req_valid[0]),
    .mem_w0_req_addr   (line_req_addr[0]),
    .mem_w0_req_tag    (line_req_tag[0]),
    .mem_w0_req_credit (line_req_credit[0]),
    .mem_w0_rsp_valid  (line_rsp_valid[0]),
    .mem_w0_rsp_tag    (line_rsp_tag[0]),
    .mem_w0_rsp_data   (line_rsp_data[0]),
    .mem_w1_req_valid  (line_req_valid[1]),
    .mem_w1_req_addr   (line_req_addr[1]),
    .mem_w1_req_tag    (line_req_tag[1]),
    .mem_w1_req_credit (line_req_credit[1]),
    .mem_w1_rsp_valid  (line_rsp_valid[1]),
    .mem_w1_rsp_tag    (line_rsp_tag[1]),
    .mem_w1_rsp_data   (line_rsp_data[1]),
    .mem_w2_req_valid  (line_req_valid[2]),
    .mem_w2_req_addr   (line_req_addr[2]),
    .mem_w2_req_tag    (line_req_tag[2]),
    .mem_w2_req_credit (line_req_credit[2]),
    .mem_w2_rsp_valid  (line_rsp_valid[2]),
    .mem_w2_rsp_tag    (line_rsp_tag[2]),
    .mem_w2_rsp_data   (line_rsp_data[2]),
    .mem_w3_req_valid  (line_req_valid[3]),
    .mem_w3_req_addr   (line_req_addr[3]),
    .mem_w3_req_tag    (line_req_tag[3]),
    .mem_w3_req_credit (line_req_credit[3]),
    .mem_w3_rsp_valid  (line_rsp_valid[3]),
    .mem_w3_rsp_tag    (line_rsp_tag[3]),
    .mem_w3_rsp_data   (line_rsp_data[3]),
    .mem_s_req_valid   (mem_s_req_valid),
    .mem_s_req_addr    (mem_s_req_addr),
    .mem_s_req_tag     (mem_s_req_tag),
    .mem_s_req_credit  (mem_s_req_credit),
    .mem_s_rsp_valid   (mem_s_rsp_valid),
    .mem_s_rsp_tag     (mem_s_rsp_tag),
    .mem_s_rsp_data    (mem_s_rsp_data),
    .pos_valid         (pos_valid),
    .pos_data          (pos_data),
    .pos_credit        (pos_credit)
  );

  // link partners
  jloc_tb_line_fabric #(.CHANNEL(0)) u_line0 (
    .clk(core_clk), .rst_n(line_rst_n[0]), .dut_rst_n(core_rst_n),
    .req_valid(line_req_valid[0]), .req_addr(line_req_addr[0]), .req_tag(line_req_tag[0]), .req_credit(line_req_credit[0]),
    .rsp_valid(line_rsp_valid[0]), .rsp_tag(line_rsp_tag[0]), .rsp_data(line_rsp_data[0])
  );
  jloc_tb_line_fabric #(.CHANNEL(1)) u_line1 (
    .clk(core_clk), .rst_n(line_rst_n[1]), .dut_rst_n(core_rst_n),
    .req_valid(line_req_valid[1]), .req_addr(line_req_addr[1]), .req_tag(line_req_tag[1]), .req_credit(line_req_credit[1]),
    .rsp_valid(line_rsp_valid[1]), .rsp_tag(line_rsp_tag[1]), .rsp_data(line_rsp_data[1])
  );
  jloc_tb_line_fabric #(.CHANNEL(2)) u_line2 (
    .clk(core_clk), .rst_n(line_rst_n[2]), .dut_rst_n(core_rst_n),
    .req_valid(line_req_valid[2]), .req_addr(line_req_addr[2]), .req_tag(line_req_tag[2]), .req_credit(line_req_credit[2]),
    .rsp_valid(line_rsp_valid[2]), .rsp_tag(line_rsp_tag[2]), .rsp_data(line_rsp_data[2])
  );
  jloc_tb_line_fabric #(.CHANNEL(3)) u_line3 (
    .clk(core_clk), .rst_n(line_rst_n[3]), .dut_rst_n(core_rst_n),
    .req_valid(line_req_valid[3]), .req_addr(line_req_addr[3]), .req_tag(line_req_tag[3]), .req_credit(line_req_credit[3]),
    .rsp_valid(line_rsp_valid[3]), .rsp_tag(line_rsp_tag[3]), .rsp_data(line_rsp_data[3])
  );

  jloc_tb_sample_fabric u_sample (
    .clk(core_clk), .rst_n(sample_rst_n), .dut_rst_n(core_rst_n),
    .req_valid(mem_s_req_valid), .req_addr(mem_s_req_addr), .req_tag(mem_s_req_tag), .req_credit(mem_s_req_credit),
    .rsp_valid(mem_s_rsp_valid), .rsp_tag(mem_s_rsp_tag), .rsp_data(mem_s_rsp_data)
  );

  jloc_tb_interval_source u_source (
    .clk(core_clk), .rst_n(source_rst_n), .ivl_valid(ivl_valid), .ivl_data(ivl_data), .ivl_credit(ivl_credit)
  );

  jloc_tb_position_sink u_sink (
    .clk(core_clk), .rst_n(sink_rst_n), .pos_valid(pos_valid), .pos_data(pos_data), .pos_credit(pos_credit)
  );

  jloc_tb_ring u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // run state
  string test_name = "";
  longint unsigned watchdog_cycles = 400000;
  longint unsigned core_assert_cycle = '0;
  bit core_known = '0;
  longint unsigned port_activity = '0;
  longint unsigned engine_activity = '0;

  // partner release offsets in cycles against the engine's own: walker channels 0 to 3, sample, source, sink
  int partner_offset [7] = '{-3, -1, 1, 3, 0, 2, -2};

  // placement of each case in the memory fabric
  logic [29:0] case_line_base [CASES] = '{30'h0000_1000, 30'h0123_4000, 30'h0200_0040, 30'h3fff_ffe8, 30'h0000_8000};
  logic [32:0] case_sample_base [CASES] = '{33'h0_0004_0000, 33'h0_0567_0000, 33'h1_0000_0000, 33'h1_ffff_ff80,
                                            33'h0_0800_0000};

  // Marker ranks of case short are served raised by this much, and its SAMPLE_BASE is written as much lower, so
  // its sample indices have bits 30 to 34 set and only the address add modulo 2^33 reaches the case's samples.
  logic [39:0] case_rank_offset [CASES] = '{40'h0, 40'h0, 40'h0, 40'h0, 40'h07_c000_0000};

  function automatic logic [32:0] sample_base_setting(int c);
    return case_sample_base[c] - case_rank_offset[c][32:0];
  endfunction

  // ring results
  logic [31:0] top_counter [5] = '{default: '0};
  logic [31:0] walker_counter [4][9] = '{default: '{default: '0}};
  logic [31:0] window_top [5] = '{default: '0};
  logic [31:0] window_walker [4][9] = '{default: '{default: '0}};

  // cycle count; the models read it at the rising edge, before it moves
  always @(posedge core_clk) cycle <= cycle + 1;

  // outputs must be known once reset has acted, and quiet while the core is in reset; the reset
  // passes the synchronizer, the walker's own stage and the pin registers first
  localparam int RESET_SETTLE = 6;

  always @(posedge core_clk) begin
    if (!core_rst_n && cycle >= core_assert_cycle + RESET_SETTLE) core_known <= 1'b1;
    if (core_known) begin
      if ($isunknown({ivl_credit, line_req_valid, mem_s_req_valid, pos_valid, mbist_done, mbist_fail}))
        fail("a control output of the engine is unknown");
      if (line_req_valid[0] === 1'b1 && $isunknown({line_req_addr[0], line_req_tag[0]})) fail("walker 0 request unknown");
      if (mem_s_req_valid === 1'b1 && $isunknown({mem_s_req_addr, mem_s_req_tag})) fail("sample request unknown");
    end
    if (!core_rst_n && cycle >= core_assert_cycle + RESET_SETTLE) begin
      if (ivl_credit !== 1'b0 || line_req_valid !== 4'b0 || mem_s_req_valid !== 1'b0 || pos_valid !== 1'b0)
        fail("a link port is active while the core is in reset");
    end
    if (core_known && (ivl_credit === 1'b1 || (|line_req_valid) === 1'b1 || mem_s_req_valid === 1'b1 || pos_valid === 1'b1
        || (|line_rsp_valid) === 1'b1 || mem_s_rsp_valid === 1'b1 || ivl_valid === 1'b1 || pos_credit === 1'b1
        || (|line_req_credit) === 1'b1 || mem_s_req_credit === 1'b1))
      port_activity <= port_activity + 1;
    if (core_known && (ivl_credit === 1'b1 || (|line_req_valid) === 1'b1 || mem_s_req_valid === 1'b1 || pos_valid === 1'b1))
      engine_activity <= engine_activity + 1;
  end

  // wake-up: once armed, the first cycle of link activity and the idle cycles before it, the first
  // cycle of each input transfer, and each channel's first request and the first response after it
  localparam int WAKE_INPUTS = 12;
  bit wake_armed = 1'b0;
  longint unsigned last_active_cycle = '0;
  longint unsigned wake_first_cycle = '0;
  longint unsigned wake_idle_cycles = '0;
  longint unsigned wake_seen [WAKE_INPUTS] = '{default: '0};
  longint unsigned wake_request [4] = '{default: '0};
  longint unsigned wake_fill [4] = '{default: '0};
  longint unsigned wake_sample_request = '0;
  longint unsigned wake_sample_response = '0;
  logic [31:0] idle_walker [4][9] = '{default: '{default: '0}};

  always @(posedge core_clk) begin
    logic [WAKE_INPUTS-1:0] inputs;
    bit active;
    inputs = {mem_s_req_credit, line_req_credit, pos_credit, mem_s_rsp_valid, line_rsp_valid, ivl_valid};
    active = core_known && (ivl_credit === 1'b1 || (|line_req_valid) === 1'b1 || mem_s_req_valid === 1'b1
                            || pos_valid === 1'b1 || (|inputs) === 1'b1);
    if (wake_armed && active) begin
      if (wake_first_cycle == 0) begin
        wake_first_cycle = cycle;
        wake_idle_cycles = cycle - last_active_cycle - 1;
      end
      for (int i = 0; i < WAKE_INPUTS; i++) if (inputs[i] === 1'b1 && wake_seen[i] == 0) wake_seen[i] = cycle;
      for (int k = 0; k < 4; k++) begin
        if (wake_request[k] != 0 && wake_fill[k] == 0 && line_rsp_valid[k] === 1'b1) wake_fill[k] = cycle;
        if (wake_request[k] == 0 && line_req_valid[k] === 1'b1) wake_request[k] = cycle;
      end
      if (wake_sample_request != 0 && wake_sample_response == 0 && mem_s_rsp_valid === 1'b1) wake_sample_response = cycle;
      if (wake_sample_request == 0 && mem_s_req_valid === 1'b1) wake_sample_request = cycle;
    end
    if (active) last_active_cycle = cycle;
  end

  // MBIST results: the first March C- element writes every word before any read, so no fail can
  // show in the first 64 cycles after a release, and with mbist_en low neither result is set
  localparam int MBIST_QUIET_CYCLES = 64;
  localparam int MBIST_SETTLE = 16;
  longint unsigned mbist_low_since = '0;
  bit mbist_was_high = '0;

  always @(posedge core_clk) begin
    if (mbist_en) mbist_was_high <= 1'b1;
    else if (mbist_was_high) begin
      mbist_was_high <= 1'b0;
      mbist_low_since <= cycle;
    end
    if (core_known && core_rst_n && cycle < core_release_cycle + MBIST_QUIET_CYCLES && mbist_fail === 1'b1)
      fail($sformatf("mbist_fail high %0d cycles after the core reset release", cycle - core_release_cycle));
    if (core_known && !mbist_en && !mbist_was_high && cycle > mbist_low_since + MBIST_SETTLE
        && (mbist_done === 1'b1 || mbist_fail === 1'b1))
      fail($sformatf("mbist_done %0d, mbist_fail %0d with mbist_en low", mbist_done, mbist_fail));
  end

  // watchdog and early stop
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (failures > 40) finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", failures, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------- time and resets

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint unsigned target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    assert_core_reset_now();
  endtask

  // asserted at once, at any time in the cycle, as the reset pin allows
  task automatic assert_core_reset_now();
    core_rst_n = 1'b0;
    line_rst_n = '0;
    sample_rst_n = 1'b0;
    source_rst_n = 1'b0;
    sink_rst_n = 1'b0;
    core_assert_cycle = cycle;
    clear_expected();
    u_source.clear();
    u_line0.core_reset_begin();
    u_line1.core_reset_begin();
    u_line2.core_reset_begin();
    u_line3.core_reset_begin();
    u_sample.core_reset_begin();
    u_sink.core_reset_begin();
  endtask

  // the engine leaves reset in slot 8, each partner in slot 8 plus its offset; with stale_spacing
  // set, old responses restart stale_delay cycles after the release, where a delay of 0 puts the
  // first one in the engine's first cycle out of reset
  int stale_spacing = '0;
  int stale_delay = '0;

  // Expected epoch from the reset pins. A core reset release toggles it if ring_rst_n stayed high
  // for the whole core reset, and clears it if ring_rst_n was low at any time in it. The core's
  // copy of the ring reset lags the pin by the ring's synchronizer and one on core_clk, so the
  // order is open when a core reset begins within RING_COPY_CYCLES ring cycles after a ring
  // release, or a ring reset begins within CORE_COPY_CYCLES core cycles of a core release. The
  // runs keep out of both windows, and the bench fails rather than guess if one is entered.
  localparam int RING_COPY_CYCLES = 8;
  localparam int CORE_COPY_CYCLES = 8;
  realtime ring_assert_ns = 0.0;
  realtime ring_release_ns = 0.0;
  realtime core_release_ns = 0.0;

  // both pins start low, as at power-up
  bit ring_in_core_reset = 1'b1;
  realtime ring_in_core_reset_ns = 0.0;

  always @(negedge core_rst_n) begin
    ring_in_core_reset = (ring_rst_n !== 1'b1);
    ring_in_core_reset_ns = ring_assert_ns;
    if (!ring_in_core_reset && $realtime - ring_release_ns < RING_COPY_CYCLES * ring_period_ns)
      fail($sformatf("core reset begins %0.1f ns after the ring reset release, the epoch cannot be predicted",
                     $realtime - ring_release_ns));
  end

  always @(negedge ring_rst_n) begin
    ring_assert_ns = $realtime;
    if (core_rst_n !== 1'b1 && !ring_in_core_reset) begin
      ring_in_core_reset = 1'b1;
      ring_in_core_reset_ns = $realtime;
    end
    if (core_rst_n === 1'b1 && $realtime - core_release_ns < CORE_COPY_CYCLES * core_period_ns)
      fail($sformatf("ring reset begins %0.1f ns after the core reset release, the epoch cannot be predicted",
                     $realtime - core_release_ns));
  end

  always @(posedge ring_rst_n) ring_release_ns = $realtime;

  always @(posedge core_rst_n) begin
    core_release_ns = $realtime;
    if (ring_in_core_reset && $realtime - ring_in_core_reset_ns < CORE_COPY_CYCLES * core_period_ns)
      fail($sformatf("ring reset begins %0.1f ns before the core reset release, the epoch cannot be predicted",
                     $realtime - ring_in_core_reset_ns));
    if (ring_in_core_reset) expected_epoch = 1'b0;
    else expected_epoch = !expected_epoch;
  end

  task automatic release_core_reset();
    for (int slot = 0; slot <= 16; slot++) begin
      @(negedge core_clk);
      if (slot == 0 && stale_spacing > 0) begin
        line_retime_stale(cycle + 7 + stale_delay, stale_spacing, cycle + 7 + stale_delay + 900);
        u_sample.retime_stale(cycle + 8 + stale_delay, stale_spacing, cycle + 7 + stale_delay + 900);
        stale_spacing = 0;
        stale_delay = 0;
      end
      if (slot == 8) begin
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        quiet_until = cycle + QUIET_CYCLES;
      end
      for (int k = 0; k < 4; k++) if (slot == 8 + partner_offset[k]) line_rst_n[k] = 1'b1;
      if (slot == 8 + partner_offset[4]) sample_rst_n = 1'b1;
      if (slot == 8 + partner_offset[5]) source_rst_n = 1'b1;
      if (slot == 8 + partner_offset[6]) sink_rst_n = 1'b1;
    end
  endtask

  task automatic core_reset_alone(int hold_cycles);
    assert_core_reset();
    wait_cycles(hold_cycles);
    release_core_reset();
  endtask

  task automatic power_up(bit with_mbist);
    mbist_en = with_mbist;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    assert_core_reset();
    wait_cycles(48);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(4);
    release_core_reset();
  endtask

  // power-up with the ring out of reset ring_lead ring cycles before the core
  task automatic power_up_ring_first(int ring_lead);
    mbist_en = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    assert_core_reset();
    wait_cycles(48);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (ring_lead) @(negedge ring_clk);
    release_core_reset();
    note($sformatf("ring reset released %0.1f ns before the core reset, bench epoch %0d", core_release_ns - ring_release_ns,
                   expected_epoch));
  endtask

  // ---------------------------------------------------------------- ring access

  function automatic logic [47:0] frame(logic [1:0] opcode, int node, int address, logic [31:0] data);
    return {opcode, 2'b00, 1'b0, 3'(node), 8'(address), data};
  endfunction

  // the ring model exchanges a burst and checks every frame that comes back
  task automatic ring_exchange(int count);
    u_ring.request_count = count;
    u_ring.busy = 1'b1;
    wait (!u_ring.busy);
  endtask

  // reads of several registers in one burst; results in the same arrays
  int burst_node [64] = '{default: '0};
  int burst_address [64] = '{default: '0};
  logic [31:0] burst_data [64] = '{default: '0};
  bit burst_flag [64] = '{default: '0};

  task automatic ring_read_burst(int count);
    for (int i = 0; i < count; i++) u_ring.frame_in[i] = frame(OP_READ, burst_node[i], burst_address[i], 32'h0);
    ring_exchange(count);
    for (int i = 0; i < count; i++) begin
      burst_data[i] = u_ring.frame_out[i][31:0];
      burst_flag[i] = u_ring.frame_out[i][43];
    end
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] data, output bit flag);
    burst_node[0] = node;
    burst_address[0] = address;
    ring_read_burst(1);
    data = burst_data[0];
    flag = burst_flag[0];
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    u_ring.frame_in[0] = frame(OP_WRITE, node, address, data);
    ring_exchange(1);
  endtask

  task automatic ring_broadcast(int address, logic [31:0] data);
    u_ring.frame_in[0] = frame(OP_BROADCAST, 0, address, data);
    ring_exchange(1);
  endtask

  // one frame and its reply: opcode, node, address, flag and the data bits in mask
  task automatic check_reply(logic [47:0] sent, logic [31:0] data, logic [31:0] mask, bit flag);
    logic [47:0] want;
    logic [47:0] back;
    u_ring.frame_in[0] = sent;
    ring_exchange(1);
    back = u_ring.frame_out[0];
    want = {OP_REPLY, 2'b00, flag, 3'd0, sent[39:32], data};
    if (((back ^ want) & {16'hffff, mask}) !== 48'h0)
      fail($sformatf("frame 0x%h came back as 0x%h, expected 0x%h with data mask 0x%h", sent, back, want, mask));
  endtask

  // configuration of one case, written as one burst
  task automatic configure(int c);
    logic [32:0] base;
    base = sample_base_setting(c);
    region_valid[c] = 1'b1;
    region_case[c] = c;
    region_line_base[c] = case_line_base[c];
    region_sample_base[c] = case_sample_base[c];
    region_rank_offset[c] = case_rank_offset[c];
    u_ring.frame_in[0] = frame(OP_BROADCAST, 0, 8'h08, 32'(case_line_base[c]));
    u_ring.frame_in[1] = frame(OP_BROADCAST, 0, 8'h09, dollar_row[c][31:0]);
    u_ring.frame_in[2] = frame(OP_BROADCAST, 0, 8'h0a, 32'(dollar_row[c][34:32]));
    u_ring.frame_in[3] = frame(OP_WRITE, 0, 8'h02, text_length[c][31:0]);
    u_ring.frame_in[4] = frame(OP_WRITE, 0, 8'h03, 32'(text_length[c][34:32]));
    u_ring.frame_in[5] = frame(OP_WRITE, 0, 8'h04, base[31:0]);
    u_ring.frame_in[6] = frame(OP_WRITE, 0, 8'h05, 32'(base[32]));
    ring_exchange(7);
  endtask

  task automatic set_enable(bit on);
    ring_write(0, 8'h00, 32'(on));
  endtask

  task automatic read_status(int node, output logic [31:0] status);
    bit flag;
    ring_read(node, 8'h01, status, flag);
  endtask

  // waits until the top reports neither running nor draining
  task automatic wait_engine_off(int timeout_cycles);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    do begin
      read_status(0, status);
    end while ((status[1] || status[2]) && cycle < start + timeout_cycles);
    if (status[1] || status[2]) fail($sformatf("engine not off %0d cycles after the enable fell", timeout_cycles));
  endtask

  // snapshot of every node, then all counters in one burst
  bit read_request = '0;
  bit check_request = '0;

  task automatic read_counters();
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic check_counters();
    check_request = 1'b1;
    wait (!check_request);
  endtask

  always begin : counter_reader
    int tries;
    bit ready;
    wait (read_request);
    ring_broadcast(8'h0f, 32'h1);
    tries = 0;
    do begin
      for (int n = 0; n < 5; n++) begin
        burst_node[n] = n;
        burst_address[n] = 8'h01;
      end
      ring_read_burst(5);
      ready = 1'b1;
      for (int n = 0; n < 5; n++) ready &= burst_data[n][5];
      tries++;
    end while (!ready && tries < 40);
    if (!ready) fail("snapshot never became ready on every node");
    for (int i = 0; i < 5; i++) begin
      burst_node[i] = 0;
      burst_address[i] = 8'h10 + i;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 9; i++) begin
        burst_node[5 + 9*k + i] = k + 1;
        burst_address[5 + 9*k + i] = 8'h10 + i;
      end
    end
    ring_read_burst(41);
    for (int i = 0; i < 5; i++) top_counter[i] = burst_data[i];
    for (int k = 0; k < 4; k++) for (int i = 0; i < 9; i++) walker_counter[k][i] = burst_data[5 + 9*k + i];
    for (int i = 0; i < 41; i++) if (burst_flag[i]) fail($sformatf("counter read %0d carries the reset flag", i));
    read_request = 1'b0;
  end

  // snapshot of the walkers alone, with their first five counters only, to keep it short
  task automatic read_walker_counters();
    int tries;
    bit ready;
    ring_broadcast(8'h0f, 32'h1);
    tries = 0;
    do begin
      for (int n = 0; n < 4; n++) begin
        burst_node[n] = n + 1;
        burst_address[n] = 8'h01;
      end
      ring_read_burst(4);
      ready = 1'b1;
      for (int n = 0; n < 4; n++) ready &= burst_data[n][5];
      tries++;
    end while (!ready && tries < 40);
    if (!ready) fail("snapshot never became ready on every walker");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++) begin
        burst_node[5*k + i] = k + 1;
        burst_address[5*k + i] = 8'h10 + i;
      end
    end
    ring_read_burst(20);
    for (int k = 0; k < 4; k++) for (int i = 0; i < 5; i++) walker_counter[k][i] = burst_data[5*k + i];
  endtask

  // without a SNAPSHOT write every node keeps its ready bit and returns the last snapshot's values
  task automatic check_snapshot_held();
    for (int n = 0; n < 5; n++) begin
      burst_node[n] = n;
      burst_address[n] = 8'h01;
    end
    ring_read_burst(5);
    for (int n = 0; n < 5; n++)
      if (burst_data[n][5] !== 1'b1) fail($sformatf("node %0d status 0x%h, snapshot no longer ready", n, burst_data[n]));
    for (int i = 0; i < 5; i++) begin
      burst_node[i] = 0;
      burst_address[i] = 8'h10 + i;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 9; i++) begin
        burst_node[5 + 9*k + i] = k + 1;
        burst_address[5 + 9*k + i] = 8'h10 + i;
      end
    end
    ring_read_burst(41);
    for (int i = 0; i < 5; i++)
      if (burst_data[i] !== top_counter[i])
        fail($sformatf("top counter 0x%0h moved from %0d to %0d without a snapshot", 8'h10 + i, top_counter[i], burst_data[i]));
    for (int k = 0; k < 4; k++) for (int i = 0; i < 9; i++)
      if (burst_data[5 + 9*k + i] !== walker_counter[k][i])
        fail($sformatf("walker %0d counter 0x%0h moved from %0d to %0d without a snapshot", k, 8'h10 + i,
                       walker_counter[k][i], burst_data[5 + 9*k + i]));
  endtask

  function automatic longint unsigned delta(logic [31:0] later, logic [31:0] earlier);
    logic [31:0] d;
    d = later - earlier;
    return longint'(d);
  endfunction

  // ---------------------------------------------------------------- model access

  function automatic longint unsigned line_stat(int k, int which);
    longint unsigned v[6];
    case (k)
      0: v = '{u_line0.requests, u_line0.fresh_delivered, u_line0.stale_delivered, u_line0.grace_delivered, u_line0.bogus_delivered, u_line0.requests_total};
      1: v = '{u_line1.requests, u_line1.fresh_delivered, u_line1.stale_delivered, u_line1.grace_delivered, u_line1.bogus_delivered, u_line1.requests_total};
      2: v = '{u_line2.requests, u_line2.fresh_delivered, u_line2.stale_delivered, u_line2.grace_delivered, u_line2.bogus_delivered, u_line2.requests_total};
      default: v = '{u_line3.requests, u_line3.fresh_delivered, u_line3.stale_delivered, u_line3.grace_delivered, u_line3.bogus_delivered, u_line3.requests_total};
    endcase
    return v[which];
  endfunction

  localparam int STAT_REQUESTS = 0;
  localparam int STAT_FRESH = 1;
  localparam int STAT_STALE = 2;
  localparam int STAT_GRACE = 3;
  localparam int STAT_BOGUS = 4;
  localparam int STAT_TOTAL = 5;

  function automatic int line_pending(int k);
    case (k)
      0: return u_line0.pending_count();
      1: return u_line1.pending_count();
      2: return u_line2.pending_count();
      default: return u_line3.pending_count();
    endcase
  endfunction

  function automatic int line_fresh(int k);
    case (k)
      0: return u_line0.fresh_outstanding();
      1: return u_line1.fresh_outstanding();
      2: return u_line2.fresh_outstanding();
      default: return u_line3.fresh_outstanding();
    endcase
  endfunction

  function automatic void line_latency(int low, int high, int burst);
    u_line0.latency_min = low; u_line0.latency_max = high; u_line0.burst_period = burst;
    u_line1.latency_min = low; u_line1.latency_max = high; u_line1.burst_period = burst;
    u_line2.latency_min = low; u_line2.latency_max = high; u_line2.burst_period = burst;
    u_line3.latency_min = low; u_line3.latency_max = high; u_line3.burst_period = burst;
  endfunction

  function automatic void line_credit_delay(int low, int high);
    u_line0.credit_delay_min = low; u_line0.credit_delay_max = high;
    u_line1.credit_delay_min = low; u_line1.credit_delay_max = high;
    u_line2.credit_delay_min = low; u_line2.credit_delay_max = high;
    u_line3.credit_delay_min = low; u_line3.credit_delay_max = high;
  endfunction

  // every n-th fresh response is sent twice in consecutive cycles (0: never)
  function automatic void line_duplicate(int n);
    u_line0.duplicate_period = n;
    u_line1.duplicate_period = n;
    u_line2.duplicate_period = n;
    u_line3.duplicate_period = n;
  endfunction

  function automatic void line_hold(bit on);
    u_line0.hold = on;
    u_line1.hold = on;
    u_line2.hold = on;
    u_line3.hold = on;
  endfunction

  function automatic void line_release(longint unsigned at);
    u_line0.release_held(at);
    u_line1.release_held(at);
    u_line2.release_held(at);
    u_line3.release_held(at);
  endfunction

  function automatic void line_credit_hold(bit on);
    if (on) begin
      u_line0.credit_hold = 1'b1;
      u_line1.credit_hold = 1'b1;
      u_line2.credit_hold = 1'b1;
      u_line3.credit_hold = 1'b1;
    end else begin
      u_line0.release_credits();
      u_line1.release_credits();
      u_line2.release_credits();
      u_line3.release_credits();
    end
  endfunction

  function automatic void line_retime_stale(longint unsigned first, int spacing, longint unsigned latest);
    u_line0.retime_stale(first, spacing, latest);
    u_line1.retime_stale(first, spacing, latest);
    u_line2.retime_stale(first, spacing, latest);
    u_line3.retime_stale(first, spacing, latest);
  endfunction

  function automatic int line_stale_count();
    return u_line0.stale_count() + u_line1.stale_count() + u_line2.stale_count() + u_line3.stale_count();
  endfunction

  function automatic void line_inject(int k, logic [5:0] tag, logic [511:0] data, longint unsigned at);
    case (k)
      0: u_line0.inject(tag, data, at);
      1: u_line1.inject(tag, data, at);
      2: u_line2.inject(tag, data, at);
      default: u_line3.inject(tag, data, at);
    endcase
  endfunction

  function automatic void allow_regions(bit [CASES-1:0] mask);
    for (int i = 0; i < CASES; i++) begin
      u_line0.allowed_region[i] = mask[i];
      u_line1.allowed_region[i] = mask[i];
      u_line2.allowed_region[i] = mask[i];
      u_line3.allowed_region[i] = mask[i];
      u_sample.allowed_region[i] = mask[i];
    end
  endfunction

  // ---------------------------------------------------------------- traffic

  function automatic void queue_case(int c, longint unsigned not_before);
    for (int i = 0; i < interval_count[c]; i++) u_source.push(c, interval_mem[c][i], not_before);
  endfunction

  function automatic void queue_rows(int c, logic [34:0] row, int count, logic [15:0] qtag, longint unsigned not_before);
    u_source.push(c, interval_word(row, 12'(count), qtag), not_before);
  endfunction

  // the link's credits after reset and a RUN entry: exactly the queue's 64
  task automatic check_interval_credits();
    longint unsigned start;
    start = cycle;
    while (u_source.credits_since_release < IVL_CREDITS && cycle < start + 4000) wait_cycles(8);
    wait_cycles(100);
    if (u_source.credits_since_release != IVL_CREDITS || u_source.credits != IVL_CREDITS)
      fail($sformatf("engine returned %0d interval credits after reset, expected %0d", u_source.credits_since_release,
                     IVL_CREDITS));
  endtask

  // every queued interval sent and every expected position out
  task automatic wait_drained(int timeout_cycles);
    longint unsigned start;
    start = cycle;
    while ((u_source.queue_data.size() != 0 || expected_position.size() != 0) && cycle < start + timeout_cycles)
      wait_cycles(16);
    if (u_source.queue_data.size() != 0 || expected_position.size() != 0) begin
      fail($sformatf("%0d positions and %0d intervals still missing after %0d cycles", expected_position.size(),
                     u_source.queue_data.size(), timeout_cycles));
      if (expected_position.size() != 0)
        note($sformatf("next expected: %s row 0x%0h, position 0x%h; %0d positions out since reset", case_name[expected_case[0]],
                       expected_row[0], expected_position[0], u_sink.received));
      note($sformatf("outstanding at the fabric: lines %0d %0d %0d %0d, samples %0d; request credits held by the engine %0d %0d %0d %0d",
                     line_pending(0), line_pending(1), line_pending(2), line_pending(3), u_sample.pending_count(),
                     u_line0.granted, u_line1.granted, u_line2.granted, u_line3.granted));
      note($sformatf("sample credits held by the engine %0d, position credits %0d, interval credits at the source %0d",
                     u_sample.granted, u_sink.granted, u_source.credits));
      finish_run();
    end
    wait_cycles(40);
  endtask

  // counters against the bench's own counts, with the engine idle
  always begin : counter_checker
    longint unsigned walks;
    longint unsigned finished;
    longint unsigned steps;
    longint unsigned errors;
    wait (check_request);
    wait_cycles(200);
    read_counters();
    if (top_counter[0] !== 32'(sent_intervals))
      fail($sformatf("intervals accepted %0d, bench sent %0d", top_counter[0], sent_intervals));
    if (top_counter[1] !== 32'(sent_rows)) fail($sformatf("rows dispatched %0d, bench expects %0d", top_counter[1], sent_rows));
    if (top_counter[2] !== 32'(u_sink.received))
      fail($sformatf("positions out %0d, bench received %0d", top_counter[2], u_sink.received));
    if (top_counter[3] !== 32'(u_sink.received_errors))
      fail($sformatf("error positions %0d, bench received %0d", top_counter[3], u_sink.received_errors));
    if (top_counter[4] < 32'(u_sample.stale_delivered + u_sample.bogus_delivered)
        || top_counter[4] > 32'(u_sample.stale_delivered + u_sample.bogus_delivered + u_sample.grace_delivered))
      fail($sformatf("sample responses dropped %0d, bench delivered %0d stale, %0d with an old epoch and %0d at the reset edge",
                     top_counter[4], u_sample.stale_delivered, u_sample.bogus_delivered, u_sample.grace_delivered));
    walks = 0;
    finished = 0;
    steps = 0;
    errors = 0;
    for (int k = 0; k < 4; k++) begin
      walks += walker_counter[k][0];
      steps += walker_counter[k][1];
      errors += walker_counter[k][7];
      finished += walker_counter[k][8];
      // a finishing walk may pass the cache again while it waits for a sample credit
      if (longint'(walker_counter[k][2]) < longint'(walker_counter[k][1]) + longint'(walker_counter[k][8]))
        fail($sformatf("walker %0d: %0d hits, fewer than %0d LF steps and %0d walks finished", k, walker_counter[k][2],
                       walker_counter[k][1], walker_counter[k][8]));
      if (longint'(walker_counter[k][3]) < line_stat(k, STAT_REQUESTS) + walker_counter[k][4])
        fail($sformatf("walker %0d: %0d misses, fewer than %0d requests and %0d merges", k, walker_counter[k][3],
                       line_stat(k, STAT_REQUESTS), walker_counter[k][4]));
      if (walker_counter[k][5] !== 32'(line_stat(k, STAT_FRESH)))
        fail($sformatf("walker %0d: %0d fills, bench delivered %0d responses", k, walker_counter[k][5],
                       line_stat(k, STAT_FRESH)));
      if (walker_counter[k][6] < 32'(line_stat(k, STAT_STALE) + line_stat(k, STAT_BOGUS))
          || walker_counter[k][6] > 32'(line_stat(k, STAT_STALE) + line_stat(k, STAT_BOGUS) + line_stat(k, STAT_GRACE)))
        fail($sformatf("walker %0d: %0d responses dropped, bench delivered %0d stale, %0d for dead entries, %0d at the reset edge",
                       k, walker_counter[k][6], line_stat(k, STAT_STALE), line_stat(k, STAT_BOGUS),
                       line_stat(k, STAT_GRACE)));
    end
    if (walks != sent_rows) fail($sformatf("walkers started %0d walks for %0d rows", walks, sent_rows));
    if (finished != sent_rows) fail($sformatf("walkers finished %0d walks for %0d rows", finished, sent_rows));
    if (steps != sent_steps) fail($sformatf("walkers counted %0d LF steps, the rows take %0d", steps, sent_steps));
    if (errors != sent_errors) fail($sformatf("walkers counted %0d error walks, the rows give %0d", errors, sent_errors));
    note($sformatf("counters: %0d intervals, %0d rows, %0d LF steps, %0d errors, %0d sample responses dropped",
                   top_counter[0], top_counter[1], steps, errors, top_counter[4]));
    check_request = 1'b0;
  end

  // credits held by the partners are all back once the engine is idle
  task automatic check_link_credits();
    int held [4];
    held = '{u_line0.granted + u_line0.credit_due.size(), u_line1.granted + u_line1.credit_due.size(),
             u_line2.granted + u_line2.credit_due.size(), u_line3.granted + u_line3.credit_due.size()};
    if (u_source.credits != IVL_CREDITS) fail($sformatf("source holds %0d interval credits when idle", u_source.credits));
    if (u_sink.granted + u_sink.credit_due.size() != POS_CREDITS)
      fail($sformatf("engine holds %0d position credits when idle", u_sink.granted));
    if (u_sample.granted + u_sample.credit_due.size() != SAMPLE_REQ_CREDITS)
      fail($sformatf("engine holds %0d sample credits when idle", u_sample.granted));
    for (int k = 0; k < 4; k++)
      if (held[k] != WALK_REQ_CREDITS) fail($sformatf("walker %0d holds %0d request credits when idle", k, held[k]));
  endtask

  // with the partners' returns held, the engine must spend every credit it was given:
  // a credit lost at reset would stay with the partner
  task automatic check_credit_use();
    phase = "request credits";
    line_credit_hold(1'b1);
    queue_case(CASE_MAIN, 0);
    wait_cycles(3000);
    for (int k = 0; k < 4; k++)
      if (line_stat(k, STAT_REQUESTS) < WALK_REQ_CREDITS)
        fail($sformatf("walker %0d sent only %0d requests with returns held", k, line_stat(k, STAT_REQUESTS)));
    if (u_line0.granted != 0 || u_line1.granted != 0 || u_line2.granted != 0 || u_line3.granted != 0)
      fail($sformatf("walkers left %0d, %0d, %0d, %0d request credits unused", u_line0.granted, u_line1.granted,
                     u_line2.granted, u_line3.granted));
    line_credit_hold(1'b0);
    wait_cycles(1000);
    phase = "sample credits";
    u_sample.credit_hold = 1'b1;
    wait_cycles(2500);
    if (u_sample.granted != 0 || u_sample.credit_due.size() != 0)
      fail($sformatf("sample unit left %0d credits unused", u_sample.granted + u_sample.credit_due.size()));
    u_sample.release_credits();
    wait_cycles(1000);
    phase = "position credits";
    u_sink.credit_hold = 1'b1;
    wait_cycles(2500);
    if (u_sink.granted != 0 || u_sink.credit_due.size() != 0)
      fail($sformatf("position link left %0d credits unused", u_sink.granted + u_sink.credit_due.size()));
    u_sink.release_credits();
    wait_drained(120000);
  endtask

  // ---------------------------------------------------------------- runs

  // full load on the texts of tests/load, each in turn in a case slot that run workload leaves free
  localparam int LOAD_TEXTS = 6;
  localparam int LOAD_SLOT = CASE_DR1;
  localparam int LOAD_LEAD_CYCLES = 2000;
  localparam int LOAD_WINDOW_CYCLES = 12000;

  // sign-off goal in steps per 1,000 cycles, which every full-load window must meet
  localparam int FULL_LOAD_STEPS = 3800;

  function automatic void load_text(int c, string name);
    string folder;
    logic [63:0] params [6];
    logic [511:0] index_file [MAX_BUCKETS];
    logic [63:0] sample_file [MAX_SAMPLES];
    logic [63:0] interval_file [MAX_INTERVALS];
    logic [63:0] expect_file [MAX_POSITIONS];
    int position;
    int mismatches;
    case_loaded[c] = 1'b0;
    case_name[c] = name;
    folder = {"tests/load/", name, "/"};
    for (int i = 0; i < 6; i++) params[i] = 'x;
    $readmemh({folder, "params.hex"}, params);
    if ($isunknown(params[5])) begin
      fail({"cannot read ", folder, "params.hex"});
      return;
    end
    text_length[c] = params[0][34:0];
    dollar_row[c] = params[1][34:0];
    bucket_count[c] = int'(params[2]);
    sample_count[c] = int'(params[3]);
    interval_count[c] = int'(params[4]);
    position_count[c] = int'(params[5]);
    if (bucket_count[c] > MAX_BUCKETS || sample_count[c] > MAX_SAMPLES || interval_count[c] > MAX_INTERVALS
        || position_count[c] > MAX_POSITIONS || bucket_count[c] < 1 || interval_count[c] < 1) begin
      fail($sformatf("text %s does not fit the bench", name));
      return;
    end
    for (int i = 0; i < MAX_BUCKETS; i++) index_file[i] = 'x;
    for (int i = 0; i < MAX_SAMPLES; i++) sample_file[i] = 'x;
    for (int i = 0; i < MAX_INTERVALS; i++) interval_file[i] = 'x;
    for (int i = 0; i < MAX_POSITIONS; i++) expect_file[i] = 'x;
    $readmemh({folder, "index.hex"}, index_file);
    $readmemh({folder, "samples.hex"}, sample_file);
    $readmemh({folder, "intervals.hex"}, interval_file);
    $readmemh({folder, "expect.hex"}, expect_file);
    if ($isunknown(index_file[bucket_count[c] - 1]) || $isunknown(sample_file[sample_count[c] - 1])
        || $isunknown(interval_file[interval_count[c] - 1]) || $isunknown(expect_file[position_count[c] - 1])) begin
      fail({"text files in ", folder, " are shorter than params.hex says"});
      return;
    end
    for (int i = 0; i < MAX_BUCKETS; i++) index_mem[c][i] = index_file[i];
    for (int i = 0; i < MAX_SAMPLES; i++) sample_mem[c][i] = sample_file[i];
    for (int i = 0; i < MAX_INTERVALS; i++) interval_mem[c][i] = interval_file[i];
    for (int i = 0; i < MAX_POSITIONS; i++) expect_mem[c][i] = expect_file[i];
    case_loaded[c] = 1'b1;

    // the bench walk must give the generated positions
    position = 0;
    mismatches = 0;
    for (int i = 0; i < interval_count[c]; i++) begin
      logic [63:0] ivl;
      ivl = interval_mem[c][i];
      for (int r = 0; r < ivl[46:35]; r++) begin
        logic [63:0] word;
        word = result_word(walk(c, ivl[34:0] + 35'(r)), ivl[62:47]);
        if (position >= position_count[c] || word !== expect_mem[c][position]) mismatches++;
        position++;
      end
    end
    if (position != position_count[c] || mismatches != 0)
      fail($sformatf("text %s: bench walk disagrees with expect.hex (%0d rows, %0d mismatches)", name, position, mismatches));
    note($sformatf("text %s loaded: %0d rows, %0d buckets, %0d intervals, %0d positions", name, text_length[c] + 1,
                   bucket_count[c], interval_count[c], position_count[c]));
  endfunction

  // Steps per 1,000 cycles on one text: every bucket into every walker's cache, then the text's
  // intervals back to back, with the window from 2,000 cycles in
  task automatic load_window(string name, output longint unsigned rate);
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    longint unsigned steps;
    longint unsigned misses;
    int c;
    c = LOAD_SLOT;
    phase = {"load ", name};
    set_enable(1'b0);
    wait_engine_off(4000);
    load_text(c, name);
    rate = 0;
    if (!case_loaded[c]) return;
    allow_regions(5'(1 << c));
    configure(c);
    set_enable(1'b1);

    // fills come fast while the caches warm, since a warm-up walk may miss on many buckets in turn
    line_latency(20, 20, 0);
    for (int b = 0; b < bucket_count[c]; b++) begin
      if (35'(b * 64 + 11) > text_length[c]) fail($sformatf("text %s: bucket %0d has no rows 8 to 11", name, b));
      queue_rows(c, 35'(b * 64 + 8), 4, 16'(b), cycle + 12 * b);
    end
    wait_drained(20000);
    line_latency(200, 200, 0);
    queue_case(c, 0);
    wait_cycles(LOAD_LEAD_CYCLES);
    start_cycle = cycle;
    read_counters();
    window_walker = walker_counter;
    wait_until_cycle(start_cycle + LOAD_WINDOW_CYCLES);
    end_cycle = cycle;
    read_counters();
    steps = 0;
    misses = 0;
    for (int k = 0; k < 4; k++) begin
      steps += delta(walker_counter[k][1], window_walker[k][1]) + delta(walker_counter[k][8], window_walker[k][8]);
      misses += delta(walker_counter[k][3], window_walker[k][3]);
    end
    rate = steps * 1000 / (end_cycle - start_cycle);
    if (misses != 0) fail($sformatf("%0d cache misses inside the full-load window of text %s", misses, name));
    if (rate < FULL_LOAD_STEPS)
      fail($sformatf("text %s gives %0d steps per 1,000 cycles at full load, below %0d", name, rate, FULL_LOAD_STEPS));
    // with more rows left than the reorder buffer holds, the dispatcher was still busy
    if (expected_position.size() <= 256) fail($sformatf("text %s ran out of rows inside its window", name));
    $display("FIGURE %s_steps_per_kcycle %0d", name, rate);
    wait_drained(60000);
  endtask

  // Full load on a warm cache, with the stepping rate over a window in the middle, then on
  // generated texts; the full-load figure is the lowest of all windows
  task automatic run_workload();
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    real start_ns;
    real end_ns;
    longint unsigned steps;
    longint unsigned lf_steps;
    longint unsigned positions;
    longint unsigned misses;
    longint unsigned rate;
    longint unsigned lowest;
    string lowest_name;
    watchdog_cycles = 320000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    line_latency(200, 200, 0);
    u_sample.latency_min = 80;
    u_sample.latency_max = 80;

    // every bucket into every walker's cache, then the case itself
    phase = "warm";
    for (int b = 0; b < bucket_count[CASE_MAIN]; b++) queue_rows(CASE_MAIN, 35'(b * 64 + 8), 4, 16'(b), cycle + 12 * b);
    wait_drained(20000);
    phase = "pass";
    queue_case(CASE_MAIN, 0);
    wait_drained(120000);

    // the case again, measured inside
    phase = "measure";
    queue_case(CASE_MAIN, 0);
    wait_cycles(4000);
    start_cycle = cycle;
    start_ns = $realtime;
    read_counters();
    window_top = top_counter;
    window_walker = walker_counter;
    wait_until_cycle(start_cycle + 6000);
    check_snapshot_held();
    wait_until_cycle(start_cycle + 12000);
    end_cycle = cycle;
    end_ns = $realtime;
    read_counters();
    steps = 0;
    lf_steps = 0;
    misses = 0;
    for (int k = 0; k < 4; k++) begin
      longint unsigned walker_steps;
      walker_steps = delta(walker_counter[k][1], window_walker[k][1]) + delta(walker_counter[k][8], window_walker[k][8]);
      lf_steps += delta(walker_counter[k][1], window_walker[k][1]);
      steps += walker_steps;
      misses += delta(walker_counter[k][3], window_walker[k][3]);
      $display("FIGURE walker%0d_steps_per_kcycle %0d", k, walker_steps * 1000 / (end_cycle - start_cycle));
    end
    positions = delta(top_counter[2], window_top[2]);
    if (misses != 0) fail($sformatf("%0d cache misses inside the full-load window", misses));
    if (expected_position.size() == 0) fail("the measured pass ended inside the window");
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    $display("FIGURE window_cycles %0d", end_cycle - start_cycle);
    $display("FIGURE main_steps_per_kcycle %0d", steps * 1000 / (end_cycle - start_cycle));
    $display("FIGURE lf_only_steps_per_kcycle %0d", lf_steps * 1000 / (end_cycle - start_cycle));
    $display("FIGURE positions_per_kcycle %0d", positions * 1000 / (end_cycle - start_cycle));
    lowest = steps * 1000 / (end_cycle - start_cycle);
    lowest_name = "main";
    if (lowest < FULL_LOAD_STEPS)
      fail($sformatf("case main gives %0d steps per 1,000 cycles at full load, below %0d", lowest, FULL_LOAD_STEPS));
    wait_drained(120000);
    phase = "main end";
    check_counters();
    check_link_credits();

    for (int t = 1; t <= LOAD_TEXTS; t++) begin
      string name;
      name = $sformatf("text%0d", t);
      load_window(name, rate);
      if (rate < lowest) begin
        lowest = rate;
        lowest_name = name;
      end
    end
    $display("FIGURE lf_steps_per_kcycle %0d", lowest);
    note($sformatf("lowest full-load window: %s", lowest_name));
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // MBIST from reset, register ring, reads during a core reset, idle snapshot, then an idle window
  task automatic run_idle();
    logic [31:0] data;
    logic [31:0] status;
    bit flag;
    longint unsigned start_cycle;
    longint unsigned activity;
    logic [34:0] marked_rows [$];
    logic [511:0] junk;
    longint unsigned wake_cycle;
    watchdog_cycles = 200000;
    power_up(1'b1);

    phase = "mbist";
    start_cycle = cycle;
    while (mbist_done !== 1'b1 && cycle < start_cycle + 60000) wait_cycles(1);
    if (mbist_done !== 1'b1) fail("MBIST never reported done");
    if (mbist_fail !== 1'b0) fail("MBIST failed on fault-free memories");
    note($sformatf("MBIST done %0d cycles after the reset release", cycle - core_release_cycle));
    check_mbist_time(cycle - core_release_cycle);
    // STATUS takes the result through the status register and a two-flop synchronizer
    wait_cycles(48);
    for (int n = 0; n < 5; n++) begin
      read_status(n, status);
      if (status[3] !== 1'b1 || status[4] !== 1'b0) fail($sformatf("node %0d status 0x%h after a passing MBIST", n, status));
    end
    if (engine_activity != 0) fail("link ports of the engine were active during MBIST");
    mbist_en = 1'b0;

    // defaults after the ring reset, and write masks
    phase = "ring registers";
    for (int a = 0; a < 6; a++) begin
      if (a == 1) continue;
      ring_read(0, a, data, flag);
      if (data !== 32'h0) fail($sformatf("top register 0x%0h reads 0x%h after reset", a, data));
    end
    for (int n = 1; n < 5; n++) begin
      for (int a = 8; a < 11; a++) begin
        ring_read(n, a, data, flag);
        if (data !== 32'h0) fail($sformatf("node %0d register 0x%0h reads 0x%h after reset", n, a, data));
      end
    end
    ring_write(0, 8'h02, 32'hffff_ffff);
    ring_write(0, 8'h03, 32'hffff_ffff);
    ring_write(0, 8'h04, 32'ha5a5_5a5a);
    ring_write(0, 8'h05, 32'hffff_ffff);
    ring_write(2, 8'h08, 32'hffff_ffff);
    ring_write(3, 8'h09, 32'h1234_5678);
    ring_write(4, 8'h0a, 32'hffff_fff9);
    ring_read(0, 8'h02, data, flag);
    if (data !== 32'hffff_ffff) fail($sformatf("TEXT_LENGTH_LO reads 0x%h", data));
    ring_read(0, 8'h03, data, flag);
    if (data !== 32'h7) fail($sformatf("TEXT_LENGTH_HI reads 0x%h, only bits 2:0 exist", data));
    ring_read(0, 8'h04, data, flag);
    if (data !== 32'ha5a5_5a5a) fail($sformatf("SAMPLE_BASE_LO reads 0x%h", data));
    ring_read(0, 8'h05, data, flag);
    if (data !== 32'h1) fail($sformatf("SAMPLE_BASE_HI reads 0x%h, only bit 0 exists", data));
    ring_read(2, 8'h08, data, flag);
    if (data !== 32'h3fff_ffff) fail($sformatf("walker 1 INDEX_BASE reads 0x%h, only bits 29:0 exist", data));
    ring_read(1, 8'h08, data, flag);
    if (data !== 32'h0) fail($sformatf("walker 0 INDEX_BASE reads 0x%h after a write to walker 1", data));
    ring_read(3, 8'h09, data, flag);
    if (data !== 32'h1234_5678) fail($sformatf("walker 2 DOLLAR_ROW_LO reads 0x%h", data));
    ring_read(4, 8'h0a, data, flag);
    if (data !== 32'h1) fail($sformatf("walker 3 DOLLAR_ROW_HI reads 0x%h, only bits 2:0 exist", data));
    ring_broadcast(8'h08, 32'h0000_0abc);
    for (int n = 1; n < 5; n++) begin
      ring_read(n, 8'h08, data, flag);
      if (data !== 32'h0000_0abc) fail($sformatf("node %0d INDEX_BASE reads 0x%h after a broadcast", n, data));
    end

    // unimplemented addresses, frames past the last node, passing replies, a full burst
    phase = "ring protocol";
    foreach (burst_node[i]) begin
      burst_node[i] = 0;
      burst_address[i] = 0;
    end
    burst_node[0] = 0; burst_address[0] = 8'h06;
    burst_node[1] = 0; burst_address[1] = 8'h15;
    burst_node[2] = 0; burst_address[2] = 8'hff;
    burst_node[3] = 1; burst_address[3] = 8'h00;
    burst_node[4] = 2; burst_address[4] = 8'h19;
    burst_node[5] = 4; burst_address[5] = 8'h80;
    ring_read_burst(6);
    for (int i = 0; i < 6; i++) if (burst_data[i] !== 32'h0) fail($sformatf("unimplemented register read %0d gives 0x%h", i, burst_data[i]));
    u_ring.frame_in[0] = frame(OP_READ, 5, 8'h02, 32'h1111_2222);
    u_ring.frame_in[1] = frame(OP_WRITE, 7, 8'h02, 32'h3333_4444);
    u_ring.frame_in[2] = frame(OP_REPLY, 3, 8'h10, 32'h5555_6666);
    u_ring.frame_in[3] = frame(OP_BROADCAST, 6, 8'h77, 32'h7777_8888);
    ring_exchange(4);
    if (u_ring.frame_out[0] !== frame(OP_READ, 0, 8'h02, 32'h1111_2222)) fail($sformatf("read to node 5 came back as 0x%h", u_ring.frame_out[0]));
    if (u_ring.frame_out[1] !== frame(OP_WRITE, 2, 8'h02, 32'h3333_4444)) fail($sformatf("write to node 7 came back as 0x%h", u_ring.frame_out[1]));
    ring_read(0, 8'h02, data, flag);
    if (data !== 32'hffff_ffff) fail("a write addressed past the last node changed the top");
    for (int i = 0; i < 40; i++) begin
      burst_node[i] = i % 5;
      burst_address[i] = (i % 5 == 0) ? 8'h04 : 8'h08;
    end
    ring_read_burst(40);
    for (int i = 0; i < 40; i++)
      if (burst_data[i] !== ((i % 5 == 0) ? 32'ha5a5_5a5a : 32'h0000_0abc)) fail($sformatf("burst read %0d gives 0x%h", i, burst_data[i]));

    // a core reset alone: counters read zero with the flag, configuration stays
    phase = "core reset reads";
    configure(CASE_MAIN);
    assert_core_reset();
    wait_cycles(40);
    for (int i = 0; i < 5; i++) begin
      burst_node[i] = 0;
      burst_address[i] = 8'h10 + i;
    end
    for (int i = 0; i < 9; i++) begin
      burst_node[5 + i] = 1 + (i % 4);
      burst_address[5 + i] = 8'h10 + i;
    end
    ring_read_burst(14);
    for (int i = 0; i < 14; i++)
      if (burst_data[i] !== 32'h0 || burst_flag[i] !== 1'b1)
        fail($sformatf("counter 0x%0h of node %0d reads 0x%h, flag %0d, during core reset", burst_address[i], burst_node[i],
                       burst_data[i], burst_flag[i]));
    for (int n = 0; n < 5; n++) begin
      read_status(n, status);
      if (status[0] !== 1'b1) fail($sformatf("node %0d status 0x%h during core reset", n, status));
    end
    ring_read(0, 8'h02, data, flag);
    if (data !== text_length[CASE_MAIN][31:0]) fail($sformatf("TEXT_LENGTH_LO reads 0x%h during core reset", data));
    ring_read(3, 8'h08, data, flag);
    if (data !== 32'(case_line_base[CASE_MAIN])) fail($sformatf("INDEX_BASE reads 0x%h during core reset", data));

    // Only a counter read carries the reset flag. STATUS, configuration registers and
    // unimplemented addresses answer as usual, and a write is acknowledged with its data.
    // STATUS leaves snapshot ready open, and the walker's also its sweeping bit. The limit
    // of 5 is written back to 0 because the run enables the engine later.
    phase = "replies in core reset";
    wait_until_cycle(core_assert_cycle + 200);
    check_reply(frame(OP_READ, 0, 8'h10, 32'h0), 32'h0, '1, 1'b1);
    check_reply(frame(OP_READ, 0, 8'h01, 32'h0), 32'h1, 32'hffff_ffdf, 1'b0);
    check_reply(frame(OP_READ, 0, 8'h02, 32'h0), text_length[CASE_MAIN][31:0], '1, 1'b0);
    check_reply(frame(OP_READ, 0, 8'h30, 32'h0), 32'h0, '1, 1'b0);
    check_reply(frame(OP_READ, 2, 8'h11, 32'h0), 32'h0, '1, 1'b1);
    check_reply(frame(OP_READ, 2, 8'h01, 32'h0), 32'h1, 32'hffff_ffdb, 1'b0);
    check_reply(frame(OP_READ, 2, 8'h08, 32'h0), 32'(case_line_base[CASE_MAIN]), '1, 1'b0);
    check_reply(frame(OP_READ, 2, 8'h3b, 32'h0), 32'h0, '1, 1'b0);
    check_reply(frame(OP_WRITE, 1, 8'h0b, 32'h5), 32'h5, '1, 1'b0);
    check_reply(frame(OP_WRITE, 1, 8'h0b, 32'h0), 32'h0, '1, 1'b0);

    // SNAPSHOT to every node inside the reset and again across its release. Their outcome is
    // free, but they are acknowledged, and the first snapshot after the reset must complete.
    phase = "snapshot in reset";
    for (int n = 0; n < 5; n++) u_ring.frame_in[n] = frame(OP_WRITE, n, 8'h0f, 32'h1);
    ring_exchange(5);
    wait_cycles(20);
    for (int n = 0; n < 5; n++) u_ring.frame_in[n] = frame(OP_WRITE, n, 8'h0f, 32'h1);
    fork
      ring_exchange(5);
      begin
        wait_cycles(12);
        release_core_reset();
      end
    join

    // snapshot of idle walkers, once every node has left reset
    phase = "idle snapshot";
    wait_cycles(300);
    for (int n = 0; n < 5; n++) begin
      int tries;
      tries = 0;
      do begin
        read_status(n, status);
        tries++;
      end while (status[0] !== 1'b0 && tries < 10);
      if (status[0] !== 1'b0) fail($sformatf("node %0d status 0x%h, still in reset after the release", n, status));
    end
    read_counters();
    for (int i = 0; i < 5; i++) if (top_counter[i] !== 32'h0) fail($sformatf("top counter %0d is %0d after reset", i, top_counter[i]));
    for (int k = 0; k < 4; k++) for (int i = 0; i < 9; i++)
      if (walker_counter[k][i] !== 32'h0) fail($sformatf("walker %0d counter %0d is %0d after reset", k, i, walker_counter[k][i]));
    for (int n = 0; n < 5; n++) begin
      read_status(n, status);
      if (status[0] !== 1'b0 || status[1] !== 1'b0) fail($sformatf("node %0d status 0x%h idle after reset", n, status));
    end

    // a short job
    phase = "job";
    set_enable(1'b1);
    check_interval_credits();
    read_status(0, status);
    if (status[1] !== 1'b1) fail($sformatf("top status 0x%h while enabled", status));
    for (int i = 0; i < 16; i++) u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], 0);
    wait_drained(40000);
    check_counters();
    check_link_credits();

    // A cold cache, and one row per walker whose credit returns the partners keep until the
    // first cycle after the idle window. The snapshot that check_counters takes is compared
    // with the one after the window.
    phase = "wake-up setup";
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    wait_cycles(400);
    marked_rows.delete();
    for (int b = 0; b < bucket_count[CASE_MAIN] && marked_rows.size() < 2; b++) begin
      logic [511:0] bucket;
      bucket = index_mem[CASE_MAIN][b];
      for (int o = 0; o < 64; o++) begin
        if (bucket[128 + o] && (35'(b * 64 + o) != dollar_row[CASE_MAIN])) begin
          marked_rows.push_back(35'(b * 64 + o));
          break;
        end
      end
    end
    line_credit_hold(1'b1);
    u_sample.credit_hold = 1'b1;
    u_sink.credit_hold = 1'b1;
    for (int k = 0; k < 4; k++) queue_rows(CASE_MAIN, marked_rows[0], 1, 16'h7000 + 16'(k), 0);
    wait_drained(4000);
    if (u_line0.held_credits != 1 || u_line1.held_credits != 1 || u_line2.held_credits != 1 || u_line3.held_credits != 1
        || u_sample.held_credits != 4 || u_sink.held_credits != 4)
      fail($sformatf("credits kept for the wake-up: %0d %0d %0d %0d line, %0d sample, %0d position, expected 1 each and 4",
                     u_line0.held_credits, u_line1.held_credits, u_line2.held_credits, u_line3.held_credits,
                     u_sample.held_credits, u_sink.held_credits));
    check_counters();
    idle_walker = walker_counter;
    wake_armed = 1'b1;

    // nothing moves on any link port in the idle window
    phase = "idle window";
    wait_cycles(500);
    activity = port_activity;
    start_cycle = cycle;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE idle_cycles %0d", cycle - start_cycle);
    if (port_activity != activity) fail($sformatf("%0d cycles of link activity in the idle window", port_activity - activity));

    // Every input carries a transfer in the first cycle after the window. The models act at the
    // edge that sees wake_cycle, so the pins hold the transfers in the cycle after it.
    phase = "wake-up";
    wake_cycle = cycle + 1;
    junk = {16{32'hdead_beef}};
    line_latency(0, 0, 0);
    u_sample.latency_min = 0;
    u_sample.latency_max = 0;
    queue_rows(CASE_MAIN, marked_rows[1], 1, 16'h7100, wake_cycle);
    for (int k = 0; k < 4; k++) line_inject(k, {expected_epoch, 5'd31}, junk, wake_cycle);
    u_sample.inject({!expected_epoch, 8'(sent_rows), 5'd0, 16'h7100}, 64'(text_length[CASE_MAIN] - 1), wake_cycle);
    u_line0.release_credits_at(wake_cycle);
    u_line1.release_credits_at(wake_cycle);
    u_line2.release_credits_at(wake_cycle);
    u_line3.release_credits_at(wake_cycle);
    u_sample.release_credits_at(wake_cycle);
    u_sink.release_credits_at(wake_cycle);
    fork
      begin
        wait_until_cycle(wake_cycle + 1);
        read_counters();
      end
      wait_drained(20000);
    join
    check_wake_up(wake_cycle + 1);
    line_latency(100, 100, 0);
    u_sample.latency_min = 60;
    u_sample.latency_max = 60;
    check_counters();
    check_link_credits();

    // every credit that came back in the first cycle must be counted once
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    wait_cycles(400);
    check_credit_use();
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // wake-up after the idle window of run idle: where each transfer arrived and what it did
  task automatic check_wake_up(longint unsigned pin_cycle);
    int busy;
    string names [WAKE_INPUTS] = '{"ivl_valid", "mem_w0_rsp_valid", "mem_w1_rsp_valid", "mem_w2_rsp_valid",
                                   "mem_w3_rsp_valid", "mem_s_rsp_valid", "pos_credit", "mem_w0_req_credit",
                                   "mem_w1_req_credit", "mem_w2_req_credit", "mem_w3_req_credit", "mem_s_req_credit"};
    note($sformatf("idle stretch of %0d cycles, first link activity in cycle %0d", wake_idle_cycles, wake_first_cycle));
    if (wake_first_cycle != pin_cycle || wake_idle_cycles < 2000)
      fail($sformatf("link activity resumed in cycle %0d after %0d idle cycles, expected cycle %0d after at least 2000",
                     wake_first_cycle, wake_idle_cycles, pin_cycle));
    for (int i = 0; i < WAKE_INPUTS; i++)
      if (wake_seen[i] != pin_cycle)
        fail($sformatf("%s first high in cycle %0d, expected %0d", names[i], wake_seen[i], pin_cycle));

    // the row misses in one walker, whose fill comes in the cycle after its request
    busy = -1;
    for (int k = 0; k < 4; k++) begin
      if (wake_request[k] == 0) continue;
      if (busy >= 0) fail($sformatf("walkers %0d and %0d both requested for one row", busy, k));
      busy = k;
      note($sformatf("walker %0d request in cycle %0d, fill in cycle %0d", k, wake_request[k], wake_fill[k]));
      if (wake_fill[k] != wake_request[k] + 1)
        fail($sformatf("walker %0d fill in cycle %0d, expected in the cycle after the request in %0d", k, wake_fill[k],
                       wake_request[k]));
    end
    if (busy < 0) fail("no walker requested the row sent after the idle window");
    note($sformatf("sample request in cycle %0d, response in cycle %0d", wake_sample_request, wake_sample_response));
    if (wake_sample_request == 0 || wake_sample_response != wake_sample_request + 1)
      fail($sformatf("sample request in cycle %0d, response in cycle %0d, expected in the next cycle", wake_sample_request,
                     wake_sample_response));

    // The snapshot written in the first ring cycle after the window. The three walkers without
    // the row were idle throughout and read as before, except that the response of the first
    // cycle may already count as dropped.
    for (int k = 0; k < 4; k++) begin
      if (k == busy) continue;
      for (int i = 0; i < 9; i++) begin
        if (walker_counter[k][i] === idle_walker[k][i]) continue;
        if (i == 6 && walker_counter[k][i] === idle_walker[k][i] + 32'd1) continue;
        fail($sformatf("idle walker %0d counter 0x%0h reads %0d after the idle window, %0d before", k, 8'h10 + i,
                       walker_counter[k][i], idle_walker[k][i]));
      end
    end
  endtask

  // below this many rows of 30 or 31 steps, run one_walker takes walks of 29 steps too
  localparam int LONG_ROWS_MIN = 64;
  localparam int ONE_WALKER_PERIODS = 300;

  // One walker stepping at full rate while the other three get a marked row now and then
  task automatic run_one_walker();
    logic [34:0] candidate_rows [$];
    int candidate_steps [$];
    logic [34:0] long_rows [$];
    logic [34:0] marked_rows [$];
    int threshold;
    int qualified;
    longint unsigned long_steps;
    int period;
    longint unsigned start;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    real start_ns;
    real end_ns;
    longint unsigned rate [4];
    longint unsigned walks [4];
    longint unsigned dispatched;
    longint unsigned rows;
    longint unsigned in_flight;
    int busy;
    longint unsigned others;
    watchdog_cycles = 120000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    line_latency(150, 150, 0);
    phase = "warm";
    for (int b = 0; b < bucket_count[CASE_MAIN]; b++) queue_rows(CASE_MAIN, 35'(b * 64 + 8), 4, 16'(b), cycle + 12 * b);
    wait_drained(20000);

    // longest walks of the case, 30 or 31 steps, or from 29 steps if too few rows have them
    for (int r = 0; r <= text_length[CASE_MAIN]; r++) begin
      walk_t w;
      w = walk(CASE_MAIN, 35'(r));
      if (!w.err && w.steps >= MAX_STEPS - 2) begin
        candidate_rows.push_back(35'(r));
        candidate_steps.push_back(int'(w.steps));
      end
      if (!w.err && w.steps == 0 && marked_rows.size() < 64) marked_rows.push_back(35'(r));
    end
    threshold = MAX_STEPS - 1;
    qualified = 0;
    foreach (candidate_steps[i]) if (candidate_steps[i] >= threshold) qualified++;
    if (qualified < LONG_ROWS_MIN) threshold = MAX_STEPS - 2;
    long_steps = 0;
    foreach (candidate_rows[i]) begin
      if (candidate_steps[i] < threshold) continue;
      long_rows.push_back(candidate_rows[i]);
      long_steps += longint'(candidate_steps[i]);
    end
    if (long_rows.size() < LONG_ROWS_MIN || marked_rows.size() < 3)
      fail($sformatf("main case has %0d rows of %0d steps or more and %0d marked rows", long_rows.size(), threshold,
                     marked_rows.size()));

    // The period is the mean walk in LF steps, rounded down. Every walk also takes a final pass,
    // so the busy walker is offered a little more than one pass per cycle and stays saturated.
    period = long_rows.size() == 0 ? 1 : int'(long_steps / long_rows.size());
    note($sformatf("%0d rows of %0d steps or more, %0d of 30 or more, one per %0d cycles", long_rows.size(), threshold,
                   qualified, period));

    // rows four apart go to one walker while every walker holds a credit
    phase = "pattern";
    start = cycle + 20;
    for (int g = 0; g < ONE_WALKER_PERIODS; g++) begin
      queue_rows(CASE_MAIN, long_rows[g % long_rows.size()], 1, 16'hb000 + 16'(g), start + period * g);
      for (int m = 0; m < 3; m++)
        queue_rows(CASE_MAIN, marked_rows[(3 * g + m) % marked_rows.size()], 1, 16'hc000 + 16'(g), start + period * g);
    end
    wait_until_cycle(start + 1500);
    start_cycle = cycle;
    start_ns = $realtime;
    read_counters();
    window_top = top_counter;
    window_walker = walker_counter;
    wait_until_cycle(start_cycle + 4000);
    end_cycle = cycle;
    end_ns = $realtime;
    read_counters();
    if (cycle > start + period * ONE_WALKER_PERIODS)
      fail($sformatf("pattern ended in cycle %0d, before the window's last snapshot in cycle %0d",
                     start + period * ONE_WALKER_PERIODS, cycle));
    busy = 0;
    for (int k = 0; k < 4; k++) begin
      rate[k] = (delta(walker_counter[k][1], window_walker[k][1]) + delta(walker_counter[k][8], window_walker[k][8])) * 1000
              / (end_cycle - start_cycle);
      walks[k] = delta(walker_counter[k][0], window_walker[k][0]);
      if (rate[k] > rate[busy]) busy = k;
    end
    dispatched = delta(top_counter[1], window_top[1]);
    rows = dispatched * 1000 / (end_cycle - start_cycle);
    others = 0;
    for (int k = 0; k < 4; k++) if (k != busy && rate[k] > others) others = rate[k];
    if (others * 10 > rate[busy]) fail($sformatf("pattern did not isolate one walker: %0d, %0d, %0d, %0d steps per kcycle",
                                                rate[0], rate[1], rate[2], rate[3]));
    if (rate[busy] < 990) fail($sformatf("busy walker %0d stepped only %0d times per kcycle", busy, rate[busy]));

    // A walker whose contexts are all in use holds back its walk credits and round robin passes
    // it over, so it would start fewer than a quarter of the rows.
    in_flight = delta(walker_counter[busy][0], walker_counter[busy][8]);
    note($sformatf("%0d rows in the window, walks started %0d, %0d, %0d, %0d", dispatched, walks[0], walks[1], walks[2],
                   walks[3]));
    note($sformatf("walker %0d holds %0d walks at the window start and %0d at its end", busy,
                   delta(window_walker[busy][0], window_walker[busy][8]), in_flight));
    for (int k = 0; k < 4; k++)
      if (walks[k] * 4 + 12 < dispatched || walks[k] * 4 > dispatched + 12)
        fail($sformatf("walker %0d started %0d walks of %0d rows in the window, not a quarter", k, walks[k], dispatched));
    if (in_flight >= 128) fail($sformatf("busy walker %0d holds %0d walks at the window end", busy, in_flight));

    $display("FIGURE one_walker_start_ns %0.1f", start_ns);
    $display("FIGURE one_walker_end_ns %0.1f", end_ns);
    $display("FIGURE one_walker_index %0d", busy);
    $display("FIGURE one_walker_busy_steps_per_kcycle %0d", rate[busy]);
    $display("FIGURE one_walker_other_steps_per_kcycle %0d", others);
    $display("FIGURE one_walker_rows_per_kcycle %0d", rows);
    wait_drained(40000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // walks on lines without an entry once every miss entry is live
  localparam int TABLE_EXTRA_LINES = 8;

  // Misses: a same-bucket miss swept across its fill, the line-5 retry case, bursts of fills
  task automatic run_misses();
    logic [34:0] row;
    longint unsigned sent_before [4];
    longint unsigned send;
    longint unsigned merges;
    int trial;
    logic [34:0] first_row;
    logic [511:0] junk;
    longint unsigned stream_start;
    longint unsigned walks;
    longint unsigned misses;
    longint unsigned requests;
    logic [34:0] table_rows [$];
    watchdog_cycles = 300000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    allow_regions(5'b00001);

    // each trial takes a cold bucket, misses it once in every walker, holds the fill,
    // sends the same row again and releases the fill at a different offset
    phase = "merge sweep";
    trial = 0;
    for (int b = 0; b < bucket_count[CASE_MAIN] && trial < 48; b++) begin
      logic [511:0] bucket;
      int offset;
      longint unsigned start;
      bucket = index_mem[CASE_MAIN][b];
      offset = -1;
      for (int o = 0; o < 64 && offset < 0; o++) if (bucket[128 + o] && (35'(b * 64 + o) != dollar_row[CASE_MAIN])) offset = o;
      if (offset < 0) continue;
      row = 35'(b * 64 + offset);
      if (trial == 0) first_row = row;
      line_hold(1'b1);
      for (int k = 0; k < 4; k++) sent_before[k] = line_stat(k, STAT_TOTAL);
      for (int i = 0; i < 4; i++) queue_rows(CASE_MAIN, row, 1, 16'h1000 + 16'(trial), 0);
      start = cycle;
      while ((line_stat(0, STAT_TOTAL) == sent_before[0] || line_stat(1, STAT_TOTAL) == sent_before[1]
              || line_stat(2, STAT_TOTAL) == sent_before[2] || line_stat(3, STAT_TOTAL) == sent_before[3]) && cycle < start + 2000)
        wait_cycles(1);
      for (int k = 0; k < 4; k++)
        if (line_stat(k, STAT_TOTAL) != sent_before[k] + 1)
          fail($sformatf("trial %0d: walker %0d sent %0d requests for one cold bucket", trial, k, line_stat(k, STAT_TOTAL) - sent_before[k]));
      send = cycle + 8;
      for (int i = 0; i < 4; i++) queue_rows(CASE_MAIN, row, 1, 16'h2000 + 16'(trial), send);
      line_release(send + longint'(trial) - 4);
      wait_drained(3000);
      for (int k = 0; k < 4; k++)
        if (line_stat(k, STAT_TOTAL) != sent_before[k] + 1)
          fail($sformatf("trial %0d: walker %0d sent %0d requests for one bucket", trial, k, line_stat(k, STAT_TOTAL) - sent_before[k]));
      trial++;
    end
    line_hold(1'b0);
    wait_cycles(50);
    read_counters();
    merges = 0;
    for (int k = 0; k < 4; k++) merges += walker_counter[k][4];
    if (merges < 4 * 8) fail($sformatf("only %0d merges counted over the sweep", merges));
    // Only the second walk of a trial can find the entry pending, and it parks once at most,
    // because the fill pins the line until every parked walk has replayed and hit.
    if (merges > 4 * trial) fail($sformatf("%0d merges counted over %0d trials of four second walks", merges, trial));
    note($sformatf("%0d trials, %0d merges", trial, merges));

    // Most of walker 0's contexts park on one pending entry. The other walkers get a response
    // for an entry that is never live in every cycle, which keeps their W0 empty, so their input
    // buffers fill and the rows go to walker 0. A parked walk wakes only on its entry's fill, so
    // with the fills held every walk misses once and all but the allocating one merge. Walker 0's
    // last response before the rows is for the entry that the walks will park on.
    phase = "parked walks";
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    wait_cycles(400);
    for (int k = 0; k < 4; k++) sent_before[k] = line_stat(k, STAT_TOTAL);
    read_counters();
    window_walker = walker_counter;
    junk = {16{32'hdead_beef}};
    line_hold(1'b1);
    line_inject(0, {expected_epoch, 5'd0}, junk, cycle + 1);
    stream_start = cycle + 4;
    for (int k = 1; k < 4; k++) for (int i = 0; i < 140; i++) line_inject(k, {expected_epoch, 5'd31}, junk, stream_start + i);
    wait_cycles(8);
    for (int i = 0; i < 120; i++) queue_rows(CASE_MAIN, first_row, 1, 16'h3000 + 16'(i), 0);
    wait_until_cycle(stream_start + 130);
    for (int k = 1; k < 4; k++) for (int i = 0; i < 140; i++) line_inject(k, {expected_epoch, 5'd31}, junk, stream_start + 140 + i);
    wait_until_cycle(stream_start + 330);
    read_walker_counters();
    for (int k = 0; k < 4; k++) begin
      walks = delta(walker_counter[k][0], window_walker[k][0]);
      misses = delta(walker_counter[k][3], window_walker[k][3]);
      merges = delta(walker_counter[k][4], window_walker[k][4]);
      requests = line_stat(k, STAT_TOTAL) - sent_before[k];
      note($sformatf("walker %0d: %0d walks parked with %0d misses, %0d merges and %0d requests", k, walks, misses, merges,
                     requests));
      if (walks != 0 && requests != 1) fail($sformatf("walker %0d sent %0d requests for one cold bucket", k, requests));
      if (misses != walks) fail($sformatf("walker %0d: %0d misses for %0d walks on a held fill", k, misses, walks));
      if (merges + requests != walks)
        fail($sformatf("walker %0d: %0d merges and %0d requests for %0d walks on one held fill", k, merges, requests, walks));
    end
    if (delta(walker_counter[0][0], window_walker[0][0]) < 96)
      fail($sformatf("walker 0 took only %0d of the rows while the others were held off",
                     delta(walker_counter[0][0], window_walker[0][0])));
    line_release(cycle + 5);
    wait_drained(20000);

    // Every walker fills all its miss entries with misses on distinct lines, and then gets walks
    // on lines that have no entry. Those must go back to ready and retry, so their misses grow
    // while no fill comes, and once the fills are released each walker requests every line once.
    // Only marked rows are sent, so each walk needs its own bucket alone, and the case's 64
    // buckets sit on 64 distinct lines.
    phase = "full miss table";
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    wait_cycles(400);
    line_latency(100, 100, 0);
    table_rows.delete();
    for (int b = 0; b < bucket_count[CASE_MAIN]; b++) begin
      logic [511:0] bucket;
      bucket = index_mem[CASE_MAIN][b];
      for (int o = 0; o < 64; o++) begin
        if (bucket[128 + o] && (35'(b * 64 + o) != dollar_row[CASE_MAIN])) begin
          table_rows.push_back(35'(b * 64 + o));
          break;
        end
      end
    end
    if (table_rows.size() < jloc_pkg::MSHR_ENTRIES + TABLE_EXTRA_LINES)
      fail($sformatf("case main has marked rows on only %0d lines", table_rows.size()));
    for (int k = 0; k < 4; k++) sent_before[k] = line_stat(k, STAT_TOTAL);
    u_line0.clear_line_requests();
    u_line1.clear_line_requests();
    u_line2.clear_line_requests();
    u_line3.clear_line_requests();
    read_walker_counters();
    window_walker = walker_counter;

    // one copy of each row per walker, since rows are dealt round robin
    line_hold(1'b1);
    for (int i = 0; i < jloc_pkg::MSHR_ENTRIES; i++)
      for (int k = 0; k < 4; k++) queue_rows(CASE_MAIN, table_rows[i], 1, 16'h6000 + 16'(i), 0);
    stream_start = cycle;
    while ((line_fresh(0) < jloc_pkg::MSHR_ENTRIES || line_fresh(1) < jloc_pkg::MSHR_ENTRIES
            || line_fresh(2) < jloc_pkg::MSHR_ENTRIES || line_fresh(3) < jloc_pkg::MSHR_ENTRIES) && cycle < stream_start + 400)
      wait_cycles(1);
    for (int k = 0; k < 4; k++)
      if (line_fresh(k) != jloc_pkg::MSHR_ENTRIES)
        fail($sformatf("walker %0d has %0d misses outstanding, expected one on each of %0d lines", k, line_fresh(k),
                       jloc_pkg::MSHR_ENTRIES));
    for (int i = 0; i < TABLE_EXTRA_LINES; i++)
      for (int k = 0; k < 4; k++)
        queue_rows(CASE_MAIN, table_rows[jloc_pkg::MSHR_ENTRIES + i], 1, 16'h6100 + 16'(i), 0);
    wait_cycles(120);
    read_walker_counters();
    for (int k = 0; k < 4; k++) begin
      walks = delta(walker_counter[k][0], window_walker[k][0]);
      misses = delta(walker_counter[k][3], window_walker[k][3]);
      merges = delta(walker_counter[k][4], window_walker[k][4]);
      requests = line_stat(k, STAT_TOTAL) - sent_before[k];
      note($sformatf("walker %0d with every entry live: %0d walks, %0d misses, %0d merges, %0d requests", k, walks, misses,
                     merges, requests));
      if (walks != jloc_pkg::MSHR_ENTRIES + TABLE_EXTRA_LINES)
        fail($sformatf("walker %0d started %0d walks, expected one on each of %0d lines", k, walks,
                       jloc_pkg::MSHR_ENTRIES + TABLE_EXTRA_LINES));
      if (requests != jloc_pkg::MSHR_ENTRIES || line_fresh(k) != jloc_pkg::MSHR_ENTRIES)
        fail($sformatf("walker %0d sent %0d requests with every entry live, %0d outstanding, expected %0d", k, requests,
                       line_fresh(k), jloc_pkg::MSHR_ENTRIES));
      if (merges != 0) fail($sformatf("walker %0d counted %0d merges on lines of its own", k, merges));
      // with the fills held a walk misses again only by retrying
      if (misses < walks + TABLE_EXTRA_LINES)
        fail($sformatf("walker %0d: %0d misses for %0d walks, the walks without an entry did not retry", k, misses, walks));
    end
    line_release(cycle + 5);
    wait_drained(20000);
    for (int k = 0; k < 4; k++) begin
      int twice;
      int lines;
      requests = line_stat(k, STAT_TOTAL) - sent_before[k];
      case (k)
        0: begin twice = u_line0.lines_requested_twice(); lines = u_line0.line_requests.size(); end
        1: begin twice = u_line1.lines_requested_twice(); lines = u_line1.line_requests.size(); end
        2: begin twice = u_line2.lines_requested_twice(); lines = u_line2.line_requests.size(); end
        default: begin twice = u_line3.lines_requested_twice(); lines = u_line3.line_requests.size(); end
      endcase
      if (requests != jloc_pkg::MSHR_ENTRIES + TABLE_EXTRA_LINES || lines != requests || twice != 0)
        fail($sformatf("walker %0d sent %0d requests on %0d lines, %0d of them twice, expected one on each of %0d lines", k,
                       requests, lines, twice, jloc_pkg::MSHR_ENTRIES + TABLE_EXTRA_LINES));
    end

    // a new index, cold: line 5 holds two buckets, then the whole case with long and varied latency
    phase = "line 5";
    set_enable(1'b0);
    wait_engine_off(4000);
    allow_regions(5'b00010);
    configure(CASE_DR1);
    set_enable(1'b1);
    line_latency(100, 900, 0);
    line_credit_delay(1, 12);
    u_sample.latency_min = 40;
    u_sample.latency_max = 300;
    u_sample.credit_delay_min = 1;
    u_sample.credit_delay_max = 8;
    u_sink.credit_delay_min = 1;
    u_sink.credit_delay_max = 6;
    // MSHR_ENTRIES at its smallest legal value, 8, needs about 80,000 cycles here
    queue_case(CASE_DR1, 0);
    wait_drained(150000);

    // fills gathered and returned back to back
    phase = "fill bursts";
    line_latency(20, 200, 96);
    line_credit_delay(1, 1);
    queue_case(CASE_DR1, 0);
    wait_drained(60000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // Every row marked: one position out per cycle on long intervals
  task automatic run_short();
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    longint unsigned positions;
    longint unsigned rate;
    watchdog_cycles = 60000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_SHORT);
    set_enable(1'b1);
    check_interval_credits();
    line_latency(100, 100, 0);
    u_sample.latency_min = 40;
    u_sample.latency_max = 40;
    phase = "case";
    queue_case(CASE_SHORT, 0);
    wait_drained(20000);
    phase = "stream";
    for (int i = 0; i < 6; i++) queue_rows(CASE_SHORT, 35'd0, text_length[CASE_SHORT] + 1, 16'h5000 + 16'(i), 0);
    wait_cycles(600);
    start_cycle = cycle;
    read_counters();
    window_top = top_counter;
    wait_until_cycle(start_cycle + 3000);
    end_cycle = cycle;
    read_counters();
    positions = delta(top_counter[2], window_top[2]);
    rate = positions * 1000 / (end_cycle - start_cycle);
    $display("FIGURE short_positions_per_kcycle %0d", rate);
    if (rate < 970) fail($sformatf("%0d positions per 1,000 cycles on marked rows, one per cycle expected", rate));
    if (expected_position.size() == 0) fail("the stream ended inside the window");
    wait_drained(20000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // Error walks under a stream of samples, counts 0 and 4,095, responses for dead entries
  task automatic run_errors();
    logic [34:0] error_rows [$];
    logic [34:0] marked_rows [$];
    logic [511:0] junk;
    watchdog_cycles = 150000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_CHAIN);
    set_enable(1'b1);
    check_interval_credits();
    line_latency(60, 60, 0);
    u_sample.latency_min = 24;
    u_sample.latency_max = 24;
    phase = "chain";
    queue_case(CASE_CHAIN, 0);
    wait_drained(60000);

    // error rows in all four walkers, then marked rows so that samples return every cycle
    phase = "errors in a sample stream";
    for (int r = 0; r <= text_length[CASE_CHAIN]; r++) begin
      walk_t w;
      w = walk(CASE_CHAIN, 35'(r));
      if (w.err) error_rows.push_back(35'(r));
      if (w.steps == 0) marked_rows.push_back(35'(r));
    end
    if (error_rows.size() < 8) fail($sformatf("case chain has %0d error rows", error_rows.size()));
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) queue_rows(CASE_CHAIN, error_rows[(8 * round + i) % error_rows.size()], 1, 16'he000 + 16'(i), 0);
      for (int i = 0; i < 200; i++) queue_rows(CASE_CHAIN, marked_rows[i % marked_rows.size()], 1, 16'hd000 + 16'(i), 0);
    end
    wait_drained(30000);
    check_counters();

    // counts at their limits, on the main case, and a response for an entry that can never be live
    phase = "counts";
    set_enable(1'b0);
    wait_engine_off(4000);
    allow_regions(5'b00001);
    configure(CASE_MAIN);
    set_enable(1'b1);
    line_duplicate(3);
    queue_rows(CASE_MAIN, 35'd100, 0, 16'h0a00, 0);
    queue_rows(CASE_MAIN, 35'd1, 4095, 16'h0a01, 0);
    queue_rows(CASE_MAIN, 35'd7, 0, 16'h0a02, 0);
    queue_rows(CASE_MAIN, 35'd4000, 3, 16'h0a03, 0);
    queue_rows(CASE_MAIN, 35'd0, 0, 16'h0a04, 0);
    queue_rows(CASE_MAIN, 35'd0, 1, 16'h0a05, 0);
    wait_cycles(3000);
    junk = {16{32'hdead_beef}};
    for (int k = 0; k < 4; k++) line_inject(k, {expected_epoch, 5'd31}, junk, cycle + 10 + 3 * k);
    wait_drained(100000);
    line_duplicate(0);
    if (u_line0.duplicates_sent == 0 || u_line1.duplicates_sent == 0 || u_line2.duplicates_sent == 0
        || u_line3.duplicates_sent == 0)
      fail("a walker channel sent no response twice");
    note($sformatf("responses sent twice: %0d %0d %0d %0d", u_line0.duplicates_sent, u_line1.duplicates_sent,
                   u_line2.duplicates_sent, u_line3.duplicates_sent));

    // with every entry free, responses for entries 0 to 3 are for entries that are not pending
    phase = "dead entries";
    for (int k = 0; k < 4; k++) for (int e = 0; e < 4; e++) line_inject(k, {expected_epoch, 5'(e)}, junk, cycle + 5 + e);
    wait_cycles(100);
    queue_rows(CASE_MAIN, 35'd2000, 40, 16'h0a06, 0);
    wait_drained(20000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // Counter reads across the start of a core reset. The flag reaches the ring through a
  // synchronizer, so it may come up to 3 ring cycles late at the assertion and stay up to 3 ring
  // cycles after the release; one more cycle covers the reset stages on core_clk.
  localparam int STRADDLE_RESETS = 16;
  localparam int STRADDLE_LEAD = 6;
  localparam int STRADDLE_TAIL = 10;
  localparam int FLAG_LAG = 4;

  // Traffic, a snapshot with the engine quiet, then reads of counter 0x10 of nodes 0 and 1 in
  // turn, one frame per ring cycle, with a core reset alone asserted among them. Each trial moves
  // the assertion by a sixteenth of a ring cycle and swaps the node read first.
  task automatic straddle_reset(int trial);
    int hold;
    int frames;
    int first_node;
    int tries;
    bit ready;
    bit bad;
    realtime phase_ns;
    realtime first_ns;
    realtime assert_ns;
    realtime release_ns;
    logic [31:0] old_value [2];
    int state [2];
    string replies [2];

    for (int i = 0; i <= trial % 3; i++) queue_rows(CASE_MAIN, 35'(64 * trial + 256 * i), 16, 16'h9000 + 16'(trial), 0);
    wait_drained(20000);
    ring_broadcast(8'h0f, 32'h1);
    tries = 0;
    do begin
      burst_node[0] = 0; burst_address[0] = 8'h01;
      burst_node[1] = 1; burst_address[1] = 8'h01;
      ring_read_burst(2);
      ready = burst_data[0][5] && burst_data[1][5];
      tries++;
    end while (!ready && tries < 40);
    if (!ready) fail("snapshot never became ready on nodes 0 and 1");

    hold = 200 + (37 * trial) % 101;
    frames = STRADDLE_LEAD + int'($ceil((hold + 17) * core_period_ns / ring_period_ns)) + STRADDLE_TAIL;
    first_node = trial % 2;
    phase_ns = ring_period_ns * (trial % 16) / 16.0;
    for (int i = 0; i < frames; i++) u_ring.frame_in[i] = frame(OP_READ, (first_node + i) % 2, 8'h10, 32'h0);
    fork
      ring_exchange(frames);
      begin
        @(negedge ring_clk);
        first_ns = $realtime;
        repeat (STRADDLE_LEAD - 1) @(negedge ring_clk);
        #(phase_ns);
        assert_core_reset_now();
        assert_ns = $realtime;
        wait_cycles(hold);
        release_core_reset();
        release_ns = core_release_ns;
      end
    join

    // Frame i is driven at a falling edge, taken by the pin register at the next rising edge and
    // answered by node n at the (n + 1)-th rising edge after that.
    old_value = '{default: '0};
    state = '{default: 0};
    replies = '{default: ""};
    bad = 1'b0;
    for (int i = 0; i < frames; i++) begin
      int n;
      realtime at_ns;
      logic [31:0] data;
      bit flag;
      n = (first_node + i) % 2;
      at_ns = first_ns + (i + 1.5 + n) * ring_period_ns;
      data = u_ring.frame_out[i][31:0];
      flag = u_ring.frame_out[i][43];
      replies[n] = {replies[n], flag ? $sformatf(" %0dF", data) : $sformatf(" %0d", data)};
      if (i < 2) begin
        old_value[n] = data;
        if (data == 32'h0 || flag) bad = 1'b1;
      end else if (at_ns < assert_ns) begin
        if (data !== old_value[n] || flag) bad = 1'b1;
      end else if (at_ns < release_ns) begin
        if (state[n] == 0 && data === old_value[n] && !flag && at_ns < assert_ns + FLAG_LAG * ring_period_ns) continue;
        if (data !== 32'h0 || !flag) bad = 1'b1;
        state[n] = 1;
      end else begin
        if (state[n] == 0) bad = 1'b1;
        if (state[n] == 1 && data === 32'h0 && flag && at_ns < release_ns + FLAG_LAG * ring_period_ns) continue;
        if (data !== 32'h0 || flag) bad = 1'b1;
        state[n] = 2;
      end
    end
    if (old_value[0] === old_value[1]) bad = 1'b1;
    if (bad || state[0] != 2 || state[1] != 2)
      fail($sformatf("trial %0d, reset %0.2f ns after a ring edge for %0d cycles: node 0 read%s, node 1 read%s (F: flag)",
                     trial, phase_ns, hold, replies[0], replies[1]));
  endtask

  // Core resets alone: staggered partners, exact credits, mid-traffic, two in quick succession, after idle
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit flag;
    longint unsigned first_release;
    longint unsigned requests;
    longint unsigned sample_requests;
    watchdog_cycles = 240000;
    partner_offset = '{-4, -2, 0, 2, 4, -4, 4};
    power_up(1'b0);
    phase = "setup";
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();

    // with returns held, the engine spends exactly the credits it was given
    line_latency(100, 100, 0);
    check_credit_use();

    // reset in mid-traffic with fills and samples outstanding; they come back after the release.
    // An enable cycle sweeps the warm cache first, so that the walkers miss again.
    phase = "mid-traffic reset";
    wait_drained(120000);
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    line_latency(400, 900, 0);
    u_sample.latency_min = 300;
    u_sample.latency_max = 700;
    queue_case(CASE_MAIN, 0);
    wait_cycles(2500);
    if (line_pending(0) + line_pending(1) + line_pending(2) + line_pending(3) == 0 || u_sample.pending_count() == 0)
      fail("nothing outstanding at the mid-traffic reset");
    partner_offset = '{-8, -6, -3, -1, -8, 0, 0};
    assert_core_reset();
    wait_cycles(60);
    for (int i = 0; i < 5; i++) begin
      burst_node[i] = 0;
      burst_address[i] = 8'h10 + i;
    end
    burst_node[5] = 2; burst_address[5] = 8'h11;
    burst_node[6] = 4; burst_address[6] = 8'h16;
    ring_read_burst(7);
    for (int i = 0; i < 7; i++)
      if (burst_data[i] !== 32'h0 || burst_flag[i] !== 1'b1)
        fail($sformatf("counter 0x%0h of node %0d reads 0x%h, flag %0d, during core reset", burst_address[i], burst_node[i],
                       burst_data[i], burst_flag[i]));
    ring_read(0, 8'h04, data, flag);
    if (data !== 32'(sample_base_setting(CASE_MAIN))) fail($sformatf("SAMPLE_BASE_LO reads 0x%h during core reset", data));
    note($sformatf("%0d line and %0d sample responses outstanding at the reset", line_stale_count(), u_sample.stale_count()));
    stale_spacing = 4;
    release_core_reset();
    if (expected_epoch !== 1'b1) fail("bench epoch is not 1 after the first core reset alone");
    ring_read(0, 8'h12, data, flag);
    if (data !== 32'h0) fail($sformatf("positions counter reads %0d right after the core reset", data));
    check_interval_credits();
    queue_case(CASE_MAIN, 0);
    wait_drained(120000);
    note($sformatf("old responses delivered after the release: %0d line, %0d sample, %0d at the reset edge",
                   line_stat(0, STAT_STALE) + line_stat(1, STAT_STALE) + line_stat(2, STAT_STALE) + line_stat(3, STAT_STALE),
                   u_sample.stale_delivered, line_stat(0, STAT_GRACE) + line_stat(1, STAT_GRACE) + line_stat(2, STAT_GRACE)
                   + line_stat(3, STAT_GRACE) + u_sample.grace_delivered));
    check_counters();
    check_link_credits();

    // two resets 100 cycles apart: old responses 220 cycles after the first carry the current epoch again
    phase = "two resets";
    set_enable(1'b0);
    wait_engine_off(4000);
    set_enable(1'b1);
    line_latency(300, 500, 0);
    u_sample.latency_min = 200;
    u_sample.latency_max = 300;
    queue_case(CASE_MAIN, 0);
    wait_cycles(1500);
    if (line_pending(0) + line_pending(1) + line_pending(2) + line_pending(3) == 0 || u_sample.pending_count() == 0)
      fail("nothing outstanding at the first of the two resets");
    partner_offset = '{0, 0, 0, 0, 0, 0, 0};
    stale_spacing = 1;
    stale_delay = 220;
    core_reset_alone(10);
    if (expected_epoch !== 1'b0) fail("bench epoch is not 0 after the second core reset alone");
    first_release = core_release_cycle;
    note($sformatf("%0d responses held back to 220 cycles after the first release", line_stale_count() + u_sample.stale_count()));
    wait_until_cycle(first_release + 100);
    core_reset_alone(10);
    if (expected_epoch !== 1'b1) fail("bench epoch is not 1 after the third core reset alone");
    check_interval_credits();
    queue_case(CASE_MAIN, 0);
    wait_drained(120000);
    if (u_sample.stale_delivered == 0) fail("no old sample response reached the engine after the second reset");
    check_counters();

    // idle, then a short reset with the partners released in another order, then a job
    phase = "reset after idle";
    line_latency(100, 300, 0);
    u_sample.latency_min = 60;
    u_sample.latency_max = 60;
    wait_cycles(600);
    partner_offset = '{4, 2, -4, 0, -4, 4, -2};
    core_reset_alone(3);
    if (expected_epoch !== 1'b0) fail("bench epoch is not 0 after the fourth core reset alone");
    check_interval_credits();
    check_credit_use();
    phase = "end of resets";
    check_counters();
    check_link_credits();
    read_status(0, status);
    if (status[1] !== 1'b1) fail($sformatf("engine not running after the resets, status 0x%h", status));

    // The ring leaves reset 200 ring cycles before the core, and the epoch must still start at 0
    // (DR-21). The fabric models check it in every request tag.
    phase = "ring first";
    line_latency(100, 300, 0);
    requests = u_line0.requests_total + u_line1.requests_total + u_line2.requests_total + u_line3.requests_total;
    sample_requests = u_sample.requests_total;
    power_up_ring_first(200);
    if (expected_epoch !== 1'b0) fail("bench epoch is not 0 after a power-up with the ring released first");
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    for (int i = 0; i < 16; i++) u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], 0);
    wait_drained(40000);
    requests = u_line0.requests_total + u_line1.requests_total + u_line2.requests_total + u_line3.requests_total - requests;
    sample_requests = u_sample.requests_total - sample_requests;
    note($sformatf("%0d walker and %0d sample requests after the power-up, bench epoch %0d", requests, sample_requests,
                   expected_epoch));
    if (requests == 0 || sample_requests == 0) fail("no request was sent after the power-up");
    check_counters();
    check_link_credits();

    // the first core reset alone after that power-up toggles the epoch to 1
    phase = "core reset after ring first";
    requests = u_line0.requests_total + u_line1.requests_total + u_line2.requests_total + u_line3.requests_total;
    sample_requests = u_sample.requests_total;
    core_reset_alone(10);
    if (expected_epoch !== 1'b1) fail("bench epoch is not 1 after a core reset alone following the power-up");
    check_interval_credits();
    for (int i = 0; i < 16; i++) u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], 0);
    wait_drained(40000);
    requests = u_line0.requests_total + u_line1.requests_total + u_line2.requests_total + u_line3.requests_total - requests;
    sample_requests = u_sample.requests_total - sample_requests;
    note($sformatf("%0d walker and %0d sample requests after the core reset, bench epoch %0d", requests, sample_requests,
                   expected_epoch));
    if (requests == 0 || sample_requests == 0) fail("no request was sent after the core reset");
    check_counters();
    check_link_credits();

    // counter reads across the start of core resets at every phase of the ring clock
    phase = "reads across a reset";
    line_latency(20, 20, 0);
    u_sample.latency_min = 20;
    u_sample.latency_max = 20;
    for (int trial = 0; trial < STRADDLE_RESETS; trial++) straddle_reset(trial);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // Ring reset alone in mid-traffic, with the epoch at 1
  task automatic run_ring_reset();
    logic [31:0] data;
    bit flag;
    watchdog_cycles = 150000;
    power_up(1'b0);
    phase = "setup";
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    for (int i = 0; i < 10; i++) u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], 0);
    wait_drained(40000);
    core_reset_alone(20);
    if (expected_epoch !== 1'b1) fail("bench epoch is not 1 after one core reset");
    check_interval_credits();

    phase = "traffic";
    line_latency(100, 600, 0);
    u_sample.latency_min = 50;
    u_sample.latency_max = 200;
    for (int i = 0; i < interval_count[CASE_MAIN]; i++) u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], cycle + 100 * i);
    wait_cycles(2500);
    if (line_pending(0) + line_pending(1) + line_pending(2) + line_pending(3) == 0) fail("no fill outstanding at the ring reset");

    phase = "ring reset";
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    u_ring.expect_dropped(frame(OP_READ, 0, 8'h02, 32'h0), 12);
    // released with a read in the first ring cycle: dropped while the synchronizer holds reset, or answered
    u_ring.frame_in[0] = frame(OP_READ, 0, 8'h00, 32'h0);
    u_ring.received.delete();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.ring_in_valid = 1'b1;
    u_ring.ring_in_data = u_ring.frame_in[0];
    @(negedge ring_clk);
    u_ring.ring_in_valid = 1'b0;
    u_ring.ring_in_data = '0;
    repeat (40) @(negedge ring_clk);
    if (u_ring.received.size() > 1) fail("more than one frame back for the read at the ring reset release");
    else if (u_ring.received.size() == 1) begin
      u_ring.check_frame(u_ring.frame_in[0], u_ring.received[0]);
      if (u_ring.received[0][31:0] !== 32'h0) fail($sformatf("CONTROL reads 0x%h right after the ring reset", u_ring.received[0]));
      note("read in the first ring cycle after the reset was answered");
    end else note("read in the first ring cycle after the reset was dropped");
    u_ring.received.delete();
    ring_read(0, 8'h00, data, flag);
    if (data !== 32'h0) fail($sformatf("CONTROL reads 0x%h after a ring reset", data));
    ring_read(0, 8'h02, data, flag);
    if (data !== 32'h0) fail($sformatf("TEXT_LENGTH_LO reads 0x%h after a ring reset", data));
    ring_read(2, 8'h08, data, flag);
    if (data !== 32'h0) fail($sformatf("INDEX_BASE reads 0x%h after a ring reset", data));

    // the walks in flight finish with the values they started with, the rest stays queued
    phase = "drain";
    wait_engine_off(60000);
    begin
      longint unsigned received;
      received = u_sink.received;
      wait_cycles(600);
      if (u_sink.received != received) fail("positions came out after the engine went off");
      if (expected_position.size() == 0) fail("no interval was left queued behind the enable fall");
      note($sformatf("%0d positions held while the engine is off", expected_position.size()));
    end
    phase = "restart";
    configure(CASE_MAIN);
    set_enable(1'b1);
    wait_drained(150000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // Index change: from drained and off, and with the enable toggled while fills are outstanding
  task automatic run_switch();
    longint unsigned requests;
    logic [511:0] late;
    watchdog_cycles = 200000;
    power_up(1'b0);
    phase = "first index";
    allow_regions(5'b00001);
    configure(CASE_MAIN);
    set_enable(1'b1);
    check_interval_credits();
    line_latency(150, 150, 0);
    queue_case(CASE_MAIN, 0);
    wait_drained(120000);

    // rows of the new index are queued before the enable rises and go out the moment credits return
    phase = "change when off";
    set_enable(1'b0);
    wait_engine_off(4000);
    requests = line_stat(0, STAT_TOTAL) + line_stat(1, STAT_TOTAL) + line_stat(2, STAT_TOTAL) + line_stat(3, STAT_TOTAL);
    queue_case(CASE_TWOIDX, 0);
    wait_cycles(300);
    if (expected_position.size() != position_count[CASE_TWOIDX] || u_source.queue_data.size() != 0)
      fail("intervals sent while off were not all accepted, or rows came out");
    if (line_stat(0, STAT_TOTAL) + line_stat(1, STAT_TOTAL) + line_stat(2, STAT_TOTAL) + line_stat(3, STAT_TOTAL) != requests)
      fail("walkers fetched while the engine was off");
    allow_regions(5'b01000);
    configure(CASE_TWOIDX);
    set_enable(1'b1);
    wait_drained(60000);

    // back to the first index, cold, with slow fills; the enable drops and rises 20 ring cycles
    // later while those fills are outstanding, with the second index written in between
    phase = "change in flight";
    set_enable(1'b0);
    wait_engine_off(4000);
    allow_regions(5'b01001);
    configure(CASE_MAIN);
    set_enable(1'b1);
    line_latency(900, 950, 0);
    begin
      int n;
      n = 0;
      for (int i = 0; i < interval_count[CASE_MAIN] && n < 24; i++) begin
        if (interval_mem[CASE_MAIN][i][46:35] > 64) continue;
        u_source.push(CASE_MAIN, interval_mem[CASE_MAIN][i], 0);
        n++;
      end
    end
    while (line_fresh(0) + line_fresh(1) + line_fresh(2) + line_fresh(3) < 8) wait_cycles(4);
    u_ring.frame_in[0] = frame(OP_WRITE, 0, 8'h00, 32'h0);
    u_ring.frame_in[1] = frame(OP_BROADCAST, 0, 8'h08, 32'(case_line_base[CASE_TWOIDX]));
    u_ring.frame_in[2] = frame(OP_BROADCAST, 0, 8'h09, dollar_row[CASE_TWOIDX][31:0]);
    u_ring.frame_in[3] = frame(OP_BROADCAST, 0, 8'h0a, 32'(dollar_row[CASE_TWOIDX][34:32]));
    u_ring.frame_in[4] = frame(OP_WRITE, 0, 8'h02, text_length[CASE_TWOIDX][31:0]);
    u_ring.frame_in[5] = frame(OP_WRITE, 0, 8'h03, 32'(text_length[CASE_TWOIDX][34:32]));
    u_ring.frame_in[6] = frame(OP_WRITE, 0, 8'h04, 32'(sample_base_setting(CASE_TWOIDX)));
    u_ring.frame_in[7] = frame(OP_WRITE, 0, 8'h05, 32'(sample_base_setting(CASE_TWOIDX) >> 32));
    for (int i = 8; i < 20; i++) u_ring.frame_in[i] = frame(OP_REPLY, 0, 8'hee, 32'(i));
    u_ring.frame_in[20] = frame(OP_WRITE, 0, 8'h00, 32'h1);
    // intervals of the second index are sent after the core has seen the enable fall
    fork
      ring_exchange(21);
      begin
        wait_cycles(80);
        queue_case(CASE_TWOIDX, 0);
      end
    join
    line_latency(100, 300, 0);
    // a late response carrying a bucket of the first index, for an entry that is never live
    late = index_mem[CASE_MAIN][5];
    for (int k = 0; k < 4; k++) line_inject(k, {expected_epoch, 5'd31}, late, cycle + 1200 + 2 * k);
    wait_drained(120000);
    phase = "end";
    check_counters();
    check_link_credits();
  endtask

  // March C- makes 10 operations on each of the 128 words of the largest macros, one per cycle
  localparam int MBIST_CYCLES = 10 * 128;
  localparam int MBIST_SLACK = 120;

  function automatic void check_mbist_time(longint unsigned cycles);
    if (cycles < MBIST_CYCLES || cycles > MBIST_CYCLES + MBIST_SLACK)
      fail($sformatf("mbist_done rose %0d cycles after the reset release, expected %0d to %0d", cycles, MBIST_CYCLES,
                     MBIST_CYCLES + MBIST_SLACK));
  endfunction

  // MBIST from reset; with +mbist_fault=NAME the named macro is faulty and must be caught
  task automatic run_mbist();
    string fault;
    bit faulty;
    int fault_node;
    logic [31:0] status;
    longint unsigned start_cycle;
    watchdog_cycles = 80000;
    faulty = $value$plusargs("mbist_fault=%s", fault);
    fault_node = 0;
    if (faulty) begin
      for (int k = 0; k < 4; k++) begin
        string name;
        name = $sformatf("u_walker%0d", k);
        for (int i = 0; i + name.len() <= fault.len(); i++) if (fault.substr(i, i + name.len() - 1) == name) fault_node = k + 1;
      end
    end
    power_up(1'b1);
    phase = "mbist";
    start_cycle = cycle;
    while (mbist_done !== 1'b1 && cycle < start_cycle + 60000) wait_cycles(1);
    if (mbist_done !== 1'b1) fail("MBIST never reported done");
    note($sformatf("MBIST done %0d cycles after the reset release, fail %0d", cycle - core_release_cycle, mbist_fail));
    check_mbist_time(cycle - core_release_cycle);
    // STATUS takes the result through the status register and a two-flop synchronizer
    wait_cycles(48);
    if (faulty && mbist_fail !== 1'b1) fail({"MBIST missed the fault in ", fault});
    if (!faulty && mbist_fail !== 1'b0) fail("MBIST failed on fault-free memories");
    for (int n = 0; n < 5; n++) begin
      read_status(n, status);
      if (status[3] !== 1'b1) fail($sformatf("node %0d status 0x%h, MBIST not done", n, status));
      if (n != 0 && status[4] !== (faulty && n == fault_node))
        fail($sformatf("node %0d status 0x%h, MBIST fail bit wrong", n, status));
    end
    wait_cycles(200);
    if (mbist_done !== 1'b1 || mbist_fail !== (faulty ? 1'b1 : 1'b0)) fail("MBIST result did not hold");
  endtask

  // ---------------------------------------------------------------- run selection

  initial begin
    real period;
    bit [CASES-1:0] needed;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(3.3);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    $display("NOTE run %s, core clock %0.3f ns, ring clock %0.3f ns", test_name, core_period_ns, ring_period_ns);

    case (test_name)
      "workload", "one_walker", "idle", "core_reset", "ring_reset": needed = 5'b00001;
      "misses": needed = 5'b00011;
      "short": needed = 5'b10000;
      "errors": needed = 5'b00101;
      "switch": needed = 5'b01001;
      default: needed = 5'b00000;
    endcase
    for (int c = 0; c < CASES; c++) if (needed[c]) load_case(c);
    if (failures != 0) finish_run();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "one_walker": run_one_walker();
      "misses": run_misses();
      "short": run_short();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "switch": run_switch();
      "mbist": run_mbist();
      default: fail({"no run named ", test_name});
    endcase
    if (!core_known) fail("the core reset never acted");
    if (test_name != "mbist" && mbist_fail !== 1'b0) fail("mbist_fail set in a functional run");
    finish_run();
  end

endmodule
