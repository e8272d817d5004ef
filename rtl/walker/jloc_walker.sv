// Walker partition: up to 128 walks stepped through the W0 to W5 pipeline
// around the context table, with a 64-line bucket cache and its miss unit.
// Registers that catch walks, fills, credits and configuration run on the free
// core clock, and everything else sits behind the root clock gate, which a
// registered busy term keeps open while any walk, fill or input is live, or
// behind the input buffer's own gate.
module jloc_walker
  import jloc_pkg::ROW_W, jloc_pkg::QTAG_W, jloc_pkg::SEQ_W, jloc_pkg::STEPS_W,
    jloc_pkg::LINE_ADDR_W, jloc_pkg::MEM_TAG_W, jloc_pkg::BUCKET_BITS, jloc_pkg::RING_W,
    jloc_pkg::SCAN_CHAINS, jloc_pkg::LINE_W, jloc_pkg::SLOT_W, jloc_pkg::ENTRY_W,
    jloc_pkg::BUCKET_W, jloc_pkg::TAG_W, jloc_pkg::BKT_SYMBOLS_LSB, jloc_pkg::BKT_MARKERS_LSB,
    jloc_pkg::BKT_RANK_LSB, jloc_pkg::COUNT_FIELD_W;
#(
  parameter int MSHR_ENTRIES = jloc_pkg::MSHR_ENTRIES
) (
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,
  input  logic                    epoch,
  input  logic                    walk_enable,
  input  logic                    walk_valid,
  input  logic [ROW_W-1:0]        walk_row,
  input  logic [QTAG_W-1:0]       walk_qtag,
  input  logic [SEQ_W-1:0]        walk_seq,
  output logic                    walk_credit,
  output logic                    smp_valid,
  output logic [ROW_W-1:0]        smp_index,
  output logic [STEPS_W-1:0]      smp_steps,
  output logic [QTAG_W-1:0]       smp_qtag,
  output logic [SEQ_W-1:0]        smp_seq,
  output logic                    smp_err,
  input  logic                    smp_credit,
  output logic                    mem_req_valid,
  output logic [LINE_ADDR_W-1:0]  mem_req_addr,
  output logic [MEM_TAG_W-1:0]    mem_req_tag,
  input  logic                    mem_req_credit,
  input  logic                    mem_rsp_valid,
  input  logic [MEM_TAG_W-1:0]    mem_rsp_tag,
  input  logic [BUCKET_BITS-1:0]  mem_rsp_data,
  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,
  // scan_en only steers the chains that stitching adds to the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    mbist_en,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  // reset stages and edge registers
  logic core_rst_n_q;
  logic ring_rst_n_q;
  logic epoch_q;
  logic mbist_en_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    epoch_q <= epoch;
    mbist_en_q <= mbist_en;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // scan ports
  // Each chain's port is driven by one flop on its own clock until the
  // netlist's chains are stitched in.
  logic [SCAN_CHAINS-2:0] scan_core_q;
  logic                   scan_ring_q;

  always_ff @(posedge core_clk) begin
    scan_core_q <= scan_in[SCAN_CHAINS-2:0];
  end

  always_ff @(posedge ring_clk) begin
    scan_ring_q <= scan_in[SCAN_CHAINS-1];
  end

  assign scan_out = {scan_ring_q, scan_core_q};

  // root clock gate
  logic core_gated_clk;
  logic root_enable;

  jloc_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (core_gated_clk)
  );

  // unit connections
  logic                   busy;
  logic                   running;
  logic                   snapshot_pending;
  logic                   enabled;
  logic                   sweeping;
  logic                   sweep_write;
  logic [LINE_W-1:0]      sweep_line;
  logic                   quiet;
  logic [LINE_ADDR_W-1:0] index_base;
  logic [ROW_W-1:0]       dollar_row;
  logic [LINE_ADDR_W-1:0] ring_index_base;
  logic [ROW_W-1:0]       ring_dollar_row;
  logic [4:0]             ring_miss_limit;
  logic [4:0]             miss_limit;

  logic                   input_pending;
  logic                   new_valid;
  logic [63:0]            new_entry;
  logic                   walk_taken;

  logic                   w0_valid;
  logic                   w0_new;
  logic [SLOT_W-1:0]      w0_slot;
  logic                   w1_valid;
  logic [SLOT_W-1:0]      w1_slot;
  logic [LINE_W-1:0]      w1_line;
  logic                   w1_replay;
  logic [ENTRY_W-1:0]     w1_replay_entry;
  logic                   w2_valid;
  logic [ROW_W-1:0]       w2_row;
  logic                   w2_hit;
  logic                   w3_valid;
  logic                   w3_miss;
  logic [BUCKET_W-1:0]    w3_bucket;
  logic                   w4_marked;
  logic [ROW_W-1:0]       w4_sum;
  logic                   w5_valid;
  logic [SLOT_W-1:0]      w5_slot;
  logic                   w5_ready;
  logic                   w5_park;
  logic                   w5_finish;
  logic                   w5_replay;
  logic [ENTRY_W-1:0]     w5_replay_entry;
  logic [63:0]            context_write_data;
  logic [63:0]            context_read_data;
  logic                   scheduler_live;

  logic                   lookup_park;
  logic                   lookup_alloc;
  logic [ENTRY_W-1:0]     lookup_entry;
  logic                   park_try;
  logic [ENTRY_W-1:0]     park_entry;
  logic [ENTRY_W-1:0]     stage_entry;
  logic [LINE_W-1:0]      stage_line;
  logic                   park_ok;
  logic                   mshr_live;
  logic                   issue_valid;
  logic                   issue_ready;
  logic [ENTRY_W-1:0]     issue_entry;
  logic [BUCKET_W-1:0]    issue_bucket;

  logic [ENTRY_W-1:0]     probe_entry;
  logic                   probe_pending;
  logic [BUCKET_W-1:0]    probe_bucket;
  logic                   fill_held;
  logic                   fill_valid;
  logic                   fill_accept;
  logic [ENTRY_W-1:0]     fill_entry;
  logic [LINE_W-1:0]      fill_line;
  logic [TAG_W-1:0]       fill_tag;
  logic [BUCKET_BITS-1:0] fill_data;

  logic                   sample_ready;
  logic [ROW_W-1:0]       sample_index;
  logic [STEPS_W-1:0]     sample_steps;
  logic [QTAG_W-1:0]      sample_qtag;
  logic [SEQ_W-1:0]       sample_seq;
  logic                   sample_err;
  logic                   event_step;
  logic                   event_hit;
  logic                   event_miss;
  logic                   event_merge;

  logic                   tag_enable;
  logic                   tag_write;
  logic [LINE_W-1:0]      tag_address;
  logic [27:0]            tag_write_data;
  logic                   data_enable;
  logic                   data_write;
  logic [LINE_W-1:0]      data_address;
  logic [255:0]           data0_write_data;
  logic [255:0]           data1_write_data;
  // The bucket's spare bits and the top bits of its 40-bit counts are never
  // used, because rows and sample indexes are 35 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]            tag_read_data;
  logic [255:0]           data0_read_data;
  logic [255:0]           data1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                   bist_active;
  logic [3:0]             engine_done;
  logic [3:0]             engine_fail;
  logic [8:0]             count_events;

  // Every source of a gated-domain change is in busy one cycle ahead, since
  // the gate enable is a register.
  assign busy = scheduler_live | mshr_live | input_pending | fill_held | fill_valid;
  assign running = root_enable;
  assign walk_taken = w0_new & running;

  // sequencing and shadow configuration
  jloc_walker_control u_control (
    .clk              (core_clk),
    .rst_n            (core_rst_n_q),
    .walk_enable      (walk_enable),
    .busy             (busy),
    .mbist_active     (mbist_en_q),
    .snapshot_pending (snapshot_pending),
    .walk_taken       (walk_taken),
    .fill_write       (fill_accept),
    .read_busy        (w1_valid),
    .ring_index_base  (ring_index_base),
    .ring_dollar_row  (ring_dollar_row),
    .ring_miss_limit  (ring_miss_limit),
    .root_enable      (root_enable),
    .enabled          (enabled),
    .sweeping         (sweeping),
    .sweep_write      (sweep_write),
    .sweep_line       (sweep_line),
    .quiet            (quiet),
    .index_base       (index_base),
    .dollar_row       (dollar_row),
    .miss_limit       (miss_limit),
    .walk_credit      (walk_credit)
  );

  // input buffer
  jloc_walker_input u_input (
    .clk        (core_clk),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .walk_valid (walk_valid),
    .walk_row   (walk_row),
    .walk_qtag  (walk_qtag),
    .walk_seq   (walk_seq),
    .pop        (walk_taken),
    .head_valid (new_valid),
    .head_entry (new_entry),
    .pending    (input_pending)
  );

  // W0 scheduler
  jloc_walker_scheduler u_scheduler (
    .clk             (core_gated_clk),
    .rst_n           (core_rst_n_q),
    .new_valid       (new_valid),
    .fill_hold       (fill_held),
    .sweeping        (sweeping),
    .w0_valid        (w0_valid),
    .w0_new          (w0_new),
    .w0_slot         (w0_slot),
    .w1_slot         (w1_slot),
    .w1_replay       (w1_replay),
    .w1_replay_entry (w1_replay_entry),
    .w5_valid        (w5_valid),
    .w5_slot         (w5_slot),
    .w5_ready        (w5_ready),
    .w5_park         (w5_park),
    .w5_park_entry   (park_entry),
    .w5_finish       (w5_finish),
    .wake_valid      (fill_accept),
    .wake_entry      (fill_entry),
    .live            (scheduler_live)
  );

  // context table
  jloc_regfile_128x64 u_context (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_n_q),
    .bist_active   (bist_active),
    .read_enable   (w0_valid & ~w0_new & ~test_mode),
    .read_address  (w0_slot),
    .read_data     (context_read_data),
    .write_enable  (w5_valid & ~test_mode),
    .write_address (w5_slot),
    .write_data    (context_write_data),
    .bist_done     (engine_done[0]),
    .bist_fail     (engine_fail[0])
  );

  // pipeline W1 to W5
  jloc_walker_pipe u_pipe (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_n_q),
    .w0_valid           (w0_valid),
    .w0_new             (w0_new),
    .w0_slot            (w0_slot),
    .new_entry          (new_entry),
    .context_read_data  (context_read_data),
    .w1_valid           (w1_valid),
    .w1_slot            (w1_slot),
    .w1_line            (w1_line),
    .w1_replay          (w1_replay),
    .w1_replay_entry    (w1_replay_entry),
    .w2_valid           (w2_valid),
    .w2_row             (w2_row),
    .w2_hit             (w2_hit),
    .w3_valid           (w3_valid),
    .w3_miss            (w3_miss),
    .w3_bucket          (w3_bucket),
    .lookup_park        (lookup_park),
    .lookup_alloc       (lookup_alloc),
    .lookup_entry       (lookup_entry),
    .w4_marked          (w4_marked),
    .w4_sum             (w4_sum),
    .w5_valid           (w5_valid),
    .w5_slot            (w5_slot),
    .park_try           (park_try),
    .park_entry         (park_entry),
    .stage_entry        (stage_entry),
    .stage_line         (stage_line),
    .park_ok            (park_ok),
    .sample_ready       (sample_ready),
    .w5_ready           (w5_ready),
    .w5_park            (w5_park),
    .w5_finish          (w5_finish),
    .w5_replay          (w5_replay),
    .w5_replay_entry    (w5_replay_entry),
    .context_write_data (context_write_data),
    .sample_index       (sample_index),
    .sample_steps       (sample_steps),
    .sample_qtag        (sample_qtag),
    .sample_seq         (sample_seq),
    .sample_err         (sample_err),
    .event_step         (event_step),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_merge        (event_merge)
  );

  // cache
  jloc_walker_cache u_cache (
    .test_mode        (test_mode),
    .read_valid       (w1_valid),
    .read_line        (w1_line),
    .fill_write       (fill_accept),
    .fill_line        (fill_line),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .sweep_write      (sweep_write),
    .sweep_line       (sweep_line),
    .tag_read_data    (tag_read_data),
    .compare_tag      (w2_row[ROW_W-1 -: TAG_W]),
    .hit              (w2_hit),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .data_address     (data_address),
    .data0_write_data (data0_write_data),
    .data1_write_data (data1_write_data)
  );

  jloc_sram_64x28 u_tag (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n_q),
    .bist_active (bist_active),
    .enable      (tag_enable),
    .write       (tag_write),
    .address     (tag_address),
    .write_data  (tag_write_data),
    .read_data   (tag_read_data),
    .bist_done   (engine_done[3]),
    .bist_fail   (engine_fail[3])
  );

  jloc_sram_64x256 u_data0 (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n_q),
    .bist_active (bist_active),
    .enable      (data_enable),
    .write       (data_write),
    .address     (data_address),
    .write_data  (data0_write_data),
    .read_data   (data0_read_data),
    .bist_done   (engine_done[1]),
    .bist_fail   (engine_fail[1])
  );

  jloc_sram_64x256 u_data1 (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n_q),
    .bist_active (bist_active),
    .enable      (data_enable),
    .write       (data_write),
    .address     (data_address),
    .write_data  (data1_write_data),
    .read_data   (data1_read_data),
    .bist_done   (engine_done[2]),
    .bist_fail   (engine_fail[2])
  );

  // rank unit
  jloc_walker_rank u_rank (
    .clk         (core_gated_clk),
    .w2_valid    (w2_valid),
    .w2_row      (w2_row),
    .symbols     (data0_read_data[BKT_SYMBOLS_LSB +: 128]),
    .markers     (data0_read_data[BKT_MARKERS_LSB +: 64]),
    .marker_rank (data0_read_data[BKT_RANK_LSB +: ROW_W]),
    .count_a     (data1_read_data[0*COUNT_FIELD_W +: ROW_W]),
    .count_c     (data1_read_data[1*COUNT_FIELD_W +: ROW_W]),
    .count_g     (data1_read_data[2*COUNT_FIELD_W +: ROW_W]),
    .count_t     (data1_read_data[3*COUNT_FIELD_W +: ROW_W]),
    .dollar_row  (dollar_row),
    .w3_valid    (w3_valid),
    .w4_marked   (w4_marked),
    .w4_sum      (w4_sum)
  );

  // miss unit
  jloc_walker_mshr #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_n_q),
    .miss_limit    (miss_limit),
    .lookup_valid  (w3_miss),
    .lookup_bucket (w3_bucket),
    .lookup_park   (lookup_park),
    .lookup_alloc  (lookup_alloc),
    .lookup_entry  (lookup_entry),
    .park_try      (park_try),
    .park_entry    (park_entry),
    .stage_entry   (stage_entry),
    .stage_line    (stage_line),
    .park_ok       (park_ok),
    .replay_valid  (w5_replay),
    .replay_entry  (w5_replay_entry),
    .probe_entry   (probe_entry),
    .probe_pending (probe_pending),
    .probe_bucket  (probe_bucket),
    .fill_valid    (fill_accept),
    .fill_entry    (fill_entry),
    .issue_ready   (issue_ready),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_bucket  (issue_bucket),
    .live          (mshr_live)
  );

  // fill path
  jloc_walker_fill u_fill (
    .clk           (core_clk),
    .gated_clk     (core_gated_clk),
    .rst_n         (core_rst_n_q),
    .rsp_valid     (mem_rsp_valid),
    .rsp_tag       (mem_rsp_tag),
    .rsp_data      (mem_rsp_data),
    .epoch         (epoch_q),
    .quiet         (quiet),
    .probe_entry   (probe_entry),
    .probe_pending (probe_pending),
    .probe_bucket  (probe_bucket),
    .held          (fill_held),
    .fill_valid    (fill_valid),
    .fill_accept   (fill_accept),
    .fill_entry    (fill_entry),
    .fill_line     (fill_line),
    .fill_tag      (fill_tag),
    .fill_data     (fill_data)
  );

  // memory requests
  jloc_walker_request u_request (
    .clk            (core_clk),
    .gated_clk      (core_gated_clk),
    .rst_n          (core_rst_n_q),
    .running        (running),
    .quiet          (quiet),
    .epoch          (epoch_q),
    .index_base     (index_base),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .issue_bucket   (issue_bucket),
    .issue_ready    (issue_ready),
    .mem_req_credit (mem_req_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag)
  );

  // sample output
  jloc_walker_sample u_sample (
    .clk        (core_clk),
    .gated_clk  (core_gated_clk),
    .rst_n      (core_rst_n_q),
    .running    (running),
    .send       (w5_finish),
    .index      (sample_index),
    .steps      (sample_steps),
    .qtag       (sample_qtag),
    .seq        (sample_seq),
    .err        (sample_err),
    .ready      (sample_ready),
    .smp_credit (smp_credit),
    .smp_valid  (smp_valid),
    .smp_index  (smp_index),
    .smp_steps  (smp_steps),
    .smp_qtag   (smp_qtag),
    .smp_seq    (smp_seq),
    .smp_err    (smp_err)
  );

  // counter events, bit i counts register 0x10+i
  // The counters take each event at its own edge, because the root gate may
  // shut right after the edge at which the last walk leaves W5.
  assign count_events = {
    w5_finish,
    w5_finish & sample_err,
    fill_valid & ~fill_accept,
    fill_accept,
    event_merge,
    event_miss,
    event_hit,
    event_step,
    w0_new
  };

  // memory BIST
  jloc_mbist_control #(
    .ENGINES (4)
  ) u_mbist (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n_q),
    .mbist_en    (mbist_en_q),
    .engine_done (engine_done),
    .engine_fail (engine_fail),
    .bist_active (bist_active),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ring node
  jloc_walker_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_q),
    .core_clk         (core_gated_clk),
    .core_free_clk    (core_clk),
    .core_rst_n       (core_rst_n_q),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .count_events     (count_events),
    .core_status      ({mbist_fail, mbist_done, sweeping, enabled, ~core_rst_n_q}),
    .snapshot_pending (snapshot_pending),
    .index_base       (ring_index_base),
    .dollar_row       (ring_dollar_row),
    .miss_limit       (ring_miss_limit)
  );

endmodule
