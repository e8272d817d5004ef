// Memory fabric model of one walker's line channel
`timescale 1ns/1ps

module jloc_tb_line_fabric #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dut_rst_n,
  input  logic         req_valid,
  input  logic [29:0]  req_addr,
  input  logic [5:0]   req_tag,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [5:0]   rsp_tag,
  output logic [511:0] rsp_data
);
  import jloc_tb_pkg::*;

  localparam int SLOTS = 160;
  localparam longint unsigned HELD = 64'hffff_ffff_ffff_ffff;
  localparam int GRACE = 4;

  // settings
  int latency_min = 100;
  int latency_max = 100;
  int burst_period = 0;
  bit hold = 1'b0;
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  bit credit_hold = 1'b0;
  bit allowed_region [REGIONS] = '{default: 1'b1};
  int duplicate_period = 0;

  // outstanding responses
  bit slot_valid [SLOTS] = '{default: '0};
  logic [5:0] slot_tag [SLOTS] = '{default: '0};
  logic [29:0] slot_addr [SLOTS] = '{default: '0};
  logic [511:0] slot_data [SLOTS] = '{default: '0};
  longint unsigned slot_due [SLOTS] = '{default: '0};
  longint unsigned slot_order [SLOTS] = '{default: '0};
  longint unsigned slot_issued [SLOTS] = '{default: '0};
  bit slot_stale [SLOTS] = '{default: '0};
  int slot_region [SLOTS] = '{default: '0};
  bit slot_bogus [SLOTS] = '{default: '0};
  longint unsigned order = '0;

  // credits and counts since the last core reset
  int granted = '0;
  int initial_left = '0;
  int held_credits = '0;
  longint unsigned credit_due [$];
  longint unsigned release_cycle = '0;
  longint unsigned reset_cycle = '0;
  bit in_reset = '0;
  longint unsigned requests = '0;
  longint unsigned fresh_delivered = '0;
  longint unsigned stale_delivered = '0;
  longint unsigned grace_delivered = '0;
  longint unsigned bogus_delivered = '0;
  longint unsigned requests_total = '0;
  longint unsigned fresh_total = '0;
  longint unsigned duplicates_sent = '0;
  int line_requests [logic [29:0]];

  function automatic int free_slot();
    for (int i = 0; i < SLOTS; i++) if (!slot_valid[i]) return i;
    return -1;
  endfunction

  function automatic int fresh_outstanding();
    int n;
    n = 0;
    for (int i = 0; i < SLOTS; i++) n += (slot_valid[i] && !slot_stale[i] && !slot_bogus[i]);
    return n;
  endfunction

  function automatic int pending_count();
    int n;
    n = 0;
    for (int i = 0; i < SLOTS; i++) n += slot_valid[i];
    return n;
  endfunction

  // sequencer controls
  function automatic void core_reset_begin();
    for (int i = 0; i < SLOTS; i++) slot_stale[i] = slot_valid[i];
    requests = 0;
    fresh_delivered = 0;
    stale_delivered = 0;
    grace_delivered = 0;
    bogus_delivered = 0;
  endfunction

  // stale responses wait for the partner's release; one that would pass the fabric's
  // response limit first is taken as delivered into the reset and is discarded
  function automatic void retime_stale(longint unsigned first, int spacing, longint unsigned latest);
    int n;
    n = 0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && slot_stale[i]) begin
        longint unsigned due;
        due = first + longint'(n * spacing);
        if (due > latest) due = latest;
        if (due - slot_issued[i] > MAX_RESPONSE_CYCLES) slot_valid[i] = 1'b0;
        else begin
          slot_due[i] = due;
          n++;
        end
      end
    end
  endfunction

  function automatic int stale_count();
    int n;
    n = 0;
    for (int i = 0; i < SLOTS; i++) n += (slot_valid[i] && slot_stale[i]);
    return n;
  endfunction

  function automatic void release_held(longint unsigned at);
    hold = 1'b0;
    for (int i = 0; i < SLOTS; i++) if (slot_valid[i] && slot_due[i] == HELD) slot_due[i] = at;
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

  // requests per line address, counted from the last clear
  function automatic void clear_line_requests();
    line_requests.delete();
  endfunction

  function automatic int lines_requested_twice();
    int n;
    n = 0;
    foreach (line_requests[address]) n += (line_requests[address] > 1);
    return n;
  endfunction

  function automatic void inject(logic [5:0] tag, logic [511:0] data, longint unsigned at);
    int i;
    i = free_slot();
    if (i < 0) begin
      fail($sformatf("walker %0d fabric model is full", CHANNEL));
      return;
    end
    slot_valid[i] = 1'b1;
    slot_tag[i] = tag;
    slot_addr[i] = '0;
    slot_data[i] = data;
    slot_due[i] = at;
    slot_order[i] = order++;
    slot_issued[i] = cycle;
    slot_stale[i] = 1'b0;
    slot_bogus[i] = 1'b1;
    slot_region[i] = -1;
  endfunction

  // requests, credits and responses
  always @(posedge clk) begin
    int pick;
    if (!rst_n) begin
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;
      granted = 0;
      initial_left = WALK_REQ_CREDITS;
      held_credits = 0;
      credit_due.delete();
      release_cycle = cycle + 1;
      if (!in_reset) reset_cycle = cycle;
      in_reset = 1'b1;
      if (req_valid === 1'b1 && cycle > reset_cycle + 4)
        fail($sformatf("walker %0d request while its fabric is in reset", CHANNEL));
    end else begin
      in_reset = 1'b0;

      // request
      if ($isunknown(req_valid)) fail($sformatf("walker %0d req_valid unknown", CHANNEL));
      if (req_valid === 1'b1) begin
        logic [511:0] data;
        int region;
        int slot;
        int latency;
        requests++;
        requests_total++;
        if (line_requests.exists(req_addr)) line_requests[req_addr]++;
        else line_requests[req_addr] = 1;
        if ($isunknown({req_addr, req_tag})) fail($sformatf("walker %0d request address or tag unknown", CHANNEL));
        if (granted <= 0) fail($sformatf("walker %0d request without a credit", CHANNEL));
        else granted--;
        if (cycle < quiet_until)
          fail($sformatf("walker %0d request %0d cycles after core reset, inside the quiet window", CHANNEL,
                         cycle - core_release_cycle));
        if (req_tag[5] !== expected_epoch)
          fail($sformatf("walker %0d request tag epoch %0d, current epoch is %0d", CHANNEL, req_tag[5], expected_epoch));
        if (req_tag[4:0] >= jloc_pkg::MSHR_ENTRIES)
          fail($sformatf("walker %0d request for entry %0d", CHANNEL, req_tag[4:0]));
        if (!index_line(req_addr, data, region))
          fail($sformatf("walker %0d request for line 0x%0h outside every index", CHANNEL, req_addr));
        else if (!allowed_region[region])
          fail($sformatf("walker %0d request for line 0x%0h of an index not in use", CHANNEL, req_addr));
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_valid[i] && !slot_stale[i] && !slot_bogus[i]) begin
            if (region >= 0 && slot_region[i] != region)
              fail($sformatf("walker %0d requests of %s and %s outstanding together", CHANNEL,
                             case_name[slot_region[i]], case_name[region]));
            if (slot_tag[i] == req_tag)
              fail($sformatf("walker %0d entry %0d requested again while outstanding", CHANNEL, req_tag[4:0]));
            if (region >= 0 && slot_addr[i] != req_addr
                && 6'(slot_addr[i] - region_line_base[region]) == 6'(req_addr - region_line_base[region]))
              fail($sformatf("walker %0d lines 0x%0h and 0x%0h outstanding together on one cache line", CHANNEL,
                             slot_addr[i], req_addr));
            if (slot_addr[i] == req_addr)
              fail($sformatf("walker %0d line 0x%0h requested twice while outstanding", CHANNEL, req_addr));
          end
        end
        slot = free_slot();
        if (slot < 0) fail($sformatf("walker %0d fabric model is full", CHANNEL));
        else begin
          latency = latency_min + ((latency_max > latency_min) ? int'($urandom_range(latency_max - latency_min)) : 0);
          slot_valid[slot] = 1'b1;
          slot_tag[slot] = req_tag;
          slot_addr[slot] = req_addr;
          slot_data[slot] = data;
          slot_region[slot] = region;
          slot_due[slot] = cycle + longint'(latency);
          if (burst_period > 0) slot_due[slot] = (slot_due[slot] / burst_period + 1) * burst_period;
          if (hold) slot_due[slot] = HELD;
          slot_order[slot] = order++;
          slot_issued[slot] = cycle;
          slot_stale[slot] = 1'b0;
          slot_bogus[slot] = 1'b0;
        end
        if (credit_hold) held_credits++;
        else begin
          int delay;
          delay = credit_delay_min
                + ((credit_delay_max > credit_delay_min) ? int'($urandom_range(credit_delay_max - credit_delay_min)) : 0);
          credit_due.push_back(cycle + longint'(delay));
        end
      end

      // credit: the initial ones first
      req_credit <= 1'b0;
      if (initial_left > 0 && cycle >= release_cycle + CREDIT_WAIT) begin
        req_credit <= 1'b1;
        initial_left--;
        granted++;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        req_credit <= 1'b1;
        void'(credit_due.pop_front());
        granted++;
      end

      // response: earliest due first; a stale one past the fabric's limit went into the reset
      pick = -1;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] && slot_stale[i] && cycle - slot_issued[i] > MAX_RESPONSE_CYCLES) slot_valid[i] = 1'b0;
        if (slot_valid[i] && slot_due[i] <= cycle) begin
          if (pick < 0 || slot_due[i] < slot_due[pick] || (slot_due[i] == slot_due[pick] && slot_order[i] < slot_order[pick]))
            pick = i;
        end
      end
      rsp_valid <= 1'b0;
      if (pick >= 0) begin
        rsp_valid <= 1'b1;
        rsp_tag <= slot_tag[pick];
        rsp_data <= slot_data[pick];
        slot_valid[pick] = 1'b0;
        if (!slot_bogus[pick] && cycle - slot_issued[pick] > MAX_RESPONSE_CYCLES)
          fail($sformatf("bench fabric of walker %0d held a response for %0d cycles", CHANNEL, cycle - slot_issued[pick]));
        if (slot_bogus[pick]) bogus_delivered++;
        else if (!dut_rst_n || cycle <= core_release_cycle + GRACE) grace_delivered++;
        else if (slot_stale[pick]) stale_delivered++;
        else begin
          fresh_delivered++;
          fresh_total++;
          // The copy comes in the next cycle, while the second fill register still holds the
          // original, so the entry is no longer pending for it and it must be dropped.
          if (duplicate_period > 0 && fresh_total % duplicate_period == 0) begin
            inject(slot_tag[pick], slot_data[pick], 0);
            duplicates_sent++;
          end
        end
      end
    end
  end

endmodule
