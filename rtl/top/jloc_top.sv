// Top level of the locate engine: the pin stage, reset synchronizers, the register ring, four walker partitions
// and the shared units between them (interval queue, dispatcher, sample unit and reorder buffer). Every link
// and fabric pin has a register next to it, so the walkers and the shared units see registered signals only.
// The free core clock reaches only the catch registers, credit counters, engine control and the region gates.
// Each walker channel's band registers, the queue and dispatcher, the reorder buffer and sample unit, and the
// ring node's counters sit behind a region gate that their work opens.
module jloc_top
  import jloc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [79:0]              scan_in,
  output logic [79:0]              scan_out,
  input  logic                     mbist_en,
  output logic                     mbist_done,
  output logic                     mbist_fail,
  input  logic                     ivl_valid,
  // bit 63 of an interval and bits 63:35 of a sample word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              ivl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     ivl_credit,
  output logic                     mem_w0_req_valid,
  output logic [LINE_ADDR_W-1:0]   mem_w0_req_addr,
  output logic [MEM_TAG_W-1:0]     mem_w0_req_tag,
  input  logic                     mem_w0_req_credit,
  input  logic                     mem_w0_rsp_valid,
  input  logic [MEM_TAG_W-1:0]     mem_w0_rsp_tag,
  input  logic [BUCKET_BITS-1:0]   mem_w0_rsp_data,
  output logic                     mem_w1_req_valid,
  output logic [LINE_ADDR_W-1:0]   mem_w1_req_addr,
  output logic [MEM_TAG_W-1:0]     mem_w1_req_tag,
  input  logic                     mem_w1_req_credit,
  input  logic                     mem_w1_rsp_valid,
  input  logic [MEM_TAG_W-1:0]     mem_w1_rsp_tag,
  input  logic [BUCKET_BITS-1:0]   mem_w1_rsp_data,
  output logic                     mem_w2_req_valid,
  output logic [LINE_ADDR_W-1:0]   mem_w2_req_addr,
  output logic [MEM_TAG_W-1:0]     mem_w2_req_tag,
  input  logic                     mem_w2_req_credit,
  input  logic                     mem_w2_rsp_valid,
  input  logic [MEM_TAG_W-1:0]     mem_w2_rsp_tag,
  input  logic [BUCKET_BITS-1:0]   mem_w2_rsp_data,
  output logic                     mem_w3_req_valid,
  output logic [LINE_ADDR_W-1:0]   mem_w3_req_addr,
  output logic [MEM_TAG_W-1:0]     mem_w3_req_tag,
  input  logic                     mem_w3_req_credit,
  input  logic                     mem_w3_rsp_valid,
  input  logic [MEM_TAG_W-1:0]     mem_w3_rsp_tag,
  input  logic [BUCKET_BITS-1:0]   mem_w3_rsp_data,
  output logic                     mem_s_req_valid,
  output logic [SAMPLE_ADDR_W-1:0] mem_s_req_addr,
  output logic [SAMPLE_TAG_W-1:0]  mem_s_req_tag,
  input  logic                     mem_s_req_credit,
  input  logic                     mem_s_rsp_valid,
  input  logic [SAMPLE_TAG_W-1:0]  mem_s_rsp_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              mem_s_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     pos_valid,
  output logic [63:0]              pos_data,
  input  logic                     pos_credit
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_n;
  logic core_reset_n;
  logic ring_reset_n;

  // region clocks
  localparam int CHANNEL_SEGMENTS = 4;
  localparam int SEGMENT_BITS = BUCKET_BITS / CHANNEL_SEGMENTS;
  localparam int DEAD_ENTRY = 31;
  logic [WALKERS-1:0][CHANNEL_SEGMENTS-1:0] channel_clk;
  logic [WALKERS-1:0] channel_wake;
  logic [WALKERS-1:0] request_clk;
  logic dispatch_clk;
  logic dispatch_wake;
  logic intervals_busy;
  logic dispatch_busy;
  logic result_clk;
  logic sample_busy;
  logic deal_soon;
  logic result_open;
  logic reorder_busy;
  logic node_clk;
  logic snapshot_busy;
  logic [4:0] count_events_next;

  // pin stage, walker channels
  logic [WALKERS-1:0] req_credit_pin;
  logic [WALKERS-1:0] rsp_valid_pin;
  logic [WALKERS-1:0][MEM_TAG_W-1:0] rsp_tag_pin;
  logic [WALKERS-1:0][BUCKET_BITS-1:0] rsp_data_pin;
  logic [WALKERS-1:0] req_credit_q;
  logic [WALKERS-1:0] rsp_valid_q;
  logic [WALKERS-1:0][MEM_TAG_W-1:0] rsp_tag_q;
  logic [WALKERS-1:0][BUCKET_BITS-1:0] rsp_data_q;
  localparam int RSP_WINDOW = QUIET_CYCLES;
  localparam int RSP_TIMER_W = $clog2(RSP_WINDOW);
  logic [WALKERS-1:0][RSP_TIMER_W-1:0] rsp_timer_q;
  logic [WALKERS-1:0] rsp_window_q;
  logic [WALKERS-1:0] walker_req_valid;
  logic [WALKERS-1:0][LINE_ADDR_W-1:0] walker_req_addr;
  logic [WALKERS-1:0][MEM_TAG_W-1:0] walker_req_tag;
  logic [WALKERS-1:0] req_valid_q;
  logic [WALKERS-1:0][LINE_ADDR_W-1:0] req_addr_q;
  logic [WALKERS-1:0][MEM_TAG_W-1:0] req_tag_q;

  // pin stage, links and sample channel
  logic ivl_valid_q;
  logic [62:0] ivl_data_q;
  logic ivl_credit_q;
  logic sample_req_credit_q;
  logic sample_rsp_valid_q;
  logic [SAMPLE_TAG_W-1:0] sample_rsp_tag_q;
  logic [ROW_W-1:0] sample_rsp_data_q;
  logic sample_req_valid_q;
  logic [SAMPLE_ADDR_W-1:0] sample_req_addr_q;
  logic [SAMPLE_TAG_W-1:0] sample_req_tag_q;
  logic pos_credit_q;
  logic pos_valid_q;
  logic [63:0] pos_data_q;

  // ring
  logic ring_in_valid_q;
  logic [RING_W-1:0] ring_in_data_q;
  logic node_ring_valid;
  logic [RING_W-1:0] node_ring_data;
  logic [WALKERS-1:0] walker_ring_valid;
  logic [WALKERS-1:0][RING_W-1:0] walker_ring_data;
  logic ring_return_valid;
  logic [RING_W-1:0] ring_return_data;
  logic ring_out_valid_q;
  logic [RING_W-1:0] ring_out_data_q;

  // configuration and engine
  logic ring_enable;
  logic [ROW_W-1:0] ring_text_length;
  logic [SAMPLE_ADDR_W-1:0] ring_sample_base;
  logic running;
  logic draining;
  logic drain_start;
  logic drained;
  logic walk_enable;
  logic [ROW_W-1:0] text_length;
  logic [SAMPLE_ADDR_W-1:0] sample_base;
  logic epoch;
  logic quiet;
  logic credit_wait_done;
  logic [4:0] count_events;
  logic [4:0] core_status;

  // interval queue
  logic [5:0] queue_write_address;
  logic queue_read_enable;
  logic [5:0] queue_read_address;
  // bit 63 of a queue word is the reserved interval bit, written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] queue_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic queue_credit;
  logic head_valid;
  logic [ROW_W-1:0] head_row;
  logic [COUNT_W-1:0] head_count;
  logic [QTAG_W-1:0] head_qtag;
  logic head_pop;
  logic intervals_empty;

  // dispatcher and walkers
  logic dispatch;
  logic dispatch_idle;
  logic slot_free;
  logic [WALKERS-1:0] walk_credit;
  logic [WALKERS-1:0] walk_valid;
  logic [WALKERS-1:0][ROW_W-1:0] walk_row;
  logic [WALKERS-1:0][QTAG_W-1:0] walk_qtag;
  logic [WALKERS-1:0][SEQ_W-1:0] walk_seq;
  logic [WALKERS-1:0] smp_valid;
  logic [WALKERS-1:0][ROW_W-1:0] smp_index;
  logic [WALKERS-1:0][STEPS_W-1:0] smp_steps;
  logic [WALKERS-1:0][QTAG_W-1:0] smp_qtag;
  logic [WALKERS-1:0][SEQ_W-1:0] smp_seq;
  logic [WALKERS-1:0] smp_err;
  logic [WALKERS-1:0] smp_credit;
  logic [WALKERS-1:0][SCAN_CHAINS-1:0] walker_scan_out;
  logic [WALKERS-1:0] walker_mbist_done;
  logic [WALKERS-1:0] walker_mbist_fail;

  // sample unit and reorder buffer
  logic sample_req_valid;
  logic [SAMPLE_ADDR_W-1:0] sample_req_addr;
  logic [SAMPLE_TAG_W-1:0] sample_req_tag;
  logic [1:0] rob_write_enable;
  logic [1:0][6:0] rob_write_address;
  logic [1:0][63:0] rob_write_data;
  logic sample_dropped;
  logic [1:0] rob_read_enable;
  logic [6:0] rob_read_address;
  logic [63:0] rob_read_data_even;
  logic [63:0] rob_read_data_odd;
  logic rob_empty;
  logic position_valid;
  logic [63:0] position_data;

  // register file clocks
  logic queue_clock_enable;
  logic rob0_clock_enable;
  logic rob1_clock_enable;
  logic queue_clk;
  logic rob0_clk;
  logic rob1_clk;

  // memory test
  logic bist_active;
  logic [2:0] engine_done;
  logic [2:0] engine_fail;

  // scan
  logic [TOP_SCAN_CHAINS-2:0] scan_core_q;
  logic scan_ring_q;

  // Resets are asserted at once and released through two flops. Each walker adds one register stage of its own,
  // so the top's logic takes the same stage here and leaves reset in the same cycle as the walkers.
  jloc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  jloc_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_rst_sync_n)
  );

  jloc_reset_sync u_ring_reset_core_sync (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_rst_core_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_sync_n;
  end

  // walker channel pins
  assign req_credit_pin = {mem_w3_req_credit, mem_w2_req_credit, mem_w1_req_credit, mem_w0_req_credit};
  assign rsp_valid_pin = {mem_w3_rsp_valid, mem_w2_rsp_valid, mem_w1_rsp_valid, mem_w0_rsp_valid};
  assign rsp_tag_pin = {mem_w3_rsp_tag, mem_w2_rsp_tag, mem_w1_rsp_tag, mem_w0_rsp_tag};
  assign rsp_data_pin = {mem_w3_rsp_data, mem_w2_rsp_data, mem_w1_rsp_data, mem_w0_rsp_data};

  for (genvar k = 0; k < WALKERS; k++) begin : gen_channel
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        req_credit_q[k] <= 1'b0;
        rsp_valid_q[k] <= 1'b0;
        req_valid_q[k] <= 1'b0;
      end else begin
        req_credit_q[k] <= req_credit_pin[k];
        rsp_valid_q[k] <= rsp_valid_pin[k];
        req_valid_q[k] <= walker_req_valid[k];
      end
    end

    // The request's address and tag pin registers load only with a request, so their gate opens on the walker's
    // own request register, the one that the pin register of mem_w<k>_req_valid takes.
    jloc_clock_gate u_request_gate (
      .clk(core_clk),
      .enable(walker_req_valid[k]),
      .test_enable(scan_en),
      .gated_clk(request_clk[k])
    );

    always_ff @(posedge request_clk[k]) begin
      req_addr_q[k] <= walker_req_addr[k];
      req_tag_q[k] <= walker_req_tag[k];
    end

    // The channel's return registers are spread over the whole south edge, byte by byte, so each quarter of
    // the edge has a gate of its own, all opened by the same terms: a request leaving the walker, its pin
    // register, or the response window.
    assign channel_wake[k] = walker_req_valid[k] || req_valid_q[k] || rsp_window_q[k];

    for (genvar s = 0; s < CHANNEL_SEGMENTS; s++) begin : gen_segment
      jloc_region_gate u_channel_gate (
        .clk(core_clk),
        .reset(!core_rst_sync_n),
        .wake(channel_wake[k]),
        .test_enable(scan_en),
        .open(),
        .gated_clk(channel_clk[k][s])
      );

      logic [SEGMENT_BITS-1:0] rsp_segment_q;

      always_ff @(posedge channel_clk[k][s]) begin
        if (rsp_window_q[k]) begin
          rsp_segment_q <= rsp_data_pin[k][s * SEGMENT_BITS +: SEGMENT_BITS];
        end
      end

      assign rsp_data_q[k][s * SEGMENT_BITS +: SEGMENT_BITS] = rsp_segment_q;
    end

    // Response window: open from the cycle after each request for RSP_WINDOW cycles. The fabric answers
    // within 1,000 cycles of a request, so every response arrives while it is open. The data and tag
    // registers load only while the window is open, enabled from a register rather than from the rsp_valid
    // pin, whose input budget leaves no time to reach clock gates spread along the whole south edge.
    always_ff @(posedge channel_clk[k][0]) begin
      if (!core_reset_n) begin
        rsp_timer_q[k] <= '0;
        rsp_window_q[k] <= 1'b0;
      end else if (req_valid_q[k]) begin
        rsp_timer_q[k] <= RSP_TIMER_W'(RSP_WINDOW - 1);
        rsp_window_q[k] <= 1'b1;
      end else if (rsp_timer_q[k] != '0) begin
        rsp_timer_q[k] <= rsp_timer_q[k] - 1'b1;
        rsp_window_q[k] <= 1'b1;
      end else begin
        rsp_window_q[k] <= 1'b0;
      end
    end

    // A response outside the window breaks the fabric's response time. Its valid still reaches the walker,
    // and so that no old tag can match a pending entry, the tag register takes an entry that is never
    // allocated at the clock after the window closes.
    always_ff @(posedge channel_clk[k][0]) begin
      if (rsp_window_q[k]) begin
        rsp_tag_q[k] <= rsp_tag_pin[k];
      end else begin
        rsp_tag_q[k] <= MEM_TAG_W'(DEAD_ENTRY);
      end
    end
  end

  assign mem_w0_req_valid = req_valid_q[0];
  assign mem_w0_req_addr = req_addr_q[0];
  assign mem_w0_req_tag = req_tag_q[0];
  assign mem_w1_req_valid = req_valid_q[1];
  assign mem_w1_req_addr = req_addr_q[1];
  assign mem_w1_req_tag = req_tag_q[1];
  assign mem_w2_req_valid = req_valid_q[2];
  assign mem_w2_req_addr = req_addr_q[2];
  assign mem_w2_req_tag = req_tag_q[2];
  assign mem_w3_req_valid = req_valid_q[3];
  assign mem_w3_req_addr = req_addr_q[3];
  assign mem_w3_req_tag = req_tag_q[3];

  // link and sample channel pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ivl_valid_q <= 1'b0;
      ivl_credit_q <= 1'b0;
      sample_req_credit_q <= 1'b0;
      sample_rsp_valid_q <= 1'b0;
      sample_req_valid_q <= 1'b0;
      pos_credit_q <= 1'b0;
      pos_valid_q <= 1'b0;
    end else begin
      ivl_valid_q <= ivl_valid;
      ivl_credit_q <= queue_credit;
      sample_req_credit_q <= mem_s_req_credit;
      sample_rsp_valid_q <= mem_s_rsp_valid;
      sample_req_valid_q <= sample_req_valid;
      pos_credit_q <= pos_credit;
      pos_valid_q <= position_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ivl_valid) begin
      ivl_data_q <= ivl_data[62:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (mem_s_rsp_valid) begin
      sample_rsp_tag_q <= mem_s_rsp_tag;
      sample_rsp_data_q <= mem_s_rsp_data[ROW_W-1:0];
    end
  end

  always_ff @(posedge result_clk) begin
    if (sample_req_valid) begin
      sample_req_addr_q <= sample_req_addr;
      sample_req_tag_q <= sample_req_tag;
    end
  end

  always_ff @(posedge result_clk) begin
    if (position_valid) begin
      pos_data_q <= position_data;
    end
  end

  assign ivl_credit = ivl_credit_q;
  assign mem_s_req_valid = sample_req_valid_q;
  assign mem_s_req_addr = sample_req_addr_q;
  assign mem_s_req_tag = sample_req_tag_q;
  assign pos_valid = pos_valid_q;
  assign pos_data = pos_data_q;

  // ring pins and return register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
      ring_return_valid <= 1'b0;
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
      ring_return_valid <= walker_ring_valid[WALKERS-1];
      ring_out_valid_q <= ring_return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_in_data_q <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (walker_ring_valid[WALKERS-1]) begin
      ring_return_data <= walker_ring_data[WALKERS-1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_return_valid) begin
      ring_out_data_q <= ring_return_data;
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data = ring_out_data_q;

  // top ring node
  jloc_top_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(node_clk),
    .core_free_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_in_valid(ring_in_valid_q),
    .ring_in_data(ring_in_data_q),
    .ring_out_valid(node_ring_valid),
    .ring_out_data(node_ring_data),
    .count_events(count_events),
    .core_status(core_status),
    .enable(ring_enable),
    .text_length(ring_text_length),
    .sample_base(ring_sample_base),
    .snapshot_busy(snapshot_busy)
  );

  // counter strobes and status for the node
  // A strobe's register is loaded one cycle before the counter takes it, so the node's gate opens on the
  // strobe's source and stays open while a strobe or an unanswered snapshot request is left.
  assign count_events_next = {sample_dropped, position_valid && position_data[63], position_valid, dispatch, ivl_valid_q};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_events <= '0;
    end else begin
      count_events <= count_events_next;
    end
  end

  jloc_region_gate u_node_gate (
    .clk(core_clk),
    .reset(!core_rst_sync_n),
    .wake((|count_events_next) || (|count_events) || snapshot_busy),
    .test_enable(scan_en),
    .open(),
    .gated_clk(node_clk)
  );

  always_ff @(posedge core_clk) begin
    core_status[0] <= !core_reset_n;
    core_status[1] <= running;
    core_status[2] <= draining;
    core_status[3] <= mbist_done;
    core_status[4] <= mbist_fail;
  end

  // engine control
  jloc_top_engine u_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_rst_n(ring_rst_core_n),
    .enable(ring_enable),
    .text_length(ring_text_length),
    .sample_base(ring_sample_base),
    .drained(drained),
    .running(running),
    .draining(draining),
    .drain_start(drain_start),
    .walk_enable(walk_enable),
    .text_length_shadow(text_length),
    .sample_base_shadow(sample_base),
    .epoch(epoch),
    .quiet(quiet),
    .credit_wait_done(credit_wait_done)
  );

  assign drained = intervals_empty && dispatch_idle && rob_empty;

  // interval queue
  // Queue and dispatcher. An interval at the pin opens the gate one edge before its pin register writes the
  // queue, and the region stays open while an interval is queued, read or dealt.
  assign dispatch_wake = ivl_valid || ivl_valid_q || intervals_busy || dispatch_busy;

  jloc_region_gate u_dispatch_gate (
    .clk(core_clk),
    .reset(!core_rst_sync_n),
    .wake(dispatch_wake),
    .test_enable(scan_en),
    .open(),
    .gated_clk(dispatch_clk)
  );

  jloc_top_intervals u_intervals (
    .clk(dispatch_clk),
    .free_clk(core_clk),
    .rst_n(core_reset_n),
    .running(running),
    .draining(draining),
    .drain_start(drain_start),
    .credit_wait_done(credit_wait_done),
    .write_valid(ivl_valid_q),
    .write_address(queue_write_address),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data[62:0]),
    .credit(queue_credit),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_count(head_count),
    .head_qtag(head_qtag),
    .head_pop(head_pop),
    .empty(intervals_empty),
    .busy(intervals_busy)
  );

  // Each register file, with its memory test engine, is clocked only in a cycle with a read or a write, while
  // the memory test runs, and during core reset so that the engine is reset. Both clock pins of the macro draw
  // their internal energy on every edge, so a free-running clock would cost full power in every idle cycle.
  assign queue_clock_enable = queue_read_enable | ivl_valid_q | bist_active | !core_reset_n;
  assign rob0_clock_enable = rob_read_enable[0] | rob_write_enable[0] | bist_active | !core_reset_n;
  assign rob1_clock_enable = rob_read_enable[1] | rob_write_enable[1] | bist_active | !core_reset_n;

  jloc_clock_gate u_queue_gate (
    .clk(core_clk),
    .enable(queue_clock_enable),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  jloc_clock_gate u_rob0_gate (
    .clk(core_clk),
    .enable(rob0_clock_enable),
    .test_enable(test_mode),
    .gated_clk(rob0_clk)
  );

  jloc_clock_gate u_rob1_gate (
    .clk(core_clk),
    .enable(rob1_clock_enable),
    .test_enable(test_mode),
    .gated_clk(rob1_clk)
  );

  jloc_regfile_64x64 u_queue (
    .clk(queue_clk),
    .rst_n(core_reset_n),
    .bist_active(bist_active),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write_enable(ivl_valid_q),
    .write_address(queue_write_address),
    .write_data({1'b0, ivl_data_q}),
    .bist_done(engine_done[0]),
    .bist_fail(engine_fail[0])
  );

  // dispatcher
  jloc_top_dispatch u_dispatch (
    .clk(dispatch_clk),
    .free_clk(core_clk),
    .rst_n(core_reset_n),
    .walk_enable(walk_enable),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_count(head_count),
    .head_qtag(head_qtag),
    .head_pop(head_pop),
    .slot_free(slot_free),
    .dispatch(dispatch),
    .idle(dispatch_idle),
    .busy(dispatch_busy),
    .deal_soon(deal_soon),
    .walk_credit(walk_credit),
    .walk_valid(walk_valid),
    .walk_row(walk_row),
    .walk_qtag(walk_qtag),
    .walk_seq(walk_seq)
  );

  // Walkers. The ring runs from the top node through walkers 0 to 3 and back along the band.
  jloc_walker u_walker0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .epoch(epoch),
    .walk_enable(walk_enable),
    .walk_valid(walk_valid[0]),
    .walk_row(walk_row[0]),
    .walk_qtag(walk_qtag[0]),
    .walk_seq(walk_seq[0]),
    .walk_credit(walk_credit[0]),
    .smp_valid(smp_valid[0]),
    .smp_index(smp_index[0]),
    .smp_steps(smp_steps[0]),
    .smp_qtag(smp_qtag[0]),
    .smp_seq(smp_seq[0]),
    .smp_err(smp_err[0]),
    .smp_credit(smp_credit[0]),
    .mem_req_valid(walker_req_valid[0]),
    .mem_req_addr(walker_req_addr[0]),
    .mem_req_tag(walker_req_tag[0]),
    .mem_req_credit(req_credit_q[0]),
    .mem_rsp_valid(rsp_valid_q[0]),
    .mem_rsp_tag(rsp_tag_q[0]),
    .mem_rsp_data(rsp_data_q[0]),
    .ring_in_valid(node_ring_valid),
    .ring_in_data(node_ring_data),
    .ring_out_valid(walker_ring_valid[0]),
    .ring_out_data(walker_ring_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(walker_scan_out[0]),
    .mbist_en(mbist_en),
    .mbist_done(walker_mbist_done[0]),
    .mbist_fail(walker_mbist_fail[0])
  );

  jloc_walker u_walker1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .epoch(epoch),
    .walk_enable(walk_enable),
    .walk_valid(walk_valid[1]),
    .walk_row(walk_row[1]),
    .walk_qtag(walk_qtag[1]),
    .walk_seq(walk_seq[1]),
    .walk_credit(walk_credit[1]),
    .smp_valid(smp_valid[1]),
    .smp_index(smp_index[1]),
    .smp_steps(smp_steps[1]),
    .smp_qtag(smp_qtag[1]),
    .smp_seq(smp_seq[1]),
    .smp_err(smp_err[1]),
    .smp_credit(smp_credit[1]),
    .mem_req_valid(walker_req_valid[1]),
    .mem_req_addr(walker_req_addr[1]),
    .mem_req_tag(walker_req_tag[1]),
    .mem_req_credit(req_credit_q[1]),
    .mem_rsp_valid(rsp_valid_q[1]),
    .mem_rsp_tag(rsp_tag_q[1]),
    .mem_rsp_data(rsp_data_q[1]),
    .ring_in_valid(walker_ring_valid[0]),
    .ring_in_data(walker_ring_data[0]),
    .ring_out_valid(walker_ring_valid[1]),
    .ring_out_data(walker_ring_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(walker_scan_out[1]),
    .mbist_en(mbist_en),
    .mbist_done(walker_mbist_done[1]),
    .mbist_fail(walker_mbist_fail[1])
  );

  jloc_walker u_walker2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .epoch(epoch),
    .walk_enable(walk_enable),
    .walk_valid(walk_valid[2]),
    .walk_row(walk_row[2]),
    .walk_qtag(walk_qtag[2]),
    .walk_seq(walk_seq[2]),
    .walk_credit(walk_credit[2]),
    .smp_valid(smp_valid[2]),
    .smp_index(smp_index[2]),
    .smp_steps(smp_steps[2]),
    .smp_qtag(smp_qtag[2]),
    .smp_seq(smp_seq[2]),
    .smp_err(smp_err[2]),
    .smp_credit(smp_credit[2]),
    .mem_req_valid(walker_req_valid[2]),
    .mem_req_addr(walker_req_addr[2]),
    .mem_req_tag(walker_req_tag[2]),
    .mem_req_credit(req_credit_q[2]),
    .mem_rsp_valid(rsp_valid_q[2]),
    .mem_rsp_tag(rsp_tag_q[2]),
    .mem_rsp_data(rsp_data_q[2]),
    .ring_in_valid(walker_ring_valid[1]),
    .ring_in_data(walker_ring_data[1]),
    .ring_out_valid(walker_ring_valid[2]),
    .ring_out_data(walker_ring_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(walker_scan_out[2]),
    .mbist_en(mbist_en),
    .mbist_done(walker_mbist_done[2]),
    .mbist_fail(walker_mbist_fail[2])
  );

  jloc_walker u_walker3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_sync_n),
    .ring_rst_n(ring_rst_sync_n),
    .epoch(epoch),
    .walk_enable(walk_enable),
    .walk_valid(walk_valid[3]),
    .walk_row(walk_row[3]),
    .walk_qtag(walk_qtag[3]),
    .walk_seq(walk_seq[3]),
    .walk_credit(walk_credit[3]),
    .smp_valid(smp_valid[3]),
    .smp_index(smp_index[3]),
    .smp_steps(smp_steps[3]),
    .smp_qtag(smp_qtag[3]),
    .smp_seq(smp_seq[3]),
    .smp_err(smp_err[3]),
    .smp_credit(smp_credit[3]),
    .mem_req_valid(walker_req_valid[3]),
    .mem_req_addr(walker_req_addr[3]),
    .mem_req_tag(walker_req_tag[3]),
    .mem_req_credit(req_credit_q[3]),
    .mem_rsp_valid(rsp_valid_q[3]),
    .mem_rsp_tag(rsp_tag_q[3]),
    .mem_rsp_data(rsp_data_q[3]),
    .ring_in_valid(walker_ring_valid[2]),
    .ring_in_data(walker_ring_data[2]),
    .ring_out_valid(walker_ring_valid[3]),
    .ring_out_data(walker_ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(walker_scan_out[3]),
    .mbist_en(mbist_en),
    .mbist_done(walker_mbist_done[3]),
    .mbist_fail(walker_mbist_fail[3])
  );

  // Reorder buffer and sample unit. The region is opened by its events, not by rows in flight, which wait in
  // the walkers for most of their time: a row that can leave at the next edge (it takes its reorder slot at the
  // edge where it leaves), a walker's sample or error (one edge ahead of the FIFO's catch register), a sample
  // response, a credit owed to a walker, a slot ready to drain or a position credit coming in, and the quiet window. The credit counts on the free clock
  // take an issue or a drain only in a cycle whose region edge comes.
  jloc_region_gate u_result_gate (
    .clk(core_clk),
    .reset(!core_rst_sync_n),
    .wake(deal_soon || (|smp_valid) || sample_busy || reorder_busy || pos_credit_q || quiet || mem_s_rsp_valid ||
          sample_rsp_valid_q),
    .test_enable(scan_en),
    .open(result_open),
    .gated_clk(result_clk)
  );

  // sample unit
  jloc_top_sample u_sample (
    .clk(result_clk),
    .free_clk(core_clk),
    .scan_en(scan_en),
    .open(result_open),
    .rst_n(core_reset_n),
    .epoch(epoch),
    .quiet(quiet),
    .credit_wait_done(credit_wait_done),
    .text_length(text_length),
    .sample_base(sample_base),
    .smp_valid(smp_valid),
    .smp_index(smp_index),
    .smp_steps(smp_steps),
    .smp_qtag(smp_qtag),
    .smp_seq(smp_seq),
    .smp_err(smp_err),
    .smp_credit(smp_credit),
    .req_credit(sample_req_credit_q),
    .req_valid(sample_req_valid),
    .req_addr(sample_req_addr),
    .req_tag(sample_req_tag),
    .rsp_valid(sample_rsp_valid_q),
    .rsp_tag(sample_rsp_tag_q),
    .rsp_data(sample_rsp_data_q),
    .rob_write_enable(rob_write_enable),
    .rob_write_address(rob_write_address),
    .rob_write_data(rob_write_data),
    .dropped(sample_dropped),
    .busy(sample_busy)
  );

  // reorder buffer, even sequence numbers in bank 0
  jloc_top_reorder u_reorder (
    .clk(result_clk),
    .free_clk(core_clk),
    .open(result_open),
    .rst_n(core_reset_n),
    .allocate(dispatch),
    .slot_free(slot_free),
    .empty(rob_empty),
    .write_enable(rob_write_enable),
    .write_address(rob_write_address),
    .read_enable(rob_read_enable),
    .read_address(rob_read_address),
    .read_data_even(rob_read_data_even),
    .read_data_odd(rob_read_data_odd),
    .pos_credit(pos_credit_q),
    .pos_valid(position_valid),
    .pos_data(position_data),
    .busy(reorder_busy)
  );

  jloc_regfile_128x64 u_rob0 (
    .clk(rob0_clk),
    .rst_n(core_reset_n),
    .bist_active(bist_active),
    .read_enable(rob_read_enable[0]),
    .read_address(rob_read_address),
    .read_data(rob_read_data_even),
    .write_enable(rob_write_enable[0]),
    .write_address(rob_write_address[0]),
    .write_data(rob_write_data[0]),
    .bist_done(engine_done[1]),
    .bist_fail(engine_fail[1])
  );

  jloc_regfile_128x64 u_rob1 (
    .clk(rob1_clk),
    .rst_n(core_reset_n),
    .bist_active(bist_active),
    .read_enable(rob_read_enable[1]),
    .read_address(rob_read_address),
    .read_data(rob_read_data_odd),
    .write_enable(rob_write_enable[1]),
    .write_address(rob_write_address[1]),
    .write_data(rob_write_data[1]),
    .bist_done(engine_done[2]),
    .bist_fail(engine_fail[2])
  );

  // memory test of the three top macros and the walkers
  jloc_top_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .mbist_en(mbist_en),
    .engine_done(engine_done),
    .engine_fail(engine_fail),
    .walker_done(walker_mbist_done),
    .walker_fail(walker_mbist_fail),
    .bist_active(bist_active),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Scan ports. Chains 0 to 14 are on core_clk and chain 15 on ring_clk. Stitching replaces these flops.
  always_ff @(posedge core_clk) begin
    scan_core_q <= scan_in[TOP_SCAN_CHAINS-2:0];
  end

  always_ff @(posedge ring_clk) begin
    scan_ring_q <= scan_in[TOP_SCAN_CHAINS-1];
  end

  assign scan_out = {walker_scan_out, scan_ring_q, scan_core_q};

endmodule
